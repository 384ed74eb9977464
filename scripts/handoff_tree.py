# ============================================================================
# handoff_tree.py : routed lengths of the top's H-tree nets
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("top_def", help="routed DEF of the top")
parser.add_argument("--nets", default=r"clk|clk_(root|centre|west|east)_out|clk_(tap|pin)_u_slice\d_out",
                    help="pattern of the H-tree nets")
args = parser.parse_args()
pattern = re.compile(rf"(?:{args.nets})")

text = open(args.top_def).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
if not section:
    sys.exit(f"handoff_tree FAIL no NETS in {args.top_def}")

# ------------------------------------------------------------ wires
# Each routed path is a layer and a list of points, in which * repeats the
# coordinate of the point before. Vias and patches add no length.
def path_length(points):
    length = 0
    previous = None
    for x_text, y_text in points:
        if previous is None:
            previous = (int(x_text), int(y_text))
            continue
        x = previous[0] if x_text == "*" else int(x_text)
        y = previous[1] if y_text == "*" else int(y_text)
        length += abs(x - previous[0]) + abs(y - previous[1])
        previous = (x, y)
    return length


rows = []
for block in re.split(r"\n\s*- ", "\n" + section.group(1))[1:]:
    name = block.split()[0]
    if not pattern.fullmatch(name):
        continue
    header = block.split("+", 1)[0]
    pins = re.findall(r"\( (\S+) (\S+) \)", header)
    lengths = {}
    for layer, rest in re.findall(r"(?:ROUTED|NEW) (\w+) ((?:\( [-\d*]+ [-\d*]+(?: \d+)? \) ?)+)(?!RECT)", block):
        points = re.findall(r"\( ([-\d*]+) ([-\d*]+)(?: \d+)? \)", rest)
        if len(points) > 1:
            lengths[layer] = lengths.get(layer, 0) + path_length(points)
    rows.append((name, pins, lengths))

if not rows:
    sys.exit(f"handoff_tree FAIL no net of '{args.nets}' in {args.top_def}")

print(f"{'net':22s} {'driver':18s} {'loads':>5s} {'M6_um':>8s} {'M7_um':>8s} {'other_um':>8s} {'total_um':>8s}")
for name, pins, lengths in sorted(rows):
    driver = next((f"port {pin}" if inst == "PIN" else inst for inst, pin in pins if inst == "PIN" or pin == "Y"), "none")
    upper = {layer: lengths.get(layer, 0) / units for layer in ("M6", "M7")}
    other = sum(value for layer, value in lengths.items() if layer not in upper) / units
    total = sum(lengths.values()) / units
    print(f"{name:22s} {driver:18s} {len(pins) - 1:5d} {upper['M6']:8.2f} {upper['M7']:8.2f} {other:8.2f} {total:8.2f}")
