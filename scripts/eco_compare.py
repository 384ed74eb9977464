#!/usr/bin/env python3
# ============================================================================
# eco_compare.py : layer changes between two DEF files of a level
# ============================================================================
"""Usage: eco_compare.py START.def RESULT.def --lef TECH.lef [--report FILE]

A via counts on each of its layers. Sections other than the nets are
compared as text. Exit code 1 on a file that can't be read whole.
"""

import argparse
import collections
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


# ---------------------------------------------------------------- reading
def read_sections(path):
    """Header text, sections by name (lines), in file order."""
    sections = collections.OrderedDict()
    header = []
    current = None
    with open(path) as stream:
        for line in stream:
            word = line.split(None, 1)[0] if line.strip() else ""
            if current is None:
                if word in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS", "VIAS",
                            "REGIONS", "GROUPS", "BLOCKAGES", "NONDEFAULTRULES",
                            "FILLS", "PINPROPERTIES", "PROPERTYDEFINITIONS", "SCANCHAINS"):
                    current = word
                    sections[current] = [line]
                elif word == "END" and line.split()[1:2] == ["DESIGN"]:
                    header.append(line)
                else:
                    header.append(line)
            else:
                sections[current].append(line)
                if word == "END" and line.split()[1:2] == [current]:
                    current = None
    if current is not None:
        raise ValueError(f"{path}: section {current} has no END")
    if not header or header[-1].split()[:2] != ["END", "DESIGN"]:
        raise ValueError(f"{path}: no END DESIGN")
    return header, sections


def statements(lines):
    """Statements of a section body, keyed by their first name."""
    found = collections.OrderedDict()
    text = []
    for line in lines[1:-1]:
        text.append(line)
        if line.rstrip().endswith(";"):
            statement = "".join(text)
            text = []
            words = statement.split()
            if words[0] != "-":
                raise ValueError(f"unparsed statement: {statement[:80]}")
            if words[1] in found:
                raise ValueError(f"duplicate name {words[1]}")
            found[words[1]] = statement
    if text:
        raise ValueError("statement without its semicolon at the end of a section")
    return found


# ---------------------------------------------------------------- vias
def lef_vias(path):
    """Layers of each fixed via of the technology LEF."""
    vias = {}
    name = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "VIA" and len(words) >= 2:
                name = words[1]
                vias[name] = []
            elif name and words[0] == "LAYER":
                vias[name].append(words[1].rstrip(";"))
            elif name and words[0] == "END" and words[1:2] == [name]:
                name = None
    return vias


def def_vias(sections):
    vias = {}
    for name, statement in statements(sections.get("VIAS", ["", ""])).items():
        layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", statement)
        if layers:
            vias[name] = list(layers.groups())
        else:
            vias[name] = sorted(set(re.findall(r"\+\s*(?:RECT|POLYGON)\s+(\S+)", statement)))
        if not vias[name]:
            raise ValueError(f"via {name} has no layers")
    return vias


# ---------------------------------------------------------------- wiring
def wiring(statement, vias, special):
    """Shapes of a net's routing, as (layer, shape) pairs."""
    shapes = []
    if special:
        statement = re.sub(r"\+\s*SHAPE\s+\S+", " ", statement)
    parts = re.split(r"(?:\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD|SHIELD\s+\S+)|\bNEW)\s+", statement)
    for part in parts[1:]:
        part = re.split(r"\s\+\s", part)[0].rstrip().rstrip(";")
        tokens = re.findall(r"\([^)]*\)|\S+", part)
        layer = tokens.pop(0)
        width = None
        if special:
            width = tokens.pop(0)
        mask = None
        last = None
        while tokens:
            token = tokens.pop(0)
            if token.startswith("("):
                values = token.strip("()").split()
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                ext = values[2] if len(values) > 2 else "-"
                point = (x, y, ext)
                if last is not None:
                    shapes.append((layer, ("wire", width, mask, last, point)))
                last = point
                mask = None
            elif token in ("MASK",):
                mask = tokens.pop(0)
            elif token in ("TAPER",):
                continue
            elif token in ("TAPERRULE", "STYLE", "SHAPE"):
                tokens.pop(0)
            elif token == "RECT":
                box = tokens.pop(0).strip("()").split()
                shapes.append((layer, ("rect", mask, last[0], last[1], tuple(box))))
                mask = None
            elif token == "VIRTUAL":
                values = tokens.pop(0).strip("()").split()
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                last = (x, y, "-")
            elif token in vias:
                if last is None:
                    raise ValueError(f"via {token} without a point")
                if tokens[:1] == ["DO"]:
                    token = " ".join([token] + tokens[:7])
                    del tokens[:7]
                for via_layer in vias[token.split()[0]]:
                    shapes.append((via_layer, ("via", token, mask, last[0], last[1])))
                mask = None
                metals = [name for name in vias[token.split()[0]] if name != layer and name.startswith("M")]
                if layer in vias[token.split()[0]] and len(metals) == 1:
                    layer = metals[0]
            else:
                raise ValueError(f"unparsed routing token {token!r} in {statement[:80]}")
    return shapes


