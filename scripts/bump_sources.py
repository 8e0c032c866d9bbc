#!/usr/bin/env python3
# ============================================================================
# bump_sources.py       Supply feed points of the top's bumps
# ============================================================================
#
# Writes the [power] table of the top's sign-off configuration: for each
# 16 um bump, points on the M9 straps of its net that the bump covers. With
# --pins it writes instead the part of each such strap that the bump covers,
# the supply pins of the top's abstract.

import argparse
import os
import re
import sys

CONFIG = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "djd_decoder",
                      "config.mk")
PITCH = 43.2
BUMP = 16.0
STRAP_WIDTH = 1.6


# The die is the one that the layout flow is given.
def die_size():
    found = re.search(r"^\s*export\s+DIE_AREA\s*=\s*0\s+0\s+([0-9.]+)\s+([0-9.]+)\s*$",
                      open(CONFIG).read(), re.MULTILINE)
    if not found:
        raise SystemExit(f"bump sources: no DIE_AREA from the origin in {CONFIG}")
    return float(found.group(1)), float(found.group(2))


# First bump centres of each rail, on M9 straps of its own net, and the M9
# straps of the rail under a bump, as offsets from its centre. The straps
# stand at fixed places from the die's south-west corner.
ORIGINS = {"VDD": (23.06, 32.4), "VSS": (36.56, 10.8)}
STRAPS = (-5.4, 0.0, 5.4)
POINTS = (-6.4, -3.2, 0.0, 3.2, 6.4)


def bumps(origin, die):
    x0, y0 = origin
    x = x0
    while x + BUMP / 2 <= die[0]:
        y = y0
        while y + BUMP / 2 <= die[1]:
            yield x, y
            y += PITCH
        x += PITCH


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", help="configuration whose table must match")
    parser.add_argument("--pins", action="store_true",
                        help="write the pin shapes, one a line: net, layer, x1 y1 x2 y2 in um")
    options = parser.parse_args()

    die = die_size()
    if options.pins:
        for net, origin in ORIGINS.items():
            for x, y in bumps(origin, die):
                for strap in STRAPS:
                    centre = x + strap
                    print(f"{net} M9 {round(centre - STRAP_WIDTH / 2, 3):g} {round(y - BUMP / 2, 3):g} "
                          f"{round(centre + STRAP_WIDTH / 2, 3):g} {round(y + BUMP / 2, 3):g}")
        return 0

    lines = ["[power]"]
    for net, origin in ORIGINS.items():
        points = []
        for x, y in bumps(origin, die):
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
