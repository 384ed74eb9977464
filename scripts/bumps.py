#!/usr/bin/env python3
# ============================================================================
# bumps.py : supply bump points on the top's M9 mesh
# ============================================================================
"""Writes the top's supply sources for sign-off from the M9 mesh of a DEF.

Bumps of each supply stand on every strap of their net, 50 um apart along
it and staggered by half that from one strap to the next, the VSS rows a
half pitch off the VDD rows, so that both supplies have bumps near every
edge. A bump pad of 16 um spans its strap, so it feeds
three points 6 um apart along the strap.
"""

import re
import sys

PITCH = 50.0
PAD_POINTS = (-6.0, 0.0, 6.0)
NETS = ("VDD", "VSS")


def read_straps(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M)
    if not section:
        sys.exit(f"bumps: no SPECIALNETS in {path}")
    straps = {}
    for block in re.split(r"\n\s*- ", section.group(0))[1:]:
        net = block.split()[0]
        if net not in NETS:
            continue
        for x0, y0, x1, y1 in re.findall(
                r"M9 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", block):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            if x0 != x1:
                sys.exit(f"bumps: M9 strap of {net} is not vertical")
            straps.setdefault(net, []).append(
                (int(x0) / units, int(y0) / units, int(y1) / units))
    for net in NETS:
        if not straps.get(net):
            sys.exit(f"bumps: no M9 strap of {net} in {path}")
    return straps


def bump_points(straps, parity):
    points = []
    columns = sorted(straps, key=lambda strap: strap[0])
    start = min(strap[0] for strap in columns)
    for x, y0, y1 in columns:
        stagger = (PITCH / 2) * ((round((x - start) / (PITCH / 2)) + parity) % 2)
        y = y0 + PITCH / 4 + stagger
        while y + max(PAD_POINTS) <= y1:
            if y + min(PAD_POINTS) >= y0:
                points.extend((x, y + step) for step in PAD_POINTS)
            y += PITCH
    return points


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: bumps.py TOP.def OUT.toml")
    straps = read_straps(sys.argv[1])
    lines = [
        "# Supply bumps of the top on its M9 mesh, written by scripts/bumps.py",
        "# from the floorplan's straps. Do not edit by hand.",
        "[power]",
    ]
    for net, offset in zip(NETS, (0, 1)):
        points = bump_points(straps[net], offset)
        if not points:
            sys.exit(f"bumps: no bump fits on the straps of {net}")
        body = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in points)
        lines.append(f"sources.{net} = [{body}]")
    open(sys.argv[2], "w").write("\n".join(lines) + "\n")
    print(f"bumps: {sum(len(bump_points(straps[n], o)) for n, o in zip(NETS, (0, 1))) // 3} bumps")


if __name__ == "__main__":
    main()
