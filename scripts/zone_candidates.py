#!/usr/bin/env python3
"""Search zone images for the largest number of candidates that survive zone ghost cancellation.

The zone rules are those of the specification (Straightness patterns, Zone ghost cancellation),
with every pattern enabled: a zone image holds at most two segments of each of the four stations,
and a key is a candidate when at least two stations are hit. The search climbs from random images
by moving one segment at a time and prints each new largest count with its image. It bounds from
below how many candidates a zone can hand to the best three.

    python3 scripts/zone_candidates.py [--seed N] [--restarts N]
"""
import argparse
import random

HALF_WIDTH = [(1, 0, 1, 1), (2, 0, 2, 2), (4, 0, 2, 4), (8, 0, 4, 8)]
BINS = 80


def key_rank(rows, k):
    best, best_q = 0, 0
    for s, widths in enumerate(HALF_WIDTH):
        q = sum(1 for n in range(4) if any(abs(b - k) <= widths[n] for b in rows[n]))
        rank = 4 * q + 3 - s if q else 0
        if rank > best:
            best, best_q = rank, q
    return best, best_q


def survivors(rows):
    ranks = [key_rank(rows, k) for k in range(BINS)]
    t = [r for r, _ in ranks]
    kept = []
    for k in range(BINS):
        if ranks[k][1] < 2:
            continue
        if not (t[k - 1] if k > 0 else 0) < t[k]:
            continue
        j = k + 1
        while j < BINS and t[j] == t[k]:
            j += 1
        if (t[j] if j < BINS else 0) < t[k]:
            kept.append(k)
    return kept


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--restarts", type=int, default=300)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    best = 0
    for _ in range(args.restarts):
        rows = [[rng.randrange(BINS) for _ in range(2)] for _ in range(4)]
        count = len(survivors(rows))
        for _ in range(400):
            trial = [list(r) for r in rows]
            n, i = rng.randrange(4), rng.randrange(2)
            trial[n][i] = max(0, min(BINS - 1, trial[n][i] + rng.randint(-6, 6)))
            trial_count = len(survivors(trial))
            if trial_count >= count:
                rows, count = trial, trial_count
        if count > best:
            best = count
            print(f"{best} candidates: segment bins by station {rows}, keys {survivors(rows)}", flush=True)
    print(f"largest found: {best}")


if __name__ == "__main__":
    main()
