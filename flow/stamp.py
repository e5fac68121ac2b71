#!/usr/bin/env python3
"""Content stamps for the flow's make rules."""
import argparse
import hashlib
import os
import re
import sys


# A stamp keeps its date until what it covers changes, so make redoes a stage
# when the content of its inputs changes and not their dates.
def write_if_changed(path, text):
    try:
        with open(path) as handle:
            if handle.read() == text:
                return False
    except OSError:
        pass
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path + ".tmp", "w") as handle:
        handle.write(text)
    os.replace(path + ".tmp", path)
    return True


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_variables(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            name, _, value = line.rstrip("\n").partition("=")
            values[name] = value
    return values


def variables(arguments):
    """Keep the 'NAME: value' lines that make's print- targets give."""
    found = []
    for line in sys.stdin:
        match = re.match(r"^([A-Za-z0-9_]+): ?(.*)$", line.rstrip("\n"))
        if match:
            found.append(f"{match.group(1)}={' '.join(match.group(2).split())}\n")
    if not found:
        sys.exit("stamp: no variables read from make")
    write_if_changed(arguments.stamp, "".join(sorted(found)))


def stage(arguments):
    values = read_variables(arguments.variables)
    lines = []
    for name in arguments.names:
        if name not in values:
            sys.exit(f"stamp: {arguments.stamp}: variable {name} was not read")
        value = values[name]
        if name in arguments.required and not value:
            sys.exit(f"stamp: {arguments.stamp}: {name} is empty")
        lines.append(f"{name}={value}\n")
        # A value that names files covers their content as well.
        for word in value.split():
            if os.path.isfile(word):
                lines.append(f"  {word} {file_digest(word)}\n")
    for path in arguments.files:
        if not os.path.isfile(path):
            sys.exit(f"stamp: {arguments.stamp}: missing input {path}")
        lines.append(f"{path} {file_digest(path)}\n")
    write_if_changed(arguments.stamp, "".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    read = commands.add_parser("variables", help="store make's variables, from stdin")
    read.add_argument("stamp")
    read.set_defaults(run=variables)
    step = commands.add_parser("stage", help="stamp one stage's inputs")
    step.add_argument("stamp")
    step.add_argument("--variables", required=True)
    step.add_argument("--names", nargs="*", default=[])
    step.add_argument("--required", nargs="*", default=[])
    step.add_argument("--files", nargs="*", default=[])
    step.set_defaults(run=stage)
    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
