# ============================================================================
# coverage_summary.py : coverage figures of each level's sign-off report
# ============================================================================

import json
import re
import subprocess
import sys

ITEM = re.compile(r"^([0-9.]+) % \(at least ([0-9.]+)\), ([0-9]+) of ([0-9]+) covered$")


class ReportError(Exception):
    pass


def coverage_of(path):
    try:
        with open(path) as source:
            report = json.load(source)
    except (OSError, ValueError) as error:
        raise ReportError("%s: cannot be read (%s)" % (path, error))

    check = report.get("checks", {}).get("coverage")
    if not check:
        raise ReportError("%s: holds no coverage check" % path)
    items = {item.get("name"): item for item in check.get("items", [])}

    figures = {}
    for kind in ("lines", "branches"):
        item = items.get(kind)
        if item is None:
            raise ReportError("%s: the coverage check has no %s item" % (path, kind))
        match = ITEM.match(item.get("text", ""))
        if match is None:
            raise ReportError("%s: %s item not understood: %r" % (path, kind, item.get("text")))
        figures[kind] = (float(match.group(1)), int(match.group(3)), int(match.group(4)))
    return report.get("name", "?"), check.get("status", "?"), figures, check.get("notes", [])


def main(paths):
    if not paths:
        print("coverage_summary: no report named", file=sys.stderr)
        return 1
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True,
                            text=True).stdout.strip() or "unknown"
    dirty = subprocess.run(["git", "status", "--porcelain", "--", "rtl", "tb", "tests/cases",
                            "designs"], capture_output=True, text=True).stdout.strip()

    rows = []
    notes = []
    failed = False
    for path in paths:
        try:
            name, status, figures, level_notes = coverage_of(path)
        except ReportError as error:
            print("coverage_summary: %s" % error, file=sys.stderr)
            failed = True
            continue
        lines = figures["lines"]
        branches = figures["branches"]
        rows.append("%-12s %8.1f %12s %10.1f %12s   %s"
                    % (name, lines[0], "%d/%d" % lines[1:], branches[0], "%d/%d" % branches[1:],
                       status))
        notes += ["%s: %s" % (name, note) for note in level_notes]
        failed |= status != "pass"

    print("coverage of commit %s%s" % (commit, " with local changes" if dirty else ""))
    print()
    print("%-12s %8s %12s %10s %12s   %s" % ("level", "lines %", "lines", "branches %",
                                               "branches", "sign-off check"))
    for row in rows:
        print(row)
    for note in notes:
        print("note: %s" % note)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
