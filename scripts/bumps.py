#!/usr/bin/env python3
# ============================================================================
# bumps.py : supply bump points on the top's M9 mesh
# ============================================================================
"""Writes the top's supply sources for sign-off from the M9 mesh of a DEF,
or checks the bump pads of such a file.

    bumps.py TOP.def OUT.toml     write the bumps of the floorplan's mesh
    bumps.py --check BUMPS.toml   refuse pads that overlap, leave the die,
                                  or sources outside a pad of their net

Each supply's bumps stand on a square grid of PITCH (50 um), and the VSS
grid is offset from the VDD grid by half a pitch along the straps, so rows
of VDD and VSS bumps alternate 25 um apart. A bump pad is PAD (16 um)
square. Its column sits where the pad covers the most M9 straps of its own
net, and the VSS columns where, among those, their pads stand furthest
from the VDD pads. A pad feeds three points 6 um apart along each strap of
its net that lies wholly under it. Every pad lies inside the die, and no
VDD pad meets a VSS pad.
"""

import math
import re
import sys

PITCH = 50.0
PAD = 16.0
PAD_POINTS = (-6.0, 0.0, 6.0)
NETS = ("VDD", "VSS")


# ------------------------------------------------------------------ input
def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not die:
        sys.exit(f"bumps: no DIEAREA in {path}")
    die = tuple(int(v) / units for v in die.groups())
    section = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M)
    if not section:
        sys.exit(f"bumps: no SPECIALNETS in {path}")
    straps = {}
    for block in re.split(r"\n\s*- ", section.group(0))[1:]:
        net = block.split()[0]
        if net not in NETS:
            continue
        for width, x0, y0, x1, y1 in re.findall(
                r"M9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", block):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            if x0 != x1:
                sys.exit(f"bumps: M9 strap of {net} is not vertical")
            straps.setdefault(net, []).append(
                (int(x0) / units, int(y0) / units, int(y1) / units, int(width) / units))
    for net in NETS:
        if not straps.get(net):
            sys.exit(f"bumps: no M9 strap of {net} in {path}")
    return die, straps


# ------------------------------------------------------------------ plan
def inside(die, x, y):
    half = PAD / 2
    return (x - half >= die[0] - 1e-9 and x + half <= die[2] + 1e-9
            and y - half >= die[1] - 1e-9 and y + half <= die[3] + 1e-9)


def covered(straps, x):
    """The straps that lie wholly under a pad centred at x."""
    return [s for s in straps if abs(s[0] - x) + s[3] / 2 <= PAD / 2 + 1e-9]


def candidates(straps):
    """Column centres: on each strap, and midway between neighbours."""
    xs = sorted({s[0] for s in straps})
    return sorted(set(xs) | {(a + b) / 2 for a, b in zip(xs, xs[1:])})


def columns(die, straps, offset):
    """Pad centres x of one grid of PITCH whose first column is at offset."""
    xs = []
    x = offset - PITCH * math.floor((offset - die[0]) / PITCH)
    while x <= die[2]:
        if x - PAD / 2 >= die[0] and x + PAD / 2 <= die[2] and covered(straps, x):
            xs.append(x)
        x += PITCH
    return xs


def pads_of(die, straps, xs, y_offset):
    pads = []
    for x in xs:
        under = covered(straps, x)
        y = y_offset - PITCH * math.floor((y_offset - die[1]) / PITCH)
        while y <= die[3]:
            # every point on every strap under the pad lies on that strap
            if inside(die, x, y) and all(
                    s[1] <= y + min(PAD_POINTS) and y + max(PAD_POINTS) <= s[2] for s in under):
                pads.append((x, y))
            y += PITCH
    return pads


def best_offsets(die, straps):
    """Column offsets of the richest columns of a net, within one pitch."""
    scored = []
    for x in candidates(straps):
        xs = columns(die, straps, x)
        if xs:
            scored.append((min(len(covered(straps, c)) for c in xs), len(xs), x))
    if not scored:
        return []
    top = max((s[0], s[1]) for s in scored)
    return sorted({round(math.fmod(x - die[0], PITCH), 6) + die[0]
                   for c, n, x in scored if (c, n) == top})


def nearest(vdd, vss):
    return min(math.hypot(xa - xb, ya - yb) for xa, ya in vdd for xb, yb in vss)


def plan(die, straps):
    y_vdd = die[1] + PITCH / 2
    vdd_x = best_offsets(die, straps["VDD"])[0]
    vdd = pads_of(die, straps["VDD"], columns(die, straps["VDD"], vdd_x), y_vdd)
    best = None
    for vss_x in best_offsets(die, straps["VSS"]):
        vss = pads_of(die, straps["VSS"], columns(die, straps["VSS"], vss_x), y_vdd + PITCH / 2)
        if vss and (best is None or nearest(vdd, vss) > nearest(vdd, best)):
            best = vss
    return {"VDD": vdd, "VSS": best or []}


