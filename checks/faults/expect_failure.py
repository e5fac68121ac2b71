#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description="Run a check on a corrupted copy, which it must fail.")
    parser.add_argument("--fault", required=True)
    parser.add_argument("--expect", required=True, help="regular expression for the FAIL line")
    parser.add_argument("--log", required=True)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    arguments = parser.parse_args()
    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command

    with open(arguments.log, "w") as log:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        log.write(result.stdout)
    caught = [line for line in result.stdout.splitlines()
              if line.startswith("FAIL ") and "missing input" not in line and "could not run" not in line
              and re.search(arguments.expect, line)]
    if result.returncode != 0 and caught:
        print(f"CAUGHT {arguments.fault}: {caught[0]}")
        return 0
    print(f"MISSED {arguments.fault}: exit {result.returncode}, no FAIL line matching '{arguments.expect}', "
          f"see {arguments.log}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
