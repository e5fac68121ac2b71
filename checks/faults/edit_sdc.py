#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy an SDC with a clock's period cut or a clock-path slew limit added.")
    parser.add_argument("sdc")
    parser.add_argument("output")
    parser.add_argument("--period", nargs=2, metavar=("CLOCK", "NS"))
    parser.add_argument("--clock-slew", type=float, metavar="NS")
    arguments = parser.parse_args()

    with open(arguments.sdc) as handle:
        text = handle.read()
    if arguments.period:
        clock, period = arguments.period
        text, count = re.subn(rf"(create_clock -name {re.escape(clock)} -period )\S+", rf"\g<1>{period}", text)
        if count != 1:
            sys.exit(f"edit_sdc: {count} create_clock lines for {clock} in {arguments.sdc}")
    if arguments.clock_slew is not None:
        text += f"\nset_max_transition {arguments.clock_slew} -clock_path [all_clocks]\n"
    with open(arguments.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
