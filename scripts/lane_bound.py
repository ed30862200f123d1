#!/usr/bin/env python3
# ----------------------------------------------------------------------
# lane_bound.py    Word share and slot rotation bound of a tile
# ----------------------------------------------------------------------
"""Walk random tubes of the sustained forward run's kinds in the walker's
word order, and send the words through a pool under the slot rotation,
with a walker that emits one word every cycle that a credit allows."""

import argparse
import random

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


def send(stream, entries, delay):
    """Cycles to send the stream: the owned bank steps every cycle, a word
    reaches the pool delay cycles after its emission, and a credit is held
    from emission to sending."""
    pool = [0] * 8
    flight = []
    credits = 0
    sent = 0
    cycle = 0
    emitted = 0
    while sent < len(stream):
        while flight and flight[0][0] <= cycle:
            pool[flight.pop(0)[1]] += 1
        owned = cycle % 8
        issued = pool[owned] > 0
        if issued:
            pool[owned] -= 1
            sent += 1
        emit = emitted < len(stream) and credits < entries
        if emit:
            flight.append((cycle + delay, stream[emitted]))
            emitted += 1
        credits += int(emit) - int(issued)
        cycle += 1
    return cycle


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tubes", type=int, default=600)
    parser.add_argument("--entries", type=int, default=18)
    parser.add_argument("--delay", type=int, default=7)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    print(f"{'tube kinds':<16} {'share':>7} {'sending':>8} {'slots':>6} {'per 1,000 slots':>16} {'per 1,000 voxels':>17}")
    for name, kinds in (("x-major", "x"), ("y-major", "y"), ("z-major", "z"), ("dense", "d"), ("run mix", "xyd")):
        draw = random.Random(args.seed)
        stream = []
        voxels = 0
        slots = 0
        for k in range(args.tubes):
            banks, tube_voxels, tube_slots = tube_words(kinds[k % len(kinds)], draw)
            stream += banks
            voxels += tube_voxels
            slots += tube_slots
        cycles = send(stream, args.entries, args.delay)
        share = voxels / slots
        sending = len(stream) / cycles
        print(f"{name:<16} {100 * share:6.1f}% {100 * sending:7.1f}% {32 * sending:6.2f} "
              f"{250 / sending:16.1f} {250 / sending / share:17.1f}")


if __name__ == "__main__":
    main()
