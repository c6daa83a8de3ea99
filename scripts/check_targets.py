#!/usr/bin/env python3
"""Targets of the specification that sign-off does not measure.

Reads the figure files that check_targets.tcl writes for each level's
database, and the IR figures of each level's sign-off report. The top's lane
array, outline and planned size come from the layout settings and limits of
the configuration checked, lfs_top or lfs_top8. Every item prints PASS or
FAIL, and an item whose input is missing fails.
"""

import argparse
import json
import re
import subprocess
import sys
import tomllib

SLVT_SHARE_MAX = 0.32
LANE_UTILIZATION = 0.53
# one point either way, as the outline's goal in the limits allows
LANE_UTILIZATION_TOLERANCE = 0.01
LANE_ASPECT = (0.9, 1.1)
TOP_ASPECT_TOLERANCE = 0.01
CHANNEL_MAX_UM = 12.0
LANE_SIGNAL_LAYER = 6
POWER_ONLY_LAYERS = ("M8", "M9")
IR_TOTAL_MAX_PCT = 3.0
# Planned cells by lane count, lanes included
PLANNED_CELLS = {6: 172000, 8: 252000}
# The plan gives its sizes as "about". A tenth either way covers the spread of
# cell counts that synthesis and repair give between runs of one design.
PLANNED_CELLS_TOLERANCE = 0.10


class Judge:
    def __init__(self):
        self.failures = 0

    def item(self, name, passed, text):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {text}")
        if not passed:
            self.failures += 1


class Configuration:
    """Lane array, outline and top layer of the top that is checked."""

    NAMES = ("lane_columns", "lane_rows", "aspect_ratio")

    def __init__(self, settings, limits):
        # The settings are Tcl and may source others, so tclsh reads them.
        script = ("source [lindex $argv 0]\n"
                  "foreach name [lrange $argv 1 end] {\n"
                  "  if {![info exists $name]} { puts stderr \"the settings give no $name\"; exit 1 }\n"
                  "  puts \"$name [set $name]\"\n"
                  "}\n")
        result = subprocess.run(["tclsh", "/dev/stdin", str(settings), *self.NAMES], input=script,
                                capture_output=True, text=True)
        if result.returncode != 0:
            message = (result.stderr or result.stdout or "tclsh failed").strip().splitlines()[0]
            raise ValueError(f"{settings}: {message}")
        values = dict(line.split(" ", 1) for line in result.stdout.splitlines())
        self.columns = int(values["lane_columns"])
        self.lanes = self.columns * int(values["lane_rows"])
        self.aspect = float(values["aspect_ratio"])

        with open(limits, "rb") as handle:
            routing = tomllib.load(handle).get("routing", {})
        self.top_layer = layer_number(routing.get("top_layer", ""))
        if self.top_layer is None:
            raise ValueError(f"{limits} gives no [routing] top_layer")


def read_figures(path):
    figures = {"macro": [], "pin_layer": [], "signal_layer": [], "special_layer": []}
    with open(path) as handle:
        for line in handle:
            key, _, value = line.strip().partition(" ")
            if key in figures:
                figures[key].append(value.split())
            elif key:
                figures[key] = value
    for key in ("die_width_um", "die_height_um", "core_area_um2", "logic_cells", "slvt_cells",
                "cell_area_um2", "macro_area_um2", "routed_signal_nets"):
        if key not in figures:
            raise ValueError(f"{path} has no {key}")
        figures[key] = float(figures[key])
    return figures


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


