#!/usr/bin/env python3
# ============================================================================
# eco_patch.py : logic patch of a routed netlist onto spare cells
# ============================================================================
"""Map the difference between two synthesized netlists onto spare cells.

usage: python3 scripts/eco_patch.py
           --routed build/LEVEL/final.v --def build/LEVEL/final.def
           --release build/LEVEL/synth.v --patched ECO_BUILD/LEVEL/synth.v
           --spares build/LEVEL/spares.tsv
           --lib LIB [--lib LIB ...] --lef LEF [--lef LEF ...]
           --out DIR [--reach 25] [--hold scan_en=0] [--unchecked 'scan_out*']
           [--words 64] [--seed 1] [--refine 12] [--abc yosys-abc] [--no-formal]
           [--no-resub] [--no-rewire]

--lib and --lef take files or shell patterns, repeated as needed: the SS
Liberty files of the kit cells (the Makefile's LIBS_SS), the macros' and
hardened blocks' Liberty views, and the LEF of every placed master. The
command writes DIR/edits.tsv and DIR/report.txt, or prints one line starting
with "eco_patch: error:" and exits 1 without an edit list.
"""

import argparse
import fnmatch
import functools
import glob
import gzip
import hashlib
import itertools
import math
import os
import random
import re
import subprocess
import sys
import tempfile
import time
import traceback

import numpy as np

ALL_ONES = np.uint64(0xFFFFFFFFFFFFFFFF)
PHYSICAL_PATTERNS = ("FILLER*", "TAPCELL*", "DECAP*", "FILL*")


class EcoError(Exception):
    pass


def fail(message):
    raise EcoError(message)


def expand_paths(patterns, what):
    paths = []
    for pattern in patterns:
        found = sorted(glob.glob(pattern))
        if not found:
            fail(f"{what} {pattern} matches no file")
        paths.extend(found)
    return paths


# ============================================================================
# Boolean functions
# ============================================================================

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]\.]*)|([01])|(\S))")


