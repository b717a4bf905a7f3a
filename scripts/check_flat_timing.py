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

# Port registers stand within 5% of the period of the mean arrival of every
# register of their clock, as the sign-off holds each level to.
PORT_SPREAD = 0.05
PERIODS_PS = {("func", "core_clk"): 851.0, ("func", "apb_clk"): 5000.0,
              ("shift", "core_clk"): 10000.0, ("shift", "apb_clk"): 10000.0}


def read_arrivals(path):
    """Register arrivals by clock and level, and the port registers by interface."""
    if not Path(path).is_file():
        raise CheckError(f"{path} is missing")
    registers = {}
    levels = {}
    ports = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if len(words) == 5 and words[0] == "register":
            _, clock, level, arrival, pin = words
            registers[pin] = (clock, float(arrival))
            levels.setdefault((clock, level), []).append(float(arrival))
        elif len(words) == 4 and words[0] == "port":
            ports.setdefault(words[1], set()).add(words[2])
        else:
            raise CheckError(f"{path}:{number}: unparsed line: {line[:80]}")
    if not registers or not ports:
        raise CheckError(f"{path} names no {'registers' if not registers else 'port registers'}")
    return registers, levels, ports


def arrival_table(mode, corner, path, failures):
    registers, levels, ports = read_arrivals(path)
    means = {}
    for clock in sorted({clock for clock, _ in levels}):
        values = [v for (c, _), vs in levels.items() if c == clock for v in vs]
        means[clock] = sum(values) / len(values)
    rows = []
    for (clock, level), values in sorted(levels.items()):
        mean = sum(values) / len(values)
        rows.append([mode, corner, clock, level, len(values), f"{mean:.1f}", f"{mean - means[clock]:+.1f}",
                     f"{min(values):.1f}", f"{max(values):.1f}"])
    for interface, pins in sorted(ports.items()):
        found = [registers[pin] for pin in pins if pin in registers]
        missing = len(pins) - len(found)
        if missing:
            failures.append(f"{mode} {corner}: {missing} {interface} port registers have no arrival")
        if not found:
            continue
        clock = found[0][0]
        values = [arrival for _, arrival in found]
        mean = sum(values) / len(values)
        bound = PORT_SPREAD * PERIODS_PS[(mode, clock)]
        worst = max(abs(v - means[clock]) for v in values)
        rows.append([mode, corner, clock, f"{interface} ports", len(values), f"{mean:.1f}",
                     f"{mean - means[clock]:+.1f}", f"{min(values):.1f}", f"{max(values):.1f}"])
        if worst > bound:
            failures.append(f"{mode} {corner}: a {interface} port register lies {worst:.1f} ps from the mean "
                            f"arrival of {clock} ({means[clock]:.1f} ps), beyond {bound:.1f} ps")
    return rows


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
    lines.append("")

    rows = []
    for entry in arguments.run:
        summary, _, log = entry.partition(":")
        words = Path(summary).stem.split("-")
        try:
            rows.extend(arrival_table(words[0], words[1], summary + ".arrival", failures))
        except CheckError as error:
            failures.append(str(error))
    lines.append("Clock arrival in ps (late at the slow corner, early at the fast one), by level and at")
    lines.append("the registers of the die's ports, against the mean of every register of the clock:")
    lines.append("")
    lines.extend(table(["mode", "corner", "clock", "registers", "count", "mean", "from mean", "min", "max"], rows))
    return write_result(arguments.result, lines, failures)


if __name__ == "__main__":
    sys.exit(main())
