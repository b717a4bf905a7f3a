#!/usr/bin/env python3
# ============================================================================
# check_flat_timing.py : flat slack of every mode and corner
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

from check_result import CheckError, table, write_result

# Nets without parasitics beyond this suggest a SPEF that does not match its
# netlist; a handful of unloaded nets is normal.
UNANNOTATED_LIMIT = 1000


def read_run(summary, log, unannotated):
    if not Path(summary).is_file():
        raise CheckError(f"{summary} is missing (see {log})")
    fields = {}
    for line in Path(summary).read_text().splitlines():
        words = line.split()
        if len(words) >= 2:
            fields[words[0]] = words[1]
    for name in ("mode", "corner", "check", "wns_ps", "tns_ps"):
        if name not in fields:
            raise CheckError(f"{summary} gives no {name}")
    text = Path(log).read_text(errors="replace") if Path(log).is_file() else ""
    found = unannotated.search(text)
    fields["unannotated"] = int(found.group(1)) if found else 0
    return fields


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", action="append", default=[], help="SUMMARY:LOG")
    parser.add_argument("--views", action="append", default=[], help="LEVEL:SPEF")
    parser.add_argument("--unannotated", required=True,
                        help="pattern of the router's count of nets without parasitics")
    parser.add_argument("--result", required=True)
    arguments = parser.parse_args()

    lines = ["Flat timing of deagg_top with every partition's netlist and parasitics", ""]
    failures = []
    rows = []
    for entry in arguments.views:
        level, _, spef = entry.partition(":")
        source = Path(spef + ".source")
        rows.append([level, spef, source.read_text().strip() if source.is_file() else "missing"])
        if not source.is_file():
            failures.append(f"no parasitics for {level} ({spef})")
    lines.extend(table(["level", "parasitics", "source"], rows))
    lines.append("")

    rows = []
    for entry in arguments.run:
        summary, _, log = entry.partition(":")
        try:
            run = read_run(summary, log, re.compile(arguments.unannotated))
        except CheckError as error:
            failures.append(str(error))
            continue
        wns = float(run["wns_ps"])
        tns = float(run["tns_ps"])
        rows.append([run["mode"], run["corner"], run["check"], f"{wns:.1f}", f"{tns:.1f}", run["unannotated"]])
        if wns < 0:
            failures.append(f"{run['mode']} {run['corner']} {run['check']}: WNS {wns:.1f} ps, TNS {tns:.1f} ps "
                            f"(paths in {summary}.paths)")
        if run["unannotated"] > UNANNOTATED_LIMIT:
            failures.append(f"{run['mode']} {run['corner']}: {run['unannotated']} nets have no parasitics")
    lines.append("Slack in ps, clocks propagated, 5% derates of the constraints:")
    lines.append("")
    lines.extend(table(["mode", "corner", "check", "WNS", "TNS", "nets without parasitics"], rows))
    return write_result(arguments.result, lines, failures)


if __name__ == "__main__":
    sys.exit(main())
