#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from stamp import file_digest  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="List the handed-off views with their sizes and digests.")
    parser.add_argument("--root", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--source", action="append", default=[], help="LEVEL=FOLDER of its final database")
    parser.add_argument("files", nargs="+")
    arguments = parser.parse_args()

    lines = ["# Written by flow/scripts/handoff_manifest.py"]
    for source in arguments.source:
        level, _, folder = source.partition("=")
        lines.append(f"# {level} from {folder}")
    lines.append("# file  bytes  sha256")
    for path in arguments.files:
        if not os.path.isfile(path):
            print(f"missing view {path}", file=sys.stderr)
            return 1
        name = os.path.relpath(path, arguments.root)
        lines.append(f"{name}  {os.path.getsize(path)}  {file_digest(path)}")

    with open(arguments.output + ".partial", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(arguments.output + ".partial", arguments.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