def check_level(judge, level, figures, configuration):
    share = figures["slvt_cells"] / figures["logic_cells"] if figures["logic_cells"] else 1.0
    judge.item(f"{level}/slvt_share", figures["logic_cells"] > 0 and share <= SLVT_SHARE_MAX,
               f"{share:.1%} of {figures['logic_cells']:.0f} cells are SLVT (at most {SLVT_SHARE_MAX:.0%})")

    aspect = figures["die_width_um"] / figures["die_height_um"]
    if level == "lane":
        utilization = (figures["cell_area_um2"] + figures["macro_area_um2"]) / figures["core_area_um2"]
        judge.item("lane/utilization", abs(utilization - LANE_UTILIZATION) <= LANE_UTILIZATION_TOLERANCE,
                   f"{utilization:.1%} with the macros (plan {LANE_UTILIZATION:.0%}, "
                   f"within {LANE_UTILIZATION_TOLERANCE:.0%})")
        judge.item("lane/aspect", LANE_ASPECT[0] <= aspect <= LANE_ASPECT[1],
                   f"{figures['die_width_um']:.3f} x {figures['die_height_um']:.3f} um, aspect {aspect:.3f}")
    else:
        error = abs(aspect / configuration.aspect - 1.0)
        judge.item("top/aspect", error <= TOP_ASPECT_TOLERANCE,
                   f"{figures['die_width_um']:.3f} x {figures['die_height_um']:.3f} um, "
                   f"aspect {aspect:.4f} ({error:.2%} from {ratio_text(configuration.aspect)})")
        lanes = [m for m in figures["macro"] if m[1] == "lfs_lane"]
        columns = sorted({(round(float(m[2]), 3), round(float(m[4]), 3)) for m in lanes})
        gaps = [right[0] - left[1] for left, right in zip(columns, columns[1:])]
        array = len(lanes) == configuration.lanes and len(columns) == configuration.columns
        judge.item("top/channels", array and all(0 < g <= CHANNEL_MAX_UM for g in gaps),
                   f"{len(lanes)} lanes in {len(columns)} columns, channels "
                   + ", ".join(f"{g:.3f}" for g in gaps) + f" um (at most {CHANNEL_MAX_UM})"
                   + ("" if array else f", where the settings place {configuration.lanes} in {configuration.columns}"))

    top_layer = LANE_SIGNAL_LAYER if level == "lane" else configuration.top_layer
    high_pins = [p for p in figures["pin_layer"] if p[1] not in ("POWER", "GROUND")
                 and (layer_number(p[0]) or 99) > top_layer]
    judge.item(f"{level}/pin_layers", not high_pins,
               f"signal pins above M{top_layer}: {high_pins or 'none'}")
    power_only = [s for s in figures["special_layer"] if s[0] in POWER_ONLY_LAYERS and s[1] not in ("POWER", "GROUND")]
    signal_high = [s for s in figures["signal_layer"] if (layer_number(s[0]) or 99) > top_layer]
    if figures["routed_signal_nets"] == 0:
        judge.item(f"{level}/routing_layers", False,
                   f"{figures['database']} has no routed signal net, so its routing layers can't be checked")
    else:
        judge.item(f"{level}/routing_layers", not signal_high and not power_only,
                   f"{figures['routed_signal_nets']:.0f} routed nets, wires above M{top_layer}: "
                   f"{signal_high or 'none'}, signal special wires on M8 or M9: {power_only or 'none'}")


def ratio_text(aspect):
    for height in range(1, 10):
        if abs(aspect * height - round(aspect * height)) < 1e-9:
            return f"{round(aspect * height)}:{height}"
    return f"{aspect:g}"


def ir_by_rail(path):
    with open(path) as handle:
        report = json.load(handle)
    check = report.get("checks", {}).get("ir")
    if not check or check.get("status") in (None, "not run"):
        raise ValueError(f"{path} has no ir check")
    rails = {}
    for item in check.get("items", []):
        match = re.search(r"([\d.]+)\s*%", item.get("text", ""))
        if match:
            rails[item["name"].split("/")[-1]] = float(match.group(1))
    if not rails:
        figure = report.get("figures", {}).get("ir_drop_pct")
        if figure is None:
            raise ValueError(f"{path} has no figure ir_drop_pct")
        rails = {"VDD": float(figure), "VSS": float(figure)}
    return rails


