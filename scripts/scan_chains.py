#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : scan chains traced through a netlist
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bdhoBDHO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=]")

SCAN_FLOP  = re.compile(r"^SDFH")
BUFFER     = re.compile(r"^(BUF|HB)")
INVERTER   = re.compile(r"^INV")
CLOCK_GATE = re.compile(r"^ICG")
SCAN_GATE  = re.compile(r"^AND2")
SPARE      = re.compile(r"^\\?spare_c\d+_")


class TraceError(Exception):
    pass


# ---------------------------------------------------------------- parsing

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def module_body(text, name):
    match = re.search(r"\bmodule\s+" + re.escape(name) + r"\b(.*?)\bendmodule\b", text, flags=re.S)
    if not match:
        raise TraceError(f"module {name} not found")
    return match.group(1)


class Netlist:

    def __init__(self, text, name):
        self.widths    = {}
        self.inputs    = set()
        self.outputs   = set()
        self.cells     = {}
        self.blocks    = {}
        self.parent    = {}
        body = module_body(strip_comments(text), name)
        statements = body.split(";")
        # The header's port list comes first and carries no direction
        for statement in statements[1:]:
            left_over = TOKEN.sub(" ", statement).strip()
            if left_over:
                raise TraceError(f"text not understood: {left_over[:40]}")
            tokens = TOKEN.findall(statement)
            if tokens:
                self.statement(tokens)

    # Aliases from assign statements, joined by union-find
    def root(self, net):
        while self.parent.get(net, net) != net:
            self.parent[net] = self.parent.get(self.parent[net], self.parent[net])
            net = self.parent[net]
        return net

    def join(self, first, second):
        first, second = self.root(first), self.root(second)
        if first != second:
            self.parent[first] = second

    def statement(self, tokens):
        keyword = tokens[0]
        if keyword in ("input", "output", "inout", "wire"):
            self.declaration(tokens)
        elif keyword == "assign":
            split = tokens.index("=")
            left  = self.expand(tokens[1:split])
            right = self.expand(tokens[split + 1:])
            if len(left) != len(right):
                raise TraceError(f"assign of {len(right)} bits to {len(left)}: {' '.join(tokens)}")
            for target, source in zip(left, right):
                if source is not None:
                    self.join(target, source)
        elif len(tokens) >= 3 and tokens[2] == "(":
            self.instance(tokens)
        else:
            raise TraceError(f"statement not understood: {' '.join(tokens[:8])}")

    def declaration(self, tokens):
        width = 1
        names = tokens[1:]
        if names and names[0] == "[":
            close = names.index("]")
            msb, lsb = int(names[1]), int(names[3])
            if lsb != 0:
                raise TraceError(f"bus with lsb {lsb}: {' '.join(tokens)}")
            width = msb + 1
            names = names[close + 1:]
        for name in names:
            if name == ",":
                continue
            self.widths[name] = width
            if tokens[0] == "input":
                self.inputs.add(name)
            elif tokens[0] == "output":
                self.outputs.add(name)

    # Bits of an expression, most significant first; None for a constant
    def expand(self, tokens):
        if not tokens:
            return []
        if tokens[0] == "{":
            bits = []
            depth = 0
            part = []
            for token in tokens[1:-1]:
                if token == "{":
                    depth += 1
                elif token == "}":
                    depth -= 1
                if token == "," and depth == 0:
                    bits += self.expand(part)
                    part = []
                else:
                    part.append(token)
            return bits + self.expand(part)
        if "'" in tokens[0]:
            size = int(tokens[0].split("'")[0])
            return [None] * size
        name = tokens[0]
        if len(tokens) == 4 and tokens[1] == "[":
            return [f"{name}[{tokens[2]}]"]
        if len(tokens) == 6 and tokens[1] == "[" and tokens[3] == ":":
            msb, lsb = int(tokens[2]), int(tokens[4])
            return [f"{name}[{bit}]" for bit in range(msb, lsb - 1, -1)]
        if len(tokens) != 1:
            raise TraceError(f"expression not understood: {' '.join(tokens)}")
        width = self.widths.get(name, 1)
        if width == 1:
            return [name]
        return [f"{name}[{bit}]" for bit in range(width - 1, -1, -1)]

    def instance(self, tokens):
        master, name = tokens[0], tokens[1]
        pins = {}
        position = 3
        while position < len(tokens) and tokens[position] == ".":
            pin = tokens[position + 1]
            if tokens[position + 2] != "(":
                raise TraceError(f"pin {pin} of {name} not understood")
            depth = 1
            end = position + 3
            while depth:
                if tokens[end] == "(":
                    depth += 1
                elif tokens[end] == ")":
                    depth -= 1
                end += 1
            pins[pin] = self.expand(tokens[position + 3:end - 1])
            position = end
            if position < len(tokens) and tokens[position] == ",":
                position += 1
        scalar = all(len(bits) <= 1 for bits in pins.values())
        if scalar and re.search(r"_ASAP7_", master):
            self.cells[name] = (master, {pin: (bits[0] if bits else None) for pin, bits in pins.items()})
        else:
            self.blocks[name] = (master, pins)


