#!/usr/bin/env python3
"""Group the routed layout's cells, and their power, by role."""

import argparse
import fnmatch
import sys

# ROLES
# Checked in order, the first match wins. A role matches on the master or
# on the instance name that the flow step gives its cells.
ROLES = [
    ("SRAM macros", ["fakeram*", "fakeregfile*"], []),
    ("Fill, decap and taps", ["FILLER*", "DECAP*", "TAPCELL*"], ["FILLER*", "TAP*", "PHY*"]),
    ("RAM clock gates", [], ["*.u_*clock_gate"]),
    ("Clock gates", ["ICG*"], []),
    ("Registers", ["SDF*", "DFF*", "DHL*", "DLL*"], []),
    ("Clock-tree buffers", [], ["clkbuf*", "clkload*", "clkinv*"]),
    ("Hold buffers", [], ["hold*"]),
    ("Placement repair buffers", [], ["rebuffer*"]),
    ("Slew repair buffers", [], ["load_slew*"]),
    ("Scan-enable buffers", [], ["se_split*"]),
    ("Port buffers", [], ["input*", "output*"]),
]
OTHER = "Other logic"
NOT_COUNTED = {"SRAM macros", "Fill, decap and taps"}


def role_of(name, master):
    for role, masters, names in ROLES:
        if any(fnmatch.fnmatchcase(master, pattern) for pattern in masters):
            return role
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in names):
            return role
    return OTHER


def read_def(path):
    cells = {}
    inside = False
    pending = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            pending += line
            if ";" not in line:
                continue
            fields = pending.split()
            pending = ""
            if len(fields) < 3 or fields[0] != "-":
                raise SystemExit(f"power_breakdown: unreadable component in {path}: {' '.join(fields[:4])}")
            cells[fields[1].replace("\\", "")] = fields[2]
    if not inside or not cells:
        raise SystemExit(f"power_breakdown: no COMPONENTS section in {path}")
    return cells


def read_power(path):
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            raise SystemExit(f"power_breakdown: unexpected header in {path}: {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise SystemExit(f"power_breakdown: {path} line {number} has {len(fields)} fields")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                raise SystemExit(f"power_breakdown: {path} line {number} is not numeric")
            power[fields[0]] = (fields[1], values)
    if not power:
        raise SystemExit(f"power_breakdown: no instances in {path}")
    return power


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", help="routed DEF (else the power table's instances)")
    parser.add_argument("--power", help="sign-off instance power table (instances.tsv)")
    parser.add_argument("--ram-mw", type=float, default=0.0, help="RAM power that sign-off adds")
    parser.add_argument("--label", default="", help="run name for the heading")
    args = parser.parse_args()

    if not args.def_file and not args.power:
        parser.error("give --def, --power or both")
    power = read_power(args.power) if args.power else None
    if args.def_file:
        cells = read_def(args.def_file)
    else:
        cells = {name: entry[0] for name, entry in power.items()}

    order = [role for role, _, _ in ROLES] + [OTHER]
    count = dict.fromkeys(order, 0)
    watts = dict.fromkeys(order, 0.0)
    leakage = 0.0
    masters = {}
    for name, master in cells.items():
        role = role_of(name, master)
        count[role] += 1
        if role == "Hold buffers" or role == "Clock-tree buffers":
            masters.setdefault(role, {}).setdefault(master, 0)
            masters[role][master] += 1
        if power is None:
            continue
        if name not in power:
            raise SystemExit(f"power_breakdown: {name} is in the DEF but not in the power table")
        watts[role] += power[name][1][3]
        leakage += power[name][1][2]
    if power is not None:
        missing = set(power) - set(cells)
        if missing:
            raise SystemExit(f"power_breakdown: {len(missing)} instances of the power table are not in the DEF, "
                             f"such as {sorted(missing)[0]}")

    title = "Cells and power by role" + (f", run {args.label}" if args.label else "")
    print(title)
    print()
    print(f"{'Role':28s} {'Instances':>10s} {'Power (mW)':>11s}")
    for role in order:
        shown = f"{watts[role] * 1e3:11.2f}" if power is not None else f"{'-':>11s}"
        print(f"{role:28s} {count[role]:10d} {shown}")
    counted = sum(count[role] for role in order if role not in NOT_COUNTED)
    print()
    print(f"cells {counted} (fill, decap, taps and macros aside)")
    for role in ("Clock-tree buffers", "Hold buffers"):
        mix = ", ".join(f"{number} {master}" for master, number in sorted(masters.get(role, {}).items()))
        print(f"{role.lower()}: {mix if mix else 'none'}")
    if power is not None:
        table = sum(watts.values()) * 1e3
        print(f"table_mw {table:.2f}")
        print(f"leakage_mw {leakage * 1e3:.2f}")
        print(f"power_mw {table + args.ram_mw:.1f} (table plus {args.ram_mw:g} mW of RAM power)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