def layer_shapes(statement, vias, special=False):
    layers = collections.defaultdict(collections.Counter)
    for layer, shape in wiring(statement, vias, special):
        layers[layer][shape] += 1
    return layers


def pins_of(statement):
    head = re.split(r"\+\s", statement, maxsplit=1)[0]
    return sorted(POINT.findall(head))


# ---------------------------------------------------------------- compare
def main():
    parser = argparse.ArgumentParser(description="Layer changes between two DEF files")
    parser.add_argument("start")
    parser.add_argument("result")
    parser.add_argument("--lef", required=True, help="technology LEF with the fixed vias")
    parser.add_argument("--report", help="file for the figures; default standard output")
    args = parser.parse_args()

    try:
        start_header, start = read_sections(args.start)
        result_header, result = read_sections(args.result)
        vias = lef_vias(args.lef)
        vias.update(def_vias(start))
        vias.update(def_vias(result))
        start_nets = statements(start["NETS"])
        result_nets = statements(result["NETS"])
        start_special = statements(start["SPECIALNETS"])
        result_special = statements(result["SPECIALNETS"])
        start_cells = statements(start["COMPONENTS"])
        result_cells = statements(result["COMPONENTS"])
    except (KeyError, ValueError, IndexError) as error:
        print(f"eco_compare: {error}", file=sys.stderr)
        return 1

    lines = []

    # Components by name: master, place and orientation
    def placement(statement):
        words = statement.split()
        found = re.search(r"\+\s*(PLACED|FIXED|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", statement)
        return words[2], found.groups() if found else None

    cells_new = sorted(set(result_cells) - set(start_cells))
    cells_gone = sorted(set(start_cells) - set(result_cells))
    resized = moved = 0
    for name in set(start_cells) & set(result_cells):
        start_master, start_place = placement(start_cells[name])
        result_master, result_place = placement(result_cells[name])
        resized += start_master != result_master
        moved += start_place != result_place
    lines += [f"cells_added     {len(cells_new)}", f"cells_removed   {len(cells_gone)}",
              f"cells_resized   {resized}", f"cells_moved     {moved}"]

    # Sections other than the nets, as text
    differing = []
    if start_header[1:] != result_header[1:]:
        differing.append("HEADER")
    for name in sorted(set(start) | set(result)):
        if name in ("NETS", "COMPONENTS", "SPECIALNETS"):
            continue
        if name == "GROUPS":
            same = sorted(" ".join(start.get(name, [])).split()) == sorted(" ".join(result.get(name, [])).split())
        else:
            same = start.get(name) == result.get(name)
        if not same:
            differing.append(name)
    if start_cells != result_cells:
        differing.append("COMPONENTS")
    lines.append(f"sections_changed {' '.join(differing) if differing else '-'}")

    # Shapes of every net by layer
    changed_layers = collections.Counter()
    added = collections.Counter()
    removed = collections.Counter()
    changed_nets = []
    rerouted = 0
    try:
        for special, before, after in ((False, start_nets, result_nets), (True, start_special, result_special)):
            for name in sorted(set(before) | set(after)):
                if before.get(name) == after.get(name):
                    continue
                old = layer_shapes(before.get(name, "- x ;"), vias, special)
                new = layer_shapes(after.get(name, "- x ;"), vias, special)
                layers = sorted(layer for layer in set(old) | set(new) if old.get(layer) != new.get(layer))
                for layer in layers:
                    added[layer] += sum((new.get(layer, collections.Counter()) - old.get(layer, collections.Counter())).values())
                    removed[layer] += sum((old.get(layer, collections.Counter()) - new.get(layer, collections.Counter())).values())
                pins_changed = pins_of(before.get(name, "- x ;")) != pins_of(after.get(name, "- x ;"))
                if layers:
                    rerouted += not special
                    changed_layers.update(layers)
                changed_nets.append((name, "special" if special else "signal",
                                     "pins" if pins_changed else "-", " ".join(layers) or "-"))
    except (ValueError, IndexError) as error:
        print(f"eco_compare: {error}", file=sys.stderr)
        return 1

    order = {layer: index for index, layer in enumerate(
        ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"])}
    layers = sorted(changed_layers, key=lambda layer: order.get(layer, 99))
    lines.append(f"nets_changed    {len(changed_nets)}")
    lines.append(f"nets_rerouted   {rerouted}")
    lines.append(f"layers_changed  {' '.join(layers) if layers else '-'}")
    for layer in layers:
        lines.append(f"layer {layer:<4} nets {changed_layers[layer]:>5}  shapes added {added[layer]:>5}  removed {removed[layer]:>5}")
    for name, kind, pins, net_layers in changed_nets:
        lines.append(f"net {name} {kind} {pins} {net_layers}")

    text = "\n".join(lines) + "\n"
    if args.report:
        with open(args.report, "w") as stream:
            stream.write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
