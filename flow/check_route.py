#!/usr/bin/env python3
"""Fails when the routed design has router DRC markers, negative slack, or
slew or capacitance violations that the pending list does not name."""
import re
import sys


def read_summary(path):
    figures = {}
    with open(path) as stream:
        for line in stream:
            if not line.strip():
                continue
            match = re.fullmatch(r"(\w+) (\S+)", line.strip())
            if not match:
                sys.exit(f"check_route: unparsed line in {path}: {line.strip()}")
            figures[match.group(1)] = match.group(2)
    return figures


def pending_keys(path):
    keys = set()
    with open(path) as stream:
        for line in stream:
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def main():
    summary_path, pending_path, design = sys.argv[1:4]
    figures = read_summary(summary_path)
    pending = pending_keys(pending_path)
    failures = []

    for name in ("wns_ps", "hold_ps", "route_drc", "slew_violations", "cap_violations"):
        if name not in figures:
            failures.append(f"{name} missing from {summary_path}")
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        return 1

    try:
        setup = float(figures["wns_ps"])
        hold = float(figures["hold_ps"])
        drc = int(figures["route_drc"])
        electrical = int(figures["slew_violations"]) + int(figures["cap_violations"])
    except ValueError as error:
        print(f"FAIL unreadable figure: {error}")
        return 1

    for label, slack in (("setup", setup), ("hold", hold)):
        if slack < 0:
            listed = f"{design}:slack" in pending
            print(f"{'LISTED' if listed else 'FAIL'} {label} slack {slack} ps")
            if not listed:
                failures.append(label)
        else:
            print(f"PASS {label} slack {slack} ps")

    if drc > 0:
        listed = f"{design}:routing" in pending
        print(f"{'LISTED' if listed else 'FAIL'} {drc} router DRC markers")
        if not listed:
            failures.append("drc")
    else:
        print("PASS no router DRC markers")

    if electrical > 0:
        listed = f"{design}:electrical" in pending
        print(f"{'LISTED' if listed else 'FAIL'} {figures['slew_violations']} slew and "
              f"{figures['cap_violations']} capacitance violations (scan_en free)")
        if not listed:
            failures.append("electrical")
    else:
        print("PASS no slew or capacitance violations (scan_en free)")

    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
