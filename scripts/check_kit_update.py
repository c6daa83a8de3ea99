#!/usr/bin/env python3
"""Own checks of the kit update: the patched platform files and banned list, or the banned instances of layouts."""

import argparse
import re
import sys
from decimal import Decimal
from pathlib import Path

RAISE = Decimal("1.1")
RAISED = ("M2", "M3", "M4", "M5")
NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"
FILES = {"table": "setRC.tcl", "rules": "rcx_patterns.rules", "lef": "asap7_tech_1x_201209.lef"}
INSTALLED = {"table": "setRC.tcl", "rules": "rcx_patterns.rules", "lef": "lef/asap7_tech_1x_201209.lef"}


class Verdict:
    def __init__(self):
        self.failed = 0

    def item(self, name, problems, passed):
        if problems:
            self.failed += 1
            print(f"FAIL {name}: {len(problems)} problems, such as {'; '.join(problems[:3])}")
        else:
            print(f"PASS {name}: {passed}")


def paired_lines(installed, patched):
    old, new = installed.read_text().splitlines(), patched.read_text().splitlines()
    if len(old) != len(new):
        return None
    return list(zip(old, new))


def is_raised(old, new):
    return Decimal(new) == Decimal(old) * RAISE


# Layer RC table
def check_table(installed, patched):
    pairs = paired_lines(installed, patched)
    if pairs is None:
        return ["the line counts differ"], 0
    problems, raised = [], 0
    for number, (old, new) in enumerate(pairs, 1):
        words = old.split()
        layer = words[words.index("-layer") + 1] if "-layer" in words else None
        wire = words[:1] == ["set_wire_rc"] and ("-signal" in words or "-clock" in words)
        if "-capacitance" in words and (layer in RAISED or wire):
            was = re.search(rf"-capacitance\s+({NUMBER})", old)
            now = re.search(rf"-capacitance\s+({NUMBER})", new)
            same_rest = now and old[:was.start(1)] + old[was.end(1):] == new[:now.start(1)] + new[now.end(1):]
            if not (now and same_rest and is_raised(was[1], now[1])):
                problems.append(f"line {number} is '{new}', not 1.1 times '{was[1]}'")
            raised += 1
        elif old != new:
            problems.append(f"line {number} changed: '{new}'")
    if raised != len(RAISED) + 2:
        problems.append(f"{raised} capacitance rows of M2 to M5, signal and clock, where {len(RAISED) + 2} were expected")
    return problems, raised


# Extraction rules
def check_rules(installed, patched):
    pairs = paired_lines(installed, patched)
    if pairs is None:
        return ["the line counts differ"], 0
    problems, raised = [], 0
    layer = kind = None
    for number, (old, new) in enumerate(pairs, 1):
        header = re.match(r"^Metal\s+(\d+)\s+(\w+)", old)
        if header:
            layer, kind = f"M{header[1]}", header[2]
        fields, changed = old.split(), new.split()
        table_row = len(fields) == 4 and all(re.fullmatch(NUMBER, field) for field in fields)
        if table_row and layer in RAISED and kind != "RESOVER":
            if len(changed) != 4 or fields[0] != changed[0] or fields[3] != changed[3] \
                    or not all(is_raised(a, b) for a, b in zip(fields[1:3], changed[1:3])):
                problems.append(f"line {number} ({layer} {kind}) is '{new}' for '{old}'")
            raised += Decimal(fields[1]) != 0 or Decimal(fields[2]) != 0
        elif old != new:
            problems.append(f"line {number} ({layer} {kind}) changed: '{new}'")
    if not raised:
        problems.append("no capacitance of M2 to M5 was found")
    return problems, raised


