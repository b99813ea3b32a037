#!/usr/bin/env python3
"""Scores of Aloe-DMS on straight edges whose colours step by different amounts.

The specification's section Gradients and directions states the unique best
direction on an edge that rises over 2 pixels, with a centre at least two
pixels inside the frame. This script scores such edges by the section's rules,
with the terms that scripts/direction_terms.py tabulates from the same rules
(the tables the RTL reads), and prints:

  cases   the edges that the specification gives as not held at D = 12
  grid    for D = 4, 8 and 12, every direction k and every centre colour,
          the level sets (A and B of red, green and blue, each from 0, 1,024,
          2,048, 3,072 and 4,095) whose direction k is not alone in having the
          smallest score, split into edges that one colour carries alone and
          the rest; sets with no step in any colour are left out
  bound   at D = 12, a blue centre and directions 2 and 8, an edge in red
          stepping by S, and green or blue stepping too: the largest step of
          green (or blue) alone with which direction k is still not alone

Run from the repository root:  python3 scripts/edge_colours.py
It prints figures and does not pass or fail.
"""
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import direction_terms  # noqa: E402

LEVELS = (0, 1024, 2048, 3072, 4095)
# colour at offset (dx, dy) from a centre of the given colour
CENTRES = {"R": (0, 0), "Gr": (1, 0), "Gb": (0, 1), "B": (1, 1)}
PATTERN = {(0, 0): "R", (1, 0): "G", (0, 1): "G", (1, 1): "B"}
OFFSETS = [(dx, dy) for dx in range(-2, 3) for dy in range(-2, 3)]
TERMS = {D: [direction_terms.gradient_terms(D, k) for k in range(D)] for D in direction_terms.VALUES}


def colour(centre, dx, dy):
    ox, oy = CENTRES[centre]
    return PATTERN[((dx + ox) % 2, (dy + oy) % 2)]


def site_value(D, k, dx, dy, low, high):
    """A + (B - A) clamp(1/2 + d / 2, 0, 1) rounded, d = c dy - s dx."""
    theta = math.pi * k / D
    d = math.cos(theta) * dy - math.sin(theta) * dx
    t = min(max(0.5 + d / 2, 0.0), 1.0)
    return int(math.floor(low + (high - low) * t + 0.5))


def window(D, k, centre, levels):
    """levels: colour -> (A, B)."""
    return {(dx, dy): site_value(D, k, dx, dy, *levels[colour(centre, dx, dy)]) for dx, dy in OFFSETS}


def term_sums(D, w):
    sums = []
    for terms in TERMS[D]:
        total = 0
        for p, a, b, f, wt in terms:
            total += wt * abs(8 * w[p] - ((8 - f) * w[a] + f * w[b]))
        sums.append(total)
    return sums


def scores(D, k, centre, levels):
    return [total >> 6 for total in term_sums(D, window(D, k, centre, levels))]


def alone(score, k):
    return all(score[j] > score[k] for j in range(len(score)) if j != k)


def show_case(D, k, centre, levels, other):
    score = scores(D, k, centre, levels)
    text = ", ".join(f"{name} {a} to {b}" for name, (a, b) in levels.items())
    print(f"case D={D} k={k} centre {centre}, {text}: k={other} scores {score[other]}, "
          f"k={k} scores {score[k]}, lowest k={score.index(min(score))}")


def grid():
    pairs = [(a, b) for a in LEVELS for b in LEVELS]
    for D in direction_terms.VALUES:
        total_alone = total_mixed = 0
        lines = []
        for k in range(D):
            for centre in CENTRES:
                # a term pairs sites of one colour, so each colour's share of
                # every sum depends on that colour's pair alone
                share = {}
                for name in "RGB":
                    share[name] = []
                    for pair in pairs:
                        levels = {n: (0, 0) for n in "RGB"}
                        levels[name] = pair
                        w = window(D, k, centre, levels)
                        mask = {o: (w[o] if colour(centre, *o) == name else 0) for o in OFFSETS}
                        share[name].append(term_sums(D, mask))
                failed_alone = failed_mixed = 0
                alone_by = {name: 0 for name in "RGB"}
                for r, rp in enumerate(pairs):
                    for g, gp in enumerate(pairs):
                        for b, bp in enumerate(pairs):
                            steps = [rp[0] != rp[1], gp[0] != gp[1], bp[0] != bp[1]]
                            if not any(steps):
                                continue
                            score = [(x + y + z) >> 6 for x, y, z in
                                     zip(share["R"][r], share["G"][g], share["B"][b])]
                            if not alone(score, k):
                                if sum(steps) == 1:
                                    failed_alone += 1
                                    alone_by["RGB"[steps.index(True)]] += 1
                                else:
                                    failed_mixed += 1
                if failed_alone or failed_mixed:
                    by = ", ".join(f"{n} {alone_by[n]}" for n in "RGB" if alone_by[n])
                    lines.append(f"  grid D={D} k={k} centre {centre}: {failed_alone} one-colour ({by}) and "
                                 f"{failed_mixed} other level sets not held")
                total_alone += failed_alone
                total_mixed += failed_mixed
        sets = len(pairs) ** 3 - len(LEVELS) ** 3
        print(f"grid D={D}: {sets} level sets at each of {D} directions and 4 centre colours; "
              f"{total_alone} one-colour and {total_mixed} other (set, direction, centre) cases not held")
        for line in lines:
            print(line)


def bound():
    for step in (256, 512, 1024, 2048, 4095):
        for k in (2, 8):
            found = {}
            for name in ("G", "B"):
                last = None
                for other in range(step + 1):
                    levels = {"R": (0, step), "G": (0, 0), "B": (0, 0)}
                    levels[name] = (0, other)
                    if not alone(scores(12, k, "B", levels), k):
                        last = other
                found[name] = last
            print(f"bound D=12 k={k} centre B, red 0 to {step}: largest green step not held "
                  f"{found['G']}, largest blue step not held {found['B']}")


def main():
    show_case(12, 2, "B", {"R": (0, 1024), "G": (0, 0), "B": (0, 0)}, 1)
    show_case(12, 2, "R", {"R": (0, 0), "G": (0, 0), "B": (0, 1024)}, 1)
    show_case(12, 8, "B", {"R": (0, 4095), "G": (2048, 2048), "B": (2048, 2048)}, 7)
    show_case(12, 8, "B", {"R": (637, 3087), "G": (3808, 3852), "B": (552, 622)}, 7)
    grid()
    bound()


if __name__ == "__main__":
    main()
