#!/usr/bin/env python3
"""Holds the flow's final report and router log to zero violations, unless signoff/pending lists the item."""
import re
import sys


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        print(f"FAIL  missing {path}: {error}")
        sys.exit(1)


def pending_keys(path):
    keys = set()
    for line in read(path).splitlines():
        words = line.split()
        if words and not line.startswith("#"):
            keys.add(words[0])
    return keys


def number(text, pattern, name):
    matches = re.findall(pattern, text)
    if not matches:
        print(f"FAIL  {name}: not found in the report")
        sys.exit(1)
    return float(matches[-1])


def main():
    reports, logs, pending_file = sys.argv[1], sys.argv[2], sys.argv[3]
    finish = read(f"{reports}/6_finish.rpt")
    route_log = read(f"{logs}/5_2_route.log")
    pending = pending_keys(pending_file)

    figures = {
        "flow_setup_slack": number(finish, r"worst slack max\s+(-?[\d.]+)", "worst setup slack"),
        "flow_setup_violations": number(finish, r"setup violation count\s+(\d+)", "setup violations"),
        "flow_hold_violations": number(finish, r"hold violation count\s+(\d+)", "hold violations"),
        "flow_slew_violations": number(finish, r"max slew violation count\s+(\d+)", "slew violations"),
        "flow_cap_violations": number(finish, r"max cap violation count\s+(\d+)", "capacitance violations"),
        "flow_fanout_violations": number(finish, r"max fanout violation count\s+(\d+)", "fanout violations"),
        "flow_router_violations": number(route_log, r"Number of violations = (\d+)", "router violations"),
    }

    failures = 0
    for key, value in figures.items():
        ok = value >= 0 if key == "flow_setup_slack" else value == 0
        if ok:
            verdict = "pass"
        elif key in pending:
            verdict = "open"
        else:
            verdict = "FAIL"
            failures += 1
        print(f"{verdict:5} {key:24} {value:g}")

    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