# Technology LEF
def check_lef(installed, patched, table):
    capacitance = {}
    for line in table.read_text().splitlines():
        match = re.search(rf"-layer\s+(M\d)\b.*-capacitance\s+({NUMBER})", line)
        if match:
            capacitance[match[1]] = Decimal(match[2])
    problems, kept, found = [], [], {}
    layer, width = None, {}
    for line in patched.read_text().splitlines(keepends=True):
        start = re.match(r"^LAYER\s+(\S+)", line)
        if start:
            layer = start[1]
        size = re.match(rf"^\s*WIDTH\s+({NUMBER})\s*;", line)
        if size and layer not in width:
            width[layer] = Decimal(size[1])
        stated = re.match(rf"^\s*CAPACITANCE\s+CPERSQDIST\s+({NUMBER})\s*;\s*$", line)
        if stated:
            if layer in found:
                problems.append(f"{layer} states its capacitance twice")
            found[layer] = Decimal(stated[1])
        else:
            kept.append(line)
    if "".join(kept) != installed.read_text():
        problems.append("lines other than the capacitance statements differ from the installed LEF")
    if re.search(r"^\s*(CAPACITANCE|EDGECAPACITANCE)\b", installed.read_text(), re.M):
        problems.append("the installed LEF states a capacitance already, so adding one is not a raise of 10%")
    if sorted(found) != list(RAISED):
        problems.append(f"capacitance is stated on {', '.join(sorted(found)) or 'no layer'}, not on M2 to M5 alone")
    for name, per_square in found.items():
        if name in capacitance and name in width:
            per_length = per_square * width[name] * 1000
            if abs(per_length / capacitance[name] - 1) > Decimal("1e-8"):
                problems.append(f"{name} gives {per_length} fF/um, the patched RC table {capacitance[name]}")
    return problems, len(found)


# Banned list, against the specification's table
def specification_table(spec):
    text = spec.read_text()
    section = re.search(r"^Kit update\n-+\n(.*?)(?=^\S[^\n]*\n-{3,}\n|\Z)", text, re.M | re.S)
    if not section:
        return None
    body = section[1]
    counts = re.search(r"gives\s+(\d+)\s+SLVT\s+cells\s+and\s+(\d+)\s+AOI\s+and\s+OAI\s+cells", body)
    rules = [match.start() for match in re.finditer(r"^=+\s+=+\s*$", body, re.M)]
    if not counts or len(rules) < 3:
        return None
    groups, group = {}, None
    for line in body[rules[1]:rules[2]].splitlines()[1:]:
        if line[:1].strip():
            group = re.split(r"\s{2,}", line.strip(), maxsplit=1)[0]
            line = line[len(group):]
        if group:
            groups[group] = groups.get(group, "") + " " + line.strip()
    return groups, int(counts[1]), int(counts[2])


def check_banned(banned_file, spec, installed):
    parsed = specification_table(spec)
    if parsed is None:
        return ["the specification's Kit update section has no table of banned cells, or no counts"], 0
    groups, slvt_count, staged_count = parsed
    slvt_text = next((value for key, value in groups.items() if key.startswith("SLVT")), "")
    staged_text = next((value for key, value in groups.items() if key.startswith("AOI")), "")
    slvt = {f"{name}_ASAP7_75t_SL" for name in re.findall(r"\b(\w+)\b", slvt_text)}
    patterns = set(re.findall(r"\b((?:AOI|OAI)\d+)\b", staged_text))
    macros = set()
    for lef in installed.glob("lef/asap7sc7p5t_28_*_1x_*.lef"):
        macros |= set(re.findall(r"^MACRO\s+(\S+)", lef.read_text(), re.M))
    staged = {name for name in macros
              if (match := re.match(r"^((?:AOI|OAI)\d+)x(?:p\d+|\d+p\d+|\d+)_ASAP7_75t_(?:L|R|SL|SRAM)$", name)) and match[1] in patterns}

    listed = {}
    for line in banned_file.read_text().splitlines():
        name, _, groups_of = line.partition("\t")
        listed[name] = set(groups_of.split(","))
    problems = []
    listed_slvt = {name for name, marks in listed.items() if "slvt" in marks}
    listed_staged = {name for name, marks in listed.items() if "staged" in marks}
    for words, found, expected in (("SLVT", listed_slvt, slvt), ("AOI and OAI", listed_staged, staged)):
        problems += [f"{name} is banned as {words} but not in the specification" for name in sorted(found - expected)]
        problems += [f"{name} is missing from the {words} group" for name in sorted(expected - found)]
    if (len(slvt), len(staged)) != (slvt_count, staged_count):
        problems.append(f"the specification's table gives {len(slvt)} and {len(staged)} cells, its text {slvt_count} and {staged_count}")
    if (len(listed_slvt), len(listed_staged)) != (slvt_count, staged_count):
        problems.append(f"the list bans {len(listed_slvt)} SLVT and {len(listed_staged)} AOI and OAI cells")
    if len(patterns) != 18:
        problems.append(f"the specification's table names {len(patterns)} stage patterns, not 18")
    problems += [f"{name} has no signal pin" for name in listed if re.match(r"^(FILLER|DECAP|TAPCELL)", name)]
    return problems, f"{len(listed_slvt)} SLVT and {len(listed_staged)} AOI and OAI cells, {len(listed)} in all"


