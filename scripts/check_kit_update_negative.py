#!/usr/bin/env python3
"""Negative test of check_kit_update.py: each wrong copy must fail on the item that it breaks."""

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

CHECK = Path(__file__).with_name("check_kit_update.py")


def edit(path, pattern, replacement):
    text = path.read_text()
    changed, count = re.subn(pattern, replacement, text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"negative: '{pattern}' matches nothing in {path}")
    path.write_text(changed)


# Wrong copies of the patched kit: (name, file, pattern, replacement, item that must fail)
KIT_CASES = [
    ("table_m3_by_11_percent", "setRC.tcl", r"(-layer M3 .*-capacitance )\S+", r"\g<1>0.1708901", "table"),
    ("table_m6_raised", "setRC.tcl", r"(-layer M6 .*-capacitance )\S+", r"\g<1>0.1937606", "table"),
    ("table_clock_left", "setRC.tcl", r"(set_wire_rc -clock .*-capacitance )\S+", r"\g<1>1.44549E-01", "table"),
    ("rules_m6_raised", "rcx_patterns.rules", r"(^Metal 6 OVER 0\nDIST count \d+ width \S+\n\S+ )(\S+)", r"\g<1>9.9e-05", "rules"),
    ("rules_m4_left", "rcx_patterns.rules", r"(^Metal 4 OVER 0\nDIST count \d+ width \S+\n\S+ )(\S+)", None, "rules"),
    ("rules_m5_resistance", "rcx_patterns.rules", r"(^Metal 5 OVER 0\nDIST count \d+ width \S+\n\S+ \S+ \S+ )(\S+)", r"\g<1>0.02", "rules"),
    ("lef_m4_missing", "asap7_tech_1x_201209.lef", r"^(LAYER M4\n(?:.*\n)*?) CAPACITANCE CPERSQDIST \S+ ;\n", r"\g<1>", "lef"),
    ("lef_m2_wrong", "asap7_tech_1x_201209.lef", r"^(LAYER M2\n(?:.*\n)*? CAPACITANCE CPERSQDIST )\S+", r"\g<1>1.2E-2", "lef"),
    ("banned_one_missing", "banned_cells.txt", r"^AOI31xp33_ASAP7_75t_R\t.*\n", "", "banned"),
    ("banned_one_extra", "banned_cells.txt", r"\A", "AOI211xp5_ASAP7_75t_R\tstaged\n", "banned"),
    ("banned_slvt_larger_drive", "banned_cells.txt", r"^BUFx2_ASAP7_75t_SL\tslvt", "BUFx3_ASAP7_75t_SL\tslvt", "banned"),
]


def unraised(path, pattern):
    """Puts the installed value back into the first capacitance of the matched row."""
    text = path.read_text()
    match = re.search(pattern, text, re.M)
    if not match:
        sys.exit(f"negative: '{pattern}' matches nothing in {path}")
    value = str(float(match[2]) / 1.1)
    path.write_text(text[:match.start(2)] + value + text[match.end(2):])


def run(arguments):
    result = subprocess.run([sys.executable, str(CHECK), *arguments], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def negative_kit(arguments):
    # The unaltered copy must pass first.
    code, output = run(["kit", "--installed", str(arguments.installed), "--patched", str(arguments.patched), "--spec", str(arguments.spec)])
    if code != 0:
        print(output)
        sys.exit("negative: the unaltered kit update fails, so the wrong copies prove nothing")
    status = 0
    for name, file, pattern, replacement, item in KIT_CASES:
        folder = arguments.work / name
        shutil.copytree(arguments.patched, folder)
        if replacement is None:
            unraised(folder / file, pattern)
        else:
            edit(folder / file, pattern, replacement)
        code, output = run(["kit", "--installed", str(arguments.installed), "--patched", str(folder), "--spec", str(arguments.spec)])
        failed = [line for line in output.splitlines() if line.startswith("FAIL ")]
        if code == 1 and any(line.startswith(f"FAIL {item}:") for line in failed):
            print(f"{name}: fails on {item} as expected")
        else:
            print(f"{name}: exit {code}, where a failure on {item} was expected")
            status = 1
        for line in failed:
            print(f"  {line}")
    return status


# A layout with one gate swapped for a banned cell
def negative_instances(arguments):
    code, output = run(["instances", "--banned", str(arguments.banned), str(arguments.layout)])
    if code != 0:
        print(output)
        sys.exit("negative: the unaltered layout has banned instances, so the wrong copy proves nothing")
    text = arguments.layout.read_text()
    section = text.index("\nCOMPONENTS ")
    match = re.compile(r"^(\s*-\s+\S+\s+)(AOI\w+|OAI\w+|NAND\w+|NOR\w+|INV\w+)(_ASAP7_75t_R)\b", re.M).search(text, section)
    if not match:
        sys.exit(f"negative: no R-flavour gate to swap in {arguments.layout}")
    wrong = arguments.work / "banned_instance.def"
    wrong.write_text(text[:match.start(2)] + "OAI331xp33" + text[match.end(2):])
    code, output = run(["instances", "--banned", str(arguments.banned), str(wrong)])
    if code == 1 and "FAIL instances" in output and "OAI331xp33_ASAP7_75t_R" in output:
        print(f"banned_instance: fails as expected ({match[1].split()[-1]} made an OAI331xp33_ASAP7_75t_R)")
        return 0
    print(f"banned_instance: exit {code}, where a failure was expected")
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    kit = commands.add_parser("kit")
    kit.add_argument("--installed", type=Path, required=True)
    kit.add_argument("--patched", type=Path, required=True)
    kit.add_argument("--spec", type=Path, required=True)
    kit.add_argument("--work", type=Path, required=True)
    instances = commands.add_parser("instances")
    instances.add_argument("--banned", type=Path, required=True)
    instances.add_argument("--layout", type=Path, required=True)
    instances.add_argument("--work", type=Path, required=True)
    arguments = parser.parse_args()
    shutil.rmtree(arguments.work, ignore_errors=True)
    arguments.work.mkdir(parents=True)

    status = negative_kit(arguments) if arguments.command == "kit" else negative_instances(arguments)
    print(f"check_kit_update negative {arguments.command}: {'PASS' if status == 0 else 'FAIL'}")
    sys.exit(status)


if __name__ == "__main__":
    main()
