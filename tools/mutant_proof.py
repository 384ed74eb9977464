#!/usr/bin/env python3
# ============================================================================
# mutant_proof.py : eqcheck proof of one mutant against the RTL
# ============================================================================

import argparse
import difflib
import json
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def fail(message):
    print(f"mutant: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def run(command, log, cwd):
    with open(log, "w") as output:
        status = subprocess.run(command, cwd=cwd, stdout=output, stderr=subprocess.STDOUT).returncode
    if status != 0:
        tail = Path(log).read_text().splitlines()[-20:]
        print("\n".join(tail), file=sys.stderr)
        fail(f"{command[0]} {command[1]} ended with {status}, log in {log}")


# ---------------------------------------------------------------- mutant copy
def make_mutant(arguments, folder):
    source = folder / "src"
    for name in arguments.rtl:
        copy = source / name
        copy.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(ROOT / name, copy)

    target = source / arguments.target
    if not target.is_file():
        fail(f"{arguments.target} is not among the RTL files")
    before = target.read_text().splitlines()
    subprocess.run(["sed", "-i", "-f", str(ROOT / arguments.patch), str(target)], check=True)
    after = target.read_text().splitlines()

    changes = [line for line in difflib.unified_diff(before, after, lineterm="", n=0)
               if line[:1] in "+-" and line[:3] not in ("+++", "---")]
    if not changes:
        fail(f"{arguments.patch} changed nothing in {arguments.target}")
    (folder / "edit.diff").write_text("\n".join(changes) + "\n")
    print(f"mutant {arguments.name}: {arguments.patch} changed {len(changes)} lines of {arguments.target}")
    return [str(source / name) for name in arguments.rtl]


# ---------------------------------------------------------------- designs
def source_options(arguments):
    options = []
    for define in arguments.define:
        options += ["-D", define]
    for parameter in arguments.param:
        options += ["-G", parameter]
    return options


def reference(arguments, files, folder):
    folder.mkdir(parents=True, exist_ok=True)
    libraries = [word for library in arguments.libs for word in ("--lib", library)]
    command = arguments.synth.split() + ["ref", "--top", arguments.top] + libraries \
        + ["--threads", str(arguments.threads), "--findings", str(folder / "findings.txt"),
           "-o", str(folder / "ref.v")] + source_options(arguments) + files
    run(command, folder / "ref.log", folder)


def netlist(arguments, files, folder):
    folder.mkdir(parents=True, exist_ok=True)
    libraries = [word for library in arguments.libs for word in ("--lib", library)]
    reset = arguments.reset.split("=")[0]
    command = arguments.synth.split() + ["--top", arguments.top] + libraries \
        + ["--period", str(arguments.period), "--registers", "keep", "--same-polarity",
           "--reset", reset, "--stages", str(folder / "stages"), "--threads", str(arguments.threads),
           "-o", str(folder / "net.v")] + source_options(arguments) + files
    run(command, folder / "synth.log", folder)


# ---------------------------------------------------------------- proof
def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def write_job(arguments, folder, golden, name):
    reset_name, reset_value = arguments.reset.split("=")
    lines = [
        "input_paths:",
        f"  - {quoted([golden + '/ref.v', golden + '/ref.v.boxes'])}",
        f"  - {quoted(['netlist/net.v', golden + '/ref.v.boxes'])}",
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        f"liberty_files: {quoted(arguments.libs)}",
        "mode: replace",
        f"golden_x: {arguments.golden_x}",
        "coarse_cells: true",
        f"clock_gates: {arguments.clock_gates}",
        "clock: ['clk']",
        f"reset: {{{reset_name}: {reset_value}}}",
        f"reset_cycles: {arguments.reset_cycles}",
        "hints: ['netlist/stages']",
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.wall}",
        f"report_json: '{name}/report.json'",
        f"log_file: '{name}/eqcheck.log'",
    ]
    (folder / name).mkdir(parents=True, exist_ok=True)
    job = folder / name / "job.yaml"
    job.write_text("\n".join(lines) + "\n")
    return job


def prove(arguments, folder, golden, name, label, expect):
    job = write_job(arguments, folder, golden, name)
    log = folder / name / "run.log"
    started = time.monotonic()
    try:
        with open(log, "w") as output:
            status = subprocess.run(arguments.equiv.split() + ["--config", str(job.relative_to(folder))],
                                    cwd=folder, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=arguments.wall + 300).returncode
    except subprocess.TimeoutExpired:
        fail(f"mutant {arguments.name}, {name}: the checker ran past {arguments.wall + 300} s")
    elapsed = time.monotonic() - started

    verdicts = [line.split("[eqcheck] ", 1)[-1] for line in log.read_text().splitlines() if "Verdict:" in line]
    if len(verdicts) != 1:
        fail(f"mutant {arguments.name}, {name}: expected one verdict line in {log}, found {len(verdicts)}")
    checked = subprocess.run([sys.executable, str(ROOT / "tools/equiv_job.py"), "verdict",
                              "--report", str(folder / name / "report.json"),
                              "--name", f"mutant {arguments.name} against the {label}",
                              "--status", str(status), "--expect", expect],
                             capture_output=True, text=True)
    sys.stdout.write(checked.stdout)
    sys.stderr.write(checked.stderr)
    if checked.returncode != 0:
        sys.exit(1)
    return f"{checked.stdout.strip()}, {elapsed:.0f} s with loading\n    {verdicts[0]}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--target", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--define", action="append", default=[])
    parser.add_argument("--param", action="append", default=[])
    parser.add_argument("--reset", required=True)
    parser.add_argument("--reset-cycles", type=int, required=True)
    parser.add_argument("--golden-x", choices=("free", "dont_care"), default="free")
    parser.add_argument("--clock-gates", choices=("as_cells", "as_enables"), default="as_cells")
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--equiv", required=True)
    parser.add_argument("--period", type=int, required=True)
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--wall", type=int, required=True)
    parser.add_argument("--expect", choices=("equivalent", "different"), required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # The checker refuses paths through symbolic links
    folder = Path(arguments.out).resolve()
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)

    files = make_mutant(arguments, folder)
    frozen = [str(ROOT / name) for name in arguments.rtl]
    reference(arguments, frozen, folder / "frozen_rtl")
    reference(arguments, files, folder / "mutant_rtl")
    netlist(arguments, files, folder / "netlist")

    # The mutant enters the proof as its netlist, which is first held to its
    # own RTL, so that a verdict against the frozen RTL speaks for the mutant.
    lines = [prove(arguments, folder, "mutant_rtl", "against_mutant", "mutant RTL", "equivalent"),
             prove(arguments, folder, "frozen_rtl", "against_frozen", "frozen RTL", arguments.expect)]
    (folder / "pass").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
