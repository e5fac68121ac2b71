#!/usr/bin/env python3
import argparse
import re
import sys

# A cell instance: indent, master, instance name, connections.
INSTANCE = re.compile(r"^(\s*)(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def find_flop(instances, prefix):
    for match in instances:
        if match.group(2).startswith("sg13g2_sdf") and plain(match.group(3)).startswith(prefix):
            return match
    sys.exit(f"break_shift_hold: no scan flop named {prefix}*")


def connection(connections, pin):
    found = re.search(rf"\.{pin}\(\s*(.*?)\s*\)", connections, re.S)
    if not found:
        sys.exit(f"break_shift_hold: no {pin} connection in {connections}")
    return found


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with scan flops taken off their shift-mode path.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--tie-enable", metavar="PREFIX", help="tie SCE of the first scan flop named PREFIX* to 0")
    parser.add_argument("--scan-from", metavar="PREFIX=SOURCE",
                        help="drive SCD of the first scan flop named PREFIX* from Q of the first one named SOURCE*")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()
    instances = list(INSTANCE.finditer(text))
    edits = {}

    if arguments.tie_enable:
        flop = find_flop(instances, arguments.tie_enable)
        edits[flop.start(4)] = (flop, "SCE", "1'b0")
    if arguments.scan_from:
        target, separator, source = arguments.scan_from.partition("=")
        if not separator:
            sys.exit(f"break_shift_hold: --scan-from needs PREFIX=SOURCE, not {arguments.scan_from}")
        flop = find_flop(instances, target)
        # An escaped name ends at white space, so one is kept after it.
        net = connection(find_flop(instances, source).group(4), "Q").group(1) + " "
        if flop.start(4) in edits:
            sys.exit("break_shift_hold: both edits name the same flop")
        edits[flop.start(4)] = (flop, "SCD", net)
    if not edits:
        sys.exit("break_shift_hold: nothing to change")

    pieces = []
    position = 0
    for start in sorted(edits):
        flop, pin, net = edits[start]
        connections = flop.group(4)
        old = connection(connections, pin)
        connections = connections[:old.start(1)] + net + connections[old.end(1):]
        pieces.append(text[position:flop.start(4)])
        pieces.append(connections)
        position = flop.end(4)
        print(f"break_shift_hold: {plain(flop.group(3))} {pin} now {net.strip()}, was {old.group(1).strip()}")
    pieces.append(text[position:])
    with open(arguments.output, "w") as handle:
        handle.write("".join(pieces))


if __name__ == "__main__":
    main()
