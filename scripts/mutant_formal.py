#!/usr/bin/env python3
# ============================================================================
# mutant_formal.py : property proof of mutant 109 in the slice
# ============================================================================

import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOP = "mutant_109_formal"
CASES = ROOT / "tests/cases"

# Registers of the mutated controller and the flag of the slice copy that
# excuses a difference. Without a flag the register equals its twin in
# u_rate_ctl in every reachable state.
MIRRORED = [
    ("block_bank",     "shadow_block_unseen"),
    ("block_first_qp", "shadow_block_unseen"),
    ("block_first",    None),
    ("prepare_valid",  None),
    ("compare_valid",  None),
    ("count_valid",    None),
    ("above",          None),
    ("loop_qp",        None),
    ("fullness",       None),
    ("rate_pad_bits",  None),
    ("rate_fit_limit", "shadow_fit_free"),
    ("base",           "shadow_base_free"),
    ("pad_base",       "shadow_base_free"),
]

# Valid bits of the slice that equal an entry of the copy's record of block
# ends (shadow_flight_valid) outside reset, as net, bit and entry
CHAIN = [("u_slice.u_bp_search.done", bit, bit - 1) for bit in range(1, 8)] + [
    ("u_slice.u_quant.magnitude_valid", 0, 7),
    ("u_slice.u_rate_ctl.prepare_valid", 0, 7),
    ("u_slice.u_quant.level_valid", 0, 8),
    ("u_slice.u_bitcost.width_valid", 0, 9),
    ("u_slice.u_bitcost.sum_valid", 0, 10),
    ("u_slice.u_bitcost.cost_valid", 0, 11),
    ("u_slice.u_mode_dec.decision_valid", 0, 12),
    ("u_slice.u_rate_ctl.compare_valid", 0, 13),
    ("u_slice.u_rate_ctl.count_valid", 0, 14),
] + [("u_slice.shadow_stage", bit, bit + 7) for bit in range(6)]

# Flags of the slice copy that are high in every reachable state
KEPT = ["spacing", "gap", "spaced", "seen", "recent", "bank", "flight", "index", "record", "chain", "loop"]

# Registers of u_rate_ctl that equal their own next value while the flag is
# low, which says that the inputs of the fit limit and fullness base hold
# still through the loop.
STEADY = [
    ("rate_fit_limit", "shadow_fit_open"),
    ("base",           "shadow_base_open"),
    ("pad_base",       "shadow_base_open"),
]


def fail(message):
    print(f"mutant: FAIL {message}", file=sys.stderr)
    sys.exit(1)


# ---------------------------------------------------------------- sources
def sources(arguments, folder):
    source = folder / "src"
    files = []
    for name in arguments.rtl:
        copy = source / name
        copy.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(ROOT / name, copy)
        files.append(copy)

    rate = (ROOT / "rtl/slice/pdsc_rate_ctl.sv").read_text()
    mutant = source / "rtl/slice/pdsc_rate_ctl_mutant.sv"
    renamed, count = re.subn(r"^module pdsc_rate_ctl$", "module pdsc_rate_ctl_mutant", rate, flags=re.M)
    if count != 1:
        fail("pdsc_rate_ctl.sv does not declare module pdsc_rate_ctl on a line of its own")
    mutant.write_text(renamed)
    for script, target in ((CASES / "mutant_109.sed", mutant), (CASES / "mutant_109_shadow.sed",
                                                                 source / "rtl/slice/pdsc_slice.sv")):
        before = target.read_text()
        subprocess.run(["sed", "-i", "-f", str(script), str(target)], check=True)
        if target.read_text() == before:
            fail(f"{script.name} changed nothing in {target.name}")
    files.append(mutant)
    files.append(CASES / "mutant_109_formal.sv")
    return files


