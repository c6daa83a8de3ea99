#!/usr/bin/env python3
"""Verdict of one of the project's own simulations from its log.

It passes only on a line 'NAME PASS' with no 'NAME FAIL' and no error line,
so a run that crashed, stopped early or printed nothing fails.
"""

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: sim_verdict.py LOG NAME")
    path, name = sys.argv[1], sys.argv[2]
    try:
        lines = open(path, errors="replace").read().splitlines()
    except OSError as error:
        print(f"{name} FAIL: no log: {error}")
        return 1
    errors = [line for line in lines if re.match(r"^\s*(ERROR|%Error|Error)\b", line) or " error: " in line]
    passed = any(line.strip() == f"{name} PASS" for line in lines)
    failed = any(line.strip().startswith(f"{name} FAIL") for line in lines)
    for line in errors[:10]:
        print(line)
    if passed and not failed and not errors:
        print(f"{name}: passed ({path})")
        return 0
    print(f"{name}: FAILED ({path})")
    return 1


if __name__ == "__main__":
    sys.exit(main())
