#!/usr/bin/env python3
import argparse
import os
import re
import sys

from check_util import CheckError, Verdicts, require, run

HERE = os.path.dirname(os.path.abspath(__file__))

# Control outputs of each level. The top's are the valid/ready and APB
# handshake outputs of the interface note. The quadrant's are its stream
# handshakes and the status strobes that the top's counters take.
LEVELS = {
    "dcc_top": ("reset_xprop_top_tb", ["hit_ready", "event_valid", "apb_pready", "apb_pslverr"]),
    "dcc_quadrant": ("reset_xprop_quadrant_tb", ["hit_ready", "event_valid", "stat_clear_done", "stat_pileup",
                                                 "stat_no_candidate", "stat_expired", "now_hold"]),
}


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of a level's netlist in Icarus.")
    parser.add_argument("netlist", nargs="+", help="the level's netlist, then those of its hardened blocks")
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--model", action="append", default=[], help="Verilog models of the kit cells and SRAMs")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    verdict = Verdicts()
    bench_top, outputs = LEVELS[arguments.level]
    bench = os.path.join(HERE, "benches", f"{bench_top}.v")
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    try:
        require(arguments.netlist + arguments.model + [bench])
        if not arguments.model:
            raise CheckError("no cell models given")
        print(f"{arguments.level}: netlists {' '.join(arguments.netlist)}")

        # A netlist has no timescale of its own, and Icarus needs one for it.
        timed = []
        for index, netlist in enumerate(arguments.netlist):
            path = os.path.join(work, f"netlist_{index}.v")
            with open(netlist) as source, open(path, "w") as target:
                target.write("`timescale 1ns/1ps\n" + source.read())
            timed.append(path)
        program = os.path.join(work, "reset_xprop.vvp")
        run(["iverilog", "-g2012", "-DFUNCTIONAL", "-I", os.path.dirname(bench), "-o", program, "-s", bench_top,
             bench, *timed, *arguments.model], os.path.join(work, "iverilog.log"), arguments.timeout)
        log_path = os.path.join(work, "simulation.log")
        run(["vvp", "-n", program], log_path, arguments.timeout)
        with open(log_path) as handle:
            log = handle.read()

        for line in log.splitlines():
            if re.match(r"(both resets|core reset|apb reset|apb read|hit_ready rose|hit .* not taken|end at)", line):
                print(f"  {line}")
        if "end at" not in log:
            raise CheckError(f"the bench did not reach its end, see {log_path}")
        # Known outputs only count if the netlist works, so the bench must see
        # the power-up clear end and its decays come out as event words.
        rose = re.search(r"^hit_ready rose at (\S+) ns, (\d+) event words$", log, re.M)
        if not rose:
            raise CheckError(f"no hit_ready line in {log_path}")
        stalled = len(re.findall(r"^hit \S+ not taken", log, re.M))
        working = float(rose.group(1)) > 0 and int(rose.group(2)) > 0 and stalled == 0
        verdict(working, f"{arguments.level} bench", f"hit_ready first rose at {float(rose.group(1)):.3f} ns, "
                f"{rose.group(2)} event words, {stalled} hits not taken")
        reported = re.findall(r"^xprop (\S+) unknown", log, re.M)
        if sorted(reported) != sorted(outputs):
            raise CheckError(f"the bench counts {', '.join(reported)}, the check wants {', '.join(outputs)}")
        for output in outputs:
            match = re.search(rf"^xprop {output} unknown (\d+) first (\S+)$", log, re.M)
            if not match:
                raise CheckError(f"unreadable count for {output} in {log_path}")
            count = int(match.group(1))
            figure = "never unknown once the reset was asserted" if count == 0 else \
                f"unknown in {count} samples, first at {float(match.group(2)):.3f} ns"
            verdict(count == 0, f"{arguments.level} {output}", figure)
    except (CheckError, OSError, ValueError) as error:
        verdict.could_not_run(f"{arguments.level} reset X propagation", error)
    return verdict.exit_code()


if __name__ == "__main__":
    sys.exit(main())