def elaborate(arguments, files, folder):
    script = folder / "read.ys"
    script.write_text("\n".join([
        f"read_verilog -lib {CASES / 'mutant_109_boxes.v'}",
        f"read_slang --top {TOP} -G SHORTEST_FRAME={arguments.shortest_frame} "
        f"-I{ROOT / 'rtl/common'} " + " ".join(str(name) for name in files),
        f"hierarchy -top {TOP}",
        "proc",
        "flatten",
        "opt_clean",
        f"write_json {folder / 'flat.json'}",
    ]) + "\n")
    with open(folder / "read.log", "w") as log:
        status = subprocess.run(["yosys", "-q", "-s", str(script)], stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        fail(f"elaboration ended with {status}, log in {folder / 'read.log'}")


# ---------------------------------------------------------------- netlist edits
def gates_as_enables(module):
    # The clock gate's latch samples its enable while clk is low, so a
    # register behind it loads at a clk edge exactly when the enable is high.
    cells = module["cells"]
    gates = {}
    for name, cell in list(cells.items()):
        if cell["type"] == "ICGx1_ASAP7_75t_L":
            pins = cell["connections"]
            if pins["SE"] != ["0"]:
                fail(f"clock gate {name} has test enable {pins['SE']}, not 0")
            gates[pins["GCLK"][0]] = (pins["CLK"][0], pins["ENA"][0])
            del cells[name]
    moved = 0
    for name, cell in cells.items():
        for pin, bits in list(cell["connections"].items()):
            gated = [bit for bit in bits if bit in gates]
            if not gated:
                continue
            if cell["type"] != "$dff" or pin != "CLK":
                fail(f"{name} ({cell['type']}) reads a gated clock on {pin}")
            clock, enable = gates[gated[0]]
            cell["type"] = "$dffe"
            cell["connections"]["CLK"] = [clock]
            cell["connections"]["EN"] = [enable]
            cell["port_directions"]["EN"] = "input"
            cell["parameters"]["EN_POLARITY"] = "1"
            moved += 1
    if not gates or not moved:
        fail(f"found {len(gates)} clock gates and {moved} gated registers")
    return len(gates), moved


def own_checks(module, main_only):
    # The RTL's own assertions hold for legal streams only, which the frame
    # rule here does not enforce in full, so only the harness's stay. The
    # first of them in the file is the one about the outputs.
    cells = module["cells"]
    checks = [name for name, cell in cells.items() if cell["type"] == "$check"]

    def line(name):
        found = re.search(rf"{TOP}\.sv:(\d+)", cells[name]["attributes"].get("src", ""))
        return int(found.group(1)) if found else None

    own = sorted((line(name), name) for name in checks if line(name) is not None)
    if len(own) != 2:
        fail(f"expected the two assertions of {TOP}.sv, found {len(own)}")
    kept = [own[0][1]] if main_only else [name for _, name in own]
    for name in checks:
        if name not in kept:
            del cells[name]
    return own[0][1], own[1][1], len(checks) - 2


def mirror_checks(arguments, module, main, rule):
    cells, nets = module["cells"], module["netnames"]
    check = cells[main]
    free_bit = 1 + max(bit for net in nets.values() for bit in net["bits"] if isinstance(bit, int))

    def bits(name):
        if name not in nets:
            fail(f"no net {name} in the elaborated design")
        return nets[name]["bits"]

    def width(value):
        return format(value, "032b")

    def add(kind, name, connections, output):
        nonlocal free_bit
        result = [free_bit]
        free_bit += 1
        connections = dict(connections, Y=result)
        cells[name] = {"hide_name": 0, "type": kind, "attributes": {},
                       "parameters": {"A_SIGNED": width(0), "B_SIGNED": width(0),
                                      "A_WIDTH": width(len(connections["A"])),
                                      "B_WIDTH": width(len(connections["B"])), "Y_WIDTH": width(1)},
                       "port_directions": {"A": "input", "B": "input", "Y": "output"},
                       "connections": connections}
        nets[output] = {"hide_name": 0, "bits": result, "attributes": {}}
        return result

    conditions = {}

    def assertion(name, condition):
        conditions[name] = condition[0]

    def next_value(register):
        q = bits(register)
        for cell in cells.values():
            if cell["type"] in ("$dff", "$dffe") and cell["connections"].get("Q") == q:
                return cell["connections"]["D"]
        fail(f"no register drives {register}")

    for register, excuse in MIRRORED:
        same = add("$eq", f"mirror_eq_{register}", {"A": bits(f"u_slice.u_rate_ctl.{register}"),
                                                      "B": bits(f"u_slice.u_shadow.{register}")},
                   f"mirror_same_{register}")
        if excuse:
            same = add("$or", f"mirror_or_{register}", {"A": same, "B": bits(f"u_slice.{excuse}")},
                       f"mirror_held_{register}")
        assertion(f"mirror_check_{register}", same)

    # The copy's own record of the block's bank stands for u_rate_ctl's
    same = add("$eq", "mirror_eq_loop_bank", {"A": bits("u_slice.u_rate_ctl.block_bank"),
                                              "B": bits("u_slice.shadow_loop_bank")}, "mirror_same_loop_bank")
    same = add("$or", "mirror_or_loop_bank", {"A": same, "B": bits("u_slice.shadow_block_unseen")},
               "mirror_held_loop_bank")
    assertion("mirror_check_loop_bank", same)

    for register, excuse in STEADY:
        same = add("$eq", f"steady_eq_{register}", {"A": bits(f"u_slice.u_rate_ctl.{register}"),
                                                      "B": next_value(f"u_slice.u_rate_ctl.{register}")},
                   f"steady_same_{register}")
        same = add("$or", f"steady_or_{register}", {"A": same, "B": bits(f"u_slice.{excuse}")},
                   f"steady_held_{register}")
        assertion(f"steady_check_{register}", same)

    for flag in KEPT:
        assertion(f"kept_check_{flag}", bits(f"u_slice.shadow_{flag}_kept"))

    # The column of the frame in progress is no larger than the cycles since
    # its bank was loaded, plus one, unless that count has saturated.
    since = bits("u_slice.shadow_current_since")
    column = bits("u_slice.u_px_in.column")
    bound = add("$add", "column_bound", {"A": since, "B": ["1"]}, "column_bound_value")
    cells["column_bound"]["parameters"]["Y_WIDTH"] = width(len(column))
    bound += [free_bit + index for index in range(len(column) - 1)]
    free_bit += len(column) - 1
    cells["column_bound"]["connections"]["Y"] = bound
    nets["column_bound_value"]["bits"] = bound
    within = add("$le", "column_within", {"A": column, "B": bound}, "column_within_held")
    full = add("$eq", "since_full", {"A": since, "B": ["1", "1", "1", "1"]}, "since_full_held")
    either = add("$or", "column_or", {"A": within, "B": full}, "column_either")
    assertion("column_check", add("$or", "column_or_reset", {"A": either, "B": bits("u_slice.rst")},
                                  "column_held"))

    # The frame filter's count never passes its limit, and a frame start at
    # the slice's pins follows a start that the filter passed in the cycle
    # before, which set the count to 1.
    beats = bits("beats")
    limit = [("1" if arguments.shortest_frame >> index & 1 else "0") for index in range(len(beats))]
    assertion("beats_check", add("$le", "beats_within", {"A": beats, "B": limit}, "beats_within_held"))
    one = ["1"] + ["0"] * (len(beats) - 1)
    fresh = add("$eq", "beats_fresh", {"A": beats, "B": one}, "beats_fresh_held")
    idle = add("$eq", "start_idle", {"A": bits("u_slice.frame_start"), "B": ["0"]}, "start_idle_held")
    started = add("$or", "start_fresh", {"A": idle, "B": fresh}, "start_fresh_held")
    assertion("start_check", add("$or", "start_or_reset", {"A": started, "B": bits("u_slice.rst")},
                                 "start_held"))

    # The fmax_words update of a bank lands exactly 3 cycles after the frame
    # start that loaded it, with the count since that start at 2.
    loads = bits("u_slice.shadow_since_load")
    for stage, count in (("operand", 0), ("product", 1), ("fmax", 2)):
        bank = bits(f"u_slice.u_cfg_node.{stage}_bank")
        since_bank = [free_bit + index for index in range(4)]
        free_bit += 4
        cells[f"since_{stage}"] = {"hide_name": 0, "type": "$mux", "attributes": {},
                                   "parameters": {"WIDTH": width(4)},
                                   "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
                                   "connections": {"A": loads[0:4], "B": loads[4:8], "S": bank, "Y": since_bank}}
        nets[f"since_{stage}_value"] = {"hide_name": 0, "bits": since_bank, "attributes": {}}
        expected = [("1" if count >> index & 1 else "0") for index in range(4)]
        timed = add("$eq", f"since_{stage}_eq", {"A": since_bank, "B": expected}, f"since_{stage}_held")
        idle = add("$eq", f"since_{stage}_idle", {"A": bits(f"u_slice.u_cfg_node.{stage}_valid"), "B": ["0"]},
                   f"since_{stage}_idle_held")
        # The filter's count restarted at that frame start, so no other start
        # can pass while the update is on its way.
        bound = [("1" if count + 2 >> index & 1 else "0") for index in range(len(beats))]
        young = add("$le", f"since_{stage}_young", {"A": beats, "B": bound}, f"since_{stage}_young_held")
        timed = add("$and", f"since_{stage}_and", {"A": timed, "B": young}, f"since_{stage}_both")
        either = add("$or", f"since_{stage}_or", {"A": timed, "B": idle}, f"since_{stage}_either")
        assertion(f"since_check_{stage}", add("$or", f"since_{stage}_or_reset",
                                              {"A": either, "B": bits("u_slice.rst")}, f"since_{stage}_kept"))

    flight = bits("u_slice.shadow_flight_valid")
    reset = bits("u_slice.rst")
    for net, bit, entry in CHAIN:
        label = f"{net.split('.')[-2]}_{net.split('.')[-1]}_{bit}"
        same = add("$eq", f"chain_eq_{label}", {"A": [bits(net)[bit]], "B": [flight[entry]]},
                   f"chain_same_{label}")
        assertion(f"chain_check_{label}", add("$or", f"chain_or_{label}", {"A": same, "B": reset},
                                               f"chain_held_{label}"))

    # The harness's first assertion is on the outputs and joins the steps.
    # The second, the frame rule, is proved on its own first and then taken
    # as given, which is sound because it holds in every reachable state.
    conditions[main] = check["connections"]["A"][0]
    del cells[main]
    names = sorted(conditions)
    whole = [free_bit]
    cells["steps_all"] = {"hide_name": 0, "type": "$reduce_and", "attributes": {},
                          "parameters": {"A_SIGNED": width(0), "A_WIDTH": width(len(names)),
                                         "Y_WIDTH": width(1)},
                          "port_directions": {"A": "input", "Y": "output"},
                          "connections": {"A": [conditions[name] for name in names], "Y": whole}}
    nets["steps_all_held"] = {"hide_name": 0, "bits": whole, "attributes": {}}
    cells["steps_check"] = {
        "hide_name": 0, "type": "$check", "attributes": {"keep": width(1)},
        "parameters": dict(check["parameters"]), "port_directions": dict(check["port_directions"]),
        "connections": {"A": whole, "ARGS": [], "EN": check["connections"]["EN"],
                        "TRG": check["connections"]["TRG"]}}
    for name in names:
        nets[f"steps_part_{name}"] = {"hide_name": 0, "bits": [conditions[name]], "attributes": {}}
    return names


# ---------------------------------------------------------------- proof
def prove(arguments, folder, stage, design, engines):
    task = folder / f"{stage}.sby"
    task.write_text("\n".join([
        "[options]",
        "mode prove",
        "",
        "[engines]",
        *engines,
        "",
        "[script]",
        f"read_json {design.name}",
        "cutpoint -blackbox",
        # Any block length passes where the rule above holds, so the mode
        # decision's bit count is left free and the datapath drops out.
        "cutpoint w:u_slice.mode_bits",
        "setundef -undriven -anyseq",
        f"prep -top {TOP}",
        "",
        "[files]",
        str(design),
    ]) + "\n")
    log = folder / f"{stage}.log"
    with open(log, "w") as output:
        run = subprocess.Popen(["sby", "-f", "-d", str(folder / stage), str(task)], stdout=output,
                               stderr=subprocess.STDOUT, start_new_session=True)
        try:
            status = run.wait(timeout=arguments.wall)
        except subprocess.TimeoutExpired:
            os.killpg(run.pid, signal.SIGTERM)
            run.wait()
            fail(f"mutant 109, {stage}: the proof ran past {arguments.wall} s, log in {log}")
    lines = log.read_text().splitlines()
    done = [line for line in lines if " DONE (" in line]
    if len(done) != 1:
        fail(f"mutant 109, {stage}: expected one DONE line in {log}, found {len(done)}")
    verdict = re.search(r"DONE \((\w+), rc=(\d+)\)", done[0])
    if not verdict:
        fail(f"mutant 109, {stage}: cannot read '{done[0]}'")
    result, code = verdict.group(1), int(verdict.group(2))
    elapsed = [re.search(r"\((\d+)\)\s*$", line) for line in lines if "Elapsed clock time" in line]
    failed = [line.split("summary:", 1)[1].strip() for line in lines if "failed assertion" in line]
    summary = f"{result} (rc {code}) in {elapsed[-1].group(1) + ' s' if elapsed and elapsed[-1] else 'unknown time'}"
    name = f"mutant 109, {stage}, frames of {arguments.shortest_frame} beats or more"
    if arguments.expect == "pass":
        if result != "PASS" or code != 0 or status != 0:
            fail(f"{name}: {summary} " + "; ".join(failed))
        line = f"mutant: PASS {name}: {summary}"
    else:
        if result != "FAIL" or not failed:
            fail(f"{name}: {summary}, where a failed assertion was expected")
        line = f"mutant: difference found as expected, {name}: {summary}\n    {failed[0]}"
    print(line)
    return line


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--shortest-frame", type=int, required=True)
    parser.add_argument("--wall", type=int, required=True)
    parser.add_argument("--expect", choices=("pass", "fail"), required=True)
    parser.add_argument("--main-only", action="store_true")
    parser.add_argument("--engine", action="append", default=[])
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    folder = Path(arguments.out).resolve()
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)

    files = sources(arguments, folder)
    elaborate(arguments, files, folder)
    design = json.loads((folder / "flat.json").read_text())
    module = design["modules"][TOP]
    gates, moved = gates_as_enables(module)
    main_check, rule_check, dropped = own_checks(module, arguments.main_only)

    if arguments.main_only:
        (folder / "outputs.json").write_text(json.dumps(design))
        print(f"mutant 109: {gates} clock gates read as enables of {moved} registers, "
              f"the property on the outputs alone, {dropped} RTL assertions left out")
        line = prove(arguments, folder, "outputs", folder / "outputs.json", ["abc pdr"])
        (folder / "pass").write_text(line + "\n")
        return

    steps = mirror_checks(arguments, module, main_check, rule_check)
    print(f"mutant 109: {gates} clock gates read as enables of {moved} registers, "
          f"{len(steps)} properties proved as one after the frame rule, {dropped} RTL assertions left out")

    # Stage 1, the frame rule alone
    cells = module["cells"]
    steps_check = cells.pop("steps_check")
    (folder / "rule.json").write_text(json.dumps(design))

    # Stage 2, the rest with the frame rule taken as given
    cells["steps_check"] = steps_check
    cells[rule_check]["parameters"]["FLAVOR"] = "assume"
    (folder / "loop.json").write_text(json.dumps(design))

    lines = [prove(arguments, folder, "rule", folder / "rule.json", ["abc pdr"]),
             prove(arguments, folder, "loop", folder / "loop.json", arguments.engine)]
    (folder / "pass").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
