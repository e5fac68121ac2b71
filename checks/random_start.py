#!/usr/bin/env python3
"""The bench on the RTL from random power-up states.

The sign-off bench starts every register at zero, so a register that the
reset should clear and does not passes it. Here Verilator starts every
variable of the design, the memories and the bench from all ones and from
random values of several seeds (--x-initial unique, +verilator+rand+reset),
and each of the bench's runs must still end in BENCH PASS.
"""
import argparse
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

from check_util import CheckError, Verdicts, require, run


def start_arguments(start):
    if start == "ones":
        return ["+verilator+rand+reset+1"]
    if start.isdigit():
        return ["+verilator+rand+reset+2", f"+verilator+seed+{start}"]
    raise CheckError(f"unknown start '{start}': give 'ones' or a seed number")


def judge(log_text, returncode):
    """None when the run passed, else the reason."""
    if returncode == "timeout":
        return "timed out"
    for line in log_text.splitlines():
        if "BENCH FAIL" in line or line.startswith("%Error") or "Assertion failed" in line:
            return line.strip()
    if returncode != 0:
        return f"exit {returncode}"
    if not re.search(r"^BENCH PASS", log_text, re.MULTILINE):
        return "no BENCH PASS line"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl-dir", help="take the design's rtl/ files from this folder instead")
    parser.add_argument("--model", action="append", default=[], help="Verilog models of kit cells and SRAMs")
    parser.add_argument("--start", action="append", default=[], help="'ones' or a seed; repeatable")
    parser.add_argument("--no-assert", action="store_true",
                        help="build without the design's assertions, so that only the bench, at the ports, judges")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300)
    arguments = parser.parse_args()

    verdict = Verdicts("random start ")
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    try:
        with open(arguments.design) as handle:
            design = json.load(handle)
        bench = design["bench"]
        files = list(design["files"])
        if arguments.rtl_dir:
            files = [os.path.join(arguments.rtl_dir, os.path.basename(path)) if path.startswith("rtl/") else path
                     for path in files]
        sources = arguments.model + files + bench["files"]
        require(sources)
        if not arguments.model:
            raise CheckError("no cell or SRAM models given")
        starts = arguments.start or ["ones", "1", "2", "3"]
        plusargs = bench["plusargs"]
        if not plusargs:
            raise CheckError("the bench has no runs")
        period = design["clocks"][0]["period_ns"]

        program = os.path.join(work, "obj", "bench")
        command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "--x-initial", "unique", "--x-assign", "unique", "-j", str(arguments.jobs),
                   "--top-module", bench["top"], "--Mdir", os.path.join(work, "obj"), "-o", "bench"]
        if arguments.no_assert:
            command.append("--no-assert")
        command += [f"+define+{name}" for name in design.get("defines") or []]
        command += [f"+incdir+{folder}" for folder in (design.get("inc") or []) + (bench.get("inc") or [])]
        run(command + sources, os.path.join(work, "verilator.log"), arguments.timeout * 4)
        print(f"built {bench['top']} with {len(sources)} files; runs {len(plusargs)} x starts {' '.join(starts)}")

        jobs = []
        for entry in plusargs:
            for start in starts:
                name = re.sub(r"[^A-Za-z0-9]+", "_", f"{entry} {start}").strip("_")
                args = entry.split() + start_arguments(start) + [f"+period_ns={period}"]
                jobs.append((entry, start, name, args))

        def simulate(job):
            entry, start, name, args = job
            log_path = os.path.join(work, f"{name}.log")
            with open(log_path, "w") as log:
                try:
                    result = subprocess.run([program] + args, stdout=log, stderr=subprocess.STDOUT,
                                            timeout=arguments.timeout)
                    code = result.returncode
                except subprocess.TimeoutExpired:
                    code = "timeout"
            with open(log_path, errors="replace") as log:
                return job, judge(log.read(), code), log_path

        with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            results = list(pool.map(simulate, jobs))
        for (entry, start, name, args), reason, log_path in results:
            verdict(reason is None, f"{entry} from {start}", "BENCH PASS" if reason is None else
                    f"{reason} (see {log_path})")
        passed = sum(1 for _, reason, _ in results if reason is None)
        print(f"random starts: {passed} of {len(results)} runs passed")
    except (CheckError, KeyError, ValueError, OSError) as error:
        verdict.could_not_run("bench", error)
    return verdict.exit_code()


if __name__ == "__main__":
    sys.exit(main())
