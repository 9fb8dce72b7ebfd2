#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

ROW = re.compile(r"\[\d+\] writer (\d+): ([\d ]+) cycles for banks 0 to (\d+)")
FIGURE = re.compile(r"FIGURE lookup_latency (\d+)")
WRITERS = ["00", "15"]


def main():
    parser = argparse.ArgumentParser(description="lookup latency rows and figure of a bench log")
    parser.add_argument("--limit", type=int, required=True, help="cycles")
    parser.add_argument("log")
    arguments = parser.parse_args()

    path = Path(arguments.log)
    if not path.is_file():
        print(f"latency: no log at {path}")
        return 2
    lines = path.read_text(errors="replace").splitlines()

    # ROWS AND FIGURE
    rows = {}
    figures = []
    verdicts = []
    problems = []
    for line in lines:
        if "writer" in line and "cycles for banks" in line:
            match = ROW.fullmatch(line)
            if not match:
                problems.append(f"unparsed row '{line}'")
                continue
            values = [int(value) for value in match.group(2).split()]
            if len(values) != int(match.group(3)) + 1:
                problems.append(f"row with {len(values)} values for banks 0 to {match.group(3)}")
            rows[match.group(1)] = values
            print(line)
        elif line.startswith("FIGURE lookup_latency"):
            match = FIGURE.fullmatch(line)
            if not match:
                problems.append(f"unparsed figure '{line}'")
                continue
            figures.append(int(match.group(1)))
            print(line)
        elif line.startswith("BENCH "):
            verdicts.append(line)

    # A figure is only taken when it agrees with the rows it sums up.
    if sorted(rows) != WRITERS:
        problems.append(f"rows for writers {' '.join(sorted(rows)) or 'none'}, expected {' '.join(WRITERS)}")
    if len(figures) != 1:
        problems.append(f"{len(figures)} FIGURE lookup_latency lines, expected one")
    elif rows and figures[0] != max(max(values) for values in rows.values()):
        problems.append(f"figure {figures[0]} is not the worst of the rows")
    if len(verdicts) != 1:
        problems.append(f"{len(verdicts)} BENCH verdict lines, expected one")
    if problems:
        for problem in problems:
            print(f"latency: {problem}")
        print("latency: NO VERDICT")
        return 2

    # VERDICT
    failures = []
    if figures[0] > arguments.limit:
        failures.append(f"lookup_latency {figures[0]} is over the limit of {arguments.limit} cycles")
    if verdicts[0] != "BENCH PASS":
        failures.append(f"the bench ended in '{verdicts[0]}'")
    for failure in failures:
        print(f"latency FAIL: {failure}")
    if failures:
        return 1
    print(f"latency PASS: {figures[0]} cycles, limit {arguments.limit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