def parse_function(text, where):
    """Liberty function to a tree of ('var', name), ('const', v), ('not', x), (op, a, b)."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match or match.end() == position:
            break
        position = match.end()
        if match.group(1):
            tokens.append(("var", match.group(1)))
        elif match.group(2):
            tokens.append(("const", int(match.group(2))))
        else:
            tokens.append(("op", match.group(3)))
    tokens.append(("end", None))
    index = [0]

    def peek():
        return tokens[index[0]]

    def take():
        token = tokens[index[0]]
        index[0] += 1
        return token

    def primary():
        kind, value = take()
        if kind == "op" and value == "!":
            node = ("not", primary())
        elif kind == "op" and value == "(":
            node = expression()
            if take() != ("op", ")"):
                fail(f"unbalanced parentheses in function '{text}' of {where}")
        elif kind in ("var", "const"):
            node = (kind, value)
        else:
            fail(f"cannot parse function '{text}' of {where}")
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    def conjunction():
        node = primary()
        while True:
            kind, value = peek()
            if kind == "op" and value in "*&":
                take()
                node = ("and", node, primary())
            elif kind in ("var", "const") or (kind == "op" and value in "!("):
                node = ("and", node, primary())
            else:
                return node

    def exclusive():
        node = conjunction()
        while peek() == ("op", "^"):
            take()
            node = ("xor", node, conjunction())
        return node

    def expression():
        node = exclusive()
        while peek()[0] == "op" and peek()[1] in "+|":
            take()
            node = ("or", node, exclusive())
        return node

    tree = expression()
    if peek()[0] != "end":
        fail(f"cannot parse function '{text}' of {where}")
    return tree


def tree_variables(tree, found=None):
    found = [] if found is None else found
    if tree[0] == "var":
        if tree[1] not in found:
            found.append(tree[1])
    elif tree[0] != "const":
        for child in tree[1:]:
            tree_variables(child, found)
    return found


def tree_source(tree, names):
    """Python source over a[i] (numpy words or int masks); NOT is XOR with M."""
    kind = tree[0]
    if kind == "var":
        return f"a[{names.index(tree[1])}]"
    if kind == "const":
        return "M" if tree[1] else "Z"
    if kind == "not":
        return f"(M ^ {tree_source(tree[1], names)})"
    symbol = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({tree_source(tree[1], names)} {symbol} {tree_source(tree[2], names)})"


def compile_tree(tree, names):
    return eval(f"lambda a, M, Z: {tree_source(tree, names)}")


def truth_table(function, width):
    """Truth table as an int: bit r holds the value for input row r (input i is bit i of r)."""
    rows = 1 << width
    mask = (1 << rows) - 1
    columns = []
    for i in range(width):
        column = 0
        for row in range(rows):
            if row >> i & 1:
                column |= 1 << row
        columns.append(column)
    return function(columns, mask, 0) & mask


def genlib_expression(tree):
    kind = tree[0]
    if kind == "var":
        return tree[1]
    if kind == "const":
        return "CONST1" if tree[1] else "CONST0"
    if kind == "not":
        return f"!({genlib_expression(tree[1])})"
    if kind == "xor":
        a, b = genlib_expression(tree[1]), genlib_expression(tree[2])
        return f"(({a})*!({b})+!({a})*({b}))"
    symbol = "*" if kind == "and" else "+"
    return f"({genlib_expression(tree[1])}{symbol}{genlib_expression(tree[2])})"


def substitute(tree, values):
    """Tree with some variables set, constants folded away."""
    kind = tree[0]
    if kind == "var":
        return ("const", values[tree[1]]) if tree[1] in values else tree
    if kind == "const":
        return tree
    children = [substitute(child, values) for child in tree[1:]]
    if kind == "not":
        child = children[0]
        return ("const", 1 - child[1]) if child[0] == "const" else ("not", child)
    a, b = children
    if a[0] == "const" and b[0] == "const":
        return ("const", {"and": a[1] & b[1], "or": a[1] | b[1], "xor": a[1] ^ b[1]}[kind])
    if b[0] == "const":
        a, b = b, a
    if a[0] == "const":
        if kind == "and":
            return b if a[1] else ("const", 0)
        if kind == "or":
            return ("const", 1) if a[1] else b
        return ("not", b) if a[1] else b
    return (kind, a, b)


# ============================================================================
# Liberty
# ============================================================================

LIBERTY_ITEM = re.compile(
    r"^\s*(?:(cell|pin|bus|type|ff|latch|statetable|test_cell|bundle)\s*\(\s*([^)]*?)\s*\)\s*\{"
    r"|(direction|function|next_state|clocked_on|clear|preset|bus_type|bit_from|bit_to|"
    r"clock_gating_integrated_cell|clock_gate_enable_pin|clock_gate_test_pin|clock_gate_out_pin|"
    r"clock_gate_clock_pin|state_function|three_state|enable|data_in)\s*:\s*(\"[^\"]*\"|[^;]*?)\s*;)",
    re.M)


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.buses = {}
        self.ff = None
        self.latch = False
        self.icg = None
        self.test_cell = False
        self.kind = None


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    types = {}
    cell = None
    group = None
    for match in LIBERTY_ITEM.finditer(text):
        header, argument, attribute, value = match.groups()
        if header:
            argument = argument.strip().strip('"')
            if header == "cell":
                cell = Cell(argument)
                cells[argument] = cell
                group = ("cell", None)
            elif header == "type":
                types[argument] = {}
                group = ("type", types[argument])
            elif cell is None:
                group = None
            elif header == "pin":
                cell.pins.setdefault(argument, {})
                group = ("pin", cell.pins[argument])
            elif header == "bus":
                cell.buses.setdefault(argument, {})
                group = ("bus", cell.buses[argument])
            elif header == "ff":
                names = [part.strip() for part in argument.split(",")]
                cell.ff = {"vars": names}
                group = ("ff", cell.ff)
            elif header == "latch":
                cell.latch = True
                group = ("latch", {})
            elif header == "statetable":
                group = ("statetable", {})
            elif header == "test_cell":
                cell.test_cell = True
                group = ("test_cell", {})
            else:
                group = ("other", {})
            continue
        value = value.strip().strip('"')
        if group is None:
            continue
        kind, store = group
        if kind == "test_cell":
            continue
        if kind == "cell":
            if attribute == "clock_gating_integrated_cell":
                cell.icg = value
            continue
        store[attribute] = value
    for cell_name, cell in cells.items():
        for bus_name, bus in cell.buses.items():
            if "_bits" in bus:
                continue
            kind = types.get(bus.get("bus_type", ""))
            if kind is None or "bit_from" not in kind or "bit_to" not in kind:
                fail(f"bus {bus_name} of {cell_name} in {path} has no readable bus_type")
            first, last = int(kind["bit_from"]), int(kind["bit_to"])
            step = 1 if last >= first else -1
            bus["_bits"] = [f"{bus_name}[{i}]" for i in range(first, last + step, step)]
            for bit in bus["_bits"]:
                cell.pins.setdefault(bit, {}).setdefault("direction", bus.get("direction"))
                if "function" in bus and "function" not in cell.pins[bit]:
                    cell.pins[bit]["function"] = bus["function"]


def classify(cell):
    """Sort a cell into comb, tie, flop, icg, box or physical, and compile its functions."""
    if cell.kind:
        return cell
    signal = {pin: info for pin, info in cell.pins.items()
              if info.get("direction") in ("input", "output", "inout")}
    inputs = [pin for pin, info in signal.items() if info["direction"] == "input"]
    outputs = [pin for pin, info in signal.items() if info["direction"] == "output"]
    cell.inputs, cell.outputs = inputs, outputs
    if any(info["direction"] == "inout" for info in signal.values()):
        cell.kind = "unsupported:inout pin"
    elif any("three_state" in signal[pin] for pin in outputs):
        cell.kind = "unsupported:three-state output"
    elif not signal:
        cell.kind = "physical"
    elif cell.icg:
        cell.kind = "icg"
        flags = {name: [pin for pin, info in signal.items() if info.get(name) == "true"]
                 for name in ("clock_gate_enable_pin", "clock_gate_test_pin",
                              "clock_gate_out_pin", "clock_gate_clock_pin")}
        if not cell.icg.startswith("latch_posedge") or len(flags["clock_gate_clock_pin"]) != 1 \
                or len(flags["clock_gate_out_pin"]) != 1 or len(flags["clock_gate_enable_pin"]) != 1:
            cell.kind = f"unsupported:clock gate of type {cell.icg}"
        else:
            cell.gate_enable = flags["clock_gate_enable_pin"] + flags["clock_gate_test_pin"]
            cell.gate_clock = flags["clock_gate_clock_pin"][0]
            cell.gate_out = flags["clock_gate_out_pin"][0]
    elif cell.ff:
        compile_flop(cell, inputs, outputs)
    elif cell.latch:
        cell.kind = "unsupported:latch"
    elif all("function" in signal[pin] for pin in outputs) and outputs:
        cell.functions = {}
        for pin in outputs:
            tree = parse_function(signal[pin]["function"], f"{cell.name}/{pin}")
            names = tree_variables(tree)
            if any(name not in inputs for name in names):
                cell.kind = f"unsupported:function of {pin} reads an internal state"
                return cell
            cell.functions[pin] = (names, compile_tree(tree, names), tree)
        cell.kind = "tie" if not inputs else "comb"
    elif not any("function" in signal[pin] for pin in outputs):
        cell.kind = "box"
    else:
        cell.kind = "unsupported:outputs partly without function"
    return cell


def compile_flop(cell, inputs, outputs):
    ff = cell.ff
    if "clear" in ff or "preset" in ff:
        cell.kind = "unsupported:flop with asynchronous clear or preset"
        return
    clock = ff.get("clocked_on", "").strip()
    edge = "rise"
    if clock.startswith("!"):
        edge, clock = "fall", clock[1:].strip()
    if clock not in inputs or "next_state" not in ff:
        cell.kind = "unsupported:flop clock or next state not readable"
        return
    tree = parse_function(ff["next_state"], f"{cell.name} next_state")
    names = tree_variables(tree)
    data_inputs = [pin for pin in inputs if pin != clock]
    if any(name not in data_inputs for name in names):
        cell.kind = "unsupported:next state reads a state variable"
        return
    state, inverse = ff["vars"][0], ff["vars"][1] if len(ff["vars"]) > 1 else None
    next_function = compile_tree(tree, names)
    table = truth_table(next_function, len(names))
    # The stored value is kept as the captured data, so that flops of either
    # output polarity pair up by name; polarity is the next state with every
    # input low, which selects the functional data pin of a scan flop.
    polarity = table & 1
    data_pins = [name for i, name in enumerate(names) if ((table >> (1 << i)) & 1) != polarity]
    if len(data_pins) != 1:
        cell.kind = "unsupported:flop without one functional data pin"
        return
    cell.functions = {}
    for pin in outputs:
        text = cell.pins[pin].get("function")
        if text is None:
            cell.kind = f"unsupported:flop output {pin} without function"
            return
        out_tree = parse_function(text, f"{cell.name}/{pin}")
        out_names = tree_variables(out_tree)
        if any(name not in (state, inverse) for name in out_names):
            cell.kind = f"unsupported:flop output {pin} reads an input"
            return
        # output as a function of the captured value s: state = s ^ polarity
        value = {state: ("xor", ("var", "s"), ("const", polarity)),
                 inverse: ("not", ("xor", ("var", "s"), ("const", polarity)))}
        rebuilt = rebuild(out_tree, value)
        cell.functions[pin] = (["s"], compile_tree(rebuilt, ["s"]), rebuilt)
    cell.kind = "flop"
    cell.clock, cell.edge, cell.polarity = clock, edge, polarity
    cell.data_pin = data_pins[0]
    cell.next_names, cell.next_function = names, next_function


def rebuild(tree, values):
    if tree[0] == "var":
        return values.get(tree[1], tree)
    if tree[0] == "const":
        return tree
    return (tree[0],) + tuple(rebuild(child, values) for child in tree[1:])


# ============================================================================
# Verilog netlist
# ============================================================================

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
CONSTANT = re.compile(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_]+)")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.net_names = []
        self.net_index = {}
        self.inputs = []
        self.outputs = []
        self.instances = []
        self.assigns = []

    def net(self, name):
        index = self.net_index.get(name)
        if index is None:
            index = self.net_index[name] = len(self.net_names)
            self.net_names.append(name)
        return index


def read_verilog(path, top=None):
    with open(path, errors="replace") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = VERILOG_TOKEN.findall(text)
    modules = []
    position = 0
    while position < len(tokens):
        if tokens[position] == "module":
            end = tokens.index("endmodule", position)
            modules.append((tokens[position + 1].lstrip("\\"), position, end))
            position = end + 1
        else:
            position += 1
    if not modules:
        fail(f"{path} holds no module")
    names = [name for name, _, _ in modules]
    if top is None:
        if len(modules) > 1:
            fail(f"{path} holds {len(modules)} modules; the flat netlist must hold one")
        top = names[0]
    if top not in names:
        fail(f"{path} holds no module {top}")
    _, start, end = modules[names.index(top)]
    netlist = Netlist(path)
    netlist.module = top
    netlist.module_names = set(names)
    parse_module(netlist, tokens[start:end])
    return netlist


def split_statements(tokens):
    statement = []
    for token in tokens:
        if token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        yield statement


def parse_module(netlist, tokens):
    ranges = {}
    where = netlist.path
    statements = list(split_statements(tokens))
    for statement in statements[1:]:
        keyword = statement[0]
        if keyword in ("input", "output", "inout", "wire", "reg", "tri"):
            body = statement[1:]
            bits = None
            if body and body[0] == "[":
                close = body.index("]")
                msb, lsb = int(body[1]), int(body[3])
                bits = list(range(msb, lsb - 1, -1)) if msb >= lsb else list(range(msb, lsb + 1))
                body = body[close + 1:]
            for name in body:
                if name == ",":
                    continue
                name = name.lstrip("\\")
                if bits is not None:
                    ranges[name] = bits
                if keyword == "inout":
                    fail(f"{where}: inout port {name} is not supported")
                if keyword in ("input", "output"):
                    members = [f"{name}[{i}]" for i in bits] if bits is not None else [name]
                    for member in members:
                        (netlist.inputs if keyword == "input" else netlist.outputs).append(member)
                        netlist.net(member)
    for statement in statements[1:]:
        keyword = statement[0]
        if keyword in ("input", "output", "inout", "wire", "reg", "tri", "endmodule"):
            continue
        if keyword == "assign":
            equal = statement.index("=")
            left = expand_reference(statement[1:equal], ranges, where)
            right = expand_reference(statement[equal + 1:], ranges, where)
            if len(left) != len(right):
                fail(f"{where}: assign with unequal widths: {' '.join(statement)}")
            for target, source in zip(left, right):
                netlist.assigns.append((netlist.net(target), netlist.net(source)))
            continue
        if keyword in ("parameter", "localparam", "defparam", "always", "initial", "function",
                       "generate", "supply0", "supply1"):
            fail(f"{where}: unsupported statement '{' '.join(statement[:6])}'")
        parse_instance(netlist, statement, ranges, where)


def parse_instance(netlist, statement, ranges, where):
    if len(statement) < 3 or statement[2] != "(" or statement[-1] != ")":
        fail(f"{where}: cannot parse statement '{' '.join(statement[:8])}'")
    cell, name = statement[0].lstrip("\\"), statement[1].lstrip("\\")
    body = statement[3:-1]
    connections = {}
    position = 0
    while position < len(body):
        if body[position] == ",":
            position += 1
            continue
        if body[position] != "." or body[position + 2] != "(":
            fail(f"{where}: instance {name} is not connected by pin name")
        pin = body[position + 1].lstrip("\\")
        depth, close = 1, position + 3
        while depth:
            if body[close] == "(":
                depth += 1
            elif body[close] == ")":
                depth -= 1
            close += 1
        expression = body[position + 3:close - 1]
        if expression:
            connections[pin] = expand_reference(expression, ranges, where)
        position = close
    netlist.instances.append((name, cell, connections))


def expand_reference(tokens, ranges, where):
    """Bits of a net expression, most significant first; constants as '1'b0'/'1'b1'."""
    if not tokens:
        return []
    if tokens[0] == "{":
        if tokens[-1] != "}":
            fail(f"{where}: cannot parse '{' '.join(tokens)}'")
        bits, part = [], []
        depth = 0
        for token in tokens[1:-1]:
            if token == "," and depth == 0:
                bits.extend(expand_reference(part, ranges, where))
                part = []
                continue
            depth += token in "{[" and 1 or 0
            depth -= token in "}]" and 1 or 0
            part.append(token)
        bits.extend(expand_reference(part, ranges, where))
        return bits
    match = CONSTANT.fullmatch(tokens[0])
    if match and len(tokens) == 1:
        width, base, digits = match.groups()
        digits = digits.replace("_", "")
        if re.search(r"[xXzZ]", digits):
            fail(f"{where}: unknown constant {tokens[0]}")
        value = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base.lower()])
        width = int(width) if width else 32
        return [f"1'b{value >> i & 1}" for i in range(width - 1, -1, -1)]
    name = tokens[0].lstrip("\\")
    if len(tokens) == 1:
        if name in ranges:
            return [f"{name}[{i}]" for i in ranges[name]]
        return [name]
    if tokens[1] == "[" and tokens[-1] == "]":
        if len(tokens) == 4:
            return [f"{name}[{int(tokens[2])}]"]
        if len(tokens) == 6 and tokens[3] == ":":
            msb, lsb = int(tokens[2]), int(tokens[4])
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
    fail(f"{where}: cannot parse net reference '{' '.join(tokens)}'")


# ============================================================================
# DEF and LEF
# ============================================================================

def unescape(name):
    return re.sub(r"\\(.)", r"\1", name) if "\\" in name else name


class Layout:
    def __init__(self):
        self.components = {}
        self.instance_names = {}
        self.ports = {}
        self.net_of_pin = {}
        self.net_pins = {}
        self.pin_token = {}
        self.units = 1000.0


def read_def(path):
    layout = Layout()
    with open(path, errors="replace") as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if units:
        layout.units = float(units.group(1))

    def section(name):
        start = re.search(rf"^{name} \d+ ;", text, re.M)
        if not start:
            fail(f"{path} has no {name} section")
        end = text.index(f"\nEND {name}", start.end())
        return text[start.end():end]

    component = re.compile(r"^\s*- (\S+) (\S+)\b[^;]*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", re.M)
    for match in component.finditer(section("COMPONENTS")):
        name, master, x, y, orient = match.groups()
        layout.components[name] = (master, int(x), int(y), orient)
        layout.instance_names[unescape(name)] = name
    for block in section("PINS").split("\n    - ")[1:]:
        name = block.split()[0]
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", block)
        if placed:
            layout.ports[unescape(name)] = (int(placed.group(1)), int(placed.group(2)))
    net = re.compile(r"^\s*- (\S+)((?:\s+\(\s*\S+\s+\S+\s*\))*)", re.M)
    pair = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    for match in net.finditer(section("NETS")):
        name = match.group(1)
        pins = []
        for instance, pin in pair.findall(match.group(2)):
            if instance == "PIN":
                key = ("PIN", unescape(pin))
            else:
                key = (unescape(instance), unescape(pin))
            layout.net_of_pin[key] = name
            layout.pin_token[key] = pin
            pins.append(key)
        layout.net_pins[name] = pins
    return layout


def read_lef(paths):
    masters = {}
    for path in paths:
        with open(path, errors="replace") as handle:
            text = handle.read()
        for macro in re.finditer(r"^\s*MACRO (\S+)(.*?)^\s*END \1\s*$", text, re.M | re.S):
            name, body = macro.groups()
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", body, re.M | re.S):
                rect = re.search(r"RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", pin.group(2))
                if rect:
                    x1, y1, x2, y2 = map(float, rect.groups())
                    pins[pin.group(1)] = ((x1 + x2) / 2, (y1 + y2) / 2)
            if size:
                masters[name] = (float(size.group(1)), float(size.group(2)), pins)
    return masters


def place_point(origin, orient, size, point):
    x, y = origin
    w, h = size
    px, py = point
    return {
        "N": (x + px, y + py), "S": (x + w - px, y + h - py),
        "FN": (x + w - px, y + py), "FS": (x + px, y + h - py),
        "W": (x + h - py, y + px), "E": (x + py, y + w - px),
        "FW": (x + py, y + px), "FE": (x + h - py, y + w - px),
    }.get(orient, (x + px, y + py))


class Geometry:
    """Pin positions in microns from the DEF placement and the LEF views."""

    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters
        self.cache = {}

    def pin(self, instance, pin):
        key = (instance, pin)
        if key in self.cache:
            return self.cache[key]
        units = self.layout.units
        if instance == "PIN":
            if pin not in self.layout.ports:
                fail(f"port {pin} has no placed pin in the DEF")
            x, y = self.layout.ports[pin]
            point = (x / units, y / units)
        else:
            def_name = self.layout.instance_names.get(instance)
            if def_name is None:
                fail(f"instance {instance} is not in the DEF")
            master, x, y, orient = self.layout.components[def_name]
            if master not in self.masters:
                fail(f"master {master} of {instance} is in no LEF given")
            width, height, pins = self.masters[master]
            local = pins.get(pin, (width / 2, height / 2))
            point = place_point((x / units, y / units), orient, (width, height), local)
        self.cache[key] = point
        return point


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# ============================================================================
# Functional model of a netlist
# ============================================================================

def synthetic_cell(name, function, inputs):
    cell = Cell(name)
    for pin in inputs:
        cell.pins[pin] = {"direction": "input"}
    cell.pins["Y"] = {"direction": "output", "function": function}
    return classify(cell)


SYNTHETIC = {
    "$eco_mux": ("(S * D) + (!S * R)", ["S", "D", "R"]),
    "$eco_and": ("A * B", ["A", "B"]),
    "$eco_or": ("A + B", ["A", "B"]),
    "$eco_inv": ("!A", ["A"]),
    "$eco_buf": ("A", ["A"]),
}


class Model:
    """Cells of a netlist sorted by kind, with its gates in topological order."""

    def __init__(self, netlist, cells, holds, label, renames=None, skip=()):
        self.netlist = netlist
        self.label = label
        self.cells = cells
        renames = renames or {}
        net_count = len(netlist.net_names)
        self.driver = [None] * net_count
        self.gates = []
        self.regs = {}
        self.icgs = {}
        self.boxes = {}
        self.ties = {}
        self.loads = [[] for _ in range(net_count)]
        self.instance_cell = {}
        self.instance_pins = {}
        self.holds = holds

        def drive(net, what):
            if self.driver[net] is not None:
                fail(f"{label}: net {netlist.net_names[net]} has several drivers")
            self.driver[net] = what

        for port in netlist.inputs:
            net = netlist.net_index[port]
            drive(net, ("port", port))
        for name in ("1'b0", "1'b1"):
            if name in netlist.net_index:
                drive(netlist.net_index[name], ("const", int(name[-1])))
        for target, source in netlist.assigns:
            gate = len(self.gates)
            self.gates.append((target, cells["$eco_buf"], "Y", [source], "assign"))
            drive(target, ("gate", gate))
            self.loads[source].append(("assign", "A"))

        for name, cell_name, connections in netlist.instances:
            if name in skip:
                continue
            cell = cells.get(cell_name)
            if cell is None:
                if not connections and any(fnmatch.fnmatch(cell_name, p) for p in PHYSICAL_PATTERNS):
                    continue
                fail(f"{label}: cell {cell_name} of {name} is in no Liberty file given")
            classify(cell)
            if cell.kind == "physical":
                if connections:
                    fail(f"{label}: physical cell {name} ({cell_name}) has signal connections")
                continue
            if cell.kind.startswith("unsupported"):
                fail(f"{label}: {name} ({cell_name}): {cell.kind.split(':', 1)[1]}")
            pins = {}
            for pin, bits in connections.items():
                if pin in cell.buses:
                    members = cell.buses[pin]["_bits"]
                    if len(members) != len(bits):
                        fail(f"{label}: {name}/{pin} connects {len(bits)} bits to a bus of {len(members)}")
                    for member, bit in zip(members, bits):
                        pins[member] = netlist.net(bit)
                elif pin in cell.pins and cell.pins[pin].get("direction") in ("input", "output"):
                    if len(bits) != 1:
                        fail(f"{label}: {name}/{pin} connects {len(bits)} bits to one pin")
                    pins[pin] = netlist.net(bits[0])
                else:
                    fail(f"{label}: {name} ({cell_name}) has no pin {pin}")
            self.grow()
            self.instance_cell[name] = cell
            self.instance_pins[name] = pins
            for pin, net in pins.items():
                if cell.pins[pin]["direction"] == "output":
                    drive(net, ("inst", name, pin))
                else:
                    self.loads[net].append((name, pin))
            if cell.kind in ("comb", "tie"):
                for pin, (names, function, tree) in cell.functions.items():
                    if pin not in pins:
                        continue
                    missing = [n for n in names if n not in pins]
                    if missing:
                        fail(f"{label}: input {missing[0]} of {name} ({cell_name}) is not connected")
                    gate = len(self.gates)
                    self.gates.append((pins[pin], cell, pin, [pins[n] for n in names], name))
                    self.driver[pins[pin]] = ("gate", gate)
            elif cell.kind == "flop":
                for pin in cell.next_names + [cell.clock]:
                    if pin not in pins:
                        fail(f"{label}: pin {pin} of register {name} is not connected")
                self.regs[renames.get(name, name)] = name
            elif cell.kind == "icg":
                for pin in cell.gate_enable + [cell.gate_clock]:
                    if pin not in pins:
                        fail(f"{label}: pin {pin} of clock gate {name} is not connected")
                self.icgs[name] = name
            elif cell.kind == "box":
                self.boxes[name] = name
        self.renames = renames
        self.state_name = {instance: reg for reg, instance in self.regs.items()}
        self.levelize()
        self.trace_clocks()

    def grow(self):
        count = len(self.netlist.net_names)
        if count > len(self.driver):
            extra = count - len(self.driver)
            self.driver.extend([None] * extra)
            self.loads.extend([] for _ in range(extra))

    def levelize(self):
        count = len(self.driver)
        self.grow()
        level = np.zeros(count, dtype=np.int64)
        gate_level = [0] * len(self.gates)
        waiting = [0] * len(self.gates)
        users = [[] for _ in range(count)]
        ready = []
        for index, (out, cell, pin, inputs, _) in enumerate(self.gates):
            pending = 0
            for net in inputs:
                driver = self.driver[net]
                if driver is None:
                    fail(f"{self.label}: net {self.netlist.net_names[net]} is read but not driven")
                if driver[0] == "gate":
                    pending += 1
                    users[net].append(index)
            waiting[index] = pending
            if not pending:
                ready.append(index)
        order = []
        while ready:
            index = ready.pop()
            order.append(index)
            out = self.gates[index][0]
            gate_level[index] = 1 + max((level[n] for n in self.gates[index][3]), default=0)
            level[out] = gate_level[index]
            for user in users[out]:
                waiting[user] -= 1
                if not waiting[user]:
                    ready.append(user)
        if len(order) != len(self.gates):
            stuck = next(i for i in range(len(self.gates)) if waiting[i])
            fail(f"{self.label}: combinational loop through {self.gates[stuck][4]}")
        groups = {}
        for index in order:
            out, cell, pin, inputs, _ = self.gates[index]
            groups.setdefault((gate_level[index], id(cell), pin), []).append(index)
        self.groups = []
        for key in sorted(groups, key=lambda k: k[0]):
            members = groups[key]
            cell, pin = self.gates[members[0]][1], self.gates[members[0]][2]
            outs = np.array([self.gates[i][0] for i in members], dtype=np.int64)
            width = len(self.gates[members[0]][3])
            ins = np.array([self.gates[i][3] for i in members], dtype=np.int64).reshape(len(members), width)
            self.groups.append((cell.functions[pin][1], outs, ins))

    def trace_clocks(self):
        """Root port, inversion and clock gates of every register's clock."""
        self.clock_nets = set()
        self.clock_info = {}
        for reg, instance in self.regs.items():
            cell = self.instance_cell[instance]
            net = self.instance_pins[instance][cell.clock]
            self.clock_info[reg] = self.trace(net, f"register {instance}")
        for name in self.icgs:
            cell = self.instance_cell[name]
            self.trace(self.instance_pins[name][cell.gate_clock], f"clock gate {name}")

    def trace(self, net, what):
        inverted, gates = 0, []
        for _ in range(10000):
            self.clock_nets.add(net)
            driver = self.driver[net]
            if driver is None:
                fail(f"{self.label}: clock of {what} is not driven")
            if driver[0] == "port":
                return (driver[1], inverted, tuple(gates))
            if driver[0] == "gate":
                out, cell, pin, inputs, name = self.gates[driver[1]]
                table = truth_table(cell.functions[pin][1], len(inputs)) if inputs else None
                if len(inputs) != 1 or table not in (1, 2):
                    fail(f"{self.label}: clock of {what} passes through logic at {name}")
                inverted ^= table == 1
                net = inputs[0]
                continue
            if driver[0] == "inst" and driver[1] in self.icgs:
                gates.append(driver[1])
                cell = self.instance_cell[driver[1]]
                net = self.instance_pins[driver[1]][cell.gate_clock]
                continue
            fail(f"{self.label}: clock of {what} comes from {driver[1]}, not a port")
        fail(f"{self.label}: clock of {what} cannot be traced")

    # ------------------------------------------------------------ simulation
    def simulate(self, stimulus):
        count = len(self.driver)
        words = stimulus.words
        values = np.zeros((count, words), dtype=np.uint64)
        for net, driver in enumerate(self.driver):
            if driver is None:
                continue
            if driver[0] == "port":
                if driver[1] in self.holds:
                    values[net] = ALL_ONES if self.holds[driver[1]] else 0
                else:
                    values[net] = stimulus.get(f"port:{driver[1]}")
            elif driver[0] == "const":
                values[net] = ALL_ONES if driver[1] else 0
            elif driver[0] == "inst":
                instance, pin = driver[1], driver[2]
                cell = self.instance_cell[instance]
                if cell.kind == "flop":
                    state = stimulus.get(f"reg:{self.state_name[instance]}")
                    values[net] = cell.functions[pin][1]([state], ALL_ONES, np.uint64(0))
                elif cell.kind == "box":
                    values[net] = stimulus.get(f"box:{instance}/{pin}")
                elif cell.kind == "icg":
                    values[net] = 0
        zero = np.uint64(0)
        for function, outs, ins in self.groups:
            arguments = [values[ins[:, j]] for j in range(ins.shape[1])]
            values[outs] = function(arguments, ALL_ONES, zero)
        self.values = values
        self.stimulus = stimulus
        return values

    def captured(self, reg):
        instance = self.regs[reg]
        cell = self.instance_cell[instance]
        pins = self.instance_pins[instance]
        arguments = [self.values[pins[n]] for n in cell.next_names]
        return cell.next_function(arguments, ALL_ONES, np.uint64(0)) ^ (ALL_ONES if cell.polarity else np.uint64(0))

    def gate_enable(self, name):
        cell = self.instance_cell[name]
        pins = self.instance_pins[name]
        value = np.zeros(self.values.shape[1], dtype=np.uint64)
        for pin in cell.gate_enable:
            value |= self.values[pins[pin]]
        return value

    def reg_enable(self, reg):
        value = np.full(self.values.shape[1], ALL_ONES, dtype=np.uint64)
        for gate in self.clock_info[reg][2]:
            value &= self.gate_enable(gate)
        return value

    def endpoints(self, unchecked=()):
        """Value of every endpoint: next state of registers, clock gate enables, macro inputs, outputs."""
        result = {}
        for reg in self.regs:
            enable = self.reg_enable(reg)
            state = self.stimulus.get(f"reg:{reg}")
            result[("reg", reg)] = (enable & self.captured(reg)) | (~enable & state)
        for name in self.icgs:
            result[("icg", name)] = self.gate_enable(name)
        for name in self.boxes:
            cell = self.instance_cell[name]
            for pin, net in self.instance_pins[name].items():
                if cell.pins[pin]["direction"] == "input":
                    result[("box", f"{name}/{pin}")] = self.values[net]
        for port in self.netlist.outputs:
            if any(fnmatch.fnmatch(port, pattern) for pattern in unchecked):
                continue
            result[("out", port)] = self.values[self.netlist.net_index[port]]
        return result


