#!/usr/bin/env python3
# Cascabel-DFS crossing report

import argparse
import re
import sys
import tomllib
from collections import defaultdict
from datetime import datetime, timezone
from pathlib import Path

GROUPS = {
    frozenset({"clk_qtr", "clk_fab"}): "Report FIFO between clk_qtr and clk_fab",
    frozenset({"clk_ring", "clk_core"}): "Configuration and status handshakes between clk_ring and clk_core",
}


def read_tsv(path, columns):
    rows = []
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if line.startswith("#") or fields[0] == "launch_pin":
                continue
            if len(fields) != columns:
                raise ValueError(f"unparsed line in {path}: {line.strip()}")
            rows.append(fields)
    return rows


def instance(pin):
    return pin.rsplit("/", 1)[0]


def root(name):
    return re.split(r"[\[$]", name)[0]


def names(register, listed):
    """Tell whether a name of the sign-off configuration names this register, bus bits included."""
    return any(register == name or re.match(re.escape(name) + r"[\[$.]", register) for name in listed)


def short(listed, count=3):
    text = ", ".join(listed[:count])
    return text + (f" and {len(listed) - count} more" if len(listed) > count else "")


def overview(build, runs, limit):
    """Print the worst difference and the pairs over the limit of every crossing in every run."""
    worst = defaultdict(dict)
    verdicts = {}
    for run in runs:
        corner, mode = run.split()
        summary = build / f"summary_{corner}_{mode}.txt"
        verdict = "stopped"
        if summary.exists():
            for line in summary.read_text().splitlines():
                if re.match(rf"(PASS|FAIL) clock-report {corner} {mode}\b", line):
                    verdict = line.split()[0]
        verdicts[run] = verdict
        listing = build / f"crossings_{corner}_{mode}.tsv"
        if not listing.exists():
            continue
        for row in read_tsv(listing, 9):
            difference, outside, crossing = float(row[6]), row[7] == "yes", row[8]
            largest, over = worst[crossing].get(run, (0.0, 0))
            if abs(difference) > abs(largest):
                largest = difference
            worst[crossing][run] = (largest, over + outside)

    print(f"Worst arrival difference in ps and pairs over the {limit:.1f} ps limit")
    print(f"  {'':<40}" + "".join(f"  {run:>14}" for run in runs))
    print(f"  {'crossing':<40}" + "".join(f"  {'worst':>8} {'over':>5}" for run in runs))
    for crossing in sorted(worst):
        cells = []
        for run in runs:
            if run in worst[crossing]:
                largest, over = worst[crossing][run]
                cells.append(f"  {largest:8.1f} {over:>5}")
            else:
                cells.append(f"  {'-':>14}")
        print(f"  {crossing:<40}" + "".join(cells))
    print(f"  {'verdict':<40}" + "".join(f"  {verdicts[run]:>14}" for run in runs))


def asynchronous(configuration_file, pairs_file):
    """Print the declared asynchronous crossings with the register pairs traced in the netlist."""
    with open(configuration_file, "rb") as handle:
        entries = tomllib.load(handle).get("crossing", [])
    if not entries:
        raise ValueError(f"no [[crossing]] tables in {configuration_file}")
    for number, entry in enumerate(entries, 1):
        if "scheme" not in entry or "from" not in entry:
            raise ValueError(f"crossing {number} in {configuration_file} has no scheme or from list")
    pairs = read_tsv(pairs_file, 6)

    # Match each pair to the entries that name both its ends
    rows = defaultdict(lambda: defaultdict(list))
    for launch_pin, launch_clock, _, capture_pin, capture_clock, _ in pairs:
        from_pin = launch_clock == "pin"
        launch = launch_pin if from_pin else instance(launch_pin)
        capture = instance(capture_pin)
        direction = f"{launch_pin if from_pin else launch_clock}>{capture_clock}"
        matched = [number for number, entry in enumerate(entries, 1)
                   if names(launch, entry["from"]) and ("to" not in entry or names(capture, entry["to"]))]
        for number in matched or [0]:
            rows[direction][number].append((launch, capture))

    print("Asynchronous crossings")
    print(f"The declared crossings are read from {configuration_file}. The register pairs are traced")
    print("through the netlist by the first clock report run, and a pair counts under every declared")
    print("crossing that names both its ends.")

    # List the pairs by group and direction
    by_group = defaultdict(list)
    for direction in rows:
        launch, capture = direction.split(">")
        if launch.startswith("rst_"):
            by_group["Reset pins"].append(direction)
        else:
            by_group[GROUPS.get(frozenset({launch, capture}), f"Between {launch} and {capture}")].append(direction)
    order = list(GROUPS.values()) + ["Reset pins"]
    for group in sorted(by_group, key=lambda name: (order.index(name) if name in order else len(order), name)):
        print()
        print(group)
        print(f"  {'direction':<20} {'pairs':>6} {'launch':>6} {'capture':>7}  {'crossing':<8}  {'scheme':<12}  "
              "launch -> capture registers")
        for direction in sorted(by_group[group]):
            for number in sorted(rows[direction]):
                found = rows[direction][number]
                launches = sorted({root(launch) for launch, _ in found})
                captures = sorted({root(capture) for _, capture in found})
                scheme = entries[number - 1]["scheme"] if number else "not named"
                print(f"  {direction:<20} {len(found):>6} {len({launch for launch, _ in found}):>6} "
                      f"{len({capture for _, capture in found}):>7}  {number or '-':<8}  {scheme:<12}  "
                      f"{short(launches)} -> {short(captures)}")

    # Give each declared crossing with its reason
    print()
    print("Declared crossings")
    traced = defaultdict(int)
    for direction in rows:
        for number, found in rows[direction].items():
            traced[number] += len(found)
    for number, entry in enumerate(entries, 1):
        ends = short(entry["from"]) + (" -> " + short(entry["to"]) if "to" in entry else "")
        print(f"  {number}. {entry['scheme']}, {traced[number]} pairs: {ends}")
        if "reason" in entry:
            print(f"     {entry['reason']}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--configuration", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--modes", required=True)
    parser.add_argument("--limit", type=float, default=60.0)
    arguments = parser.parse_args()
    runs = [f"{corner} {mode}" for corner in arguments.corners.split() for mode in arguments.modes.split()]

    stamp = datetime.now(timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    print("Cascabel-DFS crossing report")
    print(f"Generated by scripts/clock_report.sh and scripts/crossing_report.py on {stamp}")
    print(f"from {arguments.database}. The arrival difference is the launch minus the capture clock")
    print("arrival of one register pair. Every pair is listed in crossings_<corner>_<mode>.tsv beside")
    print("this report.")
    print()
    status = 0
    try:
        overview(arguments.build, runs, arguments.limit)
    except (OSError, ValueError) as error:
        print(f"crossing_report: {error}")
        status = 1

    # Give each run's own summary
    for run in runs:
        corner, mode = run.split()
        print()
        print(f"== {run}")
        summary = arguments.build / f"summary_{corner}_{mode}.txt"
        text = summary.read_text() if summary.exists() else ""
        print(text, end="")
        if not re.search(rf"^(PASS|FAIL) clock-report {corner} {mode}\b", text, re.M):
            print(f"FAIL clock-report {corner} {mode}: the run stopped, see {corner}_{mode}.log")

    print()
    try:
        asynchronous(arguments.configuration, arguments.build / "async_pairs.tsv")
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"crossing_report: asynchronous crossings not listed, {error}")
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
