#!/usr/bin/env python3
"""Runs the cases against copies of the model with one rule changed."""

import argparse
import io
import os
import sys
import types
from concurrent.futures import ProcessPoolExecutor
from contextlib import redirect_stdout

HERE = os.path.dirname(os.path.abspath(__file__))
CASES = ("lengths", "levels", "borders", "blocks", "random", "workload", "row")

MUTANTS = (
    ("neighbour level never used",
     "if level == 0 and sb_edge:", "if False:"),
    ("neighbour level always used",
     "if level == 0 and sb_edge:", "if sb_edge:"),
    ("left and above neighbours swapped",
     "neighbour = levels.left if direction == VERTICAL else levels.above",
     "neighbour = levels.above if direction == VERTICAL else levels.left"),
    ("left edge takes the left luma horizontal level",
     "left = [header.left_levels[0], header.left_levels[2]",
     "left = [header.left_levels[1], header.left_levels[2]"),
    ("top edge takes the above luma vertical level",
     "above = [header.above_levels[1], header.above_levels[2]",
     "above = [header.above_levels[0], header.above_levels[2]"),
    ("neighbour chroma levels swapped",
     "left = [header.left_levels[0], header.left_levels[2], header.left_levels[3]]",
     "left = [header.left_levels[0], header.left_levels[3], header.left_levels[2]]"),
    ("luma frame rule ignored",
     "    if not luma_on:\n", "    if False:\n"),
    ("chroma frame rule ignored",
     "    if not cb_on:\n", "    if False:\n"),
    ("unfiltered plane keeps neighbour levels",
     "        own[2] = left[1] = above[1] = 0", "        own[2] = 0"),
    ("levels wrap instead of clipping",
     "min(max(b + d, 0), 63)", "(b + d) & 63"),
    ("deltas read as unsigned",
     "return value - 128 if value & 0x40 else value", "return value"),
    ("left border does not stop filtering",
     "border = header.left_border if direction == VERTICAL else header.top_border",
     "border = 0 if direction == VERTICAL else header.top_border"),
    ("top border does not stop filtering",
     "border = header.left_border if direction == VERTICAL else header.top_border",
     "border = header.left_border if direction == VERTICAL else 0"),
    ("edges beyond the valid area filtered",
     "if i >= header.valid_rows or j >= header.valid_columns:", "if False:"),
    ("blocks beyond the valid area summed",
     "if i < rows and j < columns:", "if True:"),
    ("chroma block valid when any of its units is",
     "if 2 * i < rows and 2 * j < columns:", "if 2 * i < rows + 1 and 2 * j < columns + 1:"),
    ("left margin summed at a left border",
     "if not header.left_border:", "if True:"),
    ("above margin summed at a top border",
     "if not header.top_border:", "if True:"),
    ("length from q alone",
     "length = luma_length(p_size, q_size)", "length = luma_length(q_size, q_size)"),
    ("length from p alone",
     "length = luma_length(p_size, q_size)", "length = luma_length(p_size, p_size)"),
    ("chroma length from q alone",
     "length = chroma_length(p_size, q_size)", "length = chroma_length(q_size, q_size)"),
    ("transform edge from p",
     "if along % (q_size // 4) != 0:", "if along % (p_size // 4) != 0:"),
    ("no skip bypass",
     "if q.bypassed(direction):", "if False:"),
    ("bypass ignores the prediction edge",
     "return not edge and self.skip and self.inter", "return self.skip and self.inter"),
    ("bypass on skip alone",
     "return not edge and self.skip and self.inter", "return not edge and self.skip"),
    ("hev inclusive",
     "hev = abs(p1 - p0) > thr or abs(q1 - q0) > thr", "hev = abs(p1 - p0) >= thr or abs(q1 - q0) >= thr"),
    ("blimit exclusive",
     "(abs(p1 - q1) >> 1) <= blim", "(abs(p1 - q1) >> 1) < blim"),
    ("blimit without the p1 q1 term",
     "2 * abs(p0 - q0) + (abs(p1 - q1) >> 1) <= blim", "2 * abs(p0 - q0) <= blim"),
    ("flatness exclusive",
     "<= FLAT_THRESHOLD for s in (p, q) for k in (1, 2))", "< FLAT_THRESHOLD for s in (p, q) for k in (1, 2))"),
    ("narrow adjustment not rounded",
     "g = (f1 + 1) >> 1", "g = f1 >> 1"),
    ("narrow without the inner clamp",
     "f = clamp10(f + 3 * (qs0 - ps0))", "f = f + 3 * (qs0 - ps0)"),
    ("narrow without the clamp of the high edge variance term",
     "f = clamp10(ps1 - qs1) if hev else 0", "f = ps1 - qs1 if hev else 0"),
    ("14-tap falls back to narrow only",
     "    if flat4:\n        return (*wide_filter(p, q, 3), \"tap14_to_8\")", "    if False:\n        pass"),
    ("horizontal pass first",
     "for direction in (VERTICAL, HORIZONTAL):", "for direction in (HORIZONTAL, VERTICAL):"),
    ("above margin measured after the vertical pass",
     "filtered = (after_vertical if from_vertical else final)[plane].block(y, x)",
     "filtered = (after_vertical if from_vertical or y < 0 else final)[plane].block(y, x)"),
    ("ties to the highest index",
     "if sums[candidate][plane] < sums[best][plane]:", "if sums[candidate][plane] <= sums[best][plane]:"),
    ("sharpness shift 1 above 4",
     "shift = 2 if sharpness > 4 else 1 if sharpness > 0 else 0", "shift = 1 if sharpness > 0 else 0"),
    ("no sharpness cap",
     "limit = min(limit, 9 - sharpness)", "limit = limit"),
    ("hev threshold level >> 3",
     "thresh = level >> 4", "thresh = level >> 3"),
    ("valid rows and columns swapped",
     "if i >= header.valid_rows or j >= header.valid_columns:",
     "if i >= header.valid_columns or j >= header.valid_rows:"),
    ("sharpness ignored",
     "limits = thresholds(level, header.sharpness)", "limits = thresholds(level, 0)"),
    ("hev from the p side alone",
     "hev = abs(p1 - p0) > thr or abs(q1 - q0) > thr", "hev = abs(p1 - p0) > thr"),
    ("6-tap mask without q2",
     "mask = mask and abs(p[2] - p1) <= lim and abs(q[2] - q1) <= lim",
     "mask = mask and abs(p[2] - p1) <= lim"),
    ("8-tap mask without p3",
     "mask = mask and abs(p[3] - p[2]) <= lim and abs(q[3] - q[2]) <= lim",
     "mask = mask and abs(q[3] - q[2]) <= lim"),
    ("14-tap without the outer flatness",
     "if flat4 and flat7:", "if flat4:"),
    ("narrow without the outer clamps",
     "q[0] = clamp10(qs0 - f1) + 512", "q[0] = qs0 - f1 + 512"),
    ("luma sum of candidate 0 reported",
     "luma = sums[winners[0]][0]", "luma = sums[0][0]"),
    ("sharpness read from four bits",
     "sharpness=(word >> 32) & 7,", "sharpness=(word >> 32) & 15,"),
    ("deltas read from eight bits",
     "value &= 0x7F", "value &= 0xFF"),
    ("valid columns off by one",
     "valid_columns=((word >> 40) & 15) + 1,", "valid_columns=(word >> 40) & 15,"),
    ("length 8 for 16-wide transforms",
     "return 4 if size == 4 else 8 if size == 8 else 14", "return 4 if size == 4 else 8 if size <= 16 else 14"),
    ("left is previous ignored",
     "if header.left_previous and previous is not None:", "if False:"),
    ("left is previous read from bit 39",
     "left_previous=(word >> 38) & 1,", "left_previous=(word >> 39) & 1,"),
    ("previous levels before the clip and the frame rules",
     "return candidate_levels(header, candidate).own[index]",
     "return (header.base[index] + header.deltas[candidate][index]) & 63"),
    ("previous Cb level from the luma winner",
     "cb = applied_level(header, winners[1], 2)", "cb = applied_level(header, winners[0], 2)"),
    ("previous luma vertical level from luma horizontal",
     "luma_v = applied_level(header, winners[0], 0)", "luma_v = applied_level(header, winners[0], 1)"),
)


