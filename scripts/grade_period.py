#!/usr/bin/env python3
"""Print the pixel clock period (ps) that a grade's sign-off configuration sets.

The func mode of signoff/GRADE.toml holds PIX_CLK_PERIOD among its vars; the build
reads it from there, so that synthesis, layout and sign-off time the grade at one
period. Fails if the mode, the variable or a number is missing, or if the design
description that the configuration names gives the pixel clock another period.

    grade_period.py signoff/GRADE.toml
"""
import json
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
    design_path = config.get("design")
    if design_path:
        with open(design_path) as stream:
            clocks = json.load(stream).get("clocks") or []
        bench_ns = [clock.get("period_ns") for clock in clocks if clock.get("port") == "pix_clk"]
        if len(bench_ns) != 1 or abs(bench_ns[0] * 1000 - period) > 0.05:
            sys.exit(f"grade_period: {design_path} gives pix_clk {bench_ns} ns, not the {value} ps of {sys.argv[1]}")
    print(value)


if __name__ == "__main__":
    main()