def synth_cells(path):
    with open(path) as handle:
        report = json.load(handle)
    figure = report.get("figures", {}).get("synth_cells")
    if figure is None:
        raise ValueError(f"{path} has no figure synth_cells")
    return float(figure)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lane", required=True, help="figures of the lane's database")
    parser.add_argument("--top", required=True, help="figures of the top's database")
    parser.add_argument("--lane-report", required=True, help="the lane's sign-off report.json")
    parser.add_argument("--top-report", required=True, help="the top's sign-off report.json")
    parser.add_argument("--settings", required=True, help="the top's layout settings")
    parser.add_argument("--limits", required=True, help="the top's limits")
    arguments = parser.parse_args()

    judge = Judge()
    try:
        configuration = Configuration(arguments.settings, arguments.limits)
    except (OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        judge.item("configuration", False, str(error))
        print(f"targets: {judge.failures} failed")
        return 1

    placed = {}
    for level, path in (("lane", arguments.lane), ("top", arguments.top)):
        try:
            figures = read_figures(path)
            placed[level] = figures["logic_cells"]
            check_level(judge, level, figures, configuration)
        except (OSError, ValueError) as error:
            judge.item(f"{level}/figures", False, str(error))

    try:
        lane = ir_by_rail(arguments.lane_report)
        top = ir_by_rail(arguments.top_report)
        for rail in sorted(set(lane) | set(top)):
            if rail not in lane or rail not in top:
                judge.item(f"ir/{rail}", False, f"rail {rail} is missing from one level's report")
                continue
            total = lane[rail] + top[rail]
            judge.item(f"ir/{rail}", total <= IR_TOTAL_MAX_PCT,
                       f"lane {lane[rail]:.2f}% + top {top[rail]:.2f}% = {total:.2f}% (at most {IR_TOTAL_MAX_PCT}%)")
    except (OSError, ValueError, json.JSONDecodeError) as error:
        judge.item("ir", False, str(error))

    # Placed cells of the lanes and the top against the plan
    lanes_built = configuration.lanes
    planned = PLANNED_CELLS.get(lanes_built)
    if planned is None:
        judge.item("planned_size", False, f"no planned size for {lanes_built} lanes")
    elif "lane" not in placed or "top" not in placed:
        judge.item("planned_size", False, "no placed cell count of both levels")
    else:
        total = lanes_built * placed["lane"] + placed["top"]
        error = total / planned - 1
        judge.item("planned_size", abs(error) <= PLANNED_CELLS_TOLERANCE,
                   f"{lanes_built} lanes of {placed['lane']:,.0f} and a top of {placed['top']:,.0f} placed logic cells "
                   f"give {total:,.0f}, {error:+.1%} on the planned {planned:,} "
                   f"(within {PLANNED_CELLS_TOLERANCE:.0%}, so {planned * (1 - PLANNED_CELLS_TOLERANCE):,.0f} "
                   f"to {planned * (1 + PLANNED_CELLS_TOLERANCE):,.0f})")

    # Synthesized lane count against the plans of both counts
    try:
        if planned is None:
            raise ValueError(f"no planned size for {lanes_built} lanes")
        (lanes_other,) = [count for count in PLANNED_CELLS if count != lanes_built]
        lane_cells = synth_cells(arguments.lane_report)
        top_cells = synth_cells(arguments.top_report)
        built = lanes_built * lane_cells + top_cells
        other = lanes_other * lane_cells + top_cells
        judge.item("lane_count", abs(built - planned) < abs(other - planned),
                   f"{lanes_built} lanes of {lane_cells:,.0f} and a top of {top_cells:,.0f} synthesized cells "
                   f"give {built:,.0f} ({built / planned - 1:+.1%} on the planned {planned:,}), "
                   f"{lanes_other} lanes would give {other:,.0f} ({other / planned - 1:+.1%})")
    except (OSError, ValueError, json.JSONDecodeError) as error:
        judge.item("lane_count", False, str(error))

    print(f"targets: {judge.failures} failed")
    return 1 if judge.failures else 0


if __name__ == "__main__":
    sys.exit(main())
