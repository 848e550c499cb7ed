#!/usr/bin/env python3
"""Print one fact of the design description that a grade's sign-off configuration names.

    grade_design.py signoff/GRADE.toml design|top|lanes|defines|inc

The top is the description's. The bench's defines (GMC_TOP and GMC_LANES) name the
top that it binds and the lane count; without them the bench's defaults hold, gmc
with two lanes. defines prints them as NAME=VALUE words, for the project's own
benches, and inc the include folders. Fails if the configuration names no
description, or if the bench would bind another top.
"""
import json
import sys
import tomllib


def main():
    if len(sys.argv) != 3 or sys.argv[2] not in ("design", "top", "lanes", "defines", "inc"):
        sys.exit("usage: grade_design.py signoff/GRADE.toml design|top|lanes|defines|inc")
    with open(sys.argv[1], "rb") as stream:
        config = tomllib.load(stream)
    path = config.get("design")
    if not path:
        sys.exit(f"grade_design: {sys.argv[1]} names no design description")
    with open(path) as stream:
        design = json.load(stream)
    defines = design["bench"].get("defines") or {}
    facts = {
        "design": path,
        "top": design["top"],
        "lanes": str(defines.get("GMC_LANES", 2)),
        "defines": " ".join(f"{name}={value}" for name, value in defines.items()),
        "inc": " ".join(design.get("inc") or []),
    }
    if defines.get("GMC_TOP", "gmc") != design["top"]:
        sys.exit(f"grade_design: {path} has top {design['top']} but GMC_TOP {defines.get('GMC_TOP')}")
    print(facts[sys.argv[2]])


if __name__ == "__main__":
    main()
