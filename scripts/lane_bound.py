#!/usr/bin/env python3
# ----------------------------------------------------------------------
# lane_bound.py    Word share and slot rotation bound of a tile
# ----------------------------------------------------------------------
"""Walk random tubes of the sustained forward run's kinds in the walker's
word order, and send the words through a pool under the slot rotation,
with a walker that emits one word every cycle that a credit allows."""

import argparse
import random
import sys

HALF_WIDTH = 3.0
SLAB = (32, 32, 8)


def window(centre, size):
    inside = [j for j in range(size) if abs(j + 0.5 - centre) < HALF_WIDTH]
    return (inside[0], inside[-1]) if inside else None


def line(kind, draw):
    # Centre in voxels from the slab centre and direction, as the bench draws them
    if kind == "x":
        centre = (draw.uniform(-15, 15), draw.uniform(-10, 10), draw.uniform(-1.5, 1.5))
        direction = (1.0, draw.uniform(-0.5, 0.5), draw.uniform(-0.08, 0.08))
    elif kind == "y":
        centre = (draw.uniform(-10, 10), draw.uniform(-15, 15), draw.uniform(-1.5, 1.5))
        direction = (draw.uniform(-0.5, 0.5), 1.0, draw.uniform(-0.08, 0.08))
    elif kind == "z":
        centre = (draw.uniform(-12, 12), draw.uniform(-12, 12), draw.uniform(-2, 2))
        direction = (draw.uniform(-0.9, 0.9), draw.uniform(-0.9, 0.9), 1.0)
    else:
        centre = (draw.uniform(-2, 2), draw.uniform(-2, 2), draw.uniform(-0.4, 0.4))
        direction = (draw.uniform(-1, 1), draw.uniform(-1, 1), draw.uniform(-0.03, 0.03))
    return tuple(c + s / 2 for c, s in zip(centre, SLAB)), direction