# Mutants that no consistent mode information can tell apart from the model.
EQUIVALENT = {
    "transform edge from p": "blocks and transforms are aligned to their own size, so a transform"
    " edge is a multiple of both the p and the q width",
    "narrow without the inner clamp": "the clamps in f1 and f2 give the same values for any f beyond"
    " the range (511 + 4 and 511 + 3 saturate, -512 + 4 and -512 + 3 shift to -64)",
}


def load_mutant(old, new):
    with open(os.path.join(HERE, "lfs_model.py")) as handle:
        text = handle.read()
    if text.count(old) != 1:
        raise ValueError(f"mutation text found {text.count(old)} times: {old!r}")
    module = types.ModuleType("lfs_mutant")
    exec(compile(text.replace(old, new), "lfs_mutant", "exec"), module.__dict__)

    # A design filters in its own order and has no overlap check, so the
    # mutant must be caught by its results rather than by the model's check.
    module.check_segments = lambda found: None
    return module


def run_mutant(arguments):
    name, old, new, folder = arguments
    try:
        module = load_mutant(old, new)
    except ValueError as error:
        return name, None, str(error)
    killed_by = []
    for case in CASES:
        try:
            with redirect_stdout(io.StringIO()):
                mismatches = module.check_case(os.path.join(folder, case))
        except module.ModelError as error:
            killed_by.append(f"{case} (error: {error})")
            continue
        if mismatches:
            killed_by.append(f"{case} ({mismatches})")
    return name, killed_by, None


def main():
    parser = argparse.ArgumentParser(description="Run the model's mutants over the cases.")
    parser.add_argument("--cases", default=os.path.join(HERE, "..", "tests", "cases"))
    parser.add_argument("--jobs", type=int, default=2)
    arguments = parser.parse_args()

    work = [(name, old, new, arguments.cases) for name, old, new in MUTANTS]
    survivors = 0
    broken = 0
    with ProcessPoolExecutor(max_workers=arguments.jobs) as pool:
        for name, killed_by, error in pool.map(run_mutant, work):
            if error:
                broken += 1
                print(f"BROKEN    {name}: {error}")
            elif killed_by:
                print(f"killed    {name}: {', '.join(killed_by)}")
            elif name in EQUIVALENT:
                print(f"survived  {name} (equivalent: {EQUIVALENT[name]})")
            else:
                survivors += 1
                print(f"SURVIVED  {name}")
    equivalent = sum(1 for name, _, _ in MUTANTS if name in EQUIVALENT)
    print(f"{len(MUTANTS)} mutants: {survivors} survived, {broken} broken, "
          f"{equivalent} listed as equivalent, the rest killed")
    return 1 if survivors or broken else 0


if __name__ == "__main__":
    sys.exit(main())
