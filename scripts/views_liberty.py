#!/usr/bin/env python3
"""Late and early Liberty views from a timing model and the block's measured arcs."""

import argparse
import re
import sys


def read_figures(path):
    figures = {}
    derates = {}
    loads = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                sys.exit(f"views_liberty: {path}:{number}: unparsed line {line.strip()!r}")
            kind, name, clock, edge, value = fields
            try:
                value = float(value)
            except ValueError:
                sys.exit(f"views_liberty: {path}:{number}: no number in {line.strip()!r}")
            if kind == "derate":
                derates[name] = value
            elif kind == "load":
                loads[name] = value
            else:
                figures[(kind, name, clock, edge)] = value
    for side in ("early", "late"):
        if side not in derates:
            sys.exit(f"views_liberty: {path} gives no {side} derate")
    return figures, derates, loads


def interpolate(axis, values, load):
    if load <= axis[0]:
        low = 0
    elif load >= axis[-1]:
        low = len(axis) - 2
    else:
        low = max(index for index in range(len(axis) - 1) if axis[index] <= load)
    fraction = (load - axis[low]) / (axis[low + 1] - axis[low])
    return values[low] + fraction * (values[low + 1] - values[low])


def numbers(text):
    return [float(item) for item in text.split(",")]


def add_missing_checks(raw_lines, figures):
    """Give a pin the setup and hold arcs that the model left out, for registers on a divided clock."""
    arcs = set()
    pin = related = None
    for line in raw_lines:
        match = re.match(r'\s*pin\("?([^")]+)"?\)', line)
        if match:
            pin = match.group(1)
        match = re.match(r'\s*related_pin\s*:\s*"?([^";]+)"?;', line)
        if match:
            related = match.group(1)
        match = re.match(r'\s*timing_type\s*:\s*(setup|hold)_rising;', line)
        if match:
            arcs.add((match.group(1), pin, related))
    wanted = sorted({key[:3] for key in figures if key[0] in ("setup", "hold")} - arcs)
    lines = list(raw_lines)
    for kind, pin, clock in wanted:
        starts = [index for index, line in enumerate(lines) if re.match(rf'\s*pin\("?{re.escape(pin)}"?\)', line)]
        if len(starts) != 1:
            sys.exit(f"views_liberty: the model has no pin {pin} for its {kind} arc")
        end = next(index for index in range(starts[0] + 1, len(lines)) if lines[index] == "    }\n")
        group = [ "      timing() {\n", f'        related_pin : "{clock}";\n',
                  f"        timing_type : {kind}_rising;\n"]
        for edge in ("rise", "fall"):
            if (kind, pin, clock, edge) in figures:
                group += [f"        {edge}_constraint(scalar) {{\n", '          values("0.0");\n', "        }\n"]
        group.append("      }\n")
        lines[end:end] = group
        print(f"views_liberty: added the {kind} arc of {pin} to {clock}")
    return lines


def write_view(raw_lines, figures, derates, loads, side, library, comment):
    """Rewrite the model's values for one side; every value the model holds must be replaced."""
    used = set()
    out = []
    pin = related = timing_type = table = None
    axis = pin_capacitance = None
    replaced = 0
    for line in raw_lines:
        match = re.match(r'\s*library\s*\(\s*"?([^")]+)"?\s*\)', line)
        if match:
            out.append(f"/* {comment} */\n")
            line = line.replace(match.group(1), library, 1)
        if re.match(r'\s*comment\s*:', line):
            line = re.sub(r'comment\s*:\s*".*";', f'comment : "{comment}";', line)
        match = re.match(r'\s*pin\("?([^")]+)"?\)', line)
        if match:
            pin, related, timing_type, pin_capacitance = match.group(1), None, None, None
        match = re.match(r'\s*capacitance\s*:\s*([\d.]+);', line)
        if match:
            pin_capacitance = float(match.group(1))
        match = re.match(r'\s*timing\(\)', line)
        if match:
            related = timing_type = None
        match = re.match(r'\s*related_pin\s*:\s*"?([^";]+)"?;', line)
        if match:
            related = match.group(1)
        match = re.match(r'\s*timing_type\s*:\s*(\w+);', line)
        if match:
            timing_type = match.group(1)
        match = re.match(r'\s*timing_sense\s*:\s*(\w+);', line)
        if match and match.group(1) != "positive_unate":
            sys.exit(f"views_liberty: {pin} has a {match.group(1)} arc, which this script does not rewrite")
        match = re.match(r'\s*(\w+)\((\w+)\)\s*\{', line)
        if match and match.group(1) in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall",
                                        "rise_transition", "fall_transition"):
            table = match.group(1)
            axis = None
        match = re.match(r'\s*index_1\("([^"]*)"\);', line)
        if match:
            axis = numbers(match.group(1))
        match = re.match(r'(\s*values\(")([^"]*)("\);.*)', line, re.S)
        if match and table in ("rise_transition", "fall_transition"):
            table = None
        elif match:
            edge = "rise" if table in ("rise_constraint", "cell_rise") else "fall"
            if timing_type in ("setup_rising", "hold_rising"):
                key = (timing_type.split("_")[0], pin, related, edge)
            elif timing_type in ("min_clock_tree_path", "max_clock_tree_path"):
                key = ("insertion_early" if timing_type.startswith("min") else "insertion_late", pin, pin, edge)
            elif timing_type == "rising_edge":
                key = (side, pin, related, edge)
            else:
                sys.exit(f"views_liberty: {pin} has a {timing_type} arc, which this script does not rewrite")
            if key not in figures:
                sys.exit(f"views_liberty: no measured figure for {' '.join(key)}")
            used.add(key)
            if timing_type == "rising_edge":
                if axis is None or pin not in loads or pin_capacitance is None:
                    sys.exit(f"views_liberty: {pin} has no load axis, no capacitance or no measured load")
                # Keep the measured delay at the block's load and scale the driver's share by the derate.
                # The top adds the pin's capacitance, the block's own net, to its load, so the figure
                # goes where the table reads that sum.
                raw = numbers(match.group(2))
                reference = interpolate(axis, raw, loads[pin] + pin_capacitance)
                values = [figures[key] + derates[side] * (value - reference) for value in raw]
            else:
                values = [figures[key]]
            line = match.group(1) + ",".join(f"{value:.5f}" for value in values) + match.group(3)
            replaced += 1
            table = None
        out.append(line)
    return out, used, replaced


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("raw")
    parser.add_argument("figures")
    parser.add_argument("late")
    parser.add_argument("early")
    parser.add_argument("--library", required=True)
    args = parser.parse_args()

    figures, derates, loads = read_figures(args.figures)
    with open(args.raw) as handle:
        raw_lines = add_missing_checks(handle.readlines(), figures)

    used = set()
    for side, path in (("late", args.late), ("early", args.early)):
        comment = (f"Generated by make views (scripts/views_liberty.py): {side} arcs of the final routed database "
                   f"with the block's OCV inside")
        lines, side_used, replaced = write_view(raw_lines, figures, derates, loads, side,
                                                f"{args.library}_{side}", comment)
        used |= side_used
        with open(path, "w") as handle:
            handle.writelines(lines)
        print(f"views_liberty: wrote {path}, {replaced} values")

    # Every measured arc must land in a view, or the model lacks an arc that the block has
    missing = sorted(set(figures) - used)
    if missing:
        for key in missing[:20]:
            print(f"views_liberty: measured but not in the model: {' '.join(key)}")
        sys.exit(f"views_liberty: {len(missing)} measured arcs have no place in the model")


if __name__ == "__main__":
    main()
