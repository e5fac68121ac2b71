#!/usr/bin/env python3
import argparse
import re
import sys

# A cell instance: master, instance name, connections.
INSTANCE = re.compile(r"^(\s*)(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with the resets of one unit tied inactive.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--unit", required=True, help="instance or module name part of the unit, e.g. u_hit_queue")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()

    # A hierarchical netlist names the unit in its module, a flat one in the
    # instance names.
    modules = re.split(r"(?=^module\s)", text, flags=re.M)
    tied = 0
    pieces = []
    for module in modules:
        header = re.match(r"module\s+(\S+)", module)
        in_unit = bool(header) and arguments.unit in header.group(1)

        def tie(match):
            nonlocal tied
            indent, master, name, connections = match.groups()
            if not (in_unit or arguments.unit in name) or ".RESET_B(" not in connections:
                return match.group(0)
            tied += 1
            connections = re.sub(r"\.RESET_B\(\s*[^()]*?\s*\)", ".RESET_B(1'b1)", connections)
            return f"{indent}{master} {name} ({connections});"

        pieces.append(INSTANCE.sub(tie, module))
    if tied == 0:
        sys.exit(f"drop_reset: no flop with RESET_B under {arguments.unit} in {arguments.netlist}")
    with open(arguments.output, "w") as handle:
        handle.write("".join(pieces))
    print(f"drop_reset: RESET_B tied high on {tied} cells under {arguments.unit}")


if __name__ == "__main__":
    main()