# ---------------------------------------------------------------- graph

class Graph:

    def __init__(self, netlist, block_chains):
        self.netlist = netlist
        self.sinks   = defaultdict(list)
        self.drivers = {}
        self.flops   = set()
        self.gates   = set()
        self.spares  = set()
        for name, (master, pins) in netlist.cells.items():
            # Spare flops sit on no chain until a metal change uses them
            if SCAN_FLOP.match(master) and SPARE.match(name):
                self.spares.add(name)
            elif SCAN_FLOP.match(master):
                self.flops.add(name)
                if pins.get("SI") is not None:
                    self.sinks[netlist.root(pins["SI"])].append(("flop", name))
                if pins.get("QN") is not None:
                    self.drivers[netlist.root(pins["QN"])] = ("flop", name)
            elif CLOCK_GATE.match(master):
                self.gates.add(name)
            elif BUFFER.match(master) or INVERTER.match(master):
                source, target = pins.get("A"), pins.get("Y")
                if source is None or target is None:
                    continue
                kind = "inverter" if INVERTER.match(master) else "buffer"
                self.sinks[netlist.root(source)].append((kind, name))
                self.drivers[netlist.root(target)] = (kind, name)
            elif SCAN_GATE.match(master) and name.startswith("scan_gate_"):
                # The scan_en gates at the chain ends pass the chain on A
                # and count as buffers, since scan_en is high in shift.
                source, target = pins.get("A"), pins.get("Y")
                if source is not None and target is not None:
                    self.sinks[netlist.root(source)].append(("buffer", name))

        # Scan ports of hardened blocks continue through the block's own chain
        self.block_out = {}
        for name, (master, pins) in netlist.blocks.items():
            if master not in block_chains:
                continue
            chains = block_chains[master]
            scan_in  = list(reversed(pins.get("scan_in", [])))
            scan_out = list(reversed(pins.get("scan_out", [])))
            if len(scan_in) != len(chains) or len(scan_out) != len(chains):
                raise TraceError(f"{name} has {len(scan_in)} scan inputs and {len(scan_out)} scan outputs "
                                 f"for {len(chains)} chains of {master}")
            for chain, net in enumerate(scan_in):
                if net is not None:
                    self.sinks[netlist.root(net)].append(("block", (name, chain)))
            for chain, net in enumerate(scan_out):
                self.block_out[(name, chain)] = net

        self.out_ports = {}
        for port in netlist.outputs:
            for bit in netlist.expand([port]):
                self.out_ports.setdefault(netlist.root(bit), []).append(bit)

    # Next scan element from a net, through buffers and inverters, with the
    # counts of both on the way
    def next_hop(self, net):
        found = []
        path = {net: (0, 0)}
        queue = [net]
        while queue:
            current = queue.pop()
            for port in self.out_ports.get(current, []):
                if port.startswith("scan_out["):
                    found.append((("port", port), path[current]))
            for kind, name in self.sinks.get(current, []):
                if kind in ("flop", "block"):
                    found.append(((kind, name), path[current]))
                    continue
                target = self.netlist.root(self.netlist.cells[name][1]["Y"])
                if target not in path:
                    buffers, inverters = path[current]
                    path[target] = (buffers + (kind == "buffer"), inverters + (kind == "inverter"))
                    queue.append(target)
        return found

    def output_net(self, element):
        kind, name = element
        if kind == "flop":
            net = self.netlist.cells[name][1].get("QN")
        else:
            net = self.block_out[name]
        if net is None:
            raise TraceError(f"{name} has no scan output net")
        return self.netlist.root(net)

    def scan_enable_ok(self, name, enable):
        net = self.netlist.cells[name][1].get("SE")
        inversions = 0
        for _ in range(64):
            if net is None:
                return False
            net = self.netlist.root(net)
            if net == self.netlist.root(enable):
                return inversions % 2 == 0
            driver = self.drivers.get(net)
            if driver is None or driver[0] == "flop":
                return False
            inversions += driver[0] == "inverter"
            net = self.netlist.cells[driver[1]][1].get("A")
        return False


# ---------------------------------------------------------------- chains