class Stimulus:
    """Random words for each free variable, drawn from its name, so that netlists share them.

    Counterexamples found by the formal checks are added as extra patterns,
    one bit each, after the random words."""

    def __init__(self, words, seed, patterns=()):
        self.random_words = words
        self.patterns = list(patterns)
        self.words = words + (len(self.patterns) + 63) // 64
        self.seed = seed
        self.cache = {}
        index = np.arange(self.words, dtype=np.uint64)
        self.offsets = [index * np.uint64(0x9E3779B97F4A7C15) + np.uint64(k * 0x632BE59BD9B4E019 & 0xFFFFFFFFFFFFFFFF)
                        for k in range(3)]
        # Each group of words has its own density of ones, so that wide ANDs and
        # ORs toggle as well and rare nets get distinct signatures.
        self.mode = np.arange(self.words) % 6

    @staticmethod
    def mix(value):
        value = value ^ (value >> np.uint64(30))
        value = value * np.uint64(0xBF58476D1CE4E5B9)
        value = value ^ (value >> np.uint64(27))
        value = value * np.uint64(0x94D049BB133111EB)
        return value ^ (value >> np.uint64(31))

    def get(self, name):
        found = self.cache.get(name)
        if found is not None:
            return found
        digest = hashlib.blake2b(f"{self.seed}:{name}".encode(), digest_size=8).digest()
        base = np.uint64(int.from_bytes(digest, "little"))
        with np.errstate(over="ignore"):
            a, b, c = (self.mix(base + offset) for offset in self.offsets)
        value = a.copy()
        mode = self.mode
        value[mode == 1] = (a & b)[mode == 1]
        value[mode == 2] = (a | b)[mode == 2]
        value[mode == 3] = (a & b & c)[mode == 3]
        value[mode == 4] = (a | b | c)[mode == 4]
        for number, pattern in enumerate(self.patterns):
            if name in pattern:
                word, bit = self.random_words + number // 64, np.uint64(1 << (number % 64))
                value[word] = (value[word] | bit) if pattern[name] else (value[word] & ~bit)
        self.cache[name] = value
        return value

    def pattern_at(self, word, bit):
        """Values of every free variable drawn so far in one pattern."""
        return {name: int(value[word]) >> bit & 1 for name, value in self.cache.items()}


class Counterexample(Exception):
    def __init__(self, pattern, where):
        super().__init__(where)
        self.pattern = pattern
        self.where = where


# ============================================================================
# Spares
# ============================================================================

SPARE_COLUMNS = ["instance", "master", "function", "cluster", "x_um", "y_um"]


def read_spares(path):
    with open(path) as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
    if not rows or rows[0] != SPARE_COLUMNS:
        fail(f"{path} does not start with the header {' '.join(SPARE_COLUMNS)}")
    spares = {}
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(SPARE_COLUMNS):
            fail(f"{path} line {number} has {len(row)} fields")
        try:
            spares[row[0]] = {"master": row[1], "function": row[2], "cluster": row[3],
                              "point": (float(row[4]), float(row[5]))}
        except ValueError:
            fail(f"{path} line {number} has no readable position")
    return spares


def free_spares(model, spares, holds):
    """Spares whose outputs are open and whose inputs all sit on constant nets."""
    free = {}
    for name, spare in spares.items():
        if name not in model.instance_cell:
            fail(f"spare {name} of the spare list is not in the routed netlist")
        cell = model.instance_cell[name]
        if cell.name != spare["master"]:
            fail(f"spare {name} is a {cell.name} in the routed netlist, not a {spare['master']}")
        if cell.kind == "tie":
            continue
        pins = model.instance_pins[name]
        if any(pin in pins and model.loads[pins[pin]] for pin in cell.outputs):
            continue
        tied = True
        for pin in cell.inputs:
            if cell.kind == "flop" and pin == cell.clock:
                continue
            driver = model.driver[pins[pin]] if pin in pins else None
            if driver is None or not is_constant_driver(model, driver):
                tied = False
        if tied:
            free[name] = spare
    return free


def is_constant_driver(model, driver):
    if driver[0] == "const":
        return True
    if driver[0] == "gate":
        out, cell, pin, inputs, name = model.gates[driver[1]]
        return cell.kind == "tie"
    return False


# ============================================================================
# Patch extraction
# ============================================================================

def signature_key(words):
    inverted = int(words[0]) & 1
    return (words ^ ALL_ONES if inverted else words).tobytes(), inverted


def constant_of(words):
    if not words.any():
        return 0
    if (words == ALL_ONES).all():
        return 1
    return None


def routed_signatures(routed, excluded):
    index = {}
    values = routed.values
    for net, driver in enumerate(routed.driver):
        if driver is None or driver[0] == "const" or net in excluded:
            continue
        words = values[net]
        if constant_of(words) is not None:
            continue
        key, inverted = signature_key(words)
        index.setdefault(key, []).append((net, inverted))
    return index


def excluded_routed_nets(routed, spares):
    """Clock nets, spare nets and buffered nets that feed only scan pins."""
    excluded = set(routed.clock_nets)
    for name in spares:
        for net in routed.instance_pins.get(name, {}).values():
            excluded.add(net)
    for net, loads in enumerate(routed.loads):
        driver = routed.driver[net]
        if not loads or driver is None or driver[0] != "gate":
            continue
        scan_only = True
        for instance, pin in loads:
            cell = routed.instance_cell.get(instance)
            if cell is None or cell.kind != "flop" or pin in (cell.data_pin, cell.clock):
                scan_only = False
                break
        if scan_only:
            excluded.add(net)
    return excluded


def output_polarity(cell, pin):
    """1 when a register output pin equals the stored value, 0 when its inverse."""
    table = truth_table(cell.functions[pin][1], 1)
    if table not in (1, 2):
        fail(f"output {pin} of {cell.name} is neither the stored value nor its inverse")
    return 1 if table == 2 else 0


def describe(key):
    kind, name = key
    return {"reg": "register", "icg": "clock gate", "box": "macro pin", "out": "output",
            "pin": "gate input"}[kind] + " " + name


def extract(patched, index, target_nets, new_regs):
    """Walk back from the targets through the patched netlist to nets the routed netlist has."""
    values = patched.values
    names = patched.netlist.net_names
    leaves, gates = {}, set()
    stack = list(target_nets)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        words = values[net]
        constant = constant_of(words)
        if constant is not None:
            leaves[net] = ("const", constant)
            continue
        key, inverted = signature_key(words)
        found = index.get(key)
        if found:
            leaves[net] = ("routed", [(routed_net, routed_inverted ^ inverted)
                                      for routed_net, routed_inverted in found])
            continue
        driver = patched.driver[net]
        if driver[0] == "gate":
            gates.add(driver[1])
            stack.extend(patched.gates[driver[1]][3])
            continue
        if driver[0] == "inst":
            instance = driver[1]
            cell = patched.instance_cell[instance]
            if cell.kind == "flop":
                reg = patched.state_name[instance]
                if reg in new_regs:
                    leaves[net] = ("newreg", reg, output_polarity(cell, driver[2]))
                    continue
                fail(f"output {names[net]} of register {reg} has no equal net in the routed netlist")
            fail(f"net {names[net]} from {instance} has no equal net in the routed netlist")
        fail(f"net {names[net]} from {driver[0]} {driver[1]} has no equal net in the routed netlist")
    return leaves, gates


def cone_leaves(patched, start, leaves):
    found, stack, seen = set(), [start], set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in leaves:
            found.add(net)
            continue
        stack.extend(patched.gates[patched.driver[net][1]][3])
    return found


RESUB_FORMS = {("and", 0): "o & s", ("and", 1): "o & !s", ("or", 0): "o | s", ("or", 1): "o | !s",
               ("mux", 0): "s ? v : o"}


def cone_size(patched, index, nets, new_regs, cache):
    """Gates of the patch cone behind some nets, or None when it does not reach routed nets."""
    key = tuple(sorted(set(nets)))
    if key not in cache:
        try:
            cache[key] = len(extract(patched, index, list(key), new_regs)[1])
        except EcoError:
            cache[key] = None
    return cache[key]


def ones(rows):
    """Count of one bits in each row of words."""
    counts = np.zeros(len(rows), dtype=np.int64)
    for shift in range(0, 64, 8):
        counts += BYTE_ONES[(rows >> np.uint64(shift)) & np.uint64(0xFF)].sum(axis=1)
    return counts


BYTE_ONES = np.array([bin(value).count("1") for value in range(256)], dtype=np.int64)


def condition_literals(values, usable, required, forbidden, limit):
    """Literals (net, inverted) that are 1 wherever s must be 1, with their overlaps where s must be 0."""
    literals, overlaps = [], []
    for inverted in (0, 1):
        words = values ^ ALL_ONES if inverted else values
        covers = usable & ~(required & ~words).any(axis=1)
        for net in np.flatnonzero(covers):
            literals.append((int(net), inverted))
        overlaps.append(words[covers] & forbidden)
    overlaps = np.concatenate(overlaps)
    if len(literals) > limit:
        # the literals that exclude most of the forbidden patterns first
        order = np.argsort(ones(overlaps), kind="stable")[:limit]
        literals = [literals[i] for i in order]
        overlaps = overlaps[order]
    return literals, overlaps


def find_resubstitutions(patched, routed, index, targets, skip, new_regs, limit=1500, tried=60, pairs=50):
    """A condition s for each changed endpoint whose new function is its old net o gated by s.

    The new function n must equal o & s or o | s (s or its inverse) on every
    pattern, where s is one net of the patched netlist or the AND of two of
    them, either polarity; a constant k selected by s (n = s ? k : o) is one
    of these forms. An endpoint with none of them may take a net v in place
    of its old net wherever s holds (n = s ? v : o, v one net of either
    polarity), which a data word's new source or a register's new load
    condition is. The condition with the smallest cone wins, and one shared
    by more endpoints wins a tie. A resubstitution is taken even where the
    walk-back has fewer gates, because the walk-back taps the old logic's
    inner nets and rebuilds its last stages away from their drivers."""
    values = patched.values
    usable = np.ones(len(values), dtype=bool)
    for net, driver in enumerate(patched.driver):
        if driver is None or driver[0] == "const" or net in patched.clock_nets:
            usable[net] = False
    usable &= values.any(axis=1) & ~(values == ALL_ONES).all(axis=1)
    cache, options = {}, {}
    for number, target in enumerate(targets):
        if target["instance"] == "PIN" or target["key"][1] in skip:
            continue
        old = routed.instance_pins[target["instance"]][target["pin"]]
        old_value, new_value = routed.values[old], values[target["net"]]
        if constant_of(new_value) is not None:
            continue
        usable_here = usable.copy()
        usable_here[target["net"]] = False
        found = []
        for form, inverted in RESUB_FORMS:
            if form == "mux":
                continue
            if form == "and" and (new_value & ~old_value).any():
                continue
            if form == "or" and (old_value & ~new_value).any():
                continue
            care = old_value if form == "and" else ~old_value
            high, low = care & new_value, care & ~new_value
            if inverted:
                high, low = low, high
            literals, overlaps = condition_literals(values, usable_here, high, low, limit)
            if not literals:
                continue
            clean = ~overlaps.any(axis=1)
            for position in np.flatnonzero(clean):
                found.append(((literals[position],), form, inverted))
            for first in range(len(literals)):
                if clean[first]:
                    continue
                partners = ~(overlaps[first + 1:] & overlaps[first]).any(axis=1)
                for second in np.flatnonzero(partners)[:pairs]:
                    found.append(((literals[first], literals[first + 1 + int(second)]), form, inverted))
        sized = []
        singles = {}
        for terms, form, inverted in found:
            for net, _ in terms:
                if net not in singles:
                    singles[net] = cone_size(patched, index, [net], new_regs, cache)
        found = [entry for entry in found if all(singles[net] is not None for net, _ in entry[0])]
        found.sort(key=lambda entry: (sum(singles[net] for net, _ in entry[0]) + len(entry[0]), len(entry[0])))
        for terms, form, inverted in found[:tried]:
            size = cone_size(patched, index, [net for net, _ in terms], new_regs, cache)
            if size is not None:
                sized.append((size + len(terms), terms, form, inverted, None))
        if not sized:
            sized = mux_resubstitutions(patched, index, values, usable_here, old_value, new_value,
                                        new_regs, cache, limit, tried)
        if sized:
            options[number] = (old, sized)
    shared = {}
    for old, sized in options.values():
        for terms in {tuple(sorted(net for net, _ in entry[1])) for entry in sized}:
            shared[terms] = shared.get(terms, 0) + 1
    chosen = {}
    for number, (old, sized) in options.items():
        size, terms, form, inverted, value = min(sized, key=lambda entry: (
            entry[0], -shared[tuple(sorted(net for net, _ in entry[1]))], entry[1], entry[4] or ()))
        fallback = cone_size(patched, index, [targets[number]["net"]], new_regs, cache)
        chosen[number] = {"old": old, "terms": terms, "form": form, "inverted": inverted,
                          "value": value, "size": size, "fallback": fallback}
    return chosen


