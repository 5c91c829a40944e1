#!/usr/bin/env python3
"""Clock gate enabled fractions against the specification"""

import re
import sys

TOLERANCE_PCT = 0.15


def measured(log_path):
    gates = {}
    with open(log_path) as log:
        for line in log:
            if not line.startswith("GATE "):
                continue
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"gate activity: FAIL, cannot read {line.strip()!r}")
            path, enabled, edges = fields[1], int(fields[2]), int(fields[3])
            name = re.sub(r"^cascabel_dfs_tb\.dut\.", "", path)
            name = re.sub(r"\.u_activity$", "", name)
            if edges == 0:
                sys.exit(f"gate activity: FAIL, {name} saw no clock edge")
            gates[name] = 100.0 * enabled / edges
    if not gates:
        sys.exit("gate activity: FAIL, the run printed no gate counts")
    return gates


def stated(spec_path):
    # Read the rows of the clock gate table, whose first column is the gate's
    # instance in double back-quotes and whose last is the enabled share in %
    gates = {}
    inside = False
    with open(spec_path) as spec:
        for line in spec:
            if line.startswith(".. gate-table-start"):
                inside = True
                continue
            if line.startswith(".. gate-table-end"):
                inside = False
                continue
            if not inside or not line.startswith("| ``"):
                continue
            cells = [cell.strip() for cell in line.strip().strip("|").split("|")]
            match = re.fullmatch(r"``([^`]+)``", cells[0])
            share = re.fullmatch(r"([0-9.]+)", cells[-1])
            if not match or not share:
                sys.exit(f"gate activity: FAIL, cannot read the table row {line.strip()!r}")
            gates[match.group(1)] = float(share.group(1))
    if not gates:
        sys.exit("gate activity: FAIL, no clock gate table in the specification")
    return gates


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: gate_activity.py WORKLOAD_LOG SPECIFICATION")
    found = measured(sys.argv[1])
    expected = stated(sys.argv[2])
    failures = 0
    print(f"{'gate':56s} {'stated %':>9s} {'measured %':>11s}")
    for name in sorted(set(found) | set(expected)):
        share = found.get(name)
        figure = expected.get(name)
        if share is None:
            verdict = "FAIL (not in the design)"
        elif figure is None:
            verdict = "FAIL (not in the specification)"
        elif abs(share - figure) > TOLERANCE_PCT:
            verdict = "FAIL"
        else:
            verdict = "ok"
        failures += verdict != "ok"
        stated_text = "-" if figure is None else f"{figure:.2f}"
        measured_text = "-" if share is None else f"{share:.2f}"
        print(f"{name:56s} {stated_text:>9s} {measured_text:>11s}  {verdict}")
    if failures:
        print(f"gate activity: FAIL, {failures} of {len(set(found) | set(expected))} gates off their figure")
        sys.exit(1)
    print(f"gate activity: PASS, {len(found)} gates within {TOLERANCE_PCT} points of their figure")


if __name__ == "__main__":
    main()
