#!/usr/bin/env python3
# ============================================================================
# equiv_job.py : eqcheck netlist copy, job file and verdict
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

LEVELS = ("pdsc_top", "pdsc_slice")
PHYSICAL_ONLY = re.compile(r"^[ \t]*((?:TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+)\s+(\S+)\s*\((.*?)\);[ \t]*\n?", re.M | re.S)
SCAN_CELL = re.compile(r"^\s*SDF\w+_ASAP7_75t_\w+\s", re.M)


def fail(message):
    print(f"equiv: FAIL {message}", file=sys.stderr)
    sys.exit(1)


# ---------------------------------------------------------------- netlist copy
def module_names(text):
    return re.findall(r"^\s*module\s+(\S+?)\s*\(", text, re.M)


def level_of(text, asked):
    names = module_names(text)
    if asked:
        if asked not in names:
            fail(f"the netlist holds no module {asked} (modules: {' '.join(names) or 'none'})")
        return asked
    for level in LEVELS:
        if level in names:
            return level
    fail(f"the netlist holds neither {' nor '.join(LEVELS)}")


def drop_physical_cells(text):
    # Tap, fill and decap cells carry no signal pin, so they leave the copy.
    # One with a connection would be a fault of the layout and stops the run.
    dropped = {}

    def visit(match):
        master = match.group(1)
        if match.group(3).strip():
            fail(f"physical-only cell {match.group(2)} ({master}) has connections")
        dropped[master] = dropped.get(master, 0) + 1
        return ""

    return PHYSICAL_ONLY.sub(visit, text), dropped


def drop_scan_outputs(text, level):
    # The chains are stitched after synthesis, so their outputs exist in the
    # netlist alone. The port becomes a wire and its drivers stay unread.
    header = re.search(rf"^\s*module\s+{level}\s*\((.*?)\);", text, re.M | re.S)
    ports = [port.strip() for port in header.group(1).split(",")]
    if "scan_out" not in ports:
        fail(f"{level} has no port scan_out")
    kept = ", ".join(port for port in ports if port != "scan_out")
    text = text[:header.start()] + f"module {level} ({kept});" + text[header.end():]
    text, count = re.subn(r"^(\s*)output(\s+\[\d+:\d+\]\s+scan_out\s*;)", r"\1wire\2", text, flags=re.M)
    if count != 1:
        fail(f"{level}: expected one declaration of the output scan_out, found {count}")
    return text


def prepare(arguments):
    source = Path(arguments.netlist)
    if not source.is_file():
        fail(f"no netlist {source}")
    text = source.read_text()
    level = level_of(text, arguments.level)
    scan_count = len(SCAN_CELL.findall(text))
    text, dropped = drop_physical_cells(text)
    if scan_count:
        text = drop_scan_outputs(text, level)

    target = Path(arguments.out)
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text)
    facts = {
        "netlist": str(source),
        "level": level,
        "scan_cells": scan_count,
        "scan": bool(scan_count),
        "dropped": dropped,
    }
    Path(arguments.facts).write_text(json.dumps(facts, indent=1) + "\n")
    dropped_text = ", ".join(f"{count} {master}" for master, count in sorted(dropped.items())) or "none"
    print(f"equiv: {source} is {level}, {scan_count} scan flip-flops, physical-only cells dropped: {dropped_text}")


# ---------------------------------------------------------------- job file
def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def write_job(arguments):
    facts = json.loads(Path(arguments.facts).read_text())
    level = facts["level"]
    reference = arguments.scan_ref if facts["scan"] else arguments.ref
    for path in (reference, reference + ".boxes", arguments.netlist):
        if not (Path(arguments.workdir) / path).is_file():
            fail(f"job input {path} is missing under {arguments.workdir}")
    if not (Path(arguments.workdir) / arguments.hints / "hints.lec").is_file():
        fail(f"no hints.lec in {arguments.hints} under {arguments.workdir}")

    lines = [
        "input_paths:",
        f"  - {quoted([reference, reference + '.boxes'])}",
        f"  - {quoted([arguments.netlist, reference + '.boxes'])}",
        f"verilog_design1_top: '{level}'",
        f"verilog_design2_top: '{level}'",
        f"liberty_files: {quoted(arguments.libs)}",
        "mode: replace",
        f"golden_x: {'dont_care' if level in arguments.x_open else 'free'}",
        "coarse_cells: true",
        "clock: ['clk']",
        "reset: {rst_n: 0}",
        f"reset_cycles: {arguments.reset_cycles}",
        f"hints: {quoted([arguments.hints])}",
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.wall}",
        f"report_json: '{arguments.report}'",
        f"log_file: '{arguments.log}'",
    ]
    if facts["scan"]:
        lines.append("constants: {scan_en: 0}")
    Path(arguments.job).write_text("\n".join(lines) + "\n")


# ---------------------------------------------------------------- verdict
def verdict(arguments):
    path = Path(arguments.report)
    if not path.is_file():
        fail(f"no report {path}")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{path} does not parse: {error}")
    result = report.get("verdict")
    code = report.get("exit_code")
    wall = (report.get("resources") or {}).get("wall_s")
    line = f"{arguments.name}: {result} (exit {code}) in {wall:.0f} s" if wall is not None \
        else f"{arguments.name}: {result} (exit {code})"
    if arguments.expect == "equivalent":
        if result != "EQUIVALENT" or code != 0 or arguments.status != 0:
            fail(f"{line}, {report.get('why', '')}")
        print(f"equiv: PASS {line}")
    else:
        if code != 1:
            fail(f"{line}, where a difference was expected: {report.get('why', '')}")
        if arguments.status != 1:
            fail(f"{line}, the checker exited {arguments.status} where a difference gives 1")
        print(f"equiv: difference found as expected, {line}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    step = commands.add_parser("prepare")
    step.add_argument("--netlist", required=True)
    step.add_argument("--level", default="")
    step.add_argument("--out", required=True)
    step.add_argument("--facts", required=True)

    step = commands.add_parser("job")
    step.add_argument("--workdir", required=True)
    step.add_argument("--facts", required=True)
    step.add_argument("--netlist", required=True)
    step.add_argument("--ref", required=True)
    step.add_argument("--scan-ref", required=True)
    step.add_argument("--hints", required=True)
    step.add_argument("--libs", nargs="+", required=True)
    step.add_argument("--x-open", nargs="*", default=[])
    step.add_argument("--reset-cycles", type=int, required=True)
    step.add_argument("--threads", type=int, required=True)
    step.add_argument("--wall", type=int, required=True)
    step.add_argument("--report", required=True)
    step.add_argument("--log", required=True)
    step.add_argument("--job", required=True)

    step = commands.add_parser("verdict")
    step.add_argument("--report", required=True)
    step.add_argument("--name", required=True)
    step.add_argument("--status", type=int, required=True)
    step.add_argument("--expect", choices=("equivalent", "different"), default="equivalent")

    arguments = parser.parse_args()
    {"prepare": prepare, "job": write_job, "verdict": verdict}[arguments.command](arguments)


if __name__ == "__main__":
    main()
