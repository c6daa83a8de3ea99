#!/usr/bin/env python3
"""Kit update: a copy of the platform with M2 to M5 capacitance raised by 10%, and the banned cells."""

import argparse
import gzip
import re
import sys
from collections import defaultdict
from decimal import Decimal
from pathlib import Path

RAISE = Decimal("1.1")
RAISED_LAYERS = {"M2", "M3", "M4", "M5"}
TECH_LEF = "lef/asap7_tech_1x_201209.lef"
CELL_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")

NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"
DRIVE = re.compile(r"^(?P<base>\w+?)x(?P<drive>\d+p\d+|p\d+|\d+)(?P<tag>f|DC)?_ASAP7_75t_(?P<flavour>\w+)$")
STAGED = re.compile(r"^(?:AOI|OAI)(?P<stages>\d+)x")


def raised(text):
    """The number in text times 1.1, exact in decimal; zero stays as written."""
    value = Decimal(text)
    return text if value == 0 else format(value * RAISE, "f").rstrip("0").rstrip(".")


def config_value(config, name):
    match = re.search(rf"^export\s+{name}\s*\??=\s*\$\(PLATFORM_DIR\)/(\S+)", config, re.M)
    if not match:
        sys.exit(f"kit_update: the platform's config.mk names no {name}")
    return match[1]


# Layer RC table
def patch_rc_table(text):
    lines = []
    changed = 0
    for line in text.splitlines(keepends=True):
        words = line.split()
        layer = words[words.index("-layer") + 1] if "-layer" in words else None
        wire = words[:1] == ["set_wire_rc"] and ("-signal" in words or "-clock" in words)
        if "-capacitance" in words and (layer in RAISED_LAYERS or wire):
            line = re.sub(rf"(-capacitance\s+)({NUMBER})", lambda m: m[1] + raised(m[2]), line)
            changed += 1
        lines.append(line)
    if changed != len(RAISED_LAYERS) + 2:
        sys.exit(f"kit_update: {changed} capacitance rows raised in the RC table, where {len(RAISED_LAYERS) + 2} were expected")
    return "".join(lines), changed


# Extraction rules
# A table row is the spacing, the coupling and the ground capacitance per
# unit length, and the resistance. RESOVER tables hold resistance alone.
def patch_rules(text):
    lines = []
    layer = kind = None
    changed = 0
    for line in text.splitlines(keepends=True):
        header = re.match(r"^Metal\s+(\d+)\s+(\w+)", line)
        if header:
            layer, kind = int(header[1]), header[2]
        elif re.match(r"^(END DensityModel|DensityModel)", line):
            layer = kind = None
        fields = line.split()
        if layer in (2, 3, 4, 5) and kind != "RESOVER" and len(fields) == 4 and all(re.fullmatch(NUMBER, f) for f in fields):
            spacing, coupling, ground, resistance = fields
            line = f"{spacing} {raised(coupling)} {raised(ground)} {resistance}\n"
            changed += 1
        lines.append(line)
    if not changed:
        sys.exit("kit_update: no capacitance row of M2 to M5 found in the extraction rules")
    return "".join(lines), changed


# Technology LEF
# The installed LEF states no capacitance. Each raised layer gets one, per
# square, so that its minimum-width wire has the RC table's new value.
def patch_lef(text, table):
    capacitance = {}
    for line in table.splitlines():
        match = re.search(rf"-layer\s+(M\d)\b.*-capacitance\s+({NUMBER})", line)
        if match:
            capacitance[match[1]] = Decimal(match[2])
    lines = []
    layer = None
    added = []
    for line in text.splitlines(keepends=True):
        start = re.match(r"^LAYER\s+(\S+)", line)
        if start:
            layer = start[1]
        elif layer and re.match(rf"^END\s+{layer}\b", line):
            layer = None
        if layer in RAISED_LAYERS and re.match(r"^\s*CAPACITANCE\b", line):
            sys.exit(f"kit_update: the installed LEF already states a capacitance on {layer}")
        lines.append(line)
        width = re.match(rf"^\s*WIDTH\s+({NUMBER})\s*;", line)
        if layer in RAISED_LAYERS and width and layer not in added:
            # fF per um over um of width, in pF per square um
            per_square = capacitance[layer] / Decimal(width[1]) / 1000
            lines.append(f" CAPACITANCE CPERSQDIST {per_square:.9E} ;\n")
            added.append(layer)
    if set(added) != RAISED_LAYERS:
        sys.exit(f"kit_update: width found only on {', '.join(sorted(added))} in the technology LEF")
    return "".join(lines), len(added)


