#!/usr/bin/env python3
"""Chain lengths from the layout's chain records, as arguments of the shift bench.

The lane's stitching log gives its four chains. The top joins lane chains 0
and 1 into its chain 2i and lane chains 2 and 3 into 2i + 1, and its own log
gives chains 2 NUM_LANES (clk) and 2 NUM_LANES + 1 (apb_pclk).
"""

import argparse
import re
import sys

LANE_CHAINS = 4
RECORD = re.compile(r"^scan chain (\d+)(?: \(\w+\))?: (\d+) flops")


def records(path, expected):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"ERROR: no chain records: {error}")
    found = {}
    for line in text.splitlines():
        match = RECORD.match(line.strip())
        if match:
            chain, length = int(match.group(1)), int(match.group(2))
            if chain in found and found[chain] != length:
                sys.exit(f"ERROR: {path} gives chain {chain} twice, as {found[chain]} and {length} flops")
            found[chain] = length
    if sorted(found) != sorted(expected):
        sys.exit(f"ERROR: {path} records chains {sorted(found)}, expected {sorted(expected)}")
    if any(length < 1 for length in found.values()):
        sys.exit(f"ERROR: {path} records an empty chain")
    return found


def main():
    parser = argparse.ArgumentParser(usage="scan_lengths.py lane LANE_LOG | top LANE_LOG TOP_LOG [--lanes N]")
    parser.add_argument("level", choices=("lane", "top"))
    parser.add_argument("logs", nargs="+")
    parser.add_argument("--lanes", type=int, default=6, help="lanes of the top (NUM_LANES)")
    arguments = parser.parse_args()
    if len(arguments.logs) != (1 if arguments.level == "lane" else 2) or arguments.lanes < 1:
        parser.error("a lane takes its log, a top the lane's and its own, and at least one lane")

    lane = records(arguments.logs[0], range(LANE_CHAINS))
    if arguments.level == "lane":
        lengths = lane
    else:
        lanes = arguments.lanes
        top = records(arguments.logs[1], (2 * lanes, 2 * lanes + 1))
        lengths = dict(top)
        for index in range(lanes):
            lengths[2 * index] = lane[0] + lane[1]
            lengths[2 * index + 1] = lane[2] + lane[3]
    print(" ".join(f"+chain{chain}={lengths[chain]}" for chain in sorted(lengths)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
