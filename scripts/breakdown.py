#!/usr/bin/env python3
# ============================================================================
# breakdown.py : placed cells, area and power of each level by class
# ============================================================================

import argparse
import json
import os
import re
import sys
import tomllib

POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FIGURES = ["placed_cells", "cell_area_um2", "synth_cells", "power_mw", "macro_power_mw",
           "internal_power_mw", "switching_power_mw", "leakage_power_mw",
           "clock_power_mw", "sequential_power_mw", "combinational_power_mw"]
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}
MASTER = re.compile(r"^([A-Za-z0-9_]+?)(x(?:p\d+|\d+(?:p\d+)?)(?:f|DC|_)?)?_ASAP7_75t_(L|SL|R)$")
VT_NAMES = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
# A clock inverter is still an inverter when a repair swaps one for the other
FAMILY = {"CKINVDC": "INV"}
TOLERANCE_MW = 1e-3
TOLERANCE_UM2 = 0.01

# ---------------------------------------------------------------- classes
PLACED_CLASSES = [
    ("registers", "registers"),
    ("clock_gates", "clock gates"),
    ("logic_kept", "logic, as synthesized"),
    ("logic_resized", "logic, resized"),
    ("logic_vt", "logic, Vt swapped"),
    ("logic_resized_vt", "logic, resized and Vt swapped"),
    ("remapped", "remapped logic"),
    ("clock_tree", "clock tree buffers"),
    ("hold", "hold buffers"),
    ("repair", "repair buffers"),
    ("ports_ties", "port and tie cells"),
    ("spares", "spare cells"),
]
MACRO_CLASSES = [("srams", "SRAMs"), ("slices", "slice instances")]
PHYSICAL_CLASSES = [("physical", "fill, tap and decap")]
ALL_CLASSES = PLACED_CLASSES + MACRO_CLASSES + PHYSICAL_CLASSES
LOGIC_CLASSES = ["logic_kept", "logic_resized", "logic_vt", "logic_resized_vt", "remapped"]

HOLD_NAME = re.compile(r"^hold\d+$")
SPARE_NAME = re.compile(r"^spare_c\d+_[a-z0-9]+_\d+$")
CLOCK_NAME = re.compile(r"^(clkbuf_\w+|clkload\d+|clk_leaf_delay\d+|clk_macro_\w+|clk_delay_\w+|"
                        r"clk_(root|centre|east|west)|clk_(tap|pin|top)_\w+)$")
REPAIR_NAME = re.compile(r"^(rebuffer|split|fanout|load_slew|wire)\d+$|^max_\w*\d+$")
REMAP_NAME = re.compile(r"^remap\d+$")
PORT_NAME = re.compile(r"^(input|output)\d+$|^scan_(buffer|gate)_(in|out)_\d+$")
REGISTER_MASTER = re.compile(r"^(ASYNC_)?(DFF|SDF|DHL|DLL)")


class Fail(Exception):
    pass