def trace(graph, chain, block_chains, netlist):
    start = f"scan_in[{chain}]"
    goal  = f"scan_out[{chain}]"
    net = netlist.root(start)
    length = 0
    inversions = 0
    buffers = 0
    inverters = 0
    flops = []
    blocks = []
    seen = set()
    while True:
        found = graph.next_hop(net)
        if not found:
            raise TraceError(f"chain {chain} ends after {length} flops at net {net}, reaching no scan input or output")
        if len(found) > 1:
            names = ", ".join(str(element[1]) for element, _ in found[:4])
            raise TraceError(f"chain {chain} forks after {length} flops at net {net}: {names}")
        element, (hop_buffers, hop_inverters) = found[0]
        buffers += hop_buffers
        inverters += hop_inverters
        inversions += hop_inverters
        kind, name = element
        if kind == "port":
            if name != goal:
                raise TraceError(f"chain {chain} ends on {name}")
            return {"chain": chain, "length": length, "inversions": inversions, "buffers": buffers, "inverters": inverters,
                    "first": flops[0] if flops else "", "last": flops[-1] if flops else "", "flops": flops,
                    "blocks": blocks}
        if element in seen:
            raise TraceError(f"chain {chain} loops at {name}")
        seen.add(element)
        if kind == "flop":
            length += 1
            inversions += 1
            flops.append(name)
        else:
            instance, port = name
            master = netlist.blocks[instance][0]
            inner = block_chains[master][port]
            length += inner["length"]
            inversions += inner["inversions"]
            buffers += inner["buffers"]
            inverters += inner["inverters"]
            blocks.append((instance, port))
        net = graph.output_net(element)


def read_table(path):
    chains = []
    with open(path) as stream:
        for line in stream:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            chains.append({"chain": int(fields[0]), "length": int(fields[1]), "inversions": int(fields[2]),
                           "buffers": int(fields[3]), "inverters": int(fields[4])})
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--module", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=TABLE")
    parser.add_argument("--route", action="append", default=[], metavar="FIRST:LAST=INSTANCE")
    parser.add_argument("--table", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        with open(args.netlist) as stream:
            text = stream.read()
        netlist = Netlist(text, args.module)
        block_chains = {}
        for entry in args.block:
            module, path = entry.split("=", 1)
            block_chains[module] = read_table(path)
        graph = Graph(netlist, block_chains)
        if "scan_en" not in netlist.inputs:
            raise TraceError("no port scan_en")
        if netlist.widths.get("scan_in") != args.chains or netlist.widths.get("scan_out") != args.chains:
            raise TraceError(f"scan_in and scan_out are {netlist.widths.get('scan_in')} and "
                             f"{netlist.widths.get('scan_out')} bits, not {args.chains}")

        results = [trace(graph, chain, block_chains, netlist) for chain in range(args.chains)]

        # Every chain through its own partition instance
        for entry in args.route:
            span, instance = entry.split("=", 1)
            first, last = (int(value) for value in span.split(":"))
            for result in results[first:last + 1]:
                expected = [(instance, result["chain"] - first)]
                if result["blocks"] != expected:
                    raise TraceError(f"chain {result['chain']} runs through {result['blocks']}, not {expected}")

        chained = [name for result in results for name in result["flops"]]
        if len(chained) != len(set(chained)):
            raise TraceError("a flop lies on two chains")
        loose = sorted(graph.flops - set(chained))
        if loose:
            raise TraceError(f"{len(loose)} scan flops on no chain, such as {loose[0]}")
        bad_enable = [name for name in sorted(graph.flops | graph.gates) if not graph.scan_enable_ok(name, "scan_en")]
        if bad_enable:
            raise TraceError(f"{len(bad_enable)} scan flops or clock gates whose SE is not scan_en, "
                             f"such as {bad_enable[0]}")
    except (TraceError, OSError) as error:
        print(f"scan_chains: {args.module}: FAIL: {error}")
        return 1

    with open(args.table, "w") as stream:
        stream.write(f"# chain length inversions buffers inverters, {args.module} from {args.netlist}\n")
        for result in results:
            stream.write(f"{result['chain']} {result['length']} {result['inversions']} "
                         f"{result['buffers']} {result['inverters']}\n")

    with open(args.report, "w") as stream:
        stream.write(f"Scan chains of {args.module} in {args.netlist}\n\n")
        stream.write(f"{'chain':>5}  {'length':>6}  {'buffers':>7}  {'inverters':>9}  {'inversions':>10}  "
                     f"{'parity':>6}  first and last flop\n")
        for result in results:
            through = " ".join(f"{instance}.scan_in[{port}]" for instance, port in result["blocks"])
            ends = through if through else f"{result['first']} ... {result['last']}"
            stream.write(f"{result['chain']:>5}  {result['length']:>6}  {result['buffers']:>7}  "
                         f"{result['inverters']:>9}  {result['inversions']:>10}  {result['inversions'] % 2:>6}  {ends}\n")
        lengths = [result["length"] for result in results]
        stream.write(f"\nflops on chains {len(chained)}, scan flops {len(graph.flops)}, "
                     f"spare flops off the chains {len(graph.spares)}, "
                     f"clock gates on scan_en {len(graph.gates)}, lengths {min(lengths)} to {max(lengths)}\n")

    print(f"scan_chains: {args.module}: {args.chains} chains, lengths {min(lengths)} to {max(lengths)}, "
          f"{len(chained)} own flops, report in {args.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