def find_rewires(patched, routed, index, targets, skip, new_regs, cache, most=3, depth=2):
    """Changed registers whose routed driver gate computes the new next state once some inputs move.

    The driver of a changed register's data pin in the routed netlist is kept
    when it is a one-output gate that drives that pin alone, is no spare, and
    takes the new function after at most three of its inputs move to other
    nets: each moved input takes a net of the patched netlist that feeds the
    same register's next state within two gates, and the gate's own function
    on every pattern decides whether a choice holds. The choice whose moved
    nets need the fewest new gates wins, a net's cone being shared among the
    registers whose choices hold it (the load and hold terms of a register
    bank, say); nets the routed netlist has already cost none. The result
    maps a target's number to its moved inputs, (pin, patched net) pairs, and
    its cost in gates."""
    values = patched.values
    zero = np.uint64(0)
    options = {}
    for number, target in enumerate(targets):
        if target["instance"] == "PIN" or target["key"][0] != "reg" or target["key"][1] in skip:
            continue
        data = routed.instance_pins[target["instance"]][target["pin"]]
        driver = routed.driver[data]
        if driver is None or driver[0] != "gate":
            continue
        out, cell, out_pin, inputs, gate_name = routed.gates[driver[1]]
        if gate_name == "assign" or routed.loads[data] != [(target["instance"], target["pin"])] \
                or len(cell.outputs) != 1 or not inputs:
            continue
        names, function, _ = cell.functions[out_pin]
        new_value = values[target["net"]]
        # nets that feed the patched next state within a few gates
        pool, frontier = [], [target["net"]]
        for _ in range(depth):
            following = []
            for net in frontier:
                source = patched.driver[net]
                if source is None or source[0] != "gate":
                    continue
                for net_in in patched.gates[source[1]][3]:
                    if net_in not in pool and net_in != target["net"] and constant_of(values[net_in]) is None:
                        pool.append(net_in)
                        following.append(net_in)
            frontier = following
        if not pool:
            continue
        current = [routed.values[net] for net in inputs]
        found = []
        for size in range(1, min(most, len(inputs)) + 1):
            for pins in itertools.combinations(range(len(inputs)), size):
                for choice in itertools.product(pool, repeat=size):
                    arguments = list(current)
                    for position, net in zip(pins, choice):
                        arguments[position] = values[net]
                    if np.array_equal(function(arguments, ALL_ONES, zero), new_value):
                        found.append(tuple((names[position], net) for position, net in zip(pins, choice)))
            if found:
                break
        if found:
            options[number] = found
    # the cost of a net: none where the routed netlist has it, else its cone
    def own_cost(net):
        key, inverted = signature_key(values[net])
        if any(not routed_inverted ^ inverted for _, routed_inverted in index.get(key, [])):
            return 0
        size = cone_size(patched, index, [net], new_regs, cache)
        return None if size is None else max(size, 1)
    share = {}
    for found in options.values():
        for net in {net for choice in found for _, net in choice}:
            share[net] = share.get(net, 0) + 1
    chosen = {}
    for number, found in options.items():
        best = None
        for choice in found:
            costs = [own_cost(net) for _, net in choice]
            if any(cost is None for cost in costs):
                continue
            cost = sum(cost / share[net] for cost, (_, net) in zip(costs, choice))
            if best is None or (cost, len(choice)) < (best[0], len(best[1])):
                best = (cost, choice)
        if best:
            chosen[number] = {"moves": best[1], "cost": best[0],
                              "gate": routed.gates[routed.driver[routed.instance_pins[targets[number]["instance"]]
                                                                   [targets[number]["pin"]]][1]][4]}
    return chosen


def share_resubstitutions(patched, routed, geometry, targets, resubs):
    """Move a condition shared by several resubstituted endpoints onto an input that their old gates share.

    Endpoints n = o & s (or o | s, either polarity of s) whose old driver
    gates drive them alone and read one net k in common may instead take
    k' = k & s, k | s, k & !s or k | !s on that input, wherever the gate's
    function then gives n on every pattern: one gate for the group in place
    of one for each. The targets and their resubstitutions change in place;
    the result lists the numbers of the targets moved."""
    values = patched.values
    zero = np.uint64(0)
    groups = {}
    for number, resub in resubs.items():
        target = targets[number]
        if resub["form"] == "mux" or target["instance"] == "PIN" or target["key"][0] != "reg":
            continue
        driver = routed.driver[resub["old"]]
        if driver is None or driver[0] != "gate":
            continue
        out, cell, out_pin, inputs, gate_name = routed.gates[driver[1]]
        if gate_name == "assign" or routed.loads[out] != [(target["instance"], target["pin"])]:
            continue
        names, function, _ = cell.functions[out_pin]
        condition = np.full(values.shape[1], ALL_ONES, dtype=np.uint64)
        for net, inverted in resub["terms"]:
            condition &= values[net] ^ ALL_ONES if inverted else values[net]
        current = [routed.values[net] for net in inputs]
        for position, net in enumerate(inputs):
            for form, inverted in (("and", 0), ("and", 1), ("or", 0), ("or", 1)):
                term = condition ^ ALL_ONES if inverted else condition
                moved = current[position] & term if form == "and" else current[position] | term
                arguments = list(current)
                arguments[position] = moved
                if np.array_equal(function(arguments, ALL_ONES, zero), values[target["net"]]):
                    key = (net, tuple(resub["terms"]), form, inverted)
                    groups.setdefault(key, []).append((number, gate_name, names[position]))
    moved_numbers = []
    for key, members in sorted(groups.items(), key=lambda entry: -len(entry[1])):
        members = [member for member in members if member[0] not in moved_numbers]
        if len(members) < 2:
            continue
        net, terms, form, inverted = key
        for number, gate, pin in members:
            old = resubs[number]
            targets[number] = {"key": ("pin", f"{gate}/{pin}"), "instance": gate, "pin": pin,
                               "net": targets[number]["net"], "point": geometry.pin(gate, pin),
                               "rewire_of": targets[number]["key"]}
            resubs[number] = {"old": net, "terms": terms, "form": form, "inverted": inverted, "value": None,
                              "size": old["size"], "fallback": old["fallback"], "shared": len(members)}
            moved_numbers.append(number)
    return moved_numbers


def mux_resubstitutions(patched, index, values, usable, old_value, new_value, new_regs, cache, limit, tried,
                        pairs=30, candidates=24):
    """Conditions s and nets v with n = s ? v : o on every pattern, each sized by its cone.

    s is 1 wherever n and o differ; where s is 1, v (or its inverse) equals n.
    A condition of one literal is tried first, the AND of two only when no
    single literal has a v."""
    differ = old_value ^ new_value
    literals = []
    for inverted in (0, 1):
        words = values ^ ALL_ONES if inverted else values
        covers = usable & ~(differ & ~words).any(axis=1)
        literals += [(int(net), inverted) for net in np.flatnonzero(covers)]
    if not literals:
        return []
    words = np.array([values[net] ^ ALL_ONES if inverted else values[net] for net, inverted in literals])
    # the tightest conditions leave the most nets to serve as v
    order = np.argsort(ones(words), kind="stable")[:limit]
    literals, words = [literals[i] for i in order], words[order]
    singles = []
    for position, (net, _) in enumerate(literals):
        size = cone_size(patched, index, [net], new_regs, cache)
        if size is not None:
            singles.append((size, position))
    singles.sort()

    def values_under(care):
        found = []
        for inverted in (0, 1):
            target = new_value ^ ALL_ONES if inverted else new_value
            fits = usable & ~((values ^ target) & care).any(axis=1)
            for net in np.flatnonzero(fits)[:4 * candidates]:
                found.append((int(net), inverted))
        return found

    def sized_values(terms, care):
        entries = []
        base = [net for net, _ in terms]
        for value in values_under(care)[:candidates]:
            if value[0] in base:
                continue
            size = cone_size(patched, index, base + [value[0]], new_regs, cache)
            if size is not None:
                entries.append((size + len(terms) + 2, terms, "mux", 0, value))
        return entries

    sized = []
    for _, position in singles[:tried]:
        sized += sized_values((literals[position],), words[position])
    if sized:
        return sized
    for first in range(min(pairs, len(singles))):
        for second in range(first + 1, min(pairs, len(singles))):
            a, b = singles[first][1], singles[second][1]
            care = words[a] & words[b]
            sized += sized_values(tuple(sorted((literals[a], literals[b]))), care)
    return sized


def resub_rows(resub):
    """SOP rows of a resubstituted target over its old net, its condition literals and its value net."""
    mux = resub["form"] == "mux"
    width = 1 + len(resub["terms"]) + mux
    table = 0
    for row in range(1 << width):
        old = row & 1
        condition = all((row >> (1 + i) & 1) ^ inverted for i, (_, inverted) in enumerate(resub["terms"]))
        condition ^= bool(resub["inverted"])
        if mux:
            value = (row >> (width - 1) & 1) ^ resub["value"][1]
            result = value if condition else old
        else:
            result = (old and condition) if resub["form"] == "and" else (old or condition)
        if result:
            table |= 1 << row
    return sop_rows(table, width)

# ============================================================================
# Mapping onto spare functions
# ============================================================================

def spare_variants(cell):
    """Functions of a spare with some inputs left on their tie net, each depending on every other input."""
    variants = []
    pin, (names, function, tree) = next(iter(cell.functions.items()))
    inputs = list(names)
    for mask in range(1 << len(inputs)):
        tied = [inputs[i] for i in range(len(inputs)) if mask >> i & 1]
        used = [name for name in inputs if name not in tied]
        if not used:
            continue
        reduced = substitute(tree, {name: 0 for name in tied})
        compiled = compile_tree(reduced, used)
        table = truth_table(compiled, len(used))
        rows = 1 << len(used)
        # A buffer never helps the patch, and ABC would spend a spare on each
        # output that equals an input.
        if table in (0, (1 << rows) - 1) or (len(used) == 1 and table == 2):
            continue
        depends = all(any((table >> row & 1) != (table >> (row ^ (1 << i)) & 1) for row in range(rows))
                      for i in range(len(used)))
        if depends:
            variants.append((tuple(tied), used, reduced, pin))
    return variants


def buffer_pin(cell):
    """The input through which a single-output spare passes its value with the other inputs tied."""
    if len(cell.functions) != 1:
        return None
    pin, (names, function, tree) = next(iter(cell.functions.items()))
    for name in names:
        reduced = substitute(tree, {other: 0 for other in names if other != name})
        if reduced == ("var", name):
            return name
    return None


def write_genlib(path, kinds, cells, weights):
    """One gate for each spare function and each choice of inputs left tied."""
    gates = {}
    lines = []
    for kind, master in sorted(kinds.items()):
        for tied, used, tree, pin in spare_variants(cells[master]):
            name = kind if not tied else kind + "__" + "_".join(tied)
            area = weights.get(kind, 1.0) * (1.0 + 0.02 * len(tied))
            lines.append(f"GATE {name} {area:.3f} {pin}={genlib_expression(tree)};")
            lines.append("PIN * UNKNOWN 1 999 1 0 1 0")
            gates[name] = (kind, tied, used, pin)
    lines.append("GATE ECO_ZERO 50 Y=CONST0;")
    lines.append("GATE ECO_ONE 50 Y=CONST1;")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return gates


def variant_tables(kinds, cells):
    """Truth table of each genlib gate over its used inputs, in their order."""
    tables = {}
    for kind, master in sorted(kinds.items()):
        for tied, used, tree, pin in spare_variants(cells[master]):
            name = kind if not tied else kind + "__" + "_".join(tied)
            tables[name] = truth_table(compile_tree(tree, used), len(used))
    return tables


def permuted_table(table, width, order, inverted, out_inverted):
    """Table of g(x) = f(y) ^ out, y[i] = x[order[i]] ^ inverted[i]."""
    result = 0
    for row in range(1 << width):
        inner = 0
        for i in range(width):
            if (row >> order[i] & 1) ^ inverted[i]:
                inner |= 1 << i
        if (table >> inner & 1) ^ out_inverted:
            result |= 1 << row
    return result


def rebalance(mapped_gates, library, tables, available):
    """Gates of a function used beyond its free spares, rebuilt on another function with spares left.

    Each such gate becomes one gate of another function on the same inputs,
    in any order, with inverters at some inputs or at its output; an input's
    inverse that the mapping already has is taken without a new inverter.
    Returns the new gate list, or None when some function stays short."""
    gates = [(gate, dict(pins)) for gate, pins in mapped_gates]
    inverter = next((name for name, (kind, tied, used, pin) in library.items()
                     if tables.get(name) == 1 and len(used) == 1), None)
    used = {}
    for gate, pins in gates:
        if gate in library:
            used[library[gate][0]] = used.get(library[gate][0], 0) + 1
    if all(count <= available[kind] for kind, count in used.items()):
        return gates
    if inverter is None:
        return None
    inverse = {}
    for gate, pins in gates:
        if gate == inverter:
            kind, tied, inputs, out = library[gate]
            inverse.setdefault(pins[inputs[0]], pins[out])
            inverse.setdefault(pins[out], pins[inputs[0]])
    fresh = 0
    result = []
    for gate, pins in gates:
        if gate not in library or used[library[gate][0]] <= available[library[gate][0]]:
            result.append((gate, pins))
            continue
        kind, tied, inputs, out = library[gate]
        width, table = len(inputs), tables[gate]
        best = None
        for other, (other_kind, other_tied, other_inputs, other_out) in sorted(library.items()):
            if other_kind == kind or len(other_inputs) != width or other == inverter:
                continue
            if used.get(other_kind, 0) >= available[other_kind]:
                continue
            for order in itertools.permutations(range(width)):
                for mask in range(1 << width):
                    flags = [mask >> i & 1 for i in range(width)]
                    for out_inverted in (0, 1):
                        if permuted_table(tables[other], width, order, flags, out_inverted) != table:
                            continue
                        new_inverters = out_inverted + sum(1 for i in range(width)
                                                           if flags[i] and pins[inputs[order[i]]] not in inverse)
                        if used.get(library[inverter][0], 0) + new_inverters \
                                > available[library[inverter][0]]:
                            continue
                        cost = (new_inverters, other)
                        if best is None or cost < best[0]:
                            best = (cost, other, order, flags, out_inverted)
        if best is None:
            result.append((gate, pins))
            continue
        _, other, order, flags, out_inverted = best
        other_kind, other_tied, other_inputs, other_out = library[other]
        new_pins = {}
        for i in range(width):
            signal = pins[inputs[order[i]]]
            if flags[i]:
                if signal not in inverse:
                    fresh += 1
                    inverse[signal] = f"w_eco_inv{fresh}"
                    inverse[inverse[signal]] = signal
                    inv_inputs, inv_out = library[inverter][2], library[inverter][3]
                    result.append((inverter, {inv_inputs[0]: signal, inv_out: inverse[signal]}))
                    used[library[inverter][0]] = used.get(library[inverter][0], 0) + 1
                signal = inverse[signal]
            new_pins[other_inputs[i]] = signal
        if out_inverted:
            fresh += 1
            inner = f"w_eco_out{fresh}"
            new_pins[other_out] = inner
            inv_inputs, inv_out = library[inverter][2], library[inverter][3]
            result.append((inverter, {inv_inputs[0]: inner, inv_out: pins[out]}))
            used[library[inverter][0]] = used.get(library[inverter][0], 0) + 1
        else:
            new_pins[other_out] = pins[out]
        result.append((other, new_pins))
        used[kind] -= 1
        used[other_kind] = used.get(other_kind, 0) + 1
    if any(count > available[kind] for kind, count in used.items()):
        return None
    return result


@functools.lru_cache(maxsize=None)
def sop_rows(table, width):
    rows = []
    for row in range(1 << width):
        if table >> row & 1:
            rows.append("".join(str(row >> i & 1) for i in range(width)) + " 1")
    return tuple(rows)


