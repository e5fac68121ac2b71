"""Nets whose extracted RC network falls apart.

Reads a SPEF file and, for every *D_NET, joins the nodes that its *RES
section connects. A net whose connection pins (*CONN) end up in more than one
piece is timed without part of its wire: the timer reduces the network from
the driver and never reaches the loads in the other piece. The flow's patch
stage runs this on every extraction that it writes, since the router's
incremental pass once rewrote parts of the clock trunk in a way that the
extractor no longer joined (q-patch-1).

Prints one line per such net and exits 1 if there is any, 0 otherwise, and
2 if the file cannot be read as SPEF.
"""

import argparse
import sys


def split_nets(lines):
    """Yields (net, pieces, pins) for every net whose pins lie in several pieces."""
    names = {}
    section = None
    net = None
    conn = []
    res = []
    nets = 0
    for line in lines:
        words = line.split()
        if not words:
            continue
        head = words[0]
        if head == "*NAME_MAP":
            section = "map"
            continue
        if section == "map" and head.startswith("*") and head[1:].isdigit() and len(words) == 2:
            names[head] = words[1]
            continue
        if head == "*D_NET":
            net, section, conn, res = words[1], None, [], []
            nets += 1
            continue
        if head in ("*CONN", "*CAP", "*RES"):
            section = head
            continue
        if head == "*END":
            if net is None:
                raise ValueError("*END without *D_NET")
            parent = {}

            def find(node):
                parent.setdefault(node, node)
                while parent[node] != node:
                    parent[node] = parent[parent[node]]
                    node = parent[node]
                return node

            for a, b in res:
                parent[find(a)] = find(b)
            pieces = {find(pin) for pin in conn}
            if len(pieces) > 1:
                yield names.get(net, net), len(pieces), len(conn)
            net, section = None, None
            continue
        if section == "*CONN" and head in ("*I", "*P"):
            conn.append(words[1])
        elif section == "*RES":
            if len(words) < 4:
                raise ValueError(f"short *RES line: {line.strip()}")
            res.append((words[1], words[2]))
    if net is not None:
        raise ValueError(f"net {net} has no *END")
    if nets == 0:
        raise ValueError("no *D_NET in the file")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("spef", nargs="+")
    arguments = parser.parse_args(argv)
    found = 0
    for path in arguments.spef:
        try:
            with open(path) as handle:
                rows = list(split_nets(handle))
        except (OSError, ValueError) as error:
            print(f"spef_split: {path}: {error}")
            return 2
        for name, pieces, pins in rows:
            print(f"{path}: {name} in {pieces} pieces ({pins} pins)")
        print(f"spef_split: {path}: {len(rows)} nets in pieces")
        found += len(rows)
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main())
