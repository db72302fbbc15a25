#!/usr/bin/env python3
# ============================================================================
# check_place_log.py  Integration checks on a placed stage's log
# ============================================================================
"""Exits 1 on a finding and 2 when the log lacks a section."""

import re
import sys

FINDINGS = [
    (re.compile(r"Warning: There (?:is|are) (\d+) unconstrained endpoints?"), "unconstrained endpoints"),
    (re.compile(r"Warning: There (?:is|are) (\d+) input ports? missing set_input_delay"), "inputs without delay"),
    (re.compile(r"Warning: There (?:is|are) (\d+) output ports? missing set_output_delay"), "outputs without delay"),
    (re.compile(r"Warning: There (?:is|are) (\d+) unclocked register"), "unclocked registers"),
    (re.compile(r"Warning: There (?:is|are) (\d+) .*generated clock"), "generated clock faults"),
    (re.compile(r"Warning: There (?:is|are) (\d+) combinational loops?"), "combinational loops"),
    (re.compile(r"ci: illegal macros (\d+)"), "illegal macros"),
    (re.compile(r"ci: unconnected supply pins (\d+)"), "unconnected supply pins"),
]
REQUIRED = ["ci: check_setup done", "ci: illegal macros", "ci: unconnected supply pins"]
UNMATCHED = re.compile(r"\[WARNING STA-\d+\].*|(?:get_\w+|set_\w+|create_\w+): .*(?:not found|nothing|matches no)")


def main():
    if len(sys.argv) != 2:
        print("usage: check_place_log.py STAGE_LOG")
        return 2
    try:
        text = open(sys.argv[1]).read()
    except OSError as error:
        print(f"check_place_log: cannot read the log: {error}")
        return 2
    missing = [line for line in REQUIRED if line not in text]
    if missing:
        print(f"check_place_log: the log lacks {missing}, so the checks did not run")
        return 2
    failures = []
    for pattern, label in FINDINGS:
        for match in pattern.finditer(text):
            if int(match.group(1)):
                failures.append(f"{match.group(1)} {label}")
    for match in UNMATCHED.finditer(text):
        failures.append(f"constraint: {match.group(0).strip()}")
    for line in failures:
        print(f"check_place_log: FAIL {line}")
    print(f"check_place_log: {'FAIL' if failures else 'PASS'} ({len(failures)} findings)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