def tube_words(kind, draw):
    """Banks of the tube's words in walker order, its in-window voxels and slots."""
    centre, direction = line(kind, draw)
    major = max(range(3), key=lambda a: (abs(direction[a]), -a))
    u, v = [a for a in range(3) if a != major]

    def crossing(plane):
        t = (plane + 0.5 - centre[major]) / direction[major]
        return centre[u] + t * direction[u], centre[v] + t * direction[v]

    banks = []
    voxels = 0

    # y- and z-major: planes i, i+4, i+1, i+5 in each block of eight, word
    # columns along x outside and rows along v inside
    if major != 0:
        order = [base + k + step for base in range(0, SLAB[major], 8) for k in range(4) for step in (0, 4)]
        for plane in order:
            if plane >= SLAB[major]:
                continue
            at_u, at_v = crossing(plane)
            range_u = window(at_u, SLAB[u])
            range_v = window(at_v, SLAB[v])
            if not range_u or not range_v:
                continue
            for column in range(range_u[0] // 4, range_u[1] // 4 + 1):
                for row in range(range_v[0], range_v[1] + 1):
                    banks.append((column + plane + row) % 8)
                    voxels += sum(1 for s in range(4) if range_u[0] <= 4 * column + s <= range_u[1])
        return banks, voxels, 4 * len(banks)

    # x-major: one record per word column of four planes, rows along z
    # outside and the union of the planes' y windows inside
    for column in range(8):
        ranges = []
        for s in range(4):
            at_u, at_v = crossing(4 * column + s)
            range_u = window(at_u, SLAB[u])
            range_v = window(at_v, SLAB[v])
            if range_u and range_v:
                ranges.append((range_u, range_v))
        for z in range(SLAB[2]):
            rows = [r[0] for r in ranges if r[1][0] <= z <= r[1][1]]
            if not rows:
                continue
            for y in range(min(r[0] for r in rows), max(r[1] for r in rows) + 1):
                count = sum(1 for r in ranges if r[1][0] <= z <= r[1][1] and r[0][0] <= y <= r[0][1])
                if count:
                    banks.append((y + z + column) % 8)
                    voxels += count
    return banks, voxels, 4 * len(banks)


class ModelError(Exception):
    pass


def send(stream, entries, delay):
    """Pool with any word of the owned bank free to leave: the owned bank
    steps every cycle, a word is in the pool delay cycles after its
    emission, and a credit is held from emission to sending."""
    pool = [0] * 8
    flight = []
    credits = 0
    sent = 0
    cycle = 0
    emitted = 0
    waiting = 0
    issues = []
    while sent < len(stream):
        while flight and flight[0][0] <= cycle:
            pool[flight.pop(0)[1]] += 1
        waiting += sum(pool)
        owned = cycle % 8
        issued = pool[owned] > 0
        if issued:
            pool[owned] -= 1
            sent += 1
            issues.append((cycle, owned))
        emit = emitted < len(stream) and credits < entries
        if emit:
            flight.append((cycle + delay, stream[emitted]))
            emitted += 1
        credits += int(emit) - int(issued)
        cycle += 1
    return cycle, waiting / cycle, issues


def send_select_ahead(stream, entries, credit_limit, bypass=True, hold=None):
    """Pool of the present tile entry by entry: a word is written from the
    slot stage into the lowest free entry and stays there, and the entry
    to leave is chosen one cycle ahead for the next owned bank, from the
    registered pool and this cycle's write. The credit is held from
    emission to sending and checked from a register."""
    occupied = [False] * entries
    bank = [0] * entries
    select = None
    slot = None
    credits = 0
    credit_free = True
    owned = 0
    sent = 0
    cycle = 0
    emitted = 0
    waiting = 0
    issues = []
    while sent < len(stream):
        waiting += sum(occupied)

        # Issue from the registered select
        popped = select
        if popped is not None:
            if not occupied[popped] or bank[popped] != owned:
                raise ModelError(f"cycle {cycle}: entry {popped} of bank {bank[popped]} leaves "
                                 f"while bank {owned} is owned")
            sent += 1
            issues.append((cycle, owned))

        # Write from the slot stage into the lowest free entry
        free = next((e for e in range(entries) if not occupied[e]), None)
        if slot is not None and free is None:
            raise ModelError(f"cycle {cycle}: pool write with every entry occupied")

        # Select for the next owned bank
        target = (owned + 1) % 8
        bypassed = free if bypass and slot == target else None
        select = next((e for e in range(entries) if (occupied[e] and bank[e] == target) or e == bypassed), None)

        # Pool update
        if popped is not None:
            occupied[popped] = False
        if slot is not None:
            occupied[free] = True
            bank[free] = slot

        # Walker
        emit = emitted < len(stream) and credit_free
        slot = stream[emitted] if emit else None
        emitted += int(emit)
        credits += int(emit) - int(popped is not None)
        credit_free = credits < credit_limit

        # A held rotation stands for a tile clock stopped with words pooled
        if cycle + 1 != hold:
            owned = (owned + 1) % 8
        cycle += 1
    return cycle, waiting / cycle, issues


def streams(tubes, seed):
    """Word banks, in-window voxels and slots of each tube mix."""
    for name, kinds in (("x-major", "x"), ("y-major", "y"), ("z-major", "z"), ("dense", "d"), ("run mix", "xyd")):
        draw = random.Random(seed)
        stream = []
        voxels = 0
        slots = 0
        for k in range(tubes):
            banks, tube_voxels, tube_slots = tube_words(kinds[k % len(kinds)], draw)
            stream += banks
            voxels += tube_voxels
            slots += tube_slots
        yield name, stream, voxels, slots


def row(name, share, words, cycles, waiting):
    sending = words / cycles
    print(f"{name:<16} {100 * share:6.1f}% {100 * sending:7.1f}% {32 * sending:6.2f} "
          f"{250 / sending:16.1f} {250 / sending / share:17.1f} {waiting:8.1f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tubes", type=int, default=600)
    parser.add_argument("--entries", type=int, default=18)
    parser.add_argument("--seed", type=int, default=1)

    # Bad inputs, each of which must fail the model's checks
    parser.add_argument("--select-without-bypass", action="store_true")
    parser.add_argument("--hold-rotation", type=int, metavar="CYCLE")
    parser.add_argument("--credits", type=int, help="credit limit, the pool's entries unless given")
    args = parser.parse_args()
    credit_limit = args.credits or args.entries

    # Waiting is the mean count of words in the pool
    header = (f"{'tube kinds':<16} {'share':>7} {'sending':>8} {'slots':>6} {'per 1,000 slots':>16} "
              f"{'per 1,000 voxels':>17} {'waiting':>8}")
    mixes = list(streams(args.tubes, args.seed))

    # Release 1.0 forms the weights ahead of the pool, through the slot
    # stage and five weight stages, and matches on the registered pool
    print(f"Release 1.0: {args.entries} entries, a word can leave 7 cycles after its emission")
    print(header)
    for name, stream, voxels, slots in mixes:
        cycles, waiting, _ = send(stream, args.entries, 7)
        row(name, voxels / slots, len(stream), cycles, waiting)

    # The present tile writes the pool from the slot stage. The model of
    # its select must leave every word in the cycle that the rule of a
    # pool written one cycle after emission gives.
    print()
    print(f"Release 1.1: {args.entries} entries, a word can leave 2 cycles after its emission "
          f"(slot stage, then select one cycle ahead with bypass)")
    print(header)
    for name, stream, voxels, slots in mixes:
        try:
            cycles, waiting, issues = send_select_ahead(stream, args.entries, credit_limit,
                                                        not args.select_without_bypass, args.hold_rotation)
        except ModelError as error:
            print(f"LANE BOUND FAIL: {name}, {error}")
            sys.exit(1)
        _, _, rule_issues = send(stream, args.entries, 2)
        if issues != rule_issues:
            first = next(k for k, pair in enumerate(zip(issues, rule_issues)) if pair[0] != pair[1])
            print(f"LANE BOUND FAIL: {name}, word {first} leaves at cycle {issues[first][0]} "
                  f"in the select model and at {rule_issues[first][0]} by the issue rule")
            sys.exit(1)
        row(name, voxels / slots, len(stream), cycles, waiting)
    print("LANE BOUND PASS: the select model sends every word in the cycle of the issue rule")


if __name__ == "__main__":
    main()
