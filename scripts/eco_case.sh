#!/usr/bin/env bash
# ============================================================================
# eco_case.sh : directed case of an ECO change, before and after
# ============================================================================
set -u
set -o pipefail

fail() {
  echo "eco-case: $*"
  exit 1
}

for name in CHANGE DIRECTED WORK SIM_RUN SIM_VERILATE CELL_MODELS; do
  [ -n "${!name:-}" ] || fail "$name is not set"
done
SIM_WALL=${SIM_WALL:-600}
ECO_ALL=${ECO_ALL:-0}
ROOT=$PWD

# ---------------------------------------------------------------- inputs
for file in change.toml rtl.patch model.patch; do
  [ -s "$CHANGE/$file" ] || fail "no $CHANGE/$file"
done
for file in beats.hex words.hex length.hex; do
  [ -s "$DIRECTED/$file" ] || fail "no $DIRECTED/$file"
done
[ -s "$CELL_MODELS" ] || fail "no cell model list $CELL_MODELS"

fields=$(python3 - "$CHANGE/change.toml" <<'EOF'
import re
import sys
import tomllib

with open(sys.argv[1], "rb") as source:
    change = tomllib.load(source)
for key in ("level", "case", "summary", "plusarg"):
    if not isinstance(change.get(key), str) or not change[key]:
        sys.exit("change.toml: %s is missing" % key)
if change["level"] not in ("pdsc_slice", "pdsc_top"):
    sys.exit("change.toml: level %s is neither pdsc_slice nor pdsc_top" % change["level"])
if not re.fullmatch(r"[a-z][a-z0-9_]*", change["case"]):
    sys.exit("change.toml: case %s is not a folder name" % change["case"])
if "+case=%s" % change["case"] not in change["plusarg"].split():
    sys.exit("change.toml: plusarg does not name the case %s" % change["case"])
print(change["level"])
print(change["case"])
print(change["plusarg"])
EOF
) || fail "$CHANGE/change.toml is not usable"
level=$(sed -n 1p <<< "$fields")
case_name=$(sed -n 2p <<< "$fields")
directed_plusarg=$(sed -n 3p <<< "$fields")

