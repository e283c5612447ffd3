#!/usr/bin/env python3
"""Judges the clock targets of a routed layout from the project's clock report.

The clock report (scripts/clock_report.tcl) ends with a section that gives,
for core_clk at the slow corner, the routed skew over all core registers and
the mean insertion delay, each with the target that the block's settings
give (specification, Section 11.3). This check reads that section, compares
each figure with its target itself, and fails when either is missed, when
the section or either line is missing, or when a line cannot be read.
"""
import argparse
import re
import sys

FIGURES = ("skew", "mean insertion delay")
LINE = re.compile(r"^(skew|mean insertion delay)\s+(-?\d+\.\d+) ns against\s+(-?\d+\.\d+) ns\s+(met|MISSED)$")


def judge(text):
    lines = text.splitlines()
    try:
        start = lines.index("Targets of core_clk at slow")
    except ValueError:
        return None, ["no section 'Targets of core_clk at slow' in the report"]
    found = {}
    problems = []
    for line in lines[start + 1:]:
        if not line.strip() or line.startswith("clock targets:"):
            break
        match = LINE.match(line.strip())
        if not match:
            problems.append(f"unread line in the targets section: {line!r}")
            continue
        name, value, target, verdict = match.group(1), float(match.group(2)), float(match.group(3)), match.group(4)
        if name in found:
            problems.append(f"'{name}' given twice")
        met = value <= target
        if met != (verdict == "met"):
            problems.append(f"'{name}': the report says {verdict} for {value:.3f} against {target:.3f} ns")
        found[name] = (value, target, met)
    for name in FIGURES:
        if name not in found:
            problems.append(f"no line for '{name}'")
    return found, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report", help="clock report of the final stage (reports/STAGE_clocks.rpt)")
    args = parser.parse_args()
    try:
        with open(args.report) as handle:
            text = handle.read()
    except OSError as error:
        print(f"clock-targets: FAIL, cannot read {args.report}: {error}")
        return 1
    found, problems = judge(text)
    for name in FIGURES:
        if found and name in found:
            value, target, met = found[name]
            print(f"clock-targets: core_clk slow {name} {value:.3f} ns against {target:.3f} ns: "
                  f"{'met' if met else 'MISSED'}")
    for problem in problems:
        print(f"clock-targets: {problem}")
    missed = [name for name in FIGURES if found and name in found and not found[name][2]]
    if problems or missed:
        print(f"clock-targets: FAIL, {len(missed)} of {len(FIGURES)} missed, {len(problems)} problems in the report")
        return 1
    print(f"clock-targets: PASS, {len(FIGURES)} of {len(FIGURES)} met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