def read_text(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        raise Fail(f"missing input {path}: {error.strerror}")


# ---------------------------------------------------------------- LEF
def read_lefs(paths, kind):
    """{macro: (area_um2, kind)} where kind is cell, sram or block"""
    masters = {}
    for path in paths:
        text = read_text(path)
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if not size:
                raise Fail(f"{path}: macro {name} has no SIZE")
            block = re.search(r"^\s*CLASS\s+BLOCK\b", body, re.M) is not None
            masters[name] = (float(size.group(1)) * float(size.group(2)),
                             kind if kind == "block" else ("sram" if block else "cell"))
    return masters


# ---------------------------------------------------------------- netlist
def read_netlist(path, top):
    """{instance: master} of module top, names without the escape"""
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    odd = re.search(r"\\[^\s;]*[;]", text)
    if odd:
        raise Fail(f"{path}: escaped name with a semicolon, {odd.group(0)[:60]}")

    instances = {}
    module = None
    found = False
    for statement in text.split(";"):
        statement = statement.strip()
        while statement.startswith("endmodule"):
            module = None
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word == "module":
            header = re.match(r"module\s+(\\\S+|[A-Za-z_][\w$]*)", statement)
            if not header:
                raise Fail(f"{path}: unparsed module header {statement[:60]!r}")
            module = header.group(1).lstrip("\\")
            found = found or module == top
            continue
        if module is None:
            raise Fail(f"{path}: statement outside a module {statement[:60]!r}")
        if word in DECLARATIONS or word == "assign":
            continue
        cell = re.match(r"(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement, re.S)
        if not cell or not statement.endswith(")"):
            raise Fail(f"{path}: unparsed statement {statement[:80]!r}")
        if module != top:
            continue
        name = cell.group(2).lstrip("\\")
        if name in instances:
            raise Fail(f"{path}: instance {name} twice")
        instances[name] = cell.group(1).lstrip("\\")
    if not found:
        raise Fail(f"{path}: no module {top}")
    if not instances:
        raise Fail(f"{path}: module {top} holds no instance")
    return instances


# ---------------------------------------------------------------- power
def read_power(path, netlist):
    """{instance: (internal, switching, leakage, total) in mW}"""
    text = read_text(path)
    lines = text.split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0].split("\t") != POWER_COLUMNS:
        raise Fail(f"{path}: header is not {' '.join(POWER_COLUMNS)}")
    power = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(POWER_COLUMNS):
            raise Fail(f"{path} line {number}: {len(fields)} fields, unparsed {line[:80]!r}")
        name, cell = fields[0], fields[1]
        try:
            values = tuple(1e3 * float(value) for value in fields[2:])
        except ValueError:
            raise Fail(f"{path} line {number}: unparsed number in {line[:80]!r}")
        if name not in netlist:
            raise Fail(f"{path} line {number}: instance {name} is not in the routed netlist")
        if netlist[name] != cell:
            raise Fail(f"{path} line {number}: {name} is {cell}, the routed netlist has {netlist[name]}")
        if name in power:
            raise Fail(f"{path} line {number}: instance {name} twice")
        power[name] = values
    missing = [name for name in netlist if name not in power]
    if missing:
        raise Fail(f"{path}: {len(missing)} instances of the routed netlist have no row, first {missing[0]}")
    return power


# ---------------------------------------------------------------- sign-off
def read_figures(path):
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise Fail(f"{path}: unreadable, {error}")
    figures = report.get("figures", {})
    absent = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if absent:
        raise Fail(f"{path}: no figure {', '.join(absent)}")
    return figures


def macro_power(config_path):
    """power.macro_mw of a configuration and the files that it includes"""
    found = {}
    pending = [config_path]
    while pending:
        path = pending.pop()
        try:
            config = tomllib.loads(read_text(path))
        except tomllib.TOMLDecodeError as error:
            raise Fail(f"{path}: unreadable, {error}")
        include = config.get("include", [])
        pending += [include] if isinstance(include, str) else include
        found.update(config.get("power", {}).get("macro_mw", {}))
    return found


# ---------------------------------------------------------------- hold rows
def read_hold_rows(path, level):
    """[(class, buffers, area)] of the class table, total last; None when not run"""
    if not os.path.exists(path):
        return None
    lines = read_text(path).split("\n")
    try:
        start = next(index for index, line in enumerate(lines)
                     if line.split() == ["level", "class", "buffers", "area_um2", "share"])
    except StopIteration:
        raise Fail(f"{path}: no class table")
    rows = []
    for line in lines[start + 1:]:
        if not line.strip():
            break
        match = re.match(rf"^{level}\s+(\S+)\s+(\d+)\s+([\d.]+)\s+[\d.]+%$", line)
        if not match:
            if re.match(rf"^{level}\s+(shared_sinks|cell_area)\s", line):
                continue
            raise Fail(f"{path}: unparsed line {line!r}")
        rows.append((match.group(1), int(match.group(2)), float(match.group(3))))
    if not rows or rows[-1][0] != "total":
        raise Fail(f"{path}: class table without its total")
    return rows


# ---------------------------------------------------------------- classify
def split_master(master):
    match = MASTER.match(master)
    if not match:
        return None
    function = FAMILY.get(match.group(1), match.group(1))
    return function, match.group(2) or "", match.group(3)


def classify(name, master, kind, synthesized):
    """class of one placed instance, None when no rule fits"""
    if re.match(r"^(FILLER|DECAP|TAPCELL)", master):
        return "physical"
    if kind == "sram":
        return "srams"
    if kind == "block":
        return "slices"
    if SPARE_NAME.match(name):
        return "spares"
    if REGISTER_MASTER.match(master):
        return "registers" if name in synthesized else None
    if master.startswith("ICG"):
        return "clock_gates"
    if HOLD_NAME.match(name) or master.startswith("HB"):
        return "hold"
    if master.startswith("TIE"):
        return "ports_ties"
    if name in synthesized:
        before = split_master(synthesized[name])
        after = split_master(master)
        if synthesized[name] == master:
            return "logic_kept"
        if before is None or after is None or before[0] != after[0]:
            return "remapped"
        resized = before[1] != after[1]
        swapped = before[2] != after[2]
        if swapped:
            return "logic_resized_vt" if resized else "logic_vt"
        return "logic_resized"
    if CLOCK_NAME.match(name):
        return "clock_tree"
    if REPAIR_NAME.match(name):
        return "repair"
    if REMAP_NAME.match(name):
        return "remapped"
    if PORT_NAME.match(name):
        return "ports_ties"
    return None


# ---------------------------------------------------------------- report
class Table:
    """Aligned rows, each led by the level; a negative width aligns left"""

    def __init__(self, level, columns, widths):
        self.level = level
        self.widths = [-10] + widths
        self.lines = [self.format(["level"] + columns)]

    def format(self, values):
        parts = [f"{value!s:<{-width}}" if width < 0 else f"{value!s:>{width}}"
                 for value, width in zip(values, self.widths)]
        return " ".join(parts).rstrip()

    def add(self, *values):
        self.lines.append(self.format([self.level] + list(values)))

    def text(self):
        return "\n".join(self.lines) + "\n"


def mw(value):
    return f"{value:.3f}"


def breakdown(level, options, lefs, out):
    build = options.build
    synth_path = f"{build}/{level}/synth.v"
    final_path = f"{build}/{level}/final.v"
    power_path = options.power.get(level, f"{build}/signoff/{level}/power/instances.tsv")
    report_path = f"{build}/signoff/{level}/report.json"
    hold_path = f"{options.hold_dir}/hold_classes_{level}.rows"

    synthesized = read_netlist(synth_path, level)
    placed = read_netlist(options.final.get(level, final_path), level)
    for name, master in synthesized.items():
        if master not in lefs:
            raise Fail(f"{synth_path}: {name} is a {master}, which no LEF holds")
    synthesized_cells = {name: master for name, master in synthesized.items() if lefs[master][1] == "cell"}
    figures = read_figures(report_path)
    hold_rows = read_hold_rows(hold_path, level)

    # Class of every instance
    classes = {}
    for name, master in placed.items():
        if master not in lefs:
            raise Fail(f"{name} is a {master}, which no LEF holds")
        kind = lefs[master][1]
        found = classify(name, master, kind, synthesized)
        if found is None:
            raise Fail(f"instance {name} ({master}) fits no class")
        classes[name] = found

    power = read_power(power_path, placed)

    # Sums by class
    cells = {key: 0 for key, _ in ALL_CLASSES}
    area = {key: 0.0 for key, _ in ALL_CLASSES}
    class_power = {key: [0.0, 0.0, 0.0, 0.0] for key, _ in ALL_CLASSES}
    for name, key in classes.items():
        cells[key] += 1
        area[key] += lefs[placed[name]][0]
        for index, value in enumerate(power[name]):
            class_power[key][index] += value

    placed_keys = [key for key, _ in PLACED_CLASSES]
    placed_cells = sum(cells[key] for key in placed_keys)
    placed_area = sum(area[key] for key in placed_keys)
    table_power = [sum(class_power[key][index] for key, _ in ALL_CLASSES) for index in range(4)]

    # The sign-off adds power.macro_mw to each SRAM row, and the power of a
    # hardened block's own run to each of its instances, so the table alone
    # falls short of power_mw by exactly these sums.
    estimates = macro_power(f"{options.config_dir}/{level}.toml")
    added = {"srams": 0.0, "slices": 0.0}
    for name, key in classes.items():
        if key not in added:
            continue
        master = placed[name]
        if master in estimates:
            added[key] += float(estimates[master])
        elif key == "slices":
            added[key] += read_figures(f"{build}/signoff/{master}/report.json")["power_mw"]
    macro_rows = class_power["srams"][3] + class_power["slices"][3]

    # Agreement with the sign-off's own figures. Its placed_cells and
    # cell_area_um2 leave out fill, decap, tap cells and every macro, as the
    # placed classes here do.
    checks = [
        ("placed_cells", placed_cells, figures["placed_cells"], 0),
        ("cell_area_um2", placed_area, figures["cell_area_um2"], TOLERANCE_UM2),
        ("synth_cells", len(synthesized_cells), figures["synth_cells"], 0),
        ("power_mw", table_power[3] + added["srams"] + added["slices"], figures["power_mw"], TOLERANCE_MW),
        ("macro_power_mw", macro_rows + added["srams"] + added["slices"], figures["macro_power_mw"], TOLERANCE_MW),
        ("internal_power_mw", table_power[0], figures["internal_power_mw"], TOLERANCE_MW),
        ("switching_power_mw", table_power[1], figures["switching_power_mw"], TOLERANCE_MW),
        ("leakage_power_mw", table_power[2], figures["leakage_power_mw"], TOLERANCE_MW),
    ]
    table = Table(level, ["figure", "here", "sign-off", "verdict"], [-28, 14, 14, -7])
    misses = []
    for figure, here, theirs, tolerance in checks:
        agree = abs(here - theirs) <= tolerance
        precision = 0 if tolerance == 0 else 3
        table.add(figure, f"{here:.{precision}f}", f"{theirs:.{precision}f}", "agree" if agree else "differ")
        if not agree:
            misses.append(f"{figure} {here:.{precision}f} against the sign-off's {theirs:.{precision}f}")
    out.write(table.text() + "\n")

    # Cells, area and power by class
    level_power = figures["power_mw"]
    table = Table(level, ["class", "cells", "area_um2", "area%", "internal_mw", "switching_mw",
                          "leakage_mw", "total_mw", "power%"], [-30, 8, 10, 6, 12, 12, 11, 10, 6])

    def class_row(label, count, size, values, share_area=True):
        table.add(label, count, f"{size:.2f}", f"{100 * size / placed_area:.1f}" if share_area else "-",
                  *[mw(value) for value in values], f"{100 * values[3] / level_power:.1f}")

    for key, label in PLACED_CLASSES:
        class_row(label, cells[key], area[key], class_power[key])
    placed_power = [sum(class_power[key][index] for key in placed_keys) for index in range(4)]
    class_row("placed cells", placed_cells, placed_area, placed_power)
    for key, label in MACRO_CLASSES + PHYSICAL_CLASSES:
        if key == "slices" and cells[key] == 0:
            continue
        class_row(label, cells[key], area[key], class_power[key], share_area=False)
    class_row("power table", len(placed), sum(area.values()), table_power, share_area=False)
    for key, label in [("srams", "SRAM estimates (power.macro_mw)"), ("slices", "slice runs (their power_mw)")]:
        if added[key]:
            table.add(label, "-", "-", "-", "-", "-", "-", mw(added[key]), f"{100 * added[key] / level_power:.1f}")
    table.add("level", "-", "-", "-", "-", "-", "-", mw(level_power), "100.0")
    out.write(table.text() + "\n")

    # Power by group against the sign-off's own split
    groups = [
        ("clock network", ["clock_tree", "clock_gates"], figures["clock_power_mw"], "clock_power_mw"),
        ("registers", ["registers"], figures["sequential_power_mw"], "sequential_power_mw"),
        ("combinational logic", LOGIC_CLASSES, None, ""),
        ("hold buffers", ["hold"], None, ""),
        ("repair buffers", ["repair"], None, ""),
        ("ports and ties", ["ports_ties"], None, ""),
        ("spare cells", ["spares"], None, ""),
        ("SRAMs", ["srams"], None, ""),
        ("slices", ["slices"], None, ""),
    ]
    table = Table(level, ["group", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw", "power%",
                          "sign-off_mw", "sign-off figure"], [-24, 8, 12, 12, 11, 10, 6, 12, -24])
    for label, keys, theirs, figure in groups:
        if label == "slices" and cells["slices"] == 0:
            continue
        count = sum(cells[key] for key in keys)
        parts = [sum(class_power[key][index] for key in keys) for index in range(4)]
        total = parts[3] + (added[keys[0]] if label in ("SRAMs", "slices") else 0.0)
        table.add(label, count, *[mw(value) for value in parts[:3]], mw(total), f"{100 * total / level_power:.1f}",
                  mw(theirs) if theirs is not None else "-", figure or "-")
    rest = sum(class_power[key][3] for key in LOGIC_CLASSES + ["hold", "repair", "ports_ties", "physical"])
    table.add("all but clock, registers", "-", "-", "-", "-", mw(rest), f"{100 * rest / level_power:.1f}",
              mw(figures["combinational_power_mw"]), "combinational_power_mw")
    table.add("all macros", "-", "-", "-", "-", mw(macro_rows + added["srams"] + added["slices"]), "-",
              mw(figures["macro_power_mw"]), "macro_power_mw")
    out.write(table.text() + "\n")

    # Leakage by threshold voltage
    by_vt = {}
    for name, key in classes.items():
        master = placed[name]
        if key in ("srams", "slices"):
            flavor = "SRAMs" if key == "srams" else "slices"
        else:
            parts = split_master(master)
            flavor = VT_NAMES[parts[2]] if parts else "other"
            if key == "physical":
                flavor += " fill, tap, decap"
        count, leakage = by_vt.get(flavor, (0, 0.0))
        by_vt[flavor] = (count + 1, leakage + power[name][2])
    slvt = sum(1 for name in placed if classes[name] in placed_keys and placed[name].endswith("_SL"))
    table = Table(level, ["flavor", "cells", "leakage_mw", "leakage%"], [-22, 8, 11, 8])
    for flavor in sorted(by_vt, key=lambda flavor: (flavor.endswith("decap"), flavor)):
        count, leakage = by_vt[flavor]
        table.add(flavor, count, mw(leakage), f"{100 * leakage / table_power[2]:.1f}" if table_power[2] else "-")
    table.add("slvt_share", f"{100 * slvt / placed_cells:.2f}%", "-", "-")
    out.write(table.text() + "\n")

    # Synthesized against placed
    kept = sum(1 for name, master in synthesized_cells.items() if placed.get(name) == master)
    changed = sum(1 for name, master in synthesized_cells.items() if name in placed and placed[name] != master)
    removed = len(synthesized_cells) - kept - changed
    added_by_layout = {}
    for name, key in classes.items():
        if key in placed_keys and name not in synthesized_cells:
            added_by_layout[key] = added_by_layout.get(key, 0) + 1
    scan_swapped = sum(1 for name, master in synthesized_cells.items()
                       if classes.get(name) == "registers" and master.startswith("DFF")
                       and placed[name].startswith("SDF"))
    register_resized = sum(1 for name, master in synthesized_cells.items()
                           if classes.get(name) == "registers" and split_master(master)
                           and split_master(placed[name]) and split_master(master)[1] != split_master(placed[name])[1])
    table = Table(level, ["netlist", "cells"], [-40, 8])
    table.add("synthesized cells", len(synthesized_cells))
    table.add("kept, same master", kept)
    table.add("kept, other master", changed)
    table.add("registers scan-swapped", scan_swapped)
    table.add("registers resized", register_resized)
    table.add("removed by layout", removed)
    for key, label in PLACED_CLASSES:
        if added_by_layout.get(key):
            table.add(f"added: {label}", added_by_layout[key])
    table.add("placed cells", placed_cells)
    table.add("placed cells less spares", placed_cells - cells["spares"])
    out.write(table.text() + "\n")
    if kept + changed + sum(added_by_layout.values()) != placed_cells:
        misses.append("synthesized and added cells do not add up to the placed cells")

    # Hold buffers by the classes of the hold report
    table = Table(level, ["hold class", "buffers", "area_um2"], [-22, 8, 10])
    if hold_rows is None:
        table.add("not run", "-", "-")
        out.write(table.text() + "\n")
    else:
        for name, count, size in hold_rows:
            table.add(name, count, f"{size:.2f}")
        out.write(table.text() + "\n")
        total = hold_rows[-1]
        if total[1] != cells["hold"] or abs(total[2] - area["hold"]) > TOLERANCE_UM2:
            misses.append(f"hold buffers {cells['hold']} ({area['hold']:.2f} um2) against "
                          f"{total[1]} ({total[2]:.2f} um2) in {hold_path}")

    summary = (f"breakdown {level}: placed cells {placed_cells}, sign-off placed_cells "
               f"{figures['placed_cells']}, power {level_power:.3f} mW")
    print(summary, file=sys.stderr)
    if misses:
        raise Fail("; ".join(misses))


def pairs(values, option):
    found = {}
    for value in values:
        level, _, path = value.partition("=")
        if not path:
            raise Fail(f"{option} takes LEVEL=PATH, not {value}")
        found[level] = path
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--block-lef", nargs="*", default=[])
    parser.add_argument("--config-dir", required=True)
    parser.add_argument("--hold-dir", required=True)
    parser.add_argument("--power", action="append", default=[], help="LEVEL=PATH in place of the sign-off's table")
    parser.add_argument("--final", action="append", default=[], help="LEVEL=PATH in place of final.v")
    options = parser.parse_args()

    level = "-"
    try:
        options.power = pairs(options.power, "--power")
        options.final = pairs(options.final, "--final")
        lefs = read_lefs(options.lef, "kit")
        lefs.update(read_lefs(options.block_lef, "block"))
        for level in options.levels:
            breakdown(level, options, lefs, sys.stdout)
    except Fail as error:
        print(f"breakdown FAIL {level} {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
