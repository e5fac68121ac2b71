#!/usr/bin/env python3
import re
import sys


def main():
    source, target = sys.argv[1:3]
    with open(source) as handle:
        lines = handle.read().splitlines()
    for index, line in enumerate(lines):
        match = re.match(r"(     - )([+-]\d+\.\d+)$", line)
        if match:
            lines[index] = f"{match.group(1)}{float(match.group(2)) + 0.3:+.3f}"
            break
    else:
        sys.exit(f"shift_offset: no offset in {source}")
    with open(target, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
