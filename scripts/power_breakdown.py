#!/usr/bin/env python3
# Power breakdown by unit and kind

import argparse
import json
import math
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE_MW = 0.01

KINDS = [
    ("macro_stated", "Macro stated power"),
    ("macro_liberty", "Macro Liberty power"),
    ("register", "Flip-flops and latches"),
    ("clock_gate", "Clock gates"),
    ("clock_tree", "Clock tree"),
    ("other", "Other logic"),
    ("fill", "Fill and tap cells"),
    ("spare", "Spare cells"),
]

# Clock tree buffers by name
# The first pattern that matches counts, so the split buffers of CTS are
# counted apart from the other clkbuf_ cells and the quarter gates root apart
# from the divider root.
CLOCK_TREE = [
    ("*_split", re.compile(r"[^.]*_split$")),
    ("clkbuf_*", re.compile(r"clkbuf_[^.]*$")),
    ("clkload*", re.compile(r"clkload[^.]*$")),
    ("delay_*", re.compile(r"delay_[^.]*$")),
    ("*_trunk", re.compile(r"[^.]*_trunk\d*$")),
    ("clk_*_gates*", re.compile(r"clk_[^.]*_gates[^.]*$")),
    ("clk_*root*", re.compile(r"clk_[^.]*root[^.]*$")),
    ("*_clock", re.compile(r"[^.]*_clock\d*$")),
    ("u_clock_reset.u_half_delay.*", re.compile(r"u_clock_reset\.u_half_delay\.")),
    ("u_clock_reset.u_qtr_delay.*", re.compile(r"u_clock_reset\.u_qtr_delay\.")),
    ("u_clock_reset.u_*_mux.*", re.compile(r"u_clock_reset\.u_\w+_mux\.")),
    ("u_clock_reset.u_qtr_toggle", re.compile(r"u_clock_reset\.u_qtr_toggle$")),
]

# Cell families of the ASAP7 library
REGISTER_CELL = re.compile(r"(SDF|DFF|DLL|DHL)")
FILL_CELL = re.compile(r"(FILLER|TAPCELL|DECAP)")
LOGIC_CELL = re.compile(r"(A2O1A1I|A2O1A1O1I|AND\d|AOI?\d+|BUFx|CKINVDCx|FAx|HAx|HB\d|INVx|MAJI?x|NAND\d|NOR\d|"
                        r"O2A1O1I|OAI?\d+|OR\d|TIEHI|TIELO|XNOR2|XOR2)\w*_ASAP7_75t_(R|L|SL|SRAM)$")

KEYWORDS = {"module", "input", "output", "inout", "logic", "wire", "reg", "assign", "always", "always_ff",
            "always_comb", "always_latch", "initial", "localparam", "parameter", "typedef", "generate",
            "if", "else", "for", "case", "begin", "end", "function", "task", "return", "genvar", "import"}


def progress(message):
    print(f"power_breakdown: {message}", file=sys.stderr, flush=True)


def read_stated(limits_file):
    """Return the stated power in mW of each macro master."""
    try:
        with open(limits_file, "rb") as handle:
            limits = tomllib.load(handle)
    except tomllib.TOMLDecodeError as error:
        raise ValueError(f"{limits_file} is not valid TOML: {error}")
    stated = limits.get("power", {}).get("macro_mw")
    if not stated:
        raise ValueError(f"no [power.macro_mw] table in {limits_file}")
    for master, power in stated.items():
        if not isinstance(power, (int, float)) or power < 0:
            raise ValueError(f"stated power of {master} in {limits_file} is not a power in mW: {power!r}")
    return {master: float(power) for master, power in stated.items()}


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def module_ports(rtl_folder, module):
    """Return the direction of each port of a module, read from its ANSI header."""
    for source in sorted(rtl_folder.glob("*.sv")):
        text = strip_comments(source.read_text())
        header = re.search(rf"\bmodule\s+{module}\s*(?:import\s+[\w:*,\s]+;\s*)*"
                           rf"(#\s*\((?:[^()]|\([^()]*\))*\)\s*)?\((.*?)\)\s*;", text, re.S)
        if header:
            break
    else:
        raise ValueError(f"no module {module} in {rtl_folder}/*.sv")

    # Carry each direction over to the ports that follow it
    ports = {}
    direction = None
    for entry in header.group(2).split(","):
        entry = entry.strip()
        if not entry:
            continue
        first = entry.split()[0]
        if first in ("input", "output", "inout"):
            direction = first
        name = re.search(r"(\w+)\s*(\[[^\]]*\]\s*)*$", entry)
        if direction is None or name is None:
            raise ValueError(f"cannot read port '{entry}' of module {module} in {source}")
        ports[name.group(1)] = direction
    return ports