def write_patch_blif(path, patched, leaves, gates, chosen, outputs, new_reg_index, flop_polarity):
    """The patch as BLIF: routed leaves r<net>, new register outputs q<k>, targets o<k>.

    A resubstituted target joins its old routed net and its condition net."""
    inputs = {f"r{chosen[net][0]}" for net in leaves if leaves[net][0] == "routed"}
    inputs |= {f"r{resub['old']}" for _, _, resub in outputs if resub}
    inputs = sorted(inputs)
    inputs += sorted({f"q{new_reg_index[leaf[1]]}" for leaf in leaves.values() if leaf[0] == "newreg"})
    lines = [".model patch", ".inputs " + " ".join(inputs), ".outputs " + " ".join(o for o, _, _ in outputs)]
    for net, leaf in sorted(leaves.items()):
        if leaf[0] == "const":
            lines += [f".names p{net}"] + (["1"] if leaf[1] else [])
        elif leaf[0] == "routed":
            routed_net, inverted = chosen[net]
            lines += [f".names r{routed_net} p{net}", "0 1" if inverted else "1 1"]
        else:
            same = leaf[2] == flop_polarity
            lines += [f".names q{new_reg_index[leaf[1]]} p{net}", "1 1" if same else "0 1"]
    for gate in sorted(gates):
        out, cell, pin, ins, name = patched.gates[gate]
        names, function, tree = cell.functions[pin]
        table = truth_table(function, len(ins))
        lines.append(".names " + " ".join(f"p{n}" for n in ins) + f" p{out}")
        lines += sop_rows(table, len(ins))
    for output, net, resub in outputs:
        if not resub:
            lines += [f".names p{net} {output}", "1 1"]
            continue
        value = [f"p{resub['value'][0]}"] if resub["form"] == "mux" else []
        lines.append(f".names r{resub['old']} " + " ".join([f"p{net}" for net, _ in resub["terms"]] + value)
                     + f" {output}")
        lines += resub_rows(resub)
    lines.append(".end")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


ABC_SCRIPTS = ("strash; dc2; dch -f; map -a", "strash; map -a",
               "strash; balance; rewrite; refactor; balance; rewrite; rewrite -z; balance; refactor -z; "
               "rewrite -z; balance; dch -f; map -a", "strash; dch -f; amap")


def run_abc(abc, folder, genlib, blif):
    """Map the patch with a few ABC scripts: each script's mapping, fewest gates first."""
    results = []
    for number, script in enumerate(ABC_SCRIPTS):
        mapped = f"mapped{number}.blif"
        command = f"read_library {genlib}; read_blif {blif}; {script}; write_blif {mapped}"
        try:
            result = subprocess.run([abc, "-c", command], cwd=folder, capture_output=True, text=True, timeout=300)
        except (OSError, subprocess.TimeoutExpired) as error:
            fail(f"logic mapping by {abc} did not run: {error}")
        path = os.path.join(folder, mapped)
        if result.returncode or not os.path.exists(path):
            last = (result.stdout + result.stderr).strip().splitlines()[-1:] or ["no output"]
            fail(f"logic mapping by {abc} failed: {last[0]}")
        results.append(read_mapped(path))
    return sorted(results, key=lambda found: len(found[0]))


def read_mapped(path):
    """Gates and buffers of ABC's mapped BLIF."""
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    gates, aliases, constants = [], {}, {}
    lines = [line.strip() for line in text.splitlines()]
    position = 0
    while position < len(lines):
        line = lines[position]
        position += 1
        if line.startswith(".barbuf"):
            source, target = line.split()[1:3]
            aliases[target] = source
        elif line.startswith(".gate"):
            parts = line.split()
            pins = dict(part.split("=", 1) for part in parts[2:])
            gates.append((parts[1], pins))
        elif line.startswith(".names"):
            signals = line.split()[1:]
            rows = []
            while position < len(lines) and lines[position] and not lines[position].startswith("."):
                rows.append(lines[position])
                position += 1
            if len(signals) == 1:
                constants[signals[0]] = 1 if rows == ["1"] else 0
            elif len(signals) == 2 and rows in (["1 1"], ["0 0"]):
                aliases[signals[1]] = signals[0]
            else:
                fail(f"unexpected logic in the mapped patch: {line}")
    return gates, aliases, constants


# ============================================================================
# Placement on spares
# ============================================================================

class Item:
    """One spare to be used: a mapped gate or a new register."""

    def __init__(self, label, masters, output):
        self.label = label
        self.masters = masters
        self.output = output
        self.inputs = {}
        self.tied = ()
        self.anchors = []
        self.neighbours = set()
        self.spare = None
        self.allowed = None
        self.buffer = False


def assign_spares(items, free, reach, spare_points):
    """Spares for the items: greedy nearest, then moves and swaps that shorten wires past reach."""
    taken = {}
    pools = {}
    for item in items:
        key = (tuple(sorted(item.masters)), None if item.allowed is None else tuple(sorted(item.allowed)))
        if key not in pools:
            pools[key] = [name for name, spare in free.items() if spare["master"] in item.masters
                          and (item.allowed is None or name in item.allowed)]
        item.pool = pools[key]
        if not item.pool:
            fail(f"no free spare of kind {'/'.join(sorted(item.masters))} for {item.label}")

    def lengths(item, point):
        found = [min(distance(point, p) for p in anchor) for anchor in item.anchors]
        found += [distance(point, spare_points[other.spare]) for other in item.neighbours
                  if other.spare is not None and other is not item]
        return found

    def cost(item, point):
        found = lengths(item, point)
        return (sum(max(0.0, length - reach) for length in found), sum(found))

    def centre(item):
        points = [min(anchor, key=lambda p: distance(p, anchor[0])) for anchor in item.anchors]
        points += [spare_points[other.spare] for other in item.neighbours if other.spare is not None]
        if not points:
            return None
        # minimax point of the Manhattan metric, from the rotated coordinates
        u = [p[0] + p[1] for p in points]
        v = [p[0] - p[1] for p in points]
        mid_u, mid_v = (min(u) + max(u)) / 2, (min(v) + max(v)) / 2
        return ((mid_u + mid_v) / 2, (mid_u - mid_v) / 2)

    def options(item, count=48):
        points = [p for p in (centre(item), spare_points.get(item.spare)) if p is not None]
        chosen = set()
        for point in points:
            chosen.update(sorted(item.pool, key=lambda name: distance(spare_points[name], point))[:count])
        return sorted(name for name in chosen if name not in taken or taken[name] is item)

    for item in items:
        if item.spare is not None:
            taken[item.spare] = item
    pending = [item for item in items if item.spare is None]
    while pending:
        pending.sort(key=lambda item: (-sum(o.spare is not None for o in item.neighbours), -len(item.anchors)))
        item = pending.pop(0)
        free_names = [name for name in (options(item) or item.pool) if name not in taken]
        if not free_names:
            free_names = [name for name in item.pool if name not in taken]
        if not free_names:
            fail(f"no free spare of kind {'/'.join(sorted(item.masters))} left for {item.label}")
        best = min(free_names, key=lambda name: cost(item, spare_points[name]))
        item.spare = best
        taken[best] = item

    for _ in range(30):
        improved = False
        for item in items:
            current = cost(item, spare_points[item.spare])
            for name in options(item):
                trial = cost(item, spare_points[name])
                if trial < current:
                    del taken[item.spare]
                    item.spare, taken[name], current, improved = name, item, trial, True
        for first in items:
            for second in items:
                if second is first or second.pool is not first.pool:
                    continue
                before = tuple(map(sum, zip(cost(first, spare_points[first.spare]),
                                            cost(second, spare_points[second.spare]))))
                first.spare, second.spare = second.spare, first.spare
                after = tuple(map(sum, zip(cost(first, spare_points[first.spare]),
                                           cost(second, spare_points[second.spare]))))
                if after < before:
                    taken[first.spare], taken[second.spare], improved = first, second, True
                else:
                    first.spare, second.spare = second.spare, first.spare
        if not improved:
            break
    if any(max(lengths(item, spare_points[item.spare]), default=0.0) > reach for item in items):
        anneal(items, taken, reach, spare_points)
    for item in items:
        item.reach = max(lengths(item, spare_points[item.spare]), default=0.0)


def anneal(items, taken, reach, spare_points, rounds=60000, seed=1):
    """Simulated annealing of the spares' choice, where moves and swaps one at a time leave wires past reach.

    A wire's cost is its length past the reach, plus a thousandth of its
    length; a round moves one item to another free spare of its kind near
    where it stands, or swaps it with an item of the same kind. The seed is
    fixed, so that the stage repeats exactly; the best choice seen is kept.
    """
    rng = random.Random(seed)
    candidates = {}
    for item in items:
        point = spare_points[item.spare]
        candidates[id(item)] = sorted(item.pool, key=lambda name: (distance(spare_points[name], point), name))[:64]

    def item_cost(item):
        point = spare_points[item.spare]
        total = 0.0
        for anchor in item.anchors:
            length = min(distance(point, p) for p in anchor)
            total += max(0.0, length - reach) + 1e-3 * length
        for other in item.neighbours:
            if other is not item:
                length = distance(point, spare_points[other.spare])
                total += max(0.0, length - reach) + 1e-3 * length
        return total

    order = {id(item): number for number, item in enumerate(items)}

    def local(group):
        # an edge between two items of the group counts once from each end,
        # the same before and after, so differences stay exact; the sum runs
        # in the items' order, so that it rounds the same in every run
        return sum(item_cost(item) for item in sorted(group, key=lambda entry: order[id(entry)]))

    def total_cost():
        return local(items)

    current = total_cost()
    best, best_choice = current, [item.spare for item in items]
    temperature, cooling = 2.0, (0.005 / 2.0) ** (1.0 / rounds)
    for _ in range(rounds):
        item = items[rng.randrange(len(items))]
        name = rng.choice(candidates[id(item)])
        if name == item.spare:
            temperature *= cooling
            continue
        other = taken.get(name)
        if other is not None and other.pool is not item.pool:
            temperature *= cooling
            continue
        group = {item} | item.neighbours | ({other} | other.neighbours if other is not None else set())
        before = local(group)
        old = item.spare
        if other is None:
            item.spare = name
        else:
            item.spare, other.spare = name, old
        after = local(group)
        delta = after - before
        if delta <= 0 or rng.random() < math.exp(-delta / temperature):
            current += delta
            if other is None:
                del taken[old]
                taken[name] = item
            else:
                taken[name], taken[old] = item, other
            if current < best - 1e-9:
                best, best_choice = current, [entry.spare for entry in items]
        else:
            if other is None:
                item.spare = old
            else:
                item.spare, other.spare = old, name
        temperature *= cooling
    taken.clear()
    for item, name in zip(items, best_choice):
        item.spare = name
        taken[name] = item


def link(items, driver_of, targets, points_of):
    """Anchors (fixed pins) and neighbours (other spares) of every item, with the joining edges."""
    for item in items:
        item.anchors, item.neighbours, item.edges = [], set(), []
    for item in items:
        for pin, signal in item.inputs.items():
            if signal in driver_of:
                other = driver_of[signal]
                item.neighbours.add(other)
                other.neighbours.add(item)
                item.edges.append(("input", pin, other))
            else:
                item.anchors.append(points_of(int(signal[1:])))
                item.edges.append(("leaf", pin, item.anchors[-1]))
    for target in targets:
        if target["signal"] in driver_of:
            item = driver_of[target["signal"]]
            item.anchors.append([target["point"]])
            item.edges.append(("target", target, item.anchors[-1]))


def place_with_repeaters(items, driver_of, targets, free, buffer_masters, reach, spare_points, points_of):
    """Spares for the items; a wire past reach gets a spare buffer as a repeater, and the spares are placed again."""
    cache = {}

    def cached_points(net):
        if net not in cache:
            cache[net] = points_of(net)
        return cache[net]

    used_buffers = sum(1 for item in items if item.buffer)
    free_buffers = sum(1 for spare in free.values() if spare["master"] in buffer_masters)
    first = None
    # Repeaters that leave the longest wire as long as before, one after
    # another, mean that the spares near its ends are all taken.
    best, stalled = None, 0
    gates = len(items)
    for _ in range(4 * len(items) + 8):
        link(items, driver_of, targets, cached_points)
        assign_spares(items, free, reach, spare_points)
        worst = max(items, key=lambda item: item.reach)
        if first is None:
            first = (f"no free {free[worst.spare]['function']} spare within {reach:g} um of the pins that "
                     f"{worst.label} joins (best placement {worst.spare} at {worst.reach:.1f} um)")
        if best is None or worst.reach < best - 0.5:
            best, stalled = worst.reach, 0
        else:
            stalled += 1
        if stalled >= 8:
            fail(f"{first}; the patch takes {gates} spares, and {stalled} repeaters left the longest wire at "
                 f"{worst.reach:.1f} um ({worst.label}), since the spares within reach of its ends are taken")
        if worst.reach <= reach:
            # Moves after a repeater leaves can free another one.
            for _ in range(4):
                count = len(items)
                drop_repeaters(items, driver_of, targets, reach, spare_points, cached_points)
                assign_spares(items, free, reach, spare_points)
                if len(items) == count:
                    break
            return

        # the longest edge of the worst item
        point = spare_points[worst.spare]
        edges = []
        for edge in worst.edges:
            if edge[0] == "input":
                edges.append((distance(point, spare_points[edge[2].spare]), edge))
            else:
                edges.append((min(distance(point, p) for p in edge[2]), edge))
        for other in worst.neighbours:
            for edge in other.edges:
                if edge[0] == "input" and edge[2] is worst:
                    edges.append((distance(point, spare_points[other.spare]), ("output", edge[1], other)))
        length, edge = max(edges, key=lambda entry: entry[0])
        if not buffer_masters or used_buffers >= free_buffers:
            fail(f"{first}, and spare buffers as repeaters did not bring it within reach")
        base = getattr(worst, "base_label", worst.label)
        repeater = Item(f"repeater {len(items)} for {base}", buffer_masters, f"b{len(items)}")
        repeater.base_label = base
        repeater.buffer = True
        if edge[0] in ("input", "leaf"):
            repeater.inputs = {"A": worst.inputs[edge[1]]}
            worst.inputs[edge[1]] = repeater.output
        elif edge[0] == "output":
            reader, pin = edge[2], edge[1]
            repeater.inputs = {"A": reader.inputs[pin]}
            reader.inputs[pin] = repeater.output
        else:
            repeater.inputs = {"A": worst.output}
            edge[1]["signal"] = repeater.output
        repeater.repeater = True
        items.append(repeater)
        driver_of[repeater.output] = repeater
        used_buffers += 1
    fail(f"{first}, and spare buffers as repeaters did not bring it within reach")


def drop_repeaters(items, driver_of, targets, reach, spare_points, points_of):
    """Take out each repeater whose wires, joined again, stay within reach where the spares now stand."""
    for repeater in [item for item in items if getattr(item, "repeater", False)]:
        source = repeater.inputs["A"]
        readers = [(item, pin) for item in items for pin, signal in item.inputs.items()
                   if signal == repeater.output]
        ends = [target for target in targets if target["signal"] == repeater.output]
        for item, pin in readers:
            item.inputs[pin] = source
        for target in ends:
            target["signal"] = source
        kept = [item for item in items if item is not repeater]
        link(kept, driver_of, targets, points_of)
        touched = {item for item, _ in readers} | ({driver_of[source]} if source in driver_of else set())
        fits = all(max(spare_lengths(item, spare_points), default=0.0) <= reach for item in touched)
        if fits:
            items.remove(repeater)
            del driver_of[repeater.output]
        else:
            for item, pin in readers:
                item.inputs[pin] = repeater.output
            for target in ends:
                target["signal"] = repeater.output
    link(items, driver_of, targets, points_of)
    for item in items:
        item.reach = max(spare_lengths(item, spare_points), default=0.0)


def spare_lengths(item, spare_points):
    point = spare_points[item.spare]
    found = [min(distance(point, p) for p in anchor) for anchor in item.anchors]
    found += [distance(point, spare_points[other.spare]) for other in item.neighbours if other is not item]
    return found


# ============================================================================
# Edits and their check
# ============================================================================

def net_points(routed, geometry, net):
    points = []
    driver = routed.driver[net]
    pins = list(routed.loads[net])
    if driver is not None:
        if driver[0] == "port":
            pins.append(("PIN", driver[1]))
        elif driver[0] == "inst":
            pins.append((driver[1], driver[2]))
        elif driver[0] == "gate":
            out, cell, pin, inputs, name = routed.gates[driver[1]]
            pins.append((name, pin))
    for instance, pin in pins:
        if instance != "assign":
            points.append(geometry.pin(instance, pin))
    if routed.netlist.net_names[net] in routed.netlist.outputs:
        points.append(geometry.pin("PIN", routed.netlist.net_names[net]))
    return points


