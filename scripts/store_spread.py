#!/usr/bin/env python3
"""Share of one bank and of one pair of the store in 16 consecutive records of one TID.

For every distance from 1 to 511 SNs between the records of one TID, and for
four starting SNs, the records are mapped to the store by the spread of the
specification (Descriptor store) and the largest share of one bank and of one
pair in any 16 consecutive records is printed. Exit status 1 if a share is over
one half, which halves the rate of that distance.

  scripts/store_spread.py [W5 W6 W7 W8]

The optional arguments are the weights of SN bits 5 to 8 (default 3 4 10 10).
"""

import sys

SLOTS = 512
WINDOW = 16
LENGTH = 64
STARTS = (0, 97, 201, 333)


def spread(sn, weights):
    value = sn & 15
    for bit, weight in zip(range(5, 9), weights):
        if sn >> bit & 1:
            value += weight
    return value & 15


def worst_share(places):
    worst = 0
    for first in range(len(places) - WINDOW + 1):
        counts = {}
        for place in places[first:first + WINDOW]:
            counts[place] = counts.get(place, 0) + 1
        worst = max(worst, max(counts.values()))
    return worst / WINDOW


def main():
    weights = [int(arg) for arg in sys.argv[1:]] or [3, 4, 10, 10]
    if len(weights) != 4:
        sys.exit("four weights wanted, for SN bits 5 to 8")
    over = []
    worst_bank = worst_pair = 0.0
    for distance in range(1, SLOTS):
        bank = pair = 0.0
        for start in STARTS:
            sns = [(start + step * distance) % SLOTS for step in range(LENGTH)]
            spreads = [spread(sn, weights) for sn in sns]
            bank = max(bank, worst_share([value & 7 for value in spreads]))
            pair = max(pair, worst_share(spreads))
        worst_bank = max(worst_bank, bank)
        worst_pair = max(worst_pair, pair)
        if bank > 0.5 or pair > 0.5:
            over.append((distance, bank, pair))
    print(f"weights {weights}: largest share of one bank {worst_bank:.3f}, of one pair {worst_pair:.3f}")
    for distance, bank, pair in over:
        print(f"  distance {distance}: bank {bank:.3f}, pair {pair:.3f}")
    if over:
        print(f"FAIL  store_spread: {len(over)} distances put more than half of 16 records on one bank or pair")
        sys.exit(1)
    print("PASS  store_spread: no distance puts more than half of 16 records on one bank or pair")


if __name__ == "__main__":
    main()