def net_units(top_file):
    """Map each top-level net to the one submodule instance whose output drives it."""
    text = strip_comments(top_file.read_text())
    drivers = defaultdict(set)
    instances = 0
    for match in re.finditer(r"^\s*(\w+)\s+(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\((.*?)\)\s*;",
                             text, re.S | re.M):
        module, instance, body = match.groups()
        if module in KEYWORDS or "." not in body:
            continue
        if re.search(r"\.\*", body):
            raise ValueError(f"instance {instance} in {top_file} uses .*, which is not read")
        ports = module_ports(top_file.parent, module)
        instances += 1

        # Read named connections, implicit ones too
        for connection in re.finditer(r"\.(\w+)\s*(\(([^()]*)\))?", body):
            port, expression = connection.group(1), connection.group(3)
            if connection.group(2) is None and body[connection.end():].lstrip()[:1] not in ("", ","):
                raise ValueError(f"cannot read the connection of {port} on instance {instance} in {top_file}")
            if port not in ports:
                raise ValueError(f"instance {instance} in {top_file} connects {port}, which {module} lacks")
            if ports[port] != "output":
                continue
            net = port if expression is None else expression.strip()
            simple = re.fullmatch(r"(\w+)\s*(\[[^\]]*\])?", net)
            if simple:
                drivers[simple.group(1)].add(instance)
    if instances == 0:
        raise ValueError(f"no submodule instances in {top_file}")
    return drivers


def read_report(run):
    report_file = run / "report.json"
    with open(report_file) as handle:
        try:
            report = json.load(handle)
        except json.JSONDecodeError as error:
            raise ValueError(f"{report_file} is not valid JSON: {error}")
    figures = report.get("figures", {})
    if not isinstance(figures.get("power_mw"), (int, float)):
        raise ValueError(f"no power_mw figure in {report_file}")
    return figures