def run_kit(arguments):
    verdict = Verdict()
    installed, patched = arguments.installed, arguments.patched
    for key in FILES:
        if not (installed / INSTALLED[key]).is_file() or not (patched / FILES[key]).is_file():
            verdict.item(key, [f"{installed / INSTALLED[key]} or {patched / FILES[key]} is missing"], "")
            return verdict
    problems, count = check_table(installed / INSTALLED["table"], patched / FILES["table"])
    verdict.item("table", problems, f"{count} capacitance values exactly 1.1 times the installed ones, all else equal")
    problems, count = check_rules(installed / INSTALLED["rules"], patched / FILES["rules"])
    verdict.item("rules", problems, f"{count} rows of M2 to M5 with capacitance raised by exactly 10%, all else equal")
    problems, count = check_lef(installed / INSTALLED["lef"], patched / FILES["lef"], patched / FILES["table"])
    verdict.item("lef", problems, f"capacitance stated on {count} layers as in the patched table, all else equal")
    banned = patched / "banned_cells.txt"
    if not banned.is_file():
        verdict.item("banned", [f"{banned} is missing"], "")
    else:
        problems, words = check_banned(banned, arguments.spec, installed)
        verdict.item("banned", problems, f"{words}, as the specification lists them")
    return verdict


# Banned instances
def instance_masters(path):
    """[(instance, master)] of a DEF's components or a netlist's cell instances."""
    text = path.read_text()
    if path.suffix == ".def":
        section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
        if not section:
            return None
        return re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section[1], re.M)
    return [(name, master) for master, name in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", text, re.M) if master != "module"]


def run_instances(arguments):
    verdict = Verdict()
    banned = {line.split("\t")[0] for line in arguments.banned.read_text().splitlines() if line.strip()}
    if not banned:
        verdict.item("instances", [f"{arguments.banned} lists no cell"], "")
    for layout in arguments.layouts:
        found = instance_masters(layout) if layout.is_file() else None
        if not found:
            verdict.item(f"instances {layout}", ["no instances could be read"], "")
            continue
        hits = [f"{name} ({master})" for name, master in found if master in banned]
        verdict.item(f"instances {layout}", hits, f"none of {len(found)} instances is of a banned cell")
    return verdict


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    kit = commands.add_parser("kit")
    kit.add_argument("--installed", type=Path, required=True)
    kit.add_argument("--patched", type=Path, required=True)
    kit.add_argument("--spec", type=Path, required=True)
    instances = commands.add_parser("instances")
    instances.add_argument("--banned", type=Path, required=True)
    instances.add_argument("layouts", type=Path, nargs="+")
    arguments = parser.parse_args()

    verdict = run_kit(arguments) if arguments.command == "kit" else run_instances(arguments)
    print(f"check_kit_update {arguments.command}: {'FAIL' if verdict.failed else 'PASS'}")
    sys.exit(1 if verdict.failed else 0)


if __name__ == "__main__":
    main()
