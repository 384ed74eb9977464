#!/usr/bin/env python3
# ============================================================================
# cell_summary.py : cells, flops, area and Vt mix of a netlist
# ============================================================================

import argparse
import gzip
import json
import re
import sys

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
                "tri", "wand", "wor", "parameter", "localparam", "defparam"}
FLAVORS = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}


class SummaryError(Exception):
    pass


# ---------------------------------------------------------------- liberty
def read_liberty(path, macro):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r'"[^"]*"', '""', text)
    cells = {}
    depth = 0
    current = None
    cell_depth = None
    for match in re.finditer(r"\bcell\s*\(\s*([^)\s]+)\s*\)\s*\{|\barea\s*:\s*([0-9.eE+-]+)|"
                             r"\b(ff|latch)\s*\(|\b(clock_gating_integrated_cell)\b|[{}]", text):
        token = match.group(0)
        if match.group(1):
            depth += 1
            current = match.group(1).strip('"')
            cell_depth = depth
            cells[current] = {"area": None, "kind": "macro" if macro else "logic"}
        elif token == "{":
            depth += 1
        elif token == "}":
            if current is not None and depth == cell_depth:
                current = None
            depth -= 1
        elif match.group(2) and current is not None and depth == cell_depth:
            cells[current]["area"] = float(match.group(2))
        elif match.group(3) and current is not None and not macro:
            cells[current]["kind"] = "flop" if match.group(3) == "ff" else "latch"
        elif match.group(4) and current is not None and not macro:
            cells[current]["kind"] = "clock_gate"
    if depth != 0:
        raise SummaryError(f"{path}: unbalanced braces")
    missing = [name for name, cell in cells.items() if cell["area"] is None]
    if missing:
        raise SummaryError(f"{path}: no area for {', '.join(missing[:5])}")
    return cells


# ---------------------------------------------------------------- netlist
def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in re.finditer(r"\\\S+|[A-Za-z_$][A-Za-z0-9_$]*|\(\*.*?\*\)|'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|"
                             r"[0-9]+|[^\sA-Za-z0-9_$\\]", text, flags=re.S):
        token = match.group(0)
        if token.startswith("(*"):
            continue
        yield token


def read_netlist(path):
    with open(path) as handle:
        stream = list(tokens(handle.read()))
    modules = {}
    index = 0
    while index < len(stream):
        if stream[index] != "module":
            raise SummaryError(f"{path}: unexpected '{stream[index]}' outside a module")
        name = stream[index + 1]
        index = stream.index(";", index) + 1
        instances = {}
        while stream[index] != "endmodule":
            start = index
            index = stream.index(";", index)
            statement = stream[start:index]
            index += 1
            if statement[0] in DECLARATIONS:
                continue
            if len(statement) < 3 or statement[2] not in ("(", "#"):
                raise SummaryError(f"{path}: cannot read the statement '{' '.join(statement[:6])}'")
            instances[statement[1]] = statement[0]
        modules[name] = instances
        index += 1
    return modules


# ---------------------------------------------------------------- counting
def flavor_of(cell):
    match = re.search(r"_ASAP7_75t_([A-Z]+)$", cell)
    if not match or match.group(1) not in FLAVORS:
        raise SummaryError(f"no threshold flavor in the cell name {cell}")
    return FLAVORS[match.group(1)]


