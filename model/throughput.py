#!/usr/bin/env python3
"""Cycle model of the ingress, crossbar and bank intake under saturating load.

Every port always has a request to offer, each to a bank drawn uniformly.
Prints the lowest bank's table accesses per cycle, as the workload run
measures it, for the ingress arrangements of the plan's Throughput section.
"""

import argparse
import random

PORTS = 16
SIDE_PORTS = 8


def run(queue, window, side_depth, per_bank, seed, banks, cycles, warmup, update_share):
    rng = random.Random(seed)

    # PORT STATE
    if per_bank:
        queues = [[[] for _ in range(banks)] for _ in range(PORTS)]
    else:
        queues = [[] for _ in range(PORTS)]
    ready = [True] * PORTS
    offered = [rng.randrange(banks) for _ in range(PORTS)]

    # CROSSBAR AND BANK STATE
    credit = [[side_depth] * banks for _ in range(2)]
    credit_ok = [[True] * banks for _ in range(2)]
    pointer = [[0] * banks for _ in range(2)]
    side_fifo = [[0] * banks for _ in range(2)]
    returned = [[0] * banks for _ in range(2)]
    next_side = [0] * banks
    updates = [[] for _ in range(banks)]
    accesses = [0] * banks
    idle = {"behind a head": 0, "in the crossbar stage": 0, "none buffered": 0}

    def candidate(port, bank):
        if per_bank:
            return 0 if queues[port][bank] else None
        for index, entry in enumerate(queues[port][:window]):
            if entry == bank:
                return index
        return None

    for cycle in range(warmup + cycles):
        if cycle == warmup:
            accesses = [0] * banks
            idle = dict.fromkeys(idle, 0)

        # crossbar grants from registered state
        grants = [[None] * banks for _ in range(2)]
        for side in range(2):
            for bank in range(banks):
                if not credit_ok[side][bank]:
                    continue
                requests = [i for i in range(SIDE_PORTS)
                            if candidate(side * SIDE_PORTS + i, bank) is not None]
                if requests:
                    chosen = min(requests, key=lambda i: (i - pointer[side][bank]) % SIDE_PORTS)
                    pointer[side][bank] = (chosen + 1) % SIDE_PORTS
                    grants[side][bank] = side * SIDE_PORTS + chosen

        # bank access: a due update first, else a request, sides alternating
        popped = [[0] * banks for _ in range(2)]
        for bank in range(banks):
            if updates[bank] and updates[bank][0] <= cycle:
                updates[bank].pop(0)
                accesses[bank] += 1
                continue
            west = side_fifo[0][bank] > 0
            east = side_fifo[1][bank] > 0
            if west and east:
                side = next_side[bank]
                next_side[bank] ^= 1
            elif west or east:
                side = 0 if west else 1
            else:
                if cycle >= warmup:
                    if any(grants[side][bank] is not None for side in range(2)):
                        idle["in the crossbar stage"] += 1
                    elif any(bank in (q if not per_bank else [b for b in range(banks) if q[b]]) for q in queues):
                        idle["behind a head"] += 1
                    else:
                        idle["none buffered"] += 1
                continue
            side_fifo[side][bank] -= 1
            popped[side][bank] = 1
            accesses[bank] += 1
            if rng.random() < update_share:
                updates[bank].append(cycle + 3)

        # credits and side FIFO writes
        for side in range(2):
            for bank in range(banks):
                port = grants[side][bank]
                taken = 1 if port is not None else 0
                credit[side][bank] += returned[side][bank] - taken
                credit_ok[side][bank] = credit[side][bank] > 0
                if port is not None:
                    side_fifo[side][bank] += 1
                    if per_bank:
                        queues[port][bank].pop(0)
                    else:
                        queues[port].pop(candidate(port, bank))
        returned = popped

        # ports take the offered request against a registered ready
        for port in range(PORTS):
            if ready[port]:
                bank = offered[port]
                if per_bank:
                    queues[port][bank].append(bank)
                else:
                    queues[port].append(bank)
                offered[port] = rng.randrange(banks)
            if per_bank:
                ready[port] = all(len(q) < queue for q in queues[port])
            else:
                ready[port] = len(queues[port]) < queue

    return [count / cycles for count in accesses], idle


ARRANGEMENTS = [
    ("present: two-entry queue, head only, two-entry side FIFOs", dict(queue=2, window=1, side_depth=2, per_bank=False)),
    ("crossbar sees both entries of the two-entry queue", dict(queue=2, window=2, side_depth=2, per_bank=False)),
    ("both entries seen, four-entry side FIFOs", dict(queue=2, window=2, side_depth=4, per_bank=False)),
    ("two-entry queue per port and bank, four-entry side FIFOs", dict(queue=2, window=1, side_depth=4, per_bank=True)),
    ("head only, eight-entry side FIFOs", dict(queue=2, window=1, side_depth=8, per_bank=False)),
    ("four-entry queue, all seen, four-entry side FIFOs", dict(queue=4, window=4, side_depth=4, per_bank=False)),
    ("eight-entry queue, all seen, two-entry side FIFOs", dict(queue=8, window=8, side_depth=2, per_bank=False)),
    ("ten-entry queue, all seen, two-entry side FIFOs", dict(queue=10, window=10, side_depth=2, per_bank=False)),
    ("eight-entry queue, all seen, eight-entry side FIFOs", dict(queue=8, window=8, side_depth=8, per_bank=False)),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seeds", type=int, default=20)
    parser.add_argument("--cycles", type=int, default=1500)
    parser.add_argument("--warmup", type=int, default=10000)
    parser.add_argument("--banks", type=int, default=4)
    parser.add_argument("--update-share", type=float, default=0.9)
    args = parser.parse_args()

    print("arrangement | buffered requests | lowest bank: mean, 5th lowest, lowest of %d windows,"
          " windows below 0.98 | idle cycles: behind a head, in the crossbar stage, none buffered" % args.seeds)
    for name, settings in ARRANGEMENTS:
        lowest = []
        causes = {}
        for seed in range(args.seeds):
            rates, idle = run(seed=300 + seed, banks=args.banks, cycles=args.cycles, warmup=args.warmup,
                              update_share=args.update_share, **settings)
            lowest.append(min(rates))
            for cause, count in idle.items():
                causes[cause] = causes.get(cause, 0) + count
        lowest.sort()
        total = max(1, sum(causes.values()))
        shares = " ".join("%.0f%%" % (100.0 * count / total) for count in causes.values())
        per_port = settings["queue"] * (args.banks if settings["per_bank"] else 1)
        buffered = PORTS * per_port + 2 * args.banks * settings["side_depth"]
        below = sum(1 for rate in lowest if rate < 0.98)
        print("%s | %d | %.3f %.3f %.3f %d | %s" % (name, buffered, sum(lowest) / len(lowest),
                                                   lowest[min(4, len(lowest) - 1)], lowest[0], below, shares))


if __name__ == "__main__":
    main()
