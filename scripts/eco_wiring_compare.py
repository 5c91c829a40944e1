#!/usr/bin/env python3
# ECO wiring comparison

import argparse
import hashlib
import re
import sys
import time
from collections import Counter

ROUTING_STATUS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ONE_VALUE_KEYS = {"USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "VOLTAGE", "ORIGINAL", "PATTERN", "ESTCAP",
                  "FIXEDBUMP", "FREQUENCY"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SECTIONS = ("VIAS", "SPECIALNETS", "NETS")
PATCH_ACTIONS = {"net", "use", "break", "join"}


def fail_now(message):
    print(f"FAIL eco-wiring: {message}", flush=True)
    sys.exit(1)


class Unparsed(Exception):
    pass


class Net:
    __slots__ = ("use", "pins", "attributes", "wiring")

    def __init__(self, use, pins, attributes, wiring):
        self.use = use
        self.pins = pins
        self.attributes = attributes
        self.wiring = wiring


class Routing:
    """Turn one net's routing statements into canonical elements, one string each."""

    def __init__(self, tokens, start, status, special, via_tags, elements):
        self.tokens = tokens
        self.index = start
        self.status = status
        self.special = special
        self.via_tags = via_tags
        self.elements = elements

    def token(self, offset=0):
        position = self.index + offset
        if position >= len(self.tokens):
            raise Unparsed("routing ends without a semicolon")
        return self.tokens[position]

    def point(self, previous):
        # Read ( x y [extension] ), a star repeating the previous coordinate
        if self.token() != "(":
            raise Unparsed(f"expected a point at '{self.token()}'")
        values = []
        self.index += 1
        while self.token() != ")":
            values.append(self.token())
            self.index += 1
        self.index += 1
        if len(values) not in (2, 3):
            raise Unparsed(f"point with {len(values)} values")
        coordinates = []
        for axis, value in enumerate(values[:2]):
            if value == "*":
                if previous is None:
                    raise Unparsed("star in the first point of a path")
                coordinates.append(previous[axis])
            else:
                coordinates.append(int(value))
        extension = values[2] if len(values) == 3 else ""
        return (coordinates[0], coordinates[1], extension)

    def via_tag(self, name):
        tag = self.via_tags.get(name)
        return tag if tag is not None else name

    def segment(self, layer):
        width = ""
        if self.special:
            width = self.token()
            self.index += 1
        options = []
        while True:
            word = self.token()
            if self.special and word == "+" and self.token(1) in ("SHAPE", "STYLE", "MASK"):
                options.append(f"{self.token(1)}={self.token(2)}")
                self.index += 3
            elif not self.special and word == "TAPER":
                options.append("TAPER")
                self.index += 1
            elif not self.special and word in ("TAPERRULE", "STYLE"):
                options.append(f"{word}={self.token(1)}")
                self.index += 2
            else:
                break
        prefix = f"{self.status} {layer} {width} {','.join(options)}"
        previous = None
        virtual = False
        mask = ""
        while True:
            word = self.token()
            if word == "(":
                current = self.point(previous)
                if previous is not None:
                    first, second = sorted((previous, current))
                    kind = "virtual" if virtual else "wire"
                    self.elements.append(f"{kind} {prefix} {mask} {first[0]} {first[1]} {first[2]} "
                                         f"{second[0]} {second[1]} {second[2]}")
                previous = current
                virtual = False
                mask = ""
            elif word == "MASK":
                mask = f"MASK={self.token(1)}"
                self.index += 2
            elif word == "VIRTUAL":
                virtual = True
                self.index += 1
            elif word == "RECT":
                if previous is None:
                    raise Unparsed("RECT before any point")
                self.index += 1
                if self.token() != "(" or self.token(5) != ")":
                    raise Unparsed("RECT without four offsets")
                offsets = [int(self.token(position)) for position in range(1, 5)]
                self.index += 6
                self.elements.append(f"rect {prefix} {mask} {previous[0] + offsets[0]} {previous[1] + offsets[1]} "
                                     f"{previous[0] + offsets[2]} {previous[1] + offsets[3]}")
                mask = ""
            elif word in ("NEW", "+", ";"):
                return
            else:
                # Place a via at the previous point, where the path may go on
                if previous is None:
                    raise Unparsed(f"via {word} before any point")
                self.index += 1
                extra = ""
                if not self.special and self.token() in ORIENTS:
                    extra = self.token()
                    self.index += 1
                if self.special and self.token() == "DO":
                    if self.token(2) != "BY" or self.token(4) != "STEP":
                        raise Unparsed(f"via array of {word} without BY and STEP")
                    extra = " ".join(self.tokens[self.index:self.index + 7])
                    self.index += 7
                self.elements.append(f"via {self.status} {self.via_tag(word)} {mask} {previous[0]} {previous[1]} "
                                     f"{extra}")
                mask = ""
                prefix = f"{self.status} {layer}>{word} {width} {','.join(options)}"

    def run(self):
        layer = self.token()
        self.index += 1
        while True:
            self.segment(layer)
            if self.token() != "NEW":
                return self.index
            layer = self.token(1)
            self.index += 2


def parse_net(tokens, special, via_tags):
    if len(tokens) < 2 or tokens[0] != "-":
        raise Unparsed("statement does not start with '- name'")
    name = tokens[1]
    index = 2
    pins = []
    while index < len(tokens) and tokens[index] == "(":
        try:
            close = tokens.index(")", index)
        except ValueError:
            raise Unparsed("connection without a closing parenthesis")
        pins.append(" ".join(tokens[index + 1:close]))
        index = close + 1
    use = ""
    attributes = []
    wiring = []
    while index < len(tokens):
        if tokens[index] == ";":
            index += 1
            if index != len(tokens):
                raise Unparsed("text after the semicolon")
            break
        if tokens[index] != "+" or index + 1 >= len(tokens):
            raise Unparsed(f"unexpected '{tokens[index]}'")
        key = tokens[index + 1]
        index += 2
        if key in ROUTING_STATUS:
            index = Routing(tokens, index, key, special, via_tags, wiring).run()
        elif special and key == "SHIELD":
            index = Routing(tokens, index + 1, f"SHIELD={tokens[index]}", special, via_tags, wiring).run()
        elif key in ONE_VALUE_KEYS:
            if key == "USE":
                use = tokens[index]
            attributes.append(f"{key}={tokens[index]}")
            index += 1
        elif key == "PROPERTY" or (special and key in ("RECT", "POLYGON", "VIA")):
            # Keep shapes and properties as written, up to the next keyword
            end = index
            while end < len(tokens) and tokens[end] not in ("+", ";"):
                end += 1
            text = " ".join(tokens[index:end])
            (wiring if key != "PROPERTY" else attributes).append(f"{key.lower()} {text}")
            index = end
        else:
            raise Unparsed(f"keyword + {key}")
    else:
        raise Unparsed("no closing semicolon")
    return name, Net(use, frozenset(pins), tuple(sorted(attributes)), tuple(sorted(wiring)))


def read_def(path):
    started = time.time()
    print(f"eco_wiring: reading {path}", flush=True)
    declared = {}
    found = set()
    vias = {}
    nets = {"SPECIALNETS": {}, "NETS": {}}
    section = None
    statement = []
    statement_line = 0
    via_tags = {}
    try:
        handle = open(path)
    except OSError as error:
        fail_now(f"cannot read {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            if section is None:
                words = line.split()
                if words and words[0] in SECTIONS:
                    if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                        fail_now(f"{path}:{number}: section header '{line.strip()}'")
                    section = words[0]
                    if section in found:
                        fail_now(f"{path}:{number}: second {section} section")
                    found.add(section)
                    declared[section] = int(words[1])
                    if section != "VIAS":
                        # Vias are all read by now, since DEF defines them before the nets
                        via_tags = {name: f"{name}={hashlib.sha1(text.encode()).hexdigest()[:16]}"
                                    for name, text in vias.items()}
                continue
            if ";" in line:
                line = line.replace(";", " ; ")
            words = line.split()
            if not words:
                continue
            if not statement and words[0] == "END":
                if words[1:] != [section]:
                    fail_now(f"{path}:{number}: '{line.strip()}' inside {section}")
                section = None
                continue
            if not statement:
                statement_line = number
            statement.extend(words)
            if words[-1] != ";":
                continue
            try:
                if section == "VIAS":
                    if statement[0] != "-" or len(statement) < 3:
                        raise Unparsed("via statement does not start with '- name'")
                    vias[statement[1]] = " ".join(statement[2:])
                else:
                    name, net = parse_net(statement, section == "SPECIALNETS", via_tags)
                    if name in nets[section]:
                        raise Unparsed(f"net {name} appears twice")
                    nets[section][name] = net
            except (Unparsed, ValueError, IndexError) as error:
                fail_now(f"{path}:{statement_line}: cannot parse: {error}")
            statement = []
    if section is not None or statement:
        fail_now(f"{path}: ends inside {section}")
    for required in ("SPECIALNETS", "NETS"):
        if required not in found:
            fail_now(f"{path}: no {required} section")
    counts = {"VIAS": len(vias), "SPECIALNETS": len(nets["SPECIALNETS"]), "NETS": len(nets["NETS"])}
    for section_name, count in declared.items():
        if counts[section_name] != count:
            fail_now(f"{path}: {section_name} declares {count} and holds {counts[section_name]}")
    elements = sum(len(net.wiring) for group in nets.values() for net in group.values())
    print(f"eco_wiring: {path}: {counts['NETS']} nets, {counts['SPECIALNETS']} special nets, {counts['VIAS']} vias, "
          f"{elements} wiring elements, {time.time() - started:.1f} s", flush=True)
    return vias, nets


def plural(count, noun):
    return f"{count} {noun}" + ("" if count == 1 else "s")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_patch(path):
    rows = []
    try:
        handle = open(path)
    except OSError as error:
        fail_now(f"cannot read {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) not in (4, 5) or fields[0] not in PATCH_ACTIONS:
                fail_now(f"{path}:{number}: cannot parse '{line.strip()}'")
            if fields[0] in ("break", "join") and "-" in (fields[1], fields[2], fields[3]):
                fail_now(f"{path}:{number}: {fields[0]} without instance, pin and net")
            if fields[0] == "net" and fields[3] == "-":
                fail_now(f"{path}:{number}: net row without a net")
            rows.append((number, fields[0], fields[1], fields[2], fields[3]))
    if not rows:
        fail_now(f"{path}: no rows")
    return rows


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
             for row in [header] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Compare every net's wiring between the base DEF and the ECO DEF.")
    parser.add_argument("--base", required=True, help="DEF of the base")
    parser.add_argument("--eco", required=True, help="DEF after the ECO")
    parser.add_argument("--patch", required=True, help="netlist patch, tab-separated")
    arguments = parser.parse_args()
    started = time.time()

    # Read the patch and both DEFs
    rows = read_patch(arguments.patch)
    patch_nets = {row[4] for row in rows if row[1] in ("net", "break", "join")}
    print(f"eco_wiring: patch {arguments.patch}: {len(rows)} rows, {len(patch_nets)} nets", flush=True)
    base_vias, base = read_def(arguments.base)
    eco_vias, eco = read_def(arguments.eco)
    problems = []

    # Report via definitions that differ
    redefined = sorted(name for name in set(base_vias) & set(eco_vias) if base_vias[name] != eco_vias[name])
    added_vias = sorted(set(eco_vias) - set(base_vias))
    print(f"eco_wiring: via definitions: {len(added_vias)} added, {len(redefined)} redefined, "
          f"{len(set(base_vias) - set(eco_vias))} dropped")
    for name in added_vias:
        print(f"  added via {name}: {eco_vias[name]}")
    for name in redefined:
        print(f"  redefined via {name}: {base_vias[name]} -> {eco_vias[name]}")

    # Compare each net's wiring, pins and attributes
    summary = []
    changed = {}
    for section, label in (("NETS", "regular"), ("SPECIALNETS", "special")):
        names = set(base[section]) | set(eco[section])
        identical = 0
        clock_total = 0
        clock_identical = 0
        for name in sorted(names):
            before = base[section].get(name)
            after = eco[section].get(name)
            clock = "CLOCK" in (getattr(before, "use", ""), getattr(after, "use", ""))
            clock_total += clock
            if before is not None and after is not None and before.wiring == after.wiring \
                    and before.pins == after.pins and before.attributes == after.attributes:
                identical += 1
                clock_identical += clock
                continue
            changed[(section, name)] = (before, after, clock)
        summary.append([label, len(base[section]), len(eco[section]), identical, len(names) - identical,
                        f"{clock_identical} of {clock_total}"])
    print()
    print(table(["Nets", "Base", "ECO", "Identical", "Changed", "Clock nets identical"], summary))

    # Describe every changed net
    detail = []
    outside = []
    for (section, name), (before, after, clock) in sorted(changed.items(), key=lambda item: item[0][1]):
        base_wiring = Counter(before.wiring) if before else Counter()
        eco_wiring = Counter(after.wiring) if after else Counter()
        added = sum((eco_wiring - base_wiring).values())
        removed = sum((base_wiring - eco_wiring).values())
        base_pins = before.pins if before else frozenset()
        eco_pins = after.pins if after else frozenset()
        state = "added" if before is None else "removed" if after is None else "changed"
        in_patch = section == "NETS" and name in patch_nets
        routed = "yes" if after is not None and after.wiring else "no"
        detail.append([name, "special" if section == "SPECIALNETS" else "clock" if clock else "signal", state,
                       "yes" if in_patch else "no", len(base_pins), len(eco_pins), len(eco_pins - base_pins),
                       len(base_pins - eco_pins), added, removed, routed])
        if not in_patch:
            outside.append(name)
    print()
    print(f"eco_wiring: {len(changed)} nets changed")
    if detail:
        print(table(["Net", "Kind", "State", "In patch", "Pins base", "Pins ECO", "Gained", "Lost",
                     "Elements added", "Elements removed", "Routed"], detail))
    outside = list(dict.fromkeys(outside))
    for name in outside:
        problems.append(f"changed outside the patch: {name}")

    # Check the patch's pin rows against both DEFs
    final_action = {}
    for number, action, instance, pin, net in rows:
        if action in ("break", "join"):
            final_action[(instance, pin, net)] = (action, number)
    reflected = 0
    for (instance, pin, net), (action, number) in sorted(final_action.items(), key=lambda item: item[1][1]):
        connection = f"{instance} {pin}"
        base_net = base["NETS"].get(net)
        eco_net = eco["NETS"].get(net)
        on_base = base_net is not None and connection in {unescape(pin_name) for pin_name in base_net.pins}
        on_eco = eco_net is not None and connection in {unescape(pin_name) for pin_name in eco_net.pins}
        if action == "join" and (on_base or not on_eco):
            problems.append(f"patch line {number}: join {connection} to {net}: "
                            f"{'already on it in the base' if on_base else 'not on it in the ECO'}")
        elif action == "break" and (not on_base or on_eco):
            problems.append(f"patch line {number}: break {connection} from {net}: "
                            f"{'still on it in the ECO' if on_eco else 'not on it in the base'}")
        else:
            reflected += 1
    print(f"eco_wiring: {reflected} of {len(final_action)} break and join rows hold in both DEFs")

    # Require routing on every patch net whose pins changed
    pin_changed = 0
    for (section, name), (before, after, clock) in changed.items():
        base_pins = before.pins if before else frozenset()
        eco_pins = after.pins if after else frozenset()
        if section != "NETS" or base_pins == eco_pins:
            continue
        pin_changed += 1
        if name not in patch_nets:
            problems.append(f"pins changed outside the patch: {name}")
        if len(eco_pins) >= 2 and (after is None or not after.wiring):
            problems.append(f"not routed: {name} with {len(eco_pins)} pins")
        elif eco_pins - base_pins and before is not None and after is not None and before.wiring == after.wiring:
            problems.append(f"wiring unchanged: {name} gained {plural(len(eco_pins - base_pins), 'pin')}")
    print(f"eco_wiring: {pin_changed} nets gained or lost pins")

    # Report the verdict
    elapsed = time.time() - started
    print()
    for problem in problems:
        print(f"  {problem}")
    clock_line = summary[0][5]
    if problems:
        names = ", ".join(outside[:10]) + (" and more" if len(outside) > 10 else "")
        print(f"FAIL eco-wiring: {plural(len(problems), 'problem')}, "
              f"{plural(len(outside), 'net')} changed outside the patch"
              f"{': ' + names if outside else ''} ({elapsed:.0f} s)")
        return 1
    print(f"PASS eco-wiring: {len(changed)} nets changed, all among the patch's {len(patch_nets)} nets; "
          f"every other net is identical, clock nets {clock_line} ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
