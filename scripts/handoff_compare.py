# ============================================================================
# handoff_compare.py : worst slacks of the stand-alone SDC against the project's
# ============================================================================

import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("project", help="figures timed with the project's constraints")
parser.add_argument("standalone", help="figures timed with the stand-alone SDC")
parser.add_argument("--tolerance", type=float, default=0.01, help="ps")
args = parser.parse_args()


def read_figures(path):
    figures = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 6:
            sys.exit(f"handoff_compare FAIL {path} line {number} is not 'level mode corner check scope slack'")
        key = tuple(fields[:5])
        if fields[5] == "none":
            sys.exit(f"handoff_compare FAIL {path} has no timed path for {' '.join(key)}")
        try:
            figures[key] = float(fields[5])
        except ValueError:
            sys.exit(f"handoff_compare FAIL {path} line {number} has no slack figure")
    if not figures:
        sys.exit(f"handoff_compare FAIL {path} holds no figure")
    return figures


project = read_figures(args.project)
standalone = read_figures(args.standalone)
if set(project) != set(standalone):
    sys.exit(f"handoff_compare FAIL {args.project} and {args.standalone} hold different rows")

# The stand-alone file gives no credit for the clock path that a launching
# register shares with the reference register, so paths to the outputs, and
# the worst of all paths with them, may come out worse but never better.
# Paths from the inputs and between registers must agree.
failed = False
print(f"{'level':10s} {'mode':5s} {'cor':3s} {'check':5s} {'scope':7s} {'project':>9s} {'alone':>9s} {'change':>8s}")
for key in sorted(project):
    level, mode, corner, check, scope = key
    change = standalone[key] - project[key]
    verdict = ""
    if change > args.tolerance:
        verdict = "FAIL better"
    elif scope in ("inputs", "inner") and change < -args.tolerance:
        verdict = "FAIL differs"
    failed |= bool(verdict)
    print(f"{level:10s} {mode:5s} {corner:3s} {check:5s} {scope:7s} {project[key]:9.3f} {standalone[key]:9.3f} {change:8.3f} {verdict}")

if failed:
    print(f"handoff_compare FAIL {args.standalone} departs from {args.project}")
    sys.exit(1)
print(f"handoff_compare PASS {args.standalone}")
