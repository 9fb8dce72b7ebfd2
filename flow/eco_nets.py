#!/usr/bin/env python3
"""Nets whose routing differs between two DEFs, against the nets that the ECO
stage itself routed again."""

import argparse
import re


def read_nets(path):
    nets = {}
    with open(path) as text:
        inside = False
        name = None
        body = []
        for line in text:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1].replace("\\", "")
                body = []
            elif name is not None:
                body.append(stripped)
            if stripped.endswith(";") and name is not None:
                routing = " ".join(body)
                nets[name] = routing[routing.find("+ ROUTED"):] if "+ ROUTED" in routing else ""
                name = None
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("routed", help="nets that the ECO stage routed again, one a line")
    parser.add_argument("out")
    args = parser.parse_args()

    start = read_nets(args.start)
    final = read_nets(args.final)
    if not start or not final:
        raise SystemExit("no NETS section read")
    routed = {line.strip() for line in open(args.routed) if line.strip()}
    changed = sorted(n for n in final if n in start and final[n] != start[n])
    added = sorted(n for n in final if n not in start)
    removed = sorted(n for n in start if n not in final)
    beyond = [n for n in changed if n not in routed]
    with open(args.out, "w") as out:
        out.write(f"nets_changed {len(changed)}\nnets_added {len(added)}\nnets_removed {len(removed)}\n")
        out.write(f"nets_changed_beyond_the_stage {len(beyond)}\n")
        for name in beyond:
            out.write(f"beyond {name}\n")
    print(f"nets: {len(changed)} changed, {len(added)} added, {len(removed)} removed, "
          f"{len(beyond)} changed beyond those the stage routed again")


if __name__ == "__main__":
    main()