def driver_point(routed, geometry, net):
    driver = routed.driver[net]
    if driver is None or driver[0] == "const":
        return None
    if driver[0] == "port":
        return geometry.pin("PIN", driver[1])
    if driver[0] == "inst":
        return geometry.pin(driver[1], driver[2])
    out, cell, pin, inputs, name = routed.gates[driver[1]]
    return None if name == "assign" else geometry.pin(name, pin)


def def_net_name(routed, layout, net):
    names = routed.netlist.net_names
    keys = [(instance, pin) for instance, pin in routed.loads[net] if instance != "assign"]
    driver = routed.driver[net]
    if driver is not None and driver[0] == "port":
        keys.append(("PIN", driver[1]))
    elif driver is not None and driver[0] == "inst":
        keys.append((driver[1], driver[2]))
    elif driver is not None and driver[0] == "gate":
        keys.append((routed.gates[driver[1]][4], routed.gates[driver[1]][2]))
    if names[net] in routed.netlist.outputs:
        keys.append(("PIN", names[net]))
    for key in keys:
        if key in layout.net_of_pin:
            return layout.net_of_pin[key]
    fail(f"net {names[net]} of the routed netlist is not in the DEF")


def def_instance(layout, instance):
    if instance == "PIN":
        return "PIN"
    if instance not in layout.instance_names:
        fail(f"instance {instance} is not in the DEF")
    return layout.instance_names[instance]


def def_pin(layout, instance, pin):
    return layout.pin_token.get((instance, pin), pin)


def apply_edits(routed_netlist, routed, layout, edits):
    """A copy of the routed netlist with the edit list applied, read back from DEF names."""
    edited = Netlist(routed_netlist.path)
    edited.module = routed_netlist.module
    edited.net_names = list(routed_netlist.net_names)
    edited.net_index = dict(routed_netlist.net_index)
    edited.inputs = list(routed_netlist.inputs)
    edited.outputs = list(routed_netlist.outputs)
    edited.assigns = list(routed_netlist.assigns)
    by_name = {name: index for index, (name, cell, connections) in enumerate(routed_netlist.instances)}
    instances = list(routed_netlist.instances)
    created = set()
    def_to_verilog = {}

    def verilog_net(def_name):
        if def_name in created:
            return def_name
        if def_name not in def_to_verilog:
            pins = layout.net_pins.get(def_name)
            if not pins:
                fail(f"edit names net {def_name}, which the DEF does not have")
            instance, pin = sorted(pins, key=lambda key: key[0] == "PIN")[0]
            if instance == "PIN":
                def_to_verilog[def_name] = pin
            else:
                net = routed.instance_pins.get(instance, {}).get(pin)
                if net is None:
                    fail(f"pin {instance}/{pin} of DEF net {def_name} is not in the routed netlist")
                def_to_verilog[def_name] = routed_netlist.net_names[net]
        return def_to_verilog[def_name]

    def set_pin(instance, pin, net):
        if instance not in by_name:
            fail(f"edit names instance {instance}, which the routed netlist does not have")
        position = by_name[instance]
        name, cell_name, connections = instances[position]
        connections = dict(connections)
        base = re.fullmatch(r"(.+)\[(\d+)\]", pin)
        if base and base.group(1) in connections and pin not in connections:
            bits = list(connections[base.group(1)])
            members = routed.instance_cell[name].buses[base.group(1)]["_bits"]
            bits[members.index(pin)] = net if net is not None else f"$eco_open:{name}/{pin}"
            connections[base.group(1)] = bits
        elif net is None:
            connections.pop(pin, None)
        else:
            connections[pin] = [net]
        instances[position] = (name, cell_name, connections)

    for number, fields in enumerate(edits, 1):
        operation = fields[0]
        if operation == "net" and len(fields) == 2:
            created.add(fields[1])
        elif operation == "disconnect" and len(fields) == 3:
            instance, pin = unescape(fields[1]), unescape(fields[2])
            if instance == "PIN":
                fail(f"edit line {number} moves port {pin}, which the edit list never does")
            set_pin(instance, pin, None)
        elif operation == "connect" and len(fields) == 4:
            instance, pin = unescape(fields[1]), unescape(fields[2])
            net = verilog_net(fields[3])
            if instance == "PIN":
                fail(f"edit line {number} moves port {pin}, which the edit list never does")
            set_pin(instance, pin, net)
        else:
            fail(f"edit line {number} is malformed: {' '.join(fields)}")
    edited.instances = instances
    return edited


# ============================================================================
# Formal check of the changed endpoints
# ============================================================================

def cell_table(cell, pin):
    tables = cell.__dict__.setdefault("tables", {})
    if pin not in tables:
        names, function, tree = cell.functions[pin]
        tables[pin] = truth_table(function, len(names))
    return tables[pin]


def cone_blif(model, keys, inputs):
    """BLIF lines of the endpoints' functions, with free variables named through inputs."""
    lines, done = [], {}
    holds = model.holds

    def free(name):
        return inputs.setdefault(name, f"i{len(inputs)}")

    def node(net):
        if net in done:
            return done[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in done:
                stack.pop()
                continue
            driver = model.driver[current]
            label = f"n{current}"
            if driver[0] == "gate":
                out, cell, pin, ins, name = model.gates[driver[1]]
                missing = [n for n in ins if n not in done]
                if missing:
                    stack.extend(missing)
                    continue
                table = cell_table(cell, pin)
                lines.append(".names " + " ".join(done[n] for n in ins) + f" {label}")
                lines.extend(sop_rows(table, len(ins)) if ins else (["1"] if table & 1 else []))
            elif driver[0] == "port":
                if driver[1] in holds:
                    lines.extend([f".names {label}"] + (["1"] if holds[driver[1]] else []))
                else:
                    lines.extend([f".names {free('port:' + driver[1])} {label}", "1 1"])
            elif driver[0] == "const":
                lines.extend([f".names {label}"] + (["1"] if driver[1] else []))
            else:
                instance, pin = driver[1], driver[2]
                cell = model.instance_cell[instance]
                if cell.kind == "flop":
                    table = cell_table(cell, pin)
                    source = free("reg:" + model.state_name[instance])
                    lines.extend([f".names {source} {label}"] + list(sop_rows(table, 1)))
                elif cell.kind == "box":
                    lines.extend([f".names {free(f'box:{instance}/{pin}')} {label}", "1 1"])
                else:
                    lines.append(f".names {label}")
            done[current] = label
            stack.pop()
        return done[net]

    outputs = []
    for number, key in enumerate(keys):
        kind, name = key
        label = f"e{number}"
        if kind == "reg":
            instance = model.regs[name]
            cell = model.instance_cell[instance]
            pins = model.instance_pins[instance]
            sources = [node(pins[pin]) for pin in cell.next_names]
            table = truth_table(cell.next_function, len(sources))
            if cell.polarity:
                table ^= (1 << (1 << len(sources))) - 1
            lines.append(".names " + " ".join(sources) + f" {label}_d")
            lines.extend(sop_rows(table, len(sources)))
            enables = []
            for gate in model.clock_info[name][2]:
                gate_cell = model.instance_cell[gate]
                terms = [node(model.instance_pins[gate][pin]) for pin in gate_cell.gate_enable]
                lines.append(".names " + " ".join(terms) + f" {label}_g{len(enables)}")
                lines.extend(sop_rows((1 << (1 << len(terms))) - 2, len(terms)))
                enables.append(f"{label}_g{len(enables)}")
            state = free("reg:" + name)
            if enables:
                lines.append(".names " + " ".join(enables) + f" {label}_en")
                lines.extend(sop_rows(1 << ((1 << len(enables)) - 1), len(enables)))
                lines.extend([f".names {label}_en {label}_d {state} {label}", "11- 1", "0-1 1"])
            else:
                lines.extend([f".names {label}_d {label}", "1 1"])
        elif kind == "icg":
            gate_cell = model.instance_cell[name]
            terms = [node(model.instance_pins[name][pin]) for pin in gate_cell.gate_enable]
            lines.append(".names " + " ".join(terms) + f" {label}")
            lines.extend(sop_rows((1 << (1 << len(terms))) - 2, len(terms)))
        elif kind == "box":
            instance, pin = name.rsplit("/", 1)
            lines.extend([f".names {node(model.instance_pins[instance][pin])} {label}", "1 1"])
        elif kind == "net":
            net, inverted = name
            lines.extend([f".names {node(net)} {label}", "0 1" if inverted else "1 1"])
        elif kind == "const":
            lines.extend([f".names {label}"] + (["1"] if name else []))
        else:
            lines.extend([f".names {node(model.netlist.net_index[name])} {label}", "1 1"])
        outputs.append(label)
    return lines, outputs


def run_tool(command, folder, what):
    try:
        result = subprocess.run(command, cwd=folder, capture_output=True, text=True, timeout=900)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"formal check of {what} by {command[0]} did not run: {error}")
    return result.stdout + result.stderr


def prove(abc, folder, first, first_keys, second, second_keys, what):
    """Prove the first netlist's keys equal to the second's; a difference raises its counterexample."""
    inputs = {}
    first_lines, outputs = cone_blif(first, first_keys, inputs)
    second_lines, _ = cone_blif(second, second_keys, inputs)
    header = [".inputs " + " ".join(inputs.values()), ".outputs " + " ".join(outputs)]
    for name, lines in (("first.blif", first_lines), ("second.blif", second_lines)):
        with open(os.path.join(folder, name), "w") as handle:
            handle.write("\n".join([".model cone"] + header + lines + [".end"]) + "\n")
    verdict = run_tool([abc, "-c", "miter first.blif second.blif; &get -n; &cec -m"], folder, what)
    if "Networks are equivalent" in verdict:
        return len(inputs)
    if "NOT EQUIVALENT" not in verdict:
        fail(f"formal check of {what} by {abc} gave no verdict: {(verdict.strip().splitlines() or ['no output'])[-1]}")

    # &cec prints no usable counterexample, so the miter goes to SAT once more
    # for one.
    cex = os.path.join(folder, "cex.txt")
    if os.path.exists(cex):
        os.remove(cex)
    solved = run_tool([abc, "-c", "miter first.blif second.blif; dsat; write_cex -n cex.txt"], folder, what)
    if "SATISFIABLE" not in solved or "UNSATISFIABLE" in solved or not os.path.exists(cex):
        fail(f"formal check of {what}: {abc} found a difference but wrote no counterexample")
    names = {label: name for name, label in inputs.items()}
    pattern = {}
    with open(cex) as handle:
        for line in handle:
            match = re.fullmatch(r"(\S+)@0=([01])", line.strip())
            if match and match.group(1) in names:
                pattern[names[match.group(1)]] = int(match.group(2))
    if len(pattern) != len(inputs):
        fail(f"formal check of {what}: the counterexample of {abc} gives {len(pattern)} of {len(inputs)} inputs")
    raise Counterexample(pattern, what)


# ============================================================================
# Main
# ============================================================================

def load_cells(patterns):
    cells = {}
    for path in expand_paths(patterns, "--lib"):
        read_liberty(path, cells)
    for name, (function, inputs) in SYNTHETIC.items():
        cells[name] = synthetic_cell(name, function, inputs)
    return cells


def add_next_state(netlist, model, reg):
    """Synthetic gates giving a gated register's next state as enable ? D : state."""
    instance = model.regs[reg]
    cell = model.instance_cell[instance]
    pins = model.instance_pins[instance]
    names = model.netlist.net_names
    outputs = [pin for pin in cell.outputs if pin in pins]
    if not outputs:
        fail(f"register {reg} of the patched netlist has no connected output")
    state = names[pins[outputs[0]]]
    if output_polarity(cell, outputs[0]) == 0:
        netlist.instances.append((f"$eco_inv:{reg}", "$eco_inv", {"A": [state], "Y": [f"$eco_state:{reg}"]}))
        state = f"$eco_state:{reg}"
    enable = None
    for number, gate in enumerate(model.clock_info[reg][2]):
        gate_cell = model.instance_cell[gate]
        gate_pins = model.instance_pins[gate]
        term = names[gate_pins[gate_cell.gate_enable[0]]]
        for extra, pin in enumerate(gate_cell.gate_enable[1:]):
            joined = f"$eco_or{number}_{extra}:{reg}"
            netlist.instances.append((joined, "$eco_or", {"A": [term], "B": [names[gate_pins[pin]]], "Y": [joined]}))
            term = joined
        if enable is not None:
            joined = f"$eco_and{number}:{reg}"
            netlist.instances.append((joined, "$eco_and", {"A": [enable], "B": [term], "Y": [joined]}))
            term = joined
        enable = term
    output = f"$eco_next:{reg}"
    netlist.instances.append((output, "$eco_mux", {"S": [enable], "D": [names[pins[cell.data_pin]]],
                                                     "R": [state], "Y": [output]}))
    return output


def load(args, log):
    """Every input read once; the models of the routed and release netlists."""
    holds = {}
    for hold in args.hold:
        port, _, value = hold.partition("=")
        if value not in ("0", "1"):
            fail(f"--hold {hold} is not PORT=0 or PORT=1")
        holds[port] = int(value)
    cells = load_cells(args.lib)
    layout = read_def(args.def_file)
    geometry = Geometry(layout, read_lef(expand_paths(args.lef, "--lef")))
    spares = read_spares(args.spares)
    routed_netlist = read_verilog(args.routed, args.top)
    top = routed_netlist.module
    release_netlist = read_verilog(args.release, top)
    patched_netlist = read_verilog(args.patched, top)
    for port in holds:
        if port not in routed_netlist.inputs:
            fail(f"held port {port} is not an input of {top}")
    routed = Model(routed_netlist, cells, holds, "routed")
    release = Model(release_netlist, cells, holds, "release")
    log.append(f"Netlists: routed {len(routed.instance_cell)} cells, release {len(release.instance_cell)}, "
               f"patched {len(patched_netlist.instances)}; {len(spares)} spares listed")
    return {"holds": holds, "cells": cells, "layout": layout, "geometry": geometry, "spares": spares,
            "routed_netlist": routed_netlist, "patched_netlist": patched_netlist,
            "patched_instances": list(patched_netlist.instances), "routed": routed, "release": release}


def run(args, log):
    started = time.time()
    context = load(args, log)
    patterns = []
    for attempt in range(args.refine + 1):
        stimulus = Stimulus(args.words, args.seed, patterns)
        try:
            result = attempt_patch(args, context, stimulus, log)
        except Counterexample as counterexample:
            patterns.append(counterexample.pattern)
            log.append(f"Refinement {len(patterns)}: the formal check of {counterexample.where} gave a "
                       f"counterexample, which joins the patterns")
            continue
        result["seconds"] = time.time() - started
        result["patterns"] = len(patterns)
        return result
    fail(f"the formal checks still find differences after {args.refine} refinements")