# The level's own runs, the workload first
mapfile -t level_plusargs < <(python3 -c '
import json, sys
for entry in json.load(open(sys.argv[1]))["bench"]["plusargs"]:
    print(entry)' "designs/$level.json") || fail "cannot read the plusargs of designs/$level.json"
workload_plusarg=""
for entry in "${level_plusargs[@]}"; do
  if [ "${entry%% *}" = "+test=workload" ]; then
    workload_plusarg=$entry
    break
  fi
done
[ -n "$workload_plusarg" ] || fail "designs/$level.json lists no +test=workload run"
[ ! -e "tests/cases/$case_name" ] || fail "the case name $case_name is taken in tests/cases"

echo "eco-case: $CHANGE, level $level, case $case_name, work in $WORK"

# ---------------------------------------------------------------- runs
# $1 folder, $2 log, rest plusargs. Prints PASS, FAIL or NONE (no verdict).
simulate() {
  local folder=$1 log=$2
  shift 2
  local start=$SECONDS status
  (cd "$folder" && timeout "$SIM_WALL" $SIM_RUN --seed 1 -nospecify -f files.f --top pdsc_tb "$@") \
    > "$log" 2>&1
  status=$?
  last_seconds=$((SECONDS - start))
  if [ $status -eq 0 ] && grep -q '^BENCH PASS' "$log"; then
    verdict=PASS
  elif [ $status -ne 0 ] && [ $status -ne 124 ] && grep -q '^BENCH FAIL' "$log"; then
    verdict=FAIL
  else
    verdict=NONE
  fi
  echo "eco-case: $verdict in $last_seconds s: $* ($log)"
  grep -m 1 '^BENCH' "$log" | sed 's/^/    /'
}

no_verdict() {
  tail -n 20 "$1"
  fail "the simulator gave no verdict (exit status, time-out or crash), see $1"
}

# ---------------------------------------------------------------- released RTL
unpatched=$WORK/unpatched
patched=$WORK/patched
rm -rf "$WORK"
mkdir -p "$unpatched/tests" || fail "cannot make $unpatched"
cp -r rtl tb model designs "$unpatched/" || fail "cannot copy the project"
cp -r tests/cases "$unpatched/tests/" || fail "cannot copy tests/cases"
python3 - "$unpatched/files.f" "$CELL_MODELS" <<'EOF' || fail "cannot write the file list"
import glob
import json
import os
import sys

design = json.load(open("designs/pdsc_top.json"))
models = sorted(glob.glob("rtl/models/*.sv"))
cells = [os.path.abspath(line.strip()) for line in open(sys.argv[2])
         if "_SEQ_" in line and line.strip().endswith("_L.v")]
if not cells:
    sys.exit("no sequential cell model in %s" % sys.argv[2])
with open(sys.argv[1], "w") as target:
    target.write("\n".join(design["files"] + models + design["bench"]["files"] + cells) + "\n")
EOF
cp -r "$unpatched" "$patched" || fail "cannot copy $unpatched"
mkdir -p "$unpatched/tests/cases/$case_name"
cp "$DIRECTED"/*.hex "$unpatched/tests/cases/$case_name/" || fail "cannot copy $DIRECTED"

simulate "$unpatched" "$WORK/unpatched_directed.log" $directed_plusarg
[ $verdict = NONE ] && no_verdict "$WORK/unpatched_directed.log"
[ $verdict = FAIL ] || fail "the directed case $case_name passes on the unpatched RTL, so it does not show the change"
unpatched_directed="FAIL ($last_seconds s)"

# ---------------------------------------------------------------- patched RTL and model
for patch_file in rtl.patch model.patch; do
  (cd "$patched" && patch -p1 --fuzz=0 --no-backup-if-mismatch < "$ROOT/$CHANGE/$patch_file") \
    > "$WORK/$patch_file.log" 2>&1 || { cat "$WORK/$patch_file.log"; fail "$patch_file does not apply"; }
done
(cd "$patched" && python3 model/gen_cases.py) > "$WORK/gen_cases.log" 2>&1 \
  || { tail -n 20 "$WORK/gen_cases.log"; fail "the patched model does not write its cases"; }
for file in beats.hex words.hex length.hex; do
  cmp -s "$DIRECTED/$file" "$patched/tests/cases/$case_name/$file" \
    || fail "$DIRECTED/$file differs from what the patched model writes"
done

changed=()
for folder in tests/cases/*/; do
  name=$(basename "$folder")
  [ -f "$folder/words.hex" ] || continue
  cmp -s "$folder/words.hex" "$patched/tests/cases/$name/words.hex" || changed+=("$name")
done
echo "eco-case: cases whose expected words the change alters: ${changed[*]:-none}"

simulate "$patched" "$WORK/patched_directed.log" $directed_plusarg
[ $verdict = NONE ] && no_verdict "$WORK/patched_directed.log"
[ $verdict = PASS ] || fail "the directed case $case_name fails on the patched RTL"
patched_directed="PASS ($last_seconds s)"

simulate "$patched" "$WORK/patched_workload.log" $workload_plusarg
[ $verdict = NONE ] && no_verdict "$WORK/patched_workload.log"
[ $verdict = PASS ] || fail "the workload fails on the patched RTL"
patched_workload="PASS ($last_seconds s)"

# ---------------------------------------------------------------- Verilator mode
echo "eco-case: Verilator mode, $directed_plusarg"
start=$SECONDS
(cd "$patched" && $SIM_VERILATE --top-module pdsc_tb -f files.f -Mdir verilated) \
  > "$WORK/verilate.log" 2>&1 || { tail -n 20 "$WORK/verilate.log"; fail "the Verilator build fails"; }
(cd "$patched" && timeout "$SIM_WALL" ./verilated/Vpdsc_tb $directed_plusarg) > "$WORK/verilated_directed.log" 2>&1
status=$?
grep -m 1 '^BENCH' "$WORK/verilated_directed.log" | sed 's/^/    /'
if [ $status -ne 0 ] || ! grep -q '^BENCH PASS' "$WORK/verilated_directed.log"; then
  tail -n 20 "$WORK/verilated_directed.log"
  fail "the directed case does not pass in Verilator mode (exit status $status)"
fi
verilated_directed="PASS ($((SECONDS - start)) s with the build)"

# ---------------------------------------------------------------- every run of the level
all_runs="not run"
if [ "$ECO_ALL" = 1 ]; then
  passed=0
  for index in "${!level_plusargs[@]}"; do
    simulate "$patched" "$WORK/patched_run$index.log" ${level_plusargs[$index]}
    [ $verdict = NONE ] && no_verdict "$WORK/patched_run$index.log"
    [ $verdict = PASS ] || fail "${level_plusargs[$index]} fails on the patched RTL"
    passed=$((passed + 1))
  done
  all_runs="$passed of ${#level_plusargs[@]} PASS"
fi

echo
echo "eco-case: $(basename "$CHANGE") ($level, case $case_name)"
printf '  %-40s %s\n' \
  "directed case, released RTL" "$unpatched_directed" \
  "directed case, patched RTL" "$patched_directed" \
  "workload, patched RTL" "$patched_workload" \
  "directed case, patched RTL, Verilator" "$verilated_directed" \
  "every run of $level, patched RTL" "$all_runs"
echo "eco-case: PASS"
