#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description="Run a Tcl check in openroad or sta and pass on its verdicts.")
    parser.add_argument("script")
    parser.add_argument("--name", required=True, help="the item that a failure to run is reported under")
    parser.add_argument("--tool", choices=["openroad", "sta"], default="openroad")
    parser.add_argument("--input", action="append", default=[], help="a file that must exist, repeated")
    parser.add_argument("--set", action="append", default=[], help="NAME=VALUE for the script, repeated")
    parser.add_argument("--log", required=True)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    missing = [path for path in arguments.input if not os.path.isfile(path)]
    if missing:
        for path in missing:
            print(f"FAIL {arguments.name}: missing input {path}")
        return 1

    environment = dict(os.environ)
    for item in arguments.set:
        name, separator, value = item.partition("=")
        if not separator:
            print(f"FAIL {arguments.name}: unreadable setting {item}")
            return 1
        environment[name] = value
    environment["CHECK_THREADS"] = str(arguments.threads)

    if arguments.tool == "openroad":
        command = ["openroad", "-exit", "-no_splash", "-threads", str(arguments.threads), arguments.script]
    else:
        command = ["sta", "-no_splash", "-exit", "-threads", str(arguments.threads), arguments.script]
    os.makedirs(os.path.dirname(os.path.abspath(arguments.log)), exist_ok=True)
    try:
        with open(arguments.log, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment,
                                    timeout=arguments.timeout)
        code = result.returncode
    except subprocess.TimeoutExpired:
        print(f"FAIL {arguments.name}: {arguments.tool} timed out after {arguments.timeout} s, see {arguments.log}")
        return 1
    except OSError as error:
        print(f"FAIL {arguments.name}: {error}")
        return 1

    verdicts = 0
    failures = 0
    with open(arguments.log, errors="replace") as log:
        for line in log:
            if re.match(r"(PASS|FAIL|note:) ", line):
                print(line.rstrip())
            if re.match(r"(PASS|FAIL) ", line):
                verdicts += 1
                failures += line.startswith("FAIL")
    if code != 0 and failures == 0:
        print(f"FAIL {arguments.name}: {arguments.tool} exited with {code}, see {arguments.log}")
        return 1
    if verdicts == 0:
        print(f"FAIL {arguments.name}: no result in {arguments.log}")
        return 1
    return 1 if failures or code != 0 else 0


if __name__ == "__main__":
    sys.exit(main())