def read_instances(run):
    """Return the rows of power/instances.tsv with the powers in W."""
    table_file = run / "power" / "instances.tsv"
    rows = []
    with open(table_file) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise ValueError(f"{table_file}: header is {header}, expected {COLUMNS}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise ValueError(f"{table_file} line {number}: {len(fields)} columns, expected {len(COLUMNS)}")
            try:
                powers = [float(field) for field in fields[2:]]
            except ValueError:
                raise ValueError(f"{table_file} line {number}: power is not a number: {line.strip()}")
            if not all(math.isfinite(power) and power >= 0 for power in powers):
                raise ValueError(f"{table_file} line {number}: power is negative or not finite: {line.strip()}")
            rows.append((fields[0], fields[1], *powers))
    if not rows:
        raise ValueError(f"{table_file} has no instances")
    return rows


def register_group(instance, drivers):
    """Return the unit and register group of a flip-flop or latch."""
    parts = instance.split(".")
    if len(parts) > 1:
        if not parts[0].startswith("u_"):
            raise ValueError(f"register {instance} is in {parts[0]}, which is not a unit")
        return parts[0], parts[0] + "." + re.split(r"[\[$]", parts[1])[0]

    # Flat synthesis names a submodule's output register after the top-level net
    net = re.split(r"[\[$]", instance)[0]
    units = drivers.get(net, set())
    if len(units) != 1:
        raise ValueError(f"top-level register {instance}: net {net} is driven by "
                         f"{len(units)} submodule outputs ({', '.join(sorted(units)) or 'none'})")
    return next(iter(units)), net


def classify(run, stated, drivers):
    """Sum the power of one sign-off run by kind, macro, unit and register group."""
    figures = read_report(run)
    rows = read_instances(run)
    progress(f"read {len(rows)} instances from {run}")

    kinds = defaultdict(lambda: [0, 0.0])
    macros = {}
    units = defaultdict(lambda: [0, 0.0])
    groups = defaultdict(lambda: [0, 0.0])
    patterns = {name: 0 for name, _ in CLOCK_TREE}
    for instance, cell, internal, switching, leakage, total in rows:
        milliwatts = total * 1e3

        # Take macros first, then cells by family
        if cell.startswith("fake"):
            if cell not in stated:
                raise ValueError(f"macro {instance} of {cell} has no stated power in [power.macro_mw]")
            macros[instance] = (cell, stated[cell], milliwatts, internal * 1e3)
            kinds["macro_stated"][0] += 1
            kinds["macro_stated"][1] += stated[cell]
            kind = "macro_liberty"
        elif instance.startswith("spare_"):
            kind = "spare"
        elif cell.startswith("ICG"):
            kind = "clock_gate"
        elif REGISTER_CELL.match(cell):
            kind = "register"
            unit, group = register_group(instance, drivers)
            units[unit][0] += 1
            units[unit][1] += milliwatts
            groups[(unit, group)][0] += 1
            groups[(unit, group)][1] += milliwatts
        elif FILL_CELL.match(cell):
            kind = "fill"
        elif LOGIC_CELL.match(cell):
            kind = "other"
            for name, pattern in CLOCK_TREE:
                if pattern.match(instance):
                    patterns[name] += 1
                    kind = "clock_tree"
                    break
        else:
            raise ValueError(f"instance {instance} of cell {cell} in {run} fits no kind")
        kinds[kind][0] += 1
        kinds[kind][1] += milliwatts

    # Report the clock tree patterns
    for name, count in patterns.items():
        progress(f"clock tree {name:<30} {count:>5} instances")

    # Hold the total to the sign-off's own
    total = sum(power for _, power in kinds.values())
    difference = total - figures["power_mw"]
    progress(f"total {total:.4f} mW against power_mw {figures['power_mw']:.4f} mW of {run}")
    if abs(difference) > TOLERANCE_MW:
        raise ValueError(f"total {total:.4f} mW differs from power_mw {figures['power_mw']:.4f} mW "
                         f"of {run / 'report.json'} by {difference:+.4f} mW")
    return {"kinds": kinds, "macros": macros, "units": units, "groups": groups, "total": total}


def table(title, header, rows):
    """Return a reStructuredText simple table under a table directive."""
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)

    # Align numbers right and names left
    def line(row):
        cells = []
        for column, cell in enumerate(row):
            text = str(cell)
            numeric = re.fullmatch(r"[+-]?\d+(\.\d+)?", text)
            cells.append(text.rjust(widths[column]) if numeric else text.ljust(widths[column]))
        return ("   " + "  ".join(cells)).rstrip()

    lines = [f".. table:: {title}", "", rule, line(header), rule]
    lines += [line(row) for row in rows]
    lines += [rule, ""]
    return "\n".join(lines)


def literal(name):
    return f"``{name}``"


def single_tables(result):
    kinds, macros, units, groups = result["kinds"], result["macros"], result["units"], result["groups"]
    output = []

    # Kinds
    rows = [[label, kinds[kind][0], f"{kinds[kind][1]:.2f}"] for kind, label in KINDS]
    rows.append(["Total", sum(count for count, _ in kinds.values()) - kinds["macro_stated"][0],
                 f"{result['total']:.2f}"])
    output.append(table("Power by kind (mW)", ["Kind", "Instances", "mW"], rows))

    # Macros
    rows = []
    for instance in sorted(macros):
        cell, stated, liberty, internal = macros[instance]
        rows.append([literal(instance), cell, f"{stated:.2f}", f"{liberty:.3f}", f"{100 * internal / liberty:.1f}"])
    output.append(table("Macro instances (mW)",
                        ["Instance", "Master", "Stated", "Liberty", "Internal %"], rows))

    # Units
    rows = [[literal(unit), count, f"{power:.3f}"]
            for unit, (count, power) in sorted(units.items(), key=lambda item: -item[1][1])]
    rows.append(["Total", sum(count for count, _ in units.values()),
                 f"{sum(power for _, power in units.values()):.3f}"])
    output.append(table("Flip-flops and latches by unit (mW)", ["Unit", "Registers", "mW"], rows))

    # Largest register groups
    rows = []
    for unit, _ in sorted(units.items(), key=lambda item: -item[1][1]):
        largest = sorted(((group, value) for (owner, group), value in groups.items() if owner == unit),
                         key=lambda item: -item[1][1])[:3]
        rows += [[literal(unit), literal(group), count, f"{power:.3f}"] for group, (count, power) in largest]
    output.append(table("Largest register groups of each unit (mW)",
                        ["Unit", "Register group", "Registers", "mW"], rows))
    return output