def points_of(straps, pads):
    points = []
    for x, y in pads:
        for s in sorted(covered(straps, x)):
            points.extend((s[0], y + step) for step in PAD_POINTS)
    return points


# ------------------------------------------------------------------ check
def check(die, pads, points):
    """Problems of a plan: pads that overlap or leave the die, or sources
    that lie under no pad of their net."""
    problems = []
    for net in NETS:
        for x, y in pads[net]:
            if not inside(die, x, y):
                problems.append(f"{net} pad at ({x:.3f}, {y:.3f}) leaves the die")
        for x, y in points[net]:
            if not any(abs(x - px) <= PAD / 2 and abs(y - py) <= PAD / 2
                       for px, py in pads[net]):
                problems.append(f"{net} source at ({x:.3f}, {y:.3f}) lies under no {net} pad")
    for xa, ya in pads["VDD"]:
        for xb, yb in pads["VSS"]:
            if abs(xa - xb) < PAD and abs(ya - yb) < PAD:
                problems.append(
                    f"VDD pad at ({xa:.3f}, {ya:.3f}) overlaps VSS pad at ({xb:.3f}, {yb:.3f})")
    return problems


def read_toml(path):
    text = open(path).read()
    die = re.search(r"^# die: (\S+) (\S+) (\S+) (\S+)$", text, re.M)
    if not die:
        sys.exit(f"bumps: {path} does not give the die")
    die = tuple(float(v) for v in die.groups())
    pads, points = {}, {}
    for net in NETS:
        line = re.search(rf"^# pads\.{net}: (.*)$", text, re.M)
        if not line:
            sys.exit(f"bumps: {path} does not give the pads of {net}")
        pads[net] = [(float(x), float(y)) for x, y in re.findall(r"\((\S+), (\S+)\)", line.group(1))]
        line = re.search(rf"^sources\.{net} = \[(.*)\]$", text, re.M)
        if not line:
            sys.exit(f"bumps: no sources of {net} in {path}")
        points[net] = [(float(x), float(y)) for x, y in
                       re.findall(r'\["M9", (\S+), (\S+)\]', line.group(1))]
        if not pads[net] or not points[net]:
            sys.exit(f"bumps: no pads or no sources of {net} in {path}")
    return die, pads, points


# ------------------------------------------------------------------ main
def main():
    if len(sys.argv) == 3 and sys.argv[1] == "--check":
        die, pads, points = read_toml(sys.argv[2])
        problems = check(die, pads, points)
        for problem in problems[:10]:
            print(f"bumps: {problem}")
        if problems:
            sys.exit(f"bumps: FAIL, {len(problems)} problems in {sys.argv[2]}")
        print(f"bumps: pass, {len(pads['VDD'])} VDD and {len(pads['VSS'])} VSS pads of "
              f"{PAD:g} um, nearest VDD and VSS centres "
              f"{nearest(pads['VDD'], pads['VSS']):.2f} um apart")
        return
    if len(sys.argv) != 3:
        sys.exit("usage: bumps.py TOP.def OUT.toml | bumps.py --check BUMPS.toml")
    die, straps = read_def(sys.argv[1])
    pads = plan(die, straps)
    for net in NETS:
        if not pads[net]:
            sys.exit(f"bumps: no bump fits on the straps of {net}")
    points = {net: points_of(straps[net], pads[net]) for net in NETS}
    problems = check(die, pads, points)
    if problems:
        sys.exit("bumps: " + problems[0])
    lines = [
        "# Supply bumps of the top on its M9 mesh, written by scripts/bumps.py",
        "# from the floorplan's straps. Do not edit by hand.",
        "# die: " + " ".join(f"{v:.3f}" for v in die),
    ]
    for net in NETS:
        lines.append(f"# pads.{net}: " + " ".join(f"({x:.3f}, {y:.3f})" for x, y in pads[net]))
    lines.append("[power]")
    for net in NETS:
        body = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in points[net])
        lines.append(f"sources.{net} = [{body}]")
    open(sys.argv[2], "w").write("\n".join(lines) + "\n")
    print(f"bumps: {len(pads['VDD'])} VDD and {len(pads['VSS'])} VSS bumps of {PAD:g} um, "
          f"{len(points['VDD']) // 3} and {len(points['VSS']) // 3} strap feeds, nearest VDD "
          f"and VSS centres {nearest(pads['VDD'], pads['VSS']):.2f} um apart")


if __name__ == "__main__":
    main()
