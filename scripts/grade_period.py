#!/usr/bin/env python3
"""Print the pixel clock period (ps) that a grade's sign-off configuration sets.

The func mode of signoff/GRADE.toml holds PIX_CLK_PERIOD among its vars; the build
reads it from there, so that synthesis, layout and sign-off time the grade at one
period. Fails if the mode, the variable or a number is missing.

    grade_period.py signoff/GRADE.toml
"""
import sys
import tomllib


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: grade_period.py signoff/GRADE.toml")
    with open(sys.argv[1], "rb") as stream:
        config = tomllib.load(stream)
    modes = [mode for mode in config.get("mode", []) if mode.get("name") == "func"]
    if len(modes) != 1:
        sys.exit(f"grade_period: {sys.argv[1]} has {len(modes)} func modes, not one")
    value = modes[0].get("vars", {}).get("PIX_CLK_PERIOD")
    try:
        period = float(value)
    except (TypeError, ValueError):
        sys.exit(f"grade_period: {sys.argv[1]} sets no PIX_CLK_PERIOD number in its func mode")
    if not 100 <= period <= 10000:
        sys.exit(f"grade_period: {period} ps is not a pixel clock period in ps")
    print(value)


if __name__ == "__main__":
    main()
