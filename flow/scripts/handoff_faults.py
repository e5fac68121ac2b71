#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys


class CaseError(Exception):
    pass


def read_case(path):
    case = {"edits": [], "file": None, "remove": False, "gds_box": None, "expect": None}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            key, separator, value = line.partition(": ")
            if not separator:
                key, value = line.rstrip(":"), ""
            if key == "pattern":
                case["edits"].append([value, None])
            elif key == "replace":
                if not case["edits"] or case["edits"][-1][1] is not None:
                    raise CaseError(f"{path}:{number}: replace without its pattern")
                case["edits"][-1][1] = value
            elif key in ("file", "expect", "gds_box"):
                case[key] = value
            elif key == "remove":
                case["remove"] = value == "yes"
            else:
                raise CaseError(f"{path}:{number}: unknown key '{key}'")
    if not case["file"] or not case["expect"]:
        raise CaseError(f"{path}: file and expect are required")
    if not (case["edits"] or case["remove"] or case["gds_box"]):
        raise CaseError(f"{path}: no edit")
    if any(replace is None for _, replace in case["edits"]):
        raise CaseError(f"{path}: pattern without replace")
    return case


def link_views(source, target):
    for level in sorted(os.listdir(source)):
        folder = os.path.join(source, level)
        if level == "work" or not os.path.isdir(folder):
            continue
        os.makedirs(os.path.join(target, level))
        for name in sorted(os.listdir(folder)):
            os.symlink(os.path.abspath(os.path.join(folder, name)), os.path.join(target, level, name))


def edit_text(source, target, edits):
    with open(source, errors="replace") as handle:
        text = handle.read()
    for pattern, replace in edits:
        text, count = re.subn(pattern, replace, text, flags=re.M)
        if count == 0:
            raise CaseError(f"pattern '{pattern}' matches nothing in {source}")
    with open(target, "w") as handle:
        handle.write(text)


def grow_gds(source, target, box):
    import klayout.db
    layer, *corners = box.split()
    number, datatype = (int(value) for value in layer.split("/"))
    layout = klayout.db.Layout()
    layout.read(source)
    top = layout.top_cell()
    top.shapes(layout.layer(number, datatype)).insert(klayout.db.DBox(*(float(value) for value in corners)))
    layout.write(target)


def make_case(case, work, views, defs):
    """Edited copy of the views, and the DEF of each level as the check must see it."""
    shutil.rmtree(work, ignore_errors=True)
    link_views(views, os.path.join(work, "views"))
    defs = dict(defs)
    if case["file"].startswith("def/"):
        level = case["file"][4:]
        if level not in defs:
            raise CaseError(f"no DEF of {level} in the check's command")
        source, target = defs[level], os.path.join(work, f"{level}.def")
        defs[level] = target
    else:
        source = os.path.join(views, case["file"])
        target = os.path.join(work, "views", case["file"])
        if not os.path.islink(target):
            raise CaseError(f"{case['file']} is not among the views")
        os.remove(target)
    if case["remove"]:
        return defs
    if not os.path.isfile(source):
        raise CaseError(f"missing input {source}")
    if case["gds_box"]:
        grow_gds(source, target, case["gds_box"])
    else:
        edit_text(source, target, case["edits"])
    return defs


def check_command(command, views, defs):
    result = []
    index = 0
    while index < len(command):
        word = command[index]
        if word == "--views":
            result += [word, views]
            index += 2
        elif word == "--def":
            level = command[index + 1].split("=", 1)[0]
            result += [word, f"{level}={defs[level]}"]
            index += 2
        else:
            result.append(word)
            index += 1
    return result


def main():
    parser = argparse.ArgumentParser(description="Run the view check on edited copies of the views, "
                                                 "each of which it must reject.")
    parser.add_argument("--cases", required=True, help="folder of fault cases")
    parser.add_argument("--work", required=True)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    arguments = parser.parse_args()
    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
    if "--views" not in command:
        print("the check's command has no --views")
        return 1
    views = command[command.index("--views") + 1]
    defs = dict(command[index + 1].split("=", 1) for index, word in enumerate(command) if word == "--def")

    names = sorted(name for name in os.listdir(arguments.cases) if name.endswith(".txt"))
    if not names:
        print(f"no fault cases in {arguments.cases}")
        return 1
    caught = 0
    for name in names:
        stem = name[:-4]
        work = os.path.join(arguments.work, stem)
        try:
            case = read_case(os.path.join(arguments.cases, name))
            case_defs = make_case(case, work, views, defs)
        except (CaseError, OSError, ValueError) as error:
            print(f"BROKEN {stem}: {error}")
            continue
        result = subprocess.run(check_command(command, os.path.join(work, "views"), case_defs),
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        with open(os.path.join(work, "view_check.txt"), "w") as log:
            log.write(result.stdout)
        lines = [line for line in result.stdout.splitlines()
                 if line.startswith("FAIL ") and re.search(case["expect"], line)]
        if result.returncode != 0 and lines:
            caught += 1
            print(f"CAUGHT {stem}: {lines[0]}")
        else:
            print(f"MISSED {stem}: exit {result.returncode}, no FAIL line matching '{case['expect']}', "
                  f"see {work}/view_check.txt")
    print(f"handoff-check-fault: {caught} of {len(names)} cases caught")
    return 0 if caught == len(names) else 1


if __name__ == "__main__":
    sys.exit(main())