# Banned cells
def liberty_cells(path):
    """{cell: has a signal pin} of one Liberty file."""
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        text = handle.read()
    starts = [(match.start(), match[1]) for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)]
    cells = {}
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        cells[name] = bool(re.search(r"\bdirection\s*:\s*\"?(input|output|inout)\b", text[start:end]))
    return cells


def drive_value(drive):
    return float("0." + drive[1:]) if drive.startswith("p") else float(drive.replace("p", "."))


def banned_cells(library_folder):
    files = sorted(path for group in CELL_GROUPS for path in library_folder.glob(f"asap7sc7p5t_{group}_*_nldm_*.lib*"))
    if not files:
        sys.exit(f"kit_update: no standard-cell Liberty files in {library_folder}")
    cells = {}
    for path in files:
        cells.update(liberty_cells(path))

    # Families of the SLVT cells
    families = defaultdict(list)
    for name, signal in cells.items():
        match = DRIVE.match(name)
        if not match:
            sys.exit(f"kit_update: no drive strength in the cell name {name}")
        if match["flavour"] == "SL" and signal:
            families[match["base"], match["tag"]].append((drive_value(match["drive"]), name))
    smallest = {min(members)[1] for members in families.values()}

    staged = {name for name, signal in cells.items() if signal and (match := STAGED.match(name)) and "3" in match["stages"]}
    return smallest, staged, len(files)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", required=True, type=Path, help="the installed platform folder")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--expect-slvt", type=int, required=True)
    parser.add_argument("--expect-staged", type=int, required=True)
    arguments = parser.parse_args()

    platform, out = arguments.platform, arguments.out
    config = (platform / "config.mk").read_text()
    rc_table = config_value(config, "SET_RC_TCL")
    rules = config_value(config, "RCX_RULES")
    tech_lef = config_value(config, "TECH_LEF")
    out.mkdir(parents=True, exist_ok=True)

    table, rows = patch_rc_table((platform / rc_table).read_text())
    (out / Path(rc_table).name).write_text(table)
    print(f"{rc_table}: {rows} capacitance values raised")

    text, rows = patch_rules((platform / rules).read_text())
    (out / Path(rules).name).write_text(text)
    print(f"{rules}: {rows} table rows raised")

    text, layers = patch_lef((platform / tech_lef).read_text(), table)
    (out / Path(tech_lef).name).write_text(text)
    print(f"{tech_lef}: capacitance added on {layers} layers")

    slvt, staged, files = banned_cells(platform / "lib" / "NLDM")
    lines = [f"{name}\t{'slvt' if name in slvt else ''}{',' if name in slvt and name in staged else ''}{'staged' if name in staged else ''}"
             for name in sorted(slvt | staged)]
    (out / "banned_cells.txt").write_text("\n".join(lines) + "\n")
    print(f"banned: {len(slvt)} SLVT cells at their family's smallest drive, {len(staged)} AOI and OAI cells "
          f"with a three-input stage, {len(slvt | staged)} in all, from {files} Liberty files")
    if (len(slvt), len(staged)) != (arguments.expect_slvt, arguments.expect_staged):
        sys.exit(f"kit_update: {len(slvt)} + {len(staged)} banned cells, where {arguments.expect_slvt} + "
                 f"{arguments.expect_staged} were expected")


if __name__ == "__main__":
    main()