def attempt_patch(args, context, stimulus, log):
    """One pass from simulation to a checked edit list."""
    holds, cells, layout, geometry, spares = (context[key] for key in
                                              ("holds", "cells", "layout", "geometry", "spares"))
    routed_netlist, patched_netlist = context["routed_netlist"], context["patched_netlist"]
    routed, release = context["routed"], context["release"]
    unchecked = tuple(args.unchecked)
    patched_netlist.instances = list(context["patched_instances"])
    patched = Model(patched_netlist, cells, holds, "patched")
    for model in (routed, release, patched):
        model.simulate(stimulus)

    # ---------------------------------------------------------------- release check
    spare_regs = {reg for reg, instance in routed.regs.items() if instance in spares}
    routed_points = {key: value for key, value in routed.endpoints(unchecked).items()
                     if not (key[0] == "reg" and key[1] in spare_regs)}
    release_points = release.endpoints(unchecked)
    for key in release_points:
        if key not in routed_points:
            fail(f"{describe(key)} of the release netlist is not in the routed netlist")
    for key in routed_points:
        if key not in release_points:
            fail(f"{describe(key)} of the routed netlist is not in the release netlist")
    differ = [key for key, value in release_points.items() if not np.array_equal(value, routed_points[key])]
    if differ:
        fail(f"the routed netlist differs from the release netlist at {len(differ)} endpoints, "
             f"first {describe(differ[0])}")
    if not any(line.startswith("Release check") for line in log):
        log.append(f"Release check: {len(release_points)} endpoints of the routed netlist equal the release "
                   f"netlist's in simulation")

    # ---------------------------------------------------------------- changes
    patched_points = patched.endpoints(unchecked)
    changed = [key for key, value in patched_points.items()
               if key in release_points and not np.array_equal(value, release_points[key])]
    new = [key for key in patched_points if key not in release_points]
    removed = [key for key in release_points if key not in patched_points]
    for key in new:
        if key[0] not in ("reg", "icg"):
            fail(f"{describe(key)} is new in the patched netlist, and no spare can provide it")
    new_regs = sorted(key[1] for key in new if key[0] == "reg")
    new_gates = sorted(key[1] for key in new if key[0] == "icg")

    free = free_spares(routed, spares, holds)
    spare_flops = {name: spare for name, spare in free.items() if routed.instance_cell[name].kind == "flop"}
    flop_polarities = {output_polarity(routed.instance_cell[name], pin)
                       for name in spare_flops for pin in routed.instance_cell[name].outputs}
    if len(flop_polarities) > 1:
        fail("spare flops differ in output polarity")

    # ---------------------------------------------------------------- targets
    targets, next_state = [], {}
    for key in sorted(changed):
        kind, name = key
        if kind == "reg":
            routed_root = routed.clock_info[name]
            patched_root = patched.clock_info[name]
            if routed_root[:2] != patched_root[:2]:
                fail(f"register {name} has another clock in the patched netlist")
            after = np.full(stimulus.words, ALL_ONES, dtype=np.uint64)
            for gate in routed_root[2]:
                after &= patched.gate_enable(gate) if gate in patched.icgs else routed.gate_enable(gate)
            enable = patched.reg_enable(name)
            if not np.array_equal(after, enable):
                if (enable & ~after).any():
                    fail(f"register {name} is gated off in the routed netlist where the patched netlist loads it")
                next_state[name] = None
    for reg in new_regs:
        root = patched.clock_info[reg]
        usable = {name for name, spare in spare_flops.items()
                  if routed.clock_info[name][:2] == root[:2] and not routed.clock_info[name][2]}
        if not usable:
            fail(f"no free spare flop on clock {root[0]} for new register {reg}")
        if root[2]:
            next_state[reg] = None
    if next_state:
        for reg in next_state:
            next_state[reg] = add_next_state(patched_netlist, patched, reg)
        patched = Model(patched_netlist, cells, holds, "patched")
        patched.simulate(stimulus)

    gated_only = []
    for key in sorted(changed):
        kind, name = key
        if kind == "reg":
            instance = routed.regs[name]
            pin = routed.instance_cell[instance].data_pin
            patched_instance = patched.regs[name]
            patched_cell = patched.instance_cell[patched_instance]
            net = patched.instance_pins[patched_instance][patched_cell.data_pin]
            if name in next_state:
                net = patched_netlist.net_index[next_state[name]]
            elif np.array_equal(patched.values[net], routed.values[routed.instance_pins[instance][pin]]):
                # only its clock gate's enable changed, which the gate's own edit mends
                gated_only.append(name)
                continue
        elif kind == "icg":
            instance = name
            pin = routed.instance_cell[name].gate_enable[0]
            net = patched.instance_pins[name][patched.instance_cell[name].gate_enable[0]]
        elif kind == "box":
            instance, pin = name.rsplit("/", 1)
            net = patched.instance_pins[instance][pin]
        else:
            instance, pin = "PIN", name
            net = patched_netlist.net_index[name]
        targets.append({"key": key, "instance": instance, "pin": pin, "net": net,
                        "point": geometry.pin(instance, pin)})
    register_targets = {}
    for reg in new_regs:
        instance = patched.regs[reg]
        cell = patched.instance_cell[instance]
        register_targets[reg] = patched_netlist.net_index.get(next_state.get(reg)) \
            if reg in next_state else patched.instance_pins[instance][cell.data_pin]

    log.append(f"Changes: {len(changed)} endpoints changed, {len(new_regs)} new registers, "
               f"{len(new_gates)} new clock gates, {len(removed)} endpoints gone")
    folder = tempfile.mkdtemp(prefix="work_", dir=args.out)
    if not targets and not new_regs:
        formal = "not run (--no-formal)"
        if not args.no_formal:
            keys = sorted(key for key in patched_points if key in release_points)
            count = prove(args.abc, folder, release, keys, patched, keys, "the unchanged design")
            formal = f"{len(keys)} endpoints of the release and patched netlists proved equal over {count} inputs"
        return {"edits": [], "changed": [], "new_regs": [], "removed": removed, "new_gates": new_gates,
                "leaves": {}, "gates": set(), "items": [], "direct": [], "nets": [], "checked": len(release_points),
                "formal": formal, "patched": patched, "routed": routed}

    # ---------------------------------------------------------------- extraction
    # A changed output keeps its port net, which the patch then drives; that
    # net's old value is not offered as an input, so that the port and the
    # old logic never end up on a net of the port's name.
    excluded = excluded_routed_nets(routed, spares)
    excluded.update(routed_netlist.net_index[t["pin"]] for t in targets if t["instance"] == "PIN")
    index = routed_signatures(routed, excluded)

    # resubstitution on the old nets
    resubs = {}
    if not args.no_resub:
        resubs = find_resubstitutions(patched, routed, index, targets, next_state, set(new_regs))

    # inputs of the old driver gates moved to other nets, where that takes
    # fewer gates than the resubstitution or the walk-back, a cone shared by
    # several endpoints counting once among them
    rewired = []
    if not args.no_rewire:
        cache = {}
        rewires = find_rewires(patched, routed, index, targets, next_state, set(new_regs), cache)
        share = {}
        for resub in resubs.values():
            for net in {net for net, _ in resub["terms"]} | ({resub["value"][0]} if resub["value"] else set()):
                share[net] = share.get(net, 0) + 1

        def resub_cost(resub):
            nets = [net for net, _ in resub["terms"]] + ([resub["value"][0]] if resub["value"] else [])
            joins = len(resub["terms"]) + (1 if resub["form"] == "mux" else 0)
            return joins + sum((cone_size(patched, index, [net], set(new_regs), cache) or 0) / share[net]
                               for net in nets)
        kept, kept_resubs = [], {}
        for number, target in enumerate(targets):
            rewire, resub = rewires.get(number), resubs.get(number)
            walked = cone_size(patched, index, [target["net"]], set(new_regs), cache)
            other = resub_cost(resub) if resub else walked
            if rewire is None or (other is not None and other <= rewire["cost"]):
                if resub:
                    kept_resubs[len(kept)] = resub
                kept.append(target)
                continue
            gate = rewire["gate"]
            for pin, net in rewire["moves"]:
                kept.append({"key": ("pin", f"{gate}/{pin}"), "instance": gate, "pin": pin, "net": net,
                             "point": geometry.pin(gate, pin), "rewire_of": target["key"]})
            rewired.append((target["key"], gate, rewire["moves"], rewire["cost"], other))
        targets[:] = kept
        resubs = kept_resubs
        if rewired:
            log.append(f"Rewiring: {len(rewired)} changed endpoints keep their old driver gate with "
                       f"{sum(len(moves) for _, _, moves, _, _ in rewired)} of its inputs moved")
    if not args.no_rewire and resubs:
        shared = share_resubstitutions(patched, routed, geometry, targets, resubs)
        if shared:
            log.append(f"Shared conditions: {len(shared)} resubstituted endpoints take their condition on an "
                       f"input of their old driver gate that they share, one gate among them")
    for number, target in enumerate(targets):
        resub = target["resub"] = resubs.get(number)
        target["roots"] = [net for net, _ in resub["terms"]] if resub else [target["net"]]
        target["output_key"] = target["net"]
        if resub:
            if resub["form"] == "mux":
                target["roots"].append(resub["value"][0])
            target["output_key"] = ("resub", resub["old"], resub["terms"], resub["form"], resub["inverted"],
                                    resub["value"])
    if resubs:
        log.append(f"Resubstitution: {len(resubs)} of {len(targets)} changed endpoints join their old net "
                   f"with a condition net")

    leaves, gates = extract(patched, index, [net for t in targets for net in t["roots"]]
                            + list(register_targets.values()), set(new_regs))
    anchor_of = {}
    for target in targets:
        for leaf in {leaf for root in target["roots"] for leaf in cone_leaves(patched, root, leaves)}:
            anchor_of.setdefault(leaf, []).append(target["point"])
    centre = None
    if targets:
        centre = (sum(t["point"][0] for t in targets) / len(targets),
                  sum(t["point"][1] for t in targets) / len(targets))
    chosen = {}
    for net, leaf in leaves.items():
        if leaf[0] != "routed":
            continue
        anchors = anchor_of.get(net) or ([centre] if centre else [])

        def score(candidate):
            routed_net, inverted = candidate
            if not anchors:
                return inverted
            points = net_points(routed, geometry, routed_net)
            return sum(min(distance(a, p) for p in points) for a in anchors) / len(anchors) + 2.0 * inverted
        chosen[net] = min(leaf[1][:64], key=score)

    if not args.no_formal and leaves:
        patched_keys, routed_keys = [], []
        for net, leaf in sorted(leaves.items()):
            if leaf[0] == "newreg":
                continue
            patched_keys.append(("net", (net, 0)))
            routed_keys.append(("net", chosen[net]) if leaf[0] == "routed" else ("const", leaf[1]))
        if patched_keys:
            prove(args.abc, folder, patched, patched_keys, routed, routed_keys, "the matched input nets")

    # ---------------------------------------------------------------- mapping
    points = [t["point"] for t in targets] or [spare["point"] for spare in spare_flops.values()]

    def near_counts(radius):
        """Free spare gates of each function within radius of the changed endpoints."""
        counts = {}
        for name, spare in free.items():
            cell = routed.instance_cell[name]
            if cell.kind == "comb" and len(cell.outputs) == 1 \
                    and min(distance(spare["point"], p) for p in points) <= radius:
                counts[spare["function"]] = counts.get(spare["function"], 0) + 1
        return counts
    # Masters of one function (INVx1 and INVx2, say) form one kind, named
    # by the spare list's function column.
    kinds, members = {}, {}
    for name in sorted(free):
        cell = routed.instance_cell[name]
        if cell.kind != "comb" or len(cell.outputs) != 1:
            continue
        kind = free[name]["function"]
        signature = (tuple(cell.inputs), cell.outputs[0], cell_table(cell, cell.outputs[0]),
                     tuple(cell.functions[cell.outputs[0]][0]))
        if kinds.setdefault(kind, (free[name]["master"], signature))[1] != signature:
            fail(f"spares of function {kind} differ in pins or logic ({kinds[kind][0]}, {free[name]['master']})")
        members.setdefault(kind, set()).add(free[name]["master"])
    if not near_counts(2 * args.reach):
        fail(f"no free spare gate within {2 * args.reach:g} um of the changed endpoints")
    new_reg_index = {reg: number for number, reg in enumerate(new_regs)}
    outputs, output_of = [], {}
    for key, net, resub in [(t["output_key"], t["net"], t["resub"]) for t in targets] + \
            [(net, net, None) for net in register_targets.values()]:
        if key not in output_of:
            output_of[key] = f"o{len(outputs)}"
            outputs.append((output_of[key], net, resub))
    flop_polarity = flop_polarities.pop() if flop_polarities else 0
    write_patch_blif(os.path.join(folder, "patch.blif"), patched, leaves, gates, chosen, outputs,
                     new_reg_index, flop_polarity)
    # A function that the mapping needs more of than are free within reach
    # costs more in the next round, by the ratio of the two, so that ABC
    # decomposes it into functions that are left. Any script's mapping that
    # fits is taken, the one with the fewest gates first. The counts are
    # first those within the reach of the endpoints, where the gates are to
    # stand, and then those within twice the reach: counts from the wider
    # circle alone let a mapping take a function of which the near clusters
    # hold too few, and its gates then land past the reach.
    fitting = None
    for radius in (args.reach, 2 * args.reach):
        available = near_counts(radius)
        if not available:
            continue
        weights, fewest = {}, None
        for attempt in range(12):
            library = write_genlib(os.path.join(folder, "spares.genlib"),
                                   {kind: kinds[kind][0] for kind in available}, cells, weights)
            tables = variant_tables({kind: kinds[kind][0] for kind in available}, cells)
            nearest = None
            for mapped_gates, aliases, constants in run_abc(args.abc, folder, "spares.genlib", "patch.blif"):
                used = {}
                for gate, pins in mapped_gates:
                    if gate in library:
                        used[library[gate][0]] = used.get(library[gate][0], 0) + 1
                overflow = sum(count - available[kind] for kind, count in used.items() if count > available[kind])
                balanced = rebalance(mapped_gates, library, tables, available)
                if balanced is not None:
                    if overflow:
                        log.append(f"Mapping: {overflow} gates of functions short within {radius:g} um rebuilt "
                                   f"on functions with spares left")
                    fitting = (balanced, aliases, constants)
                    break
                if nearest is None or overflow < nearest[0]:
                    nearest = (overflow, dict(used))
            if fitting:
                mapped_gates, aliases, constants = fitting
                log.append(f"Mapping: round {attempt + 1} fits the free spares within {radius:g} um")
                break
            if fewest is None or nearest[0] < fewest[0]:
                fewest = nearest
            for kind, count in nearest[1].items():
                if count > available[kind]:
                    weights[kind] = weights.get(kind, 1.0) * (1.0 + count / available[kind])
        if fitting:
            break
        log.append(f"Mapping: no round fits the free spares within {radius:g} um")
    if not fitting:
        needed = ", ".join(f"{count} {kind}" for kind, count in sorted(fewest[1].items()))
        found = ", ".join(f"{count} {kind}" for kind, count in sorted(available.items()))
        fail(f"the patch maps to {needed} spares, and within {2 * args.reach:g} um of the changed endpoints "
             f"only {found} are free")

    # ---------------------------------------------------------------- spares
    items, driver_of = [], {}
    for reg in new_regs:
        item = Item(f"new register {reg}", {free[name]["master"] for name in spare_flops}, f"q{new_reg_index[reg]}")
        item.register = reg
        item.allowed = {name for name in spare_flops
                        if routed.clock_info[name][:2] == patched.clock_info[reg][:2]
                        and not routed.clock_info[name][2]}
        items.append(item)
        driver_of[item.output] = item
    tie_masters = {}
    for name in free:
        cell = routed.instance_cell[name]
        if cell.kind == "comb" and len(cell.outputs) == 1:
            pin = cell.outputs[0]
            value = truth_table(cell.functions[pin][1], len(cell.functions[pin][0])) & 1
            tie_masters.setdefault(value, set()).add(free[name]["master"])
    for gate, pins in mapped_gates:
        if gate in ("ECO_ZERO", "ECO_ONE"):
            value = int(gate == "ECO_ONE")
            if value not in tie_masters:
                fail(f"the patch needs a constant {value} and no free spare gives it with its inputs tied")
            item = Item(f"constant {value}", tie_masters[value], pins["Y"])
            item.function = None
        else:
            kind, tied, used_pins, out_pin = library[gate]
            item = Item(f"{gate} driving {pins[out_pin]}", members[kind], pins[out_pin])
            item.tied = tied
            item.inputs = {pin: pins[pin] for pin in used_pins}
            item.out_pin = out_pin
        item.allowed = None
        items.append(item)
        driver_of[item.output] = item
    for value, signal in [(1, name) for name, value in constants.items() if value] + \
            [(0, name) for name, value in constants.items() if not value]:
        if value not in tie_masters:
            fail(f"the patch needs a constant {value} and no free spare gives it with its inputs tied")
        item = Item(f"constant {value}", tie_masters[value], signal)
        item.allowed = None
        items.append(item)
        driver_of[signal] = item

    def resolve(signal):
        seen = 0
        while signal in aliases and seen < 100:
            signal, seen = aliases[signal], seen + 1
        return signal

    for reg, net in register_targets.items():
        flop = driver_of[f"q{new_reg_index[reg]}"]
        flop.inputs = {"D": resolve(output_of[net])}
    for item in items:
        for pin, signal in item.inputs.items():
            item.inputs[pin] = resolve(signal)
            if not (item.inputs[pin] in driver_of or item.inputs[pin].startswith("r")):
                fail(f"mapped patch reads an unknown signal {signal}")

    # An output port keeps its net: the patch drives that net, and its old
    # driver and loads move to a net of their own. A port that would take an
    # existing net, or share a spare with another port, gets a buffer spare.
    buffer_masters = {free[name]["master"] for name in free
                      if routed.instance_cell[name].kind == "comb" and buffer_pin(routed.instance_cell[name])}
    direct, port_of = [], {}
    for target in targets:
        signal = resolve(output_of[target["output_key"]])
        port = target["pin"] if target["instance"] == "PIN" else None
        if port and (signal not in driver_of or signal in port_of):
            if not buffer_masters:
                fail(f"output {port} needs a buffer and no free spare can be one")
            item = Item(f"buffer driving output {port}", buffer_masters, f"b{len(items)}")
            item.inputs = {"A": signal}
            item.buffer = True
            items.append(item)
            driver_of[item.output] = item
            signal = item.output
        target["signal"] = signal
        if port:
            port_of[signal] = port
        if signal.startswith("r"):
            target["length"] = min(distance(target["point"], p)
                                   for p in net_points(routed, geometry, int(signal[1:])))
            direct.append(target)
        elif signal not in driver_of:
            fail(f"mapped patch drives {describe(target['key'])} from an unknown signal {signal}")

    spare_points = {name: spare["point"] for name, spare in free.items()}
    place_with_repeaters(items, driver_of, targets, free, buffer_masters, args.reach, spare_points,
                         lambda net: net_points(routed, geometry, net))
    port_of = {target["signal"]: target["pin"] for target in targets if target["instance"] == "PIN"}

    # ---------------------------------------------------------------- edit list
    taken_names = set(layout.net_pins) | set(routed_netlist.net_index)
    counter = [0]

    def new_net():
        while f"eco_net_{counter[0]}" in taken_names:
            counter[0] += 1
        counter[0] += 1
        return f"eco_net_{counter[0] - 1}"

    net_name = {}
    for item in items:
        if item.output in port_of:
            port = port_of[item.output]
            net_name[item.output] = def_net_name(routed, layout, routed_netlist.net_index[port])
        else:
            net_name[item.output] = new_net()

    def signal_net(signal):
        if signal in net_name:
            return net_name[signal]
        return def_net_name(routed, layout, int(signal[1:]))

    edits = [["net", name] for signal, name in net_name.items() if signal not in port_of]
    moved = []
    target_pins = {(t["instance"], t["pin"]) for t in targets}
    for target in targets:
        if target["instance"] != "PIN":
            continue
        port_net = def_net_name(routed, layout, routed_netlist.net_index[target["pin"]])
        others = [key for key in layout.net_pins[port_net] if key[0] != "PIN" and key not in target_pins]
        drivers = [key for key in others if key[0] in routed.instance_cell
                   and routed.instance_cell[key[0]].pins.get(key[1], {}).get("direction") == "output"]
        if others == drivers:
            for instance, pin in drivers:
                moved.append(["disconnect", def_instance(layout, instance), layout.pin_token[(instance, pin)]])
        elif others:
            old = new_net()
            edits.append(["net", old])
            for instance, pin in others:
                moved.append(["disconnect", def_instance(layout, instance), layout.pin_token[(instance, pin)]])
                moved.append(["connect", def_instance(layout, instance), layout.pin_token[(instance, pin)], old])
            target["old_net"] = old
    edits += moved
    for item in items:
        spare = item.spare
        cell = routed.instance_cell[spare]
        instance = def_instance(layout, spare)
        if cell.kind == "flop":
            item.inputs = {cell.data_pin: item.inputs["D"]}
        elif item.buffer:
            item.inputs = {buffer_pin(cell): item.inputs["A"]}
            item.tied = tuple(pin for pin in cell.inputs if pin != buffer_pin(cell))
        out_pin = cell.outputs[0]
        for pin, signal in sorted(item.inputs.items()):
            edits.append(["disconnect", instance, def_pin(layout, spare, pin)])
            edits.append(["connect", instance, def_pin(layout, spare, pin), signal_net(signal)])
        edits.append(["connect", instance, def_pin(layout, spare, out_pin), net_name[item.output]])
        item.out_pin = out_pin
    for target in targets:
        current = layout.net_of_pin.get((target["instance"], target["pin"]))
        routed_net = (routed.instance_pins[target["instance"]][target["pin"]] if target["instance"] != "PIN"
                      else routed_netlist.net_index[target["pin"]])
        if current != def_net_name(routed, layout, routed_net):
            fail(f"the DEF and the routed netlist disagree on the net of {target['instance']}/{target['pin']}")
        if target["instance"] == "PIN":
            continue
        instance = def_instance(layout, target["instance"])
        pin = def_pin(layout, target["instance"], target["pin"])
        edits.append(["disconnect", instance, pin])
        edits.append(["connect", instance, pin, signal_net(target["signal"])])

    # ---------------------------------------------------------------- check
    renames = {item.spare: item.register for item in items if hasattr(item, "register")}
    edited_netlist = apply_edits(routed_netlist, routed, layout, edits)
    edited = Model(edited_netlist, cells, holds, "patched routed", renames=renames)
    check_stimulus = Stimulus(args.words, args.seed + 1)
    edited.simulate(check_stimulus)
    patched.simulate(check_stimulus)
    edited_points = edited.endpoints(unchecked)
    patched_points = patched.endpoints(unchecked)
    keys = []
    for key, value in patched_points.items():
        if key[0] == "icg" and key[1] in new_gates:
            continue
        if key not in edited_points:
            fail(f"check: {describe(key)} of the patched netlist is missing after the edits")
        keys.append(key)
        differ = value ^ edited_points[key]
        if differ.any():
            word = int(np.flatnonzero(differ)[0])
            bit = (int(differ[word]) & -int(differ[word])).bit_length() - 1
            raise Counterexample(check_stimulus.pattern_at(word, bit), f"{describe(key)} in simulation")
    formal = "not run (--no-formal)"
    if not args.no_formal:
        count = prove(args.abc, folder, edited, keys, patched, keys, "the patched routed netlist")
        formal = f"{len(keys)} endpoints proved equal to the patched synthesized netlist's over {count} inputs"
    return {"edits": edits, "changed": changed, "gated_only": gated_only, "new_regs": new_regs, "removed": removed,
            "new_gates": new_gates, "leaves": leaves, "chosen": chosen, "gates": gates, "items": items,
            "direct": direct, "nets": [fields[1] for fields in edits if fields[0] == "net"],
            "checked": len(keys), "formal": formal, "patched": patched, "routed": routed, "targets": targets,
            "rewired": rewired,
            "layout": layout, "free": free, "signal_net": signal_net, "geometry": geometry}


