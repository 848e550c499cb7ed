#!/usr/bin/env python3
"""Give a hand-off view the name of its build.

    view_names.py liberty FILE LIBRARY   the library group's name
    view_names.py sdc FILE BUILD         the first line's build name

Every build names its views so. Fails when the line to
rename is not where the view's writer puts it.
"""
import re
import sys


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("liberty", "sdc"):
        sys.exit("usage: view_names.py liberty|sdc FILE NAME")
    kind, path, name = sys.argv[1:]
    with open(path) as stream:
        lines = stream.readlines()

    if kind == "liberty":
        heads = [index for index, line in enumerate(lines[:5]) if re.match(r"^library \(\w+\) \{$", line)]
        if len(heads) != 1:
            sys.exit(f"view_names: {path} has no library line in its first lines")
        lines[heads[0]] = f"library ({name}) {{\n"
    else:
        match = re.match(r"^# \w+ (functional|scan shift) mode ", lines[0]) if lines else None
        if not match:
            sys.exit(f"view_names: {path} does not begin with a mode title")
        lines[0] = f"# {name} {lines[0].split(' ', 2)[2]}"

    with open(path, "w") as stream:
        stream.writelines(lines)


if __name__ == "__main__":
    main()
