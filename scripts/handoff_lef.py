# ============================================================================
# handoff_lef.py : top LEF pins against the documented pin order
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("lef", help="LEF abstract of the top")
parser.add_argument("--doc", default="doc/integration.rst")
parser.add_argument("--section", default="Top pin order")
parser.add_argument("--macro", default="pdsc_top")
args = parser.parse_args()

failures = []


def fail(message):
    failures.append(message)
    print(f"handoff_lef FAIL {message}")


# ------------------------------------------------------------ pin table
# The first table of the section, read by the column spans of its rulers
def read_table(path, title):
    lines = open(path).read().splitlines()
    heads = [index for index, line in enumerate(lines[:-1])
             if re.fullmatch(rf"[\d.]+ {re.escape(title)}", line) and re.fullmatch(r"=+", lines[index + 1])]
    if not heads:
        sys.exit(f"handoff_lef FAIL no section '{title}' in {path}")
    start = heads[0] + 2
    rulers = [index for index in range(start, len(lines)) if re.fullmatch(r"=+( +=+)+", lines[index])]
    if len(rulers) < 3:
        sys.exit(f"handoff_lef FAIL no table in section '{title}' of {path}")
    spans = [match.span() for match in re.finditer(r"=+", lines[rulers[0]])]

    def cells(line):
        return [line[begin:end if index < len(spans) - 1 else None].strip()
                for index, (begin, end) in enumerate(spans)]

    header = cells(lines[rulers[0] + 1])
    rows = [dict(zip(header, cells(line))) for line in lines[rulers[1] + 1:rulers[2]] if line.strip()]
    for column in ("Group", "Bits", "Bit 0"):
        if column not in header:
            sys.exit(f"handoff_lef FAIL no column '{column}' in the table of '{title}'")
    return rows


rows = read_table(args.doc, args.section)

# ------------------------------------------------------------------ LEF
text = open(args.lef).read()
macro = re.search(rf"^MACRO {args.macro}\n(.*?)^END {args.macro}", text, re.S | re.M)
if not macro:
    sys.exit(f"handoff_lef FAIL no MACRO {args.macro} in {args.lef}")
body = macro.group(1)
size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", body)
origin = re.search(r"ORIGIN ([-\d.]+) ([-\d.]+) ;", body)
if not size:
    sys.exit(f"handoff_lef FAIL no SIZE in {args.lef}")
south = -float(origin.group(2)) if origin else 0.0

pins = []
for found in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", body, re.S | re.M):
    name, pin = found.groups()
    if re.search(r"USE (POWER|GROUND)", pin):
        continue
    rects = re.findall(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", pin)
    if not rects:
        fail(f"pin {name} has no shape")
        continue
    x_low, y_low, x_high, y_high = (float(value) for value in rects[0])
    if abs(y_low - south) > 1e-6:
        fail(f"pin {name} lies at y {y_low:.3f}, off the south edge")
    pins.append(((x_low + x_high) / 2, name))
pins.sort()


# ---------------------------------------------------------------- order
# Groups must follow the table from west to east without interleaving,
# and the bits of a bus must run from bit 0 at the end that the table names.
def group_of(name):
    found = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (found.group(1), int(found.group(2))) if found else (name, None)


expected = [row["Group"] for row in rows]
seen = []
members = {}
for x, name in pins:
    group, bit = group_of(name)
    if not seen or seen[-1] != group:
        seen.append(group)
    members.setdefault(group, []).append((x, bit))

extra = sorted(set(seen) - set(expected))
missing = [group for group in expected if group not in members]
if extra:
    fail(f"pins of groups not in the table: {' '.join(extra)}")
if missing:
    fail(f"groups of the table without pins: {' '.join(missing)}")
if seen != [group for group in expected if group in members]:
    fail("group order west to east is " + " ".join(seen))

for row in rows:
    group = row["Group"]
    if group not in members:
        continue
    bits = [bit for _, bit in members[group]]
    if len(bits) != int(row["Bits"]):
        fail(f"{group} has {len(bits)} pins, the table {row['Bits']}")
    if row["Bit 0"] not in ("west", "east", "--") or (row["Bit 0"] == "--") != (len(bits) == 1):
        fail(f"{group} has {len(bits)} pins and '{row['Bit 0']}' in the Bit 0 column")
    elif row["Bit 0"] in ("west", "east"):
        order = sorted(bits) if row["Bit 0"] == "west" else sorted(bits, reverse=True)
        if bits != order:
            wrong = next(index for index, (have, want) in enumerate(zip(bits, order)) if have != want)
            fail(f"{group} bit order: bit {bits[wrong]} stands where bit {order[wrong]} belongs")
    first, last = members[group][0][0], members[group][-1][0]
    print(f"handoff_lef {group:12s} {len(bits):4d} pins  x {first:8.3f} to {last:8.3f} um  table {row.get('x (um)', '')}")

if failures:
    sys.exit(1)
print(f"handoff_lef PASS {len(pins)} signal pins of {args.macro} on the south edge in the order of '{args.section}'")