def write_report(path, args, result, log):
    patched, routed = result["patched"], result["routed"]
    names = patched.netlist.net_names
    lines = [f"Spare-cell patch of {routed.netlist.module}", ""]
    lines += [f"Routed netlist    {args.routed}", f"Routed DEF        {args.def_file}",
              f"Release netlist   {args.release}", f"Patched netlist   {args.patched}",
              f"Spare list        {args.spares}", f"Reach             {args.reach:g} um (Manhattan)",
              f"Patterns          {64 * args.words} random, seed {args.seed}", ""]
    lines += log + [""]

    lines.append("Changed endpoints")
    for target in result.get("targets", []):
        lines.append(f"  {describe(target['key']):70s} pin {target['instance']}/{target['pin']}")
    gated_only = result.get("gated_only", [])
    if gated_only:
        lines.append(f"  {len(gated_only)} registers whose next state changes only through their clock gate, "
                     f"which its own edit mends (first {gated_only[0]})")
    for reg in result["new_regs"]:
        lines.append(f"  new register {reg}")
    for gate in result["new_gates"]:
        lines.append(f"  new clock gate {gate} (not built; its registers take the enable in their data)")
    for key in result["removed"]:
        lines.append(f"  {describe(key)} is gone from the patched netlist and is left in place")
    lines.append("")

    signal_net = result.get("signal_net")
    resubstituted = [target for target in result.get("targets", []) if target.get("resub")]
    if resubstituted:
        lines.append("Resubstituted endpoints (o = old routed net, s = condition net of the patched netlist)")
        for target in resubstituted:
            resub = target["resub"]
            lines.append(f"  {describe(target['key'])}")
            condition = " & ".join(("!" if inverted else "") + names[net] for net, inverted in resub["terms"])
            form = RESUB_FORMS[(resub["form"], resub["inverted"])]
            value = ""
            if resub["form"] == "mux":
                value = f", v {'!' if resub['value'][1] else ''}{names[resub['value'][0]]}"
            lines.append(f"      new = {form:9s} o {signal_net('r%d' % resub['old'])}, s {condition}{value}, "
                         f"{resub['size']} gates against {resub['fallback']} walked back")
        lines.append("")

    rewired = result.get("rewired", [])
    if rewired:
        lines.append("Rewired endpoints (the old driver gate stays, with inputs moved to nets of the patch)")
        for key, gate, moves, cost, walked in rewired:
            lines.append(f"  {describe(key)}")
            moved = ", ".join(f"{pin} to {names[net]}" for pin, net in moves)
            other = f"{walked:.1f}" if walked is not None else "no"
            lines.append(f"      {gate}: {moved}; {cost:.1f} gates, shared, against {other} otherwise")
        lines.append("")

    lines.append("Matched input nets (patched net = routed net)")
    for net, leaf in sorted(result["leaves"].items(), key=lambda entry: names[entry[0]]):
        if leaf[0] == "routed":
            routed_net, inverted = result["chosen"][net]
            lines.append(f"  {names[net]:40s} {'!' if inverted else ' '}{signal_net(f'r{routed_net}')}")
        elif leaf[0] == "const":
            lines.append(f"  {names[net]:40s}  constant {leaf[1]}")
        else:
            lines.append(f"  {names[net]:40s}  output of new register {leaf[1]}")
    lines.append("")

    lines.append("Patch gates of the patched netlist")
    for gate in sorted(result["gates"], key=lambda g: patched.gates[g][4]):
        out, cell, pin, inputs, name = patched.gates[gate]
        lines.append(f"  {name:40s} {cell.name:28s} {pin} -> {names[out]}")
    lines.append("")

    lines.append("Spares used (distance is to the farthest pin that the spare joins)")
    free = result.get("free", {})
    for item in sorted(result["items"], key=lambda item: item.spare):
        spare = free[item.spare]
        tied = f" ({', '.join(item.tied)} left tied)" if item.tied else ""
        lines.append(f"  {item.spare:28s} {spare['function']:8s} cluster {spare['cluster']:4s} "
                     f"{item.reach:6.1f} um  {item.label}{tied}")
    for target in result["direct"]:
        lines.append(f"  no spare: {target['instance']}/{target['pin']} moves to {signal_net(target['signal'])}, "
                     f"{target['length']:.1f} um from its nearest pin")
    lines.append("")
    lines.append("Routed nets tapped by spares (distance from the spare to the net's driver and nearest pin)")
    geometry, routed_model = result.get("geometry"), result["routed"]
    taps = []
    for item in result["items"]:
        for pin, signal in sorted(item.inputs.items()):
            if signal.startswith("r"):
                net = int(signal[1:])
                point = free[item.spare]["point"]
                pins = net_points(routed_model, geometry, net)
                source = driver_point(routed_model, geometry, net)
                taps.append((signal_net(signal), item.spare, pin,
                             distance(point, source) if source else float("nan"),
                             min(distance(point, p) for p in pins)))
    for name, spare, pin, to_driver, to_pin in sorted(taps, key=lambda tap: -tap[3]):
        lines.append(f"  {name:32s} {spare + '/' + pin:32s} {to_driver:6.1f} um {to_pin:6.1f} um")
    if not taps:
        lines.append("  none")
    lines.append("")
    lines.append("New nets")
    lines += [f"  {name}" for name in result["nets"]] or ["  none"]
    lines.append("")

    kinds = {}
    for item in result["items"]:
        function = free[item.spare]["function"]
        kinds[function] = kinds.get(function, 0) + 1
    lines.append("Counts")
    lines.append(f"  changed endpoints      {len(result['changed'])}")
    lines.append(f"  endpoints edited       {len(result.get('targets', []))}")
    lines.append(f"  new registers          {len(result['new_regs'])}")
    lines.append(f"  patch gates            {len(result['gates'])}")
    lines.append(f"  matched input nets     {len(result['leaves'])}")
    lines.append(f"  spares used            {len(result['items'])}"
                 + (f" ({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))})" if kinds else ""))
    lines.append(f"  new nets               {len(result['nets'])}")
    lines.append(f"  edit lines             {len(result['edits'])}")
    lines.append("")
    lines.append("Check")
    lines.append(f"  simulation: {result['checked']} endpoints of the patched routed netlist equal the patched "
                 f"synthesized netlist's over {64 * args.words} new patterns")
    lines.append(f"  formal: {result['formal']}")
    lines.append(f"  counterexamples added to the random patterns: {result.get('patterns', 0)}")
    lines.append(f"  run time {result['seconds']:.0f} s")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(prog="eco_patch.py", description=__doc__.split("\n\n")[0],
                                     usage=__doc__.split("usage: ")[1].split("\n\n")[0],
                                     formatter_class=argparse.RawDescriptionHelpFormatter,
                                     epilog="\n\n".join(__doc__.split("\n\n")[2:]))
    parser.add_argument("--routed", required=True, help="routed netlist (final.v)")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF (final.def)")
    parser.add_argument("--release", required=True, help="release synthesized netlist (synth.v)")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--spares", required=True, help="spare list (spares.tsv)")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file or pattern")
    parser.add_argument("--lef", action="append", required=True, help="LEF file or pattern")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--reach", type=float, default=25.0, help="reach in um, Manhattan (25)")
    parser.add_argument("--hold", action="append", default=None, help="input held in functional mode (scan_en=0)")
    parser.add_argument("--unchecked", action="append", default=[], help="output ports left out of the comparison")
    parser.add_argument("--top", help="top module (the routed netlist's only module)")
    parser.add_argument("--words", type=int, default=64, help="64-bit words of random patterns (64)")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random patterns (1)")
    parser.add_argument("--abc", default="yosys-abc", help="ABC executable (yosys-abc)")
    parser.add_argument("--refine", type=int, default=12, help="counterexamples taken before giving up (12)")
    parser.add_argument("--no-formal", action="store_true", help="skip the formal checks")
    parser.add_argument("--no-resub", action="store_true", help="walk every changed cone back, no resubstitution")
    parser.add_argument("--no-rewire", action="store_true", help="move no input of an old driver gate")
    args = parser.parse_args()
    if args.hold is None:
        args.hold = ["scan_en=0"]
    os.makedirs(args.out, exist_ok=True)
    edits_path = os.path.join(args.out, "edits.tsv")
    if os.path.exists(edits_path):
        os.remove(edits_path)
    log = []
    try:
        result = run(args, log)
    except EcoError as error:
        print(f"eco_patch: error: {error}", file=sys.stderr)
        return 1
    except Exception as error:
        with open(os.path.join(args.out, "traceback.txt"), "w") as handle:
            traceback.print_exc(file=handle)
        print(f"eco_patch: error: internal fault {type(error).__name__}: {error} "
              f"(traceback in {args.out}/traceback.txt)", file=sys.stderr)
        return 1
    with open(edits_path, "w") as handle:
        handle.write("".join("\t".join(fields) + "\n" for fields in result["edits"]))
    write_report(os.path.join(args.out, "report.txt"), args, result, log)
    print(f"eco_patch: {len(result['changed'])} changed endpoints, {len(result['new_regs'])} new registers, "
          f"{len(result['items'])} spares, {len(result['edits'])} edits in {edits_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
