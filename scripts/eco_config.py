#!/usr/bin/env python3
# ============================================================================
# eco_config.py : bench run and frozen section of a metal-only change
# ============================================================================
"""eco_config.py bench DESIGN.json PLUSARG
       adds a run of the bench with PLUSARG to the design's list
   eco_config.py frozen CONFIG.toml START.def ROUTE.rpt
       appends the [frozen] section of the changed level; the sign-off
       holds unchanged the layers that it names, so they are the ones that
       the routing report lists as kept"""

import json
import re
import sys

KEEP = ["base_layers", "ports", "pins", "pin_order", "outline"]
MAX_RUNS = 12


def bench(path, plusarg):
    with open(path) as stream:
        design = json.load(stream)
    runs = design.get("bench", {}).get("plusargs")
    if not isinstance(runs, list):
        sys.exit(f"eco_config: {path} has no bench plusargs")
    if not plusarg.strip():
        sys.exit("eco_config: the change names no bench run")
    # The sign-off takes at most twelve runs, so at that count the directed
    # run takes the place of the level's own run of the same test
    replaced = ""
    if plusarg not in runs and len(runs) < MAX_RUNS:
        runs.append(plusarg)
    elif plusarg not in runs:
        test = plusarg.split()[0]
        same = [index for index, run in enumerate(runs) if run.split()[0] == test]
        if not same:
            sys.exit(f"eco_config: {path} has {len(runs)} runs already and none of {test}")
        replaced = runs[same[0]]
        runs[same[0]] = plusarg
    with open(path, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")
    print(f"eco_config: {path} runs the bench {len(runs)} times, one with {plusarg}"
          + (f" in place of {replaced}" if replaced else ""))


def frozen(config, start, report):
    with open(report) as stream:
        text = stream.read()
    found = re.search(r"^layers_kept[ \t]+(.*)$", text, re.M)
    if not found:
        sys.exit(f"eco_config: {report} has no layers_kept line")
    layers = [layer for layer in found.group(1).split() if layer != "-"]
    with open(config) as stream:
        if re.search(r"^\[frozen\]", stream.read(), re.M):
            sys.exit(f"eco_config: {config} has a [frozen] section already")
    with open(config, "a") as stream:
        stream.write("\n# ---------------------------------------------------------------- metal-only change\n")
        stream.write("[frozen]\n")
        stream.write(f'start  = "{start}"\n')
        stream.write("keep   = [" + ", ".join(f'"{item}"' for item in KEEP) + "]\n")
        stream.write("layers = [" + ", ".join(f'"{layer}"' for layer in layers) + "]\n")
    print(f"eco_config: {config} frozen to {start}, base layers and {' '.join(layers) or 'no routing layer'}")


def main(argv):
    if len(argv) == 3 and argv[0] == "bench":
        bench(*argv[1:])
    elif len(argv) == 4 and argv[0] == "frozen":
        frozen(*argv[1:])
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main(sys.argv[1:])
