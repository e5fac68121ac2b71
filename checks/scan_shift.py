#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

from check_util import CheckError, Verdicts, require, run

MODELS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "models", "sg13g2_clock_gates.v")
PATTERN = "1100"
STAGGER = 5          # cycles between the pattern starts of neighbouring chains


# LIBERTY
# Only what the trace needs: pin directions and functions, and whether a cell
# holds a flip-flop or a latch.
def read_liberty(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
        stack = []
        cell = None
        pin = None
        for match in re.finditer(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*("(?:[^"\\]|\\.)*"|[^;{}\n]*);', text):
            if match.group(1):
                group, argument = match.group(1), match.group(2).strip().strip('"')
                stack.append(group)
                if group == "cell":
                    cell = cells.setdefault(argument, {"pins": {}, "ff": False, "latch": False, "latch_data": None})
                elif group == "pin" and cell is not None:
                    pin = cell["pins"].setdefault(argument, {"direction": None, "function": None})
                elif group in ("ff", "latch") and cell is not None:
                    cell[group] = True
            elif match.group(0) == "}":
                if not stack:
                    raise CheckError(f"{path}: unbalanced braces")
                group = stack.pop()
                if group == "cell":
                    cell = None
                elif group == "pin":
                    pin = None
            else:
                name, value = match.group(3), match.group(4).strip().strip('"')
                if pin is not None and stack[-1] == "pin" and name in ("direction", "function"):
                    pin[name] = value
                elif cell is not None and stack[-1] == "latch" and name == "data_in":
                    cell["latch_data"] = value
        if stack:
            raise CheckError(f"{path}: unbalanced braces")
    if not cells:
        raise CheckError("no cells read from Liberty")
    return cells


def classify(cells):
    """Map each cell to how a scan path passes it: buffer, inverter, latch or scan flop."""
    kinds = {}
    for name, cell in cells.items():
        inputs = [pin for pin, data in cell["pins"].items() if data["direction"] == "input"]
        outputs = {pin: data["function"] for pin, data in cell["pins"].items() if data["direction"] == "output"}
        if cell["ff"] and "SCD" in inputs and "SCE" in inputs:
            follow = {pin: function in ("IQN",) for pin, function in outputs.items() if function in ("IQ", "IQN")}
            kinds[name] = ("scan", "SCD", follow)
        elif cell["latch"] and cell["latch_data"] in inputs:
            follow = {pin: function == "IQN" for pin, function in outputs.items() if function in ("IQ", "IQN")}
            kinds[name] = ("latch", cell["latch_data"], follow)
        elif len(inputs) == 1 and len(outputs) == 1:
            (output, function), = outputs.items()
            function = (function or "").replace(" ", "")
            if function == inputs[0]:
                kinds[name] = ("buffer", inputs[0], {output: False})
            elif function in (f"!{inputs[0]}", f"{inputs[0]}'"):
                kinds[name] = ("inverter", inputs[0], {output: True})
    return kinds


# NETLIST
def load_netlist(json_path, top):
    with open(json_path) as handle:
        design = json.load(handle)
    if top not in design["modules"]:
        raise CheckError(f"module {top} not in the netlist")
    module = design["modules"][top]
    loads = {}
    drivers = {}
    for name, cell in module["cells"].items():
        for pin, bits in cell["connections"].items():
            direction = cell.get("port_directions", {}).get(pin)
            for bit in bits:
                if isinstance(bit, str):
                    continue
                if direction == "output":
                    drivers.setdefault(bit, []).append((name, pin))
                else:
                    loads.setdefault(bit, []).append((name, pin))
    return module, loads, drivers


def port_bits(module, name):
    port = module["ports"].get(name)
    if port is None:
        raise CheckError(f"no port {name}")
    return port["bits"]


def next_in_chain(module, kinds, loads, out_bits, start, inverted):
    """Follow a net through buffers, inverters and lockup latches to the next scan cell or scan_out."""
    found = []
    pending = [(start, inverted, [])]
    seen = set()
    while pending:
        bit, parity, passed = pending.pop()
        if bit in seen:
            continue
        seen.add(bit)
        if bit in out_bits:
            found.append(("port", out_bits[bit], parity, passed))
        for cell_name, pin in loads.get(bit, []):
            kind = kinds.get(module["cells"][cell_name]["type"])
            if kind is None or kind[1] != pin:
                continue
            if kind[0] == "scan":
                found.append(("cell", cell_name, parity, passed))
                continue
            for output, inverting in kind[2].items():
                for next_bit in module["cells"][cell_name]["connections"].get(output, []):
                    if not isinstance(next_bit, str):
                        pending.append((next_bit, parity ^ inverting, passed + [cell_name]))
    return found


def trace_chain(module, kinds, loads, chain, scan_in, scan_out):
    in_bits = port_bits(module, scan_in)
    out_bits = {bit: index for index, bit in enumerate(port_bits(module, scan_out))}
    members = []
    latches = 0
    bit, parity = in_bits[chain], False
    visited = set()
    while True:
        found = next_in_chain(module, kinds, loads, out_bits, bit, parity)
        if not found:
            where = members[-1] if members else f"{scan_in}[{chain}]"
            raise CheckError(f"chain {chain} breaks after {len(members)} cells, at {where}")
        if len(found) > 1:
            names = ", ".join(str(item[1]) for item in found[:4])
            raise CheckError(f"chain {chain} forks after {len(members)} cells, into {names}")
        kind, name, parity, passed = found[0]
        latches += sum(1 for cell in passed if kinds[module["cells"][cell]["type"]][0] == "latch")
        if kind == "port":
            if name != chain:
                raise CheckError(f"chain {chain} ends on {scan_out}[{name}]")
            return members, parity, latches
        if name in visited:
            raise CheckError(f"chain {chain} loops at {name}")
        visited.add(name)
        members.append(name)
        cell = module["cells"][name]
        outputs = kinds[cell["type"]][2]
        continuations = [(cell["connections"][pin][0], parity ^ inverting) for pin, inverting in outputs.items()
                         if cell["connections"].get(pin) and not isinstance(cell["connections"][pin][0], str)]
        if len(continuations) != 1:
            # A flop with both Q and Q_N used: take the one that leads on.
            options = [(b, p) for b, p in continuations if next_in_chain(module, kinds, loads, out_bits, b, p)]
            if len(options) != 1:
                raise CheckError(f"chain {chain}: {name} has {len(options)} outputs that lead on")
            continuations = options
        bit, parity = continuations[0]


# SHIFT MODE
# The clock port and the case analysis of the shift-mode SDC.
def shift_mode(path):
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    clocks = re.findall(r"^\s*create_clock\b.*\[get_ports\s+\{?(\w+)\}?\]", text, re.M)
    if len(clocks) != 1:
        raise CheckError(f"{path} creates {len(clocks)} clocks on ports, one expected")
    cases = re.findall(r"^\s*set_case_analysis\s+([01])\s+\[get_ports\s+\{?(\w+)\}?\]\s*$", text, re.M)
    if len(cases) != len(re.findall(r"^\s*set_case_analysis\b", text, re.M)):
        raise CheckError(f"unparsed set_case_analysis in {path}")
    return clocks[0], {name: int(value) for value, name in cases}


def read_report(path):
    counts = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"chain (\d+) \S+ -> \S+ .*?\bcells (\d+)", line)
            if match:
                counts[int(match.group(1))] = int(match.group(2))
    if not counts:
        raise CheckError(f"no chain lines in {path}")
    return counts