def count(modules, top, library, blackboxes):
    if top not in modules:
        raise SummaryError(f"the netlist has no module {top}")
    totals = {"cells": 0, "area": 0.0, "flops": 0, "latches": 0, "clock_gates": 0,
              "buffers": 0, "inverters": 0, "ties": 0, "flavors": {}, "flavor_area": {},
              "macros": {}, "macro_area": 0.0, "blocks": {}}

    def visit(name, copies, trail):
        if name in trail:
            raise SummaryError(f"module {name} instantiates itself")
        for cell in modules[name].values():
            if cell in modules:
                visit(cell, copies, trail + [name])
            elif cell in blackboxes:
                totals["blocks"][cell] = totals["blocks"].get(cell, 0) + copies
            elif cell in library:
                entry = library[cell]
                if entry["kind"] == "macro":
                    totals["macros"][cell] = totals["macros"].get(cell, 0) + copies
                    totals["macro_area"] += entry["area"] * copies
                    continue
                totals["cells"] += copies
                totals["area"] += entry["area"] * copies
                flavor = flavor_of(cell)
                totals["flavors"][flavor] = totals["flavors"].get(flavor, 0) + copies
                totals["flavor_area"][flavor] = totals["flavor_area"].get(flavor, 0.0) + entry["area"] * copies
                if entry["kind"] == "flop":
                    totals["flops"] += copies
                elif entry["kind"] == "latch":
                    totals["latches"] += copies
                elif entry["kind"] == "clock_gate":
                    totals["clock_gates"] += copies
                elif cell.startswith(("BUF", "HB")):
                    totals["buffers"] += copies
                elif cell.startswith("INV"):
                    totals["inverters"] += copies
                elif cell.startswith("TIE"):
                    totals["ties"] += copies
            else:
                raise SummaryError(f"cell {cell} is in no library and is not a named black box")

    visit(top, 1, [])
    return totals


# ---------------------------------------------------------------- report
def report(top, totals):
    cells = totals["cells"]
    lines = [f"Cell summary of {top}", ""]
    rows = [
        ("Standard cells", f"{cells:,}"),
        ("  flip-flops", f"{totals['flops']:,}"),
        ("  latches", f"{totals['latches']:,}"),
        ("  clock gates", f"{totals['clock_gates']:,}"),
        ("  buffers and delay cells", f"{totals['buffers']:,}"),
        ("  inverters", f"{totals['inverters']:,}"),
        ("  tie cells", f"{totals['ties']:,}"),
        ("Standard-cell area (um2)", f"{totals['area']:,.1f}"),
        ("Macro area (um2)", f"{totals['macro_area']:,.1f}"),
        ("Total area (um2)", f"{totals['area'] + totals['macro_area']:,.1f}"),
    ]
    for flavor in sorted(totals["flavors"]):
        number = totals["flavors"][flavor]
        share = 100.0 * number / cells if cells else 0.0
        area_share = 100.0 * totals["flavor_area"][flavor] / totals["area"] if totals["area"] else 0.0
        rows.append((f"{flavor} cells", f"{number:,} ({share:.1f}% of cells, {area_share:.1f}% of area)"))
    for macro in sorted(totals["macros"]):
        rows.append((f"Macro {macro}", f"{totals['macros'][macro]}"))
    for block in sorted(totals["blocks"]):
        rows.append((f"Block {block}", f"{totals['blocks'][block]}"))
    width = max(len(label) for label, _ in rows)
    lines += [f"{label:<{width}}  {value}" for label, value in rows]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Cell summary of a synthesized or placed netlist")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", default=[], help="standard-cell Liberty")
    parser.add_argument("--macro-lib", action="append", default=[], help="macro Liberty")
    parser.add_argument("--blackbox", action="append", default=[], help="module kept as a block")
    parser.add_argument("--json", help="also write the figures as JSON")
    options = parser.parse_args()
    if not options.lib:
        parser.error("give at least one --lib")
    try:
        library = {}
        for path in options.lib:
            for name, cell in read_liberty(path, macro=False).items():
                library.setdefault(name, cell)
        for path in options.macro_lib:
            library.update(read_liberty(path, macro=True))
        totals = count(read_netlist(options.netlist), options.top, library, set(options.blackbox))
    except (OSError, SummaryError, ValueError) as error:
        print(f"cell_summary: {error}", file=sys.stderr)
        return 1
    sys.stdout.write(report(options.top, totals))
    if options.json:
        with open(options.json, "w") as handle:
            json.dump(totals, handle, indent=2, sort_keys=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
