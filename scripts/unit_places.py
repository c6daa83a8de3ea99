#!/usr/bin/env python3
"""Where a top's units stand: x of their flip-flops in a routed DEF.

Usage: unit_places.py DEF [PREFIX]

PREFIX is the hierarchy in front of the top's units (``u_top.`` in the
derivative, empty in the six-lane top). For each unit the script prints
the number of flops, their mean x and the range that holds the middle 90%
of them, in um. The column registers are split by lane column (320 bits
each). It stops with an error if the DEF has no units line or a unit has
no flop, so a wrong file or prefix is not read as an empty layout.
"""

import re
import statistics
import sys

UNITS = [
    ("stream capture register", "u_rx.u_skid.captured"),
    ("broadcast register", "u_rx.broadcast_data"),
    ("column registers", "u_rx.column_data"),
    ("sequencer", "u_seq."),
    ("mode-info receiver", "u_mi."),
    ("winner selection", "u_sel."),
    ("APB registers", "u_apb."),
]
COLUMN_BITS = 320
FLOP = re.compile(r"DFF|SDF")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*?\b(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    path = sys.argv[1]
    prefix = sys.argv[2] if len(sys.argv) == 3 else ""
    dbu = None
    places = {name: [] for name, _ in UNITS}
    columns = {}
    with open(path) as def_file:
        for line in def_file:
            if dbu is None:
                found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    dbu = int(found.group(1))
                continue
            found = COMPONENT.match(line)
            if not found or not FLOP.search(found.group(2)):
                continue
            name = found.group(1).replace("\\", "")
            x = int(found.group(3)) / dbu
            for unit, stem in UNITS:
                if name.startswith(prefix + stem):
                    places[unit].append(x)
                    if unit == "column registers":
                        bit = re.match(re.escape(prefix + stem) + r"\[(\d+)\]", name)
                        columns.setdefault(int(bit.group(1)) // COLUMN_BITS, []).append(x)
                    break
    if dbu is None:
        sys.exit(f"{path}: no UNITS DISTANCE MICRONS line, not a DEF")
    rows = [(unit, xs) for unit, xs in places.items() if unit != "column registers"]
    rows += [(f"column register {column}", xs) for column, xs in sorted(columns.items())]
    for unit, xs in rows:
        if not xs:
            sys.exit(f"{path}: no flop of {unit} under prefix '{prefix}'")
        xs.sort()
        cut = len(xs) // 20
        print(f"{unit:28s} {len(xs):6d} flops  mean {statistics.mean(xs):7.1f}"
              f"  90% from {xs[cut]:7.1f} to {xs[-1 - cut]:7.1f}")


if __name__ == "__main__":
    main()