def compared_tables(before, after):
    output = []

    # Kinds
    rows = []
    for kind, label in KINDS:
        old, new = before["kinds"][kind][1], after["kinds"][kind][1]
        rows.append([label, f"{old:.2f}", f"{new:.2f}", f"{new - old:+.2f}"])
    rows.append(["Total", f"{before['total']:.2f}", f"{after['total']:.2f}",
                 f"{after['total'] - before['total']:+.2f}"])
    output.append(table("Power by kind (mW)", ["Kind", "Before", "After", "Change"], rows))

    # Macros
    rows = []
    for instance in sorted(set(before["macros"]) | set(after["macros"])):
        old = before["macros"].get(instance, (None, 0.0, 0.0, 0.0))[2]
        new = after["macros"].get(instance, (None, 0.0, 0.0, 0.0))[2]
        rows.append([literal(instance), f"{old:.3f}", f"{new:.3f}", f"{new - old:+.3f}"])
    output.append(table("Macro Liberty power by instance (mW)", ["Instance", "Before", "After", "Change"], rows))

    # Units
    rows = []
    order = sorted(set(before["units"]) | set(after["units"]), key=lambda unit: -after["units"][unit][1])
    for unit in order:
        old_count, old = before["units"][unit]
        new_count, new = after["units"][unit]
        rows.append([literal(unit), old_count, f"{old:.3f}", new_count, f"{new:.3f}", f"{new - old:+.3f}"])
    output.append(table("Flip-flops and latches by unit (mW)",
                        ["Unit", "Registers before", "Before", "Registers after", "After", "Change"], rows))

    # Largest register groups of either run
    rows = []
    for unit in order:
        chosen = []
        for result in (before, after):
            owned = [(group, value) for (owner, group), value in result["groups"].items() if owner == unit]
            chosen += [group for group, _ in sorted(owned, key=lambda item: -item[1][1])[:3]]
        for group in sorted(set(chosen), key=lambda group: -after["groups"][(unit, group)][1]):
            old = before["groups"][(unit, group)][1]
            new = after["groups"][(unit, group)][1]
            rows.append([literal(unit), literal(group), f"{old:.3f}", f"{new:.3f}", f"{new - old:+.3f}"])
    output.append(table("Largest register groups of each unit (mW)",
                        ["Unit", "Register group", "Before", "After", "Change"], rows))
    return output


def main():
    parser = argparse.ArgumentParser(description="Break the signed-off power down by kind and by unit.")
    parser.add_argument("--run", type=Path, help="sign-off folder with power/instances.tsv and report.json")
    parser.add_argument("--before", type=Path, help="sign-off folder to compare from")
    parser.add_argument("--after", type=Path, help="sign-off folder to compare to")
    parser.add_argument("--limits", type=Path, default=REPOSITORY / "signoff" / "cascabel_dfs.limits.toml")
    parser.add_argument("--rtl", type=Path, default=REPOSITORY / "rtl" / "cascabel_dfs.sv",
                        help="top-level RTL, read for the unit that drives each top-level net")
    parser.add_argument("--output", type=Path, help="file for the tables, else standard output")
    arguments = parser.parse_args()
    if bool(arguments.run) == bool(arguments.before or arguments.after) or \
            bool(arguments.before) != bool(arguments.after):
        parser.error("give either --run DIR or both --before DIR and --after DIR")

    try:
        stated = read_stated(arguments.limits)
        progress(f"read stated power of {len(stated)} macro masters from {arguments.limits}")
        drivers = net_units(arguments.rtl)
        progress(f"read {len(drivers)} top-level nets driven by submodule outputs from {arguments.rtl}")
        if arguments.run:
            sources = [arguments.run]
            tables = single_tables(classify(arguments.run, stated, drivers))
        else:
            sources = [arguments.before, arguments.after]
            before = classify(arguments.before, stated, drivers)
            after = classify(arguments.after, stated, drivers)
            tables = compared_tables(before, after)
    except (OSError, ValueError) as error:
        print(f"power_breakdown: error: {error}", file=sys.stderr)
        return 1

    # Write the tables
    text = "\n".join(tables)
    if arguments.output:
        named = " and ".join(str(source) for source in sources)
        stamp = f".. Generated by scripts/power_breakdown.py from {named}. Do not edit.\n\n"
        arguments.output.write_text(stamp + text)
        progress(f"wrote {arguments.output}")
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
