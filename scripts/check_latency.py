#!/usr/bin/env python3
# ============================================================================
# check_latency.py : eight register stages of the farthest bank reads
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

from check_result import CheckError, table, write_result

# Clock edges from the lane request register to the lane input register
READ_CYCLES = 8
STAGE = re.compile(r"^stage\s+(\d+)\s+lane (\d+)\s+bank (\d+)\s+(\d+) cells\s+(\S+)\s+(.*)$")
HOP = re.compile(r"^hop\s+(\d+)\s+lane (\d+)\s+bank (\d+)\s+(?:(no path)|(-?[\d.]+)\s+(\S+)\s+(\S+))$")
READS = [(lane, bank) for lane in ("0", "1") for bank in ("3", "1")]
BANK_NAMES = {"3": "diagonal bank (slice 3)", "1": "neighbouring bank (slice 1)"}


def read_report(path):
    if not Path(path).is_file():
        raise CheckError(f"{path} is missing (the router session failed)")
    stages = {}
    hops = {}
    for line in Path(path).read_text().splitlines():
        found = STAGE.match(line)
        if found:
            edge, lane, bank, cells, place, name = found.groups()
            stages[(lane, bank, int(edge))] = (name, place, int(cells))
            continue
        found = HOP.match(line)
        if found:
            edge, lane, bank, missing, slack, start, end = found.groups()
            hops[(lane, bank, int(edge))] = None if missing else (float(slack), start, end)
    if not stages:
        raise CheckError(f"{path} lists no stage")
    return stages, hops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--constraints", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--result", required=True)
    arguments = parser.parse_args()

    lines = ["Bank read latency of lanes 0 and 1 (slice 0), as in the stage table of the specification,",
             "section 2.6 (Bank read): one register stage per clock edge, edges 0 to 8.",
             f"Flat design at the slow corner, functional mode, parasitics {arguments.views}.", ""]
    failures = []
    try:
        stages, hops = read_report(arguments.report)
    except CheckError as error:
        return write_result(arguments.result, lines, [str(error)])

    # A multicycle exception would let a hop take more than one cycle.
    constraints = Path(arguments.constraints)
    if not constraints.is_file():
        failures.append(f"{constraints} is missing")
    elif "set_multicycle_path" in constraints.read_text():
        failures.append(f"{constraints} sets a multicycle path, so a hop may take more than one cycle")

    for lane, bank in READS:
        read = f"lane {lane}, bank {bank}"
        rows = []
        cycles = 0
        for edge in range(READ_CYCLES + 1):
            stage = stages.get((lane, bank, edge))
            if stage is None:
                failures.append(f"{read}: edge {edge} is not in the report")
                continue
            name, place, cells = stage
            if cells == 0:
                failures.append(f"{read}: no register found for edge {edge} ({name})")
            if edge == 0:
                rows.append([edge, name, place, cells, "", "", ""])
                continue
            hop = hops.get((lane, bank, edge))
            if hop is None:
                failures.append(f"{read}: no timed path from edge {edge - 1} to edge {edge} ({name})")
                rows.append([edge, name, place, cells, "no path", "", ""])
                continue
            slack, start, end = hop
            cycles += 1
            rows.append([edge, name, place, cells, f"{slack:.1f}", start, end])
            if slack < 0:
                failures.append(f"{read}: the hop into edge {edge} ({name}) misses by {-slack:.1f} ps")
        lines.append(f"Lane {lane} reading the {BANK_NAMES[bank]}: {cycles} one-cycle hops")
        lines.append("")
        lines.extend(table(["edge", "stage", "place", "registers", "slack ps", "worst from", "worst to"], rows))
        lines.append("")
        if cycles != READ_CYCLES:
            failures.append(f"{read}: {cycles} timed hops where the read takes {READ_CYCLES} cycles")
    return write_result(arguments.result, lines, failures)


if __name__ == "__main__":
    sys.exit(main())