# SIMULATION
def stimulus(chain, flush, pattern_cycles, phase):
    start = flush + STAGGER * chain
    bits = []
    for cycle in range(start + pattern_cycles):
        if cycle < start:
            bits.append(phase)
        else:
            bits.append(int(PATTERN[(cycle - start) % len(PATTERN)]) ^ phase)
    return bits


def testbench(module, top, chains, clock, settings, scan_in, scan_out, cycles, response):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", ""]
    lines.append(f"  logic clock = 1'b0;")
    lines.append(f"  logic [{chains - 1}:0] scan_in;")
    lines.append(f"  wire [{chains - 1}:0] scan_out;")
    lines.append(f"  logic [{chains - 1}:0] stimulus [0:{cycles - 1}];")
    lines.append("  integer response, cycle;")
    lines.append("")
    connections = []
    for name, port in sorted(module["ports"].items()):
        width = len(port["bits"])
        if name == clock:
            value = "clock"
        elif name == scan_in:
            value = "scan_in"
        elif name == scan_out:
            value = "scan_out"
        elif port["direction"] == "input":
            value = f"{width}'d{settings.get(name, 0)}"
        else:
            value = ""
        connections.append(f"    .{name}({value})")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")
    lines.append("  // Scan data changes mid-low and is sampled before each rising edge.")
    lines.append("  initial begin")
    lines.append('    $readmemb("stimulus.txt", stimulus);')
    lines.append(f'    response = $fopen("{response}", "w");')
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    lines.append("      scan_in = stimulus[cycle];")
    lines.append("      #10;")
    lines.append('      $fwrite(response, "%b\\n", scan_out);')
    lines.append("      #10 clock = 1'b1;")
    lines.append("      #20 clock = 1'b0;")
    lines.append("    end")
    lines.append("    $fclose(response);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def measured_latency(sent, received, inverted, flush):
    """Delays in cycles at which the response equals the delayed stimulus after the flush."""
    matches = []
    for delay in range(0, flush + 1):
        if all(received[cycle] == (sent[cycle - delay] ^ inverted) for cycle in range(flush, len(received))):
            matches.append(delay)
    return matches


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a level in Verilator.")
    parser.add_argument("--top", required=True, help="the level's module")
    parser.add_argument("--odb", help="database whose netlist is written and simulated")
    parser.add_argument("--netlist", action="append", default=[], help="netlist file, repeated for blocks")
    parser.add_argument("--block-odb", action="append", default=[], help="database of a hardened block")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--sdc", required=True, help="the level's shift-mode constraints")
    parser.add_argument("--set", action="append", default=[], help="PORT=VALUE held during the shift")
    parser.add_argument("--report", help="the scan stitch report, whose chain lengths must match")
    parser.add_argument("--block-report", help="the hardened block's stitch report, for the chains it holds")
    parser.add_argument("--block-chains", type=int, default=0, help="chains in each hardened block, numbered first")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--liberty", action="append", required=True, help="cell Liberty, for functions")
    parser.add_argument("--macro-liberty", action="append", default=[])
    parser.add_argument("--macro-model", action="append", default=[])
    parser.add_argument("--work", required=True, help="build folder")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    verdict = Verdicts(f"{arguments.top} ")
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    try:
        inputs = [arguments.sdc] + ([arguments.odb] if arguments.odb else []) + arguments.block_odb + arguments.netlist
        inputs += [path for path in (arguments.report, arguments.block_report) if path]
        require(inputs)

        # SHIFT MODE
        clock, settings = shift_mode(arguments.sdc)
        for item in arguments.set:
            name, _, value = item.partition("=")
            settings[name] = int(value)
        print(f"shift mode: clock on {clock}, " + ", ".join(f"{name} = {value}" for name, value in sorted(settings.items())))
        if settings.get("scan_en") != 1:
            raise CheckError(f"{arguments.sdc} does not hold scan_en at 1")

        # NETLISTS
        netlists = [os.path.abspath(path) for path in arguments.netlist]
        databases = ([arguments.odb] if arguments.odb else []) + arguments.block_odb
        for index, database in enumerate(databases):
            if not os.path.exists(database):
                raise CheckError(f"no database {database}")
            netlist = os.path.join(work, f"netlist_{index}.v")
            script = os.path.join(work, f"write_netlist_{index}.tcl")
            with open(script, "w") as handle:
                handle.write(f"read_db {os.path.abspath(database)}\nwrite_verilog {netlist}\n")
            run(["openroad", "-exit", "-no_splash", "-threads", str(arguments.threads), script],
                os.path.join(work, f"write_netlist_{index}.log"), arguments.timeout)
            netlists.append(netlist)
        if not netlists:
            raise CheckError("no netlist given")
        for path in netlists:
            if not os.path.exists(path):
                raise CheckError(f"no netlist {path}")
        print(f"netlists: {' '.join(netlists)}")

        # TRACE
        flat = os.path.join(work, "flat.json")
        reads = [f"read_liberty -lib {path}" for path in arguments.liberty + arguments.macro_liberty]
        reads += [f"read_verilog {path}" for path in netlists]
        script = "; ".join(reads + [f"hierarchy -check -top {arguments.top}", "flatten", f"write_json {flat}"])
        run(["yosys", "-q", "-p", script], os.path.join(work, "flatten.log"), arguments.timeout)
        module, loads, _ = load_netlist(flat, arguments.top)
        kinds = classify(read_liberty(arguments.liberty))
        scan_cells = {name for name, cell in module["cells"].items() if kinds.get(cell["type"], ("",))[0] == "scan"}

        chain_ports = len(port_bits(module, arguments.scan_in))
        verdict(chain_ports == arguments.chains, "chains", f"{chain_ports} scan inputs, {arguments.chains} expected")
        traced = {}
        on_chains = set()
        for chain in range(min(chain_ports, arguments.chains)):
            try:
                members, inverted, latches = trace_chain(module, kinds, loads, chain, arguments.scan_in,
                                                         arguments.scan_out)
            except CheckError as error:
                verdict(False, f"chain {chain} trace", str(error))
                continue
            traced[chain] = (members, inverted)
            repeated = on_chains.intersection(members)
            on_chains.update(members)
            verdict(len(members) > 0 and not repeated, f"chain {chain} trace",
                    f"{len(members)} scan cells, {latches} lockup latches, "
                    f"{'inverting' if inverted else 'non-inverting'}"
                    + (f", {len(repeated)} cells also on another chain" if repeated else ""))
        off_chain = sorted(scan_cells - on_chains)
        verdict(not off_chain, "scan cells on a chain",
                f"{len(on_chains)} of {len(scan_cells)}" + (f", first off chain {off_chain[0]}" if off_chain else ""))
        if not traced:
            raise CheckError("no chain could be traced")

        # MODELS
        cells_model = os.path.join(work, "cells.v")
        script = "; ".join([f"read_liberty -ignore_miss_func {path}" for path in arguments.liberty] +
                           [f"write_verilog -noattr {cells_model}"])
        run(["yosys", "-q", "-p", script], os.path.join(work, "cells.log"), arguments.timeout)

        # STITCH REPORT
        # A hardened block's chains are counted in its own report, where the
        # chains of block b are numbered from b times the block's chains.
        if arguments.report:
            stitched = read_report(arguments.report)
            blocks = read_report(arguments.block_report) if arguments.block_report else {}
            for chain, (members, _) in sorted(traced.items()):
                if chain in stitched:
                    count, source = stitched[chain], os.path.basename(arguments.report)
                elif arguments.block_chains and chain % arguments.block_chains in blocks:
                    count = blocks[chain % arguments.block_chains]
                    source = f"block chain {chain % arguments.block_chains} of {os.path.basename(arguments.block_report)}"
                else:
                    count, source = None, "no report"
                verdict(count == len(members), f"chain {chain} length",
                        f"{len(members)} traced in the database, {count} in {source}")

        # STIMULUS
        longest = max(len(members) for members, _ in traced.values())
        flush = longest + 64
        pattern_cycles = longest + 64
        phases = []
        for phase in (0, 1):
            phases.append({chain: stimulus(chain, flush, pattern_cycles + STAGGER * (arguments.chains - 1 - chain), phase)
                           for chain in range(arguments.chains)})
        phase_cycles = len(phases[0][0])
        cycles = 2 * phase_cycles
        with open(os.path.join(work, "stimulus.txt"), "w") as handle:
            for phase in phases:
                for cycle in range(phase_cycles):
                    handle.write("".join(str(phase[chain][cycle]) for chain in reversed(range(arguments.chains))) + "\n")
        bench = os.path.join(work, "scan_shift_tb.sv")
        with open(bench, "w") as handle:
            handle.write(testbench(module, arguments.top, arguments.chains, clock, settings,
                                   arguments.scan_in, arguments.scan_out, cycles, "response.txt"))

        # SIMULATION
        build = os.path.join(work, "obj")
        run(["verilator", "--binary", "--timing", "-j", str(arguments.threads), "--top-module", "scan_shift_tb",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
             "+define+FUNCTIONAL", "--Mdir", build, "-o", "scan_shift",
             bench, cells_model, MODELS, *arguments.macro_model, *netlists],
            os.path.join(work, "verilator.log"), arguments.timeout)
        run([os.path.join(build, "scan_shift")], os.path.join(work, "simulation.log"), arguments.timeout, cwd=work)
        with open(os.path.join(work, "response.txt")) as handle:
            rows = [line.strip() for line in handle if line.strip()]
        if len(rows) != cycles or any(len(row) != arguments.chains or set(row) - set("01") for row in rows):
            raise CheckError(f"response has {len(rows)} rows of {cycles}, or unreadable bits")

        # RESPONSE
        for chain in range(arguments.chains):
            if chain not in traced:
                verdict(False, f"chain {chain} shift", "not simulated, the trace failed")
                continue
            members, inverted = traced[chain]
            delays = []
            for index, phase in enumerate(phases):
                received = [int(row[arguments.chains - 1 - chain]) for row in rows[index * phase_cycles:(index + 1) * phase_cycles]]
                delays.append(measured_latency(phase[chain], received, inverted, flush))
            ok = all(found == [len(members)] for found in delays)
            shown = " and ".join("/".join(str(delay) for delay in found) if found else "none" for found in delays)
            verdict(ok, f"chain {chain} shift", f"{PATTERN} pattern and its inverse arrive after {shown} cycles, "
                    f"chain holds {len(members)} scan cells")
    except (CheckError, OSError, ValueError, KeyError) as error:
        verdict.could_not_run("scan shift", error)
    return verdict.exit_code()


if __name__ == "__main__":
    sys.exit(main())
