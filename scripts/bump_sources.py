#!/usr/bin/env python3
# ============================================================================
# bump_sources.py       Supply feed points of the top's bumps
# ============================================================================
#
# Writes the [power] table of the top's sign-off configuration: for each
# 16 um bump, points on the M9 straps of its net that the bump covers.

import argparse
import sys

DIE = (619.92, 308.88)
PITCH = 43.2
BUMP = 16.0

# First bump centres of each rail, and the M9 straps of the rail under a
# bump, as offsets from its centre
ORIGINS = {"VDD": (23.06, 32.4), "VSS": (36.56, 10.8)}
STRAPS = (-5.4, 0.0, 5.4)
POINTS = (-6.4, -3.2, 0.0, 3.2, 6.4)


def bumps(origin):
    x0, y0 = origin
    x = x0
    while x + BUMP / 2 <= DIE[0]:
        y = y0
        while y + BUMP / 2 <= DIE[1]:
            yield x, y
            y += PITCH
        x += PITCH


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", help="configuration whose table must match")
    options = parser.parse_args()

    lines = ["[power]"]
    for net, origin in ORIGINS.items():
        points = []
        for x, y in bumps(origin):
            for strap in STRAPS:
                for step in POINTS:
                    points.append(f'["M9", {round(x + strap, 3):g}, {round(y + step, 3):g}]')
        lines.append(f"sources.{net} = [")
        for start in range(0, len(points), 5):
            lines.append("  " + ", ".join(points[start:start + 5])
                         + ("," if start + 5 < len(points) else ""))
        lines.append("]")
    text = "\n".join(lines) + "\n"

    if options.check:
        found = open(options.check).read()
        table = found[found.index("[power]"):]
        if table != text:
            print(f"bump sources: the [power] table of {options.check} differs from the generator's")
            return 1
        print("bump sources: match")
        return 0
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
