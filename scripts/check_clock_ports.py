#!/usr/bin/env python3
# ============================================================================
# check_clock_ports.py : clock pin slew and port register skew
# ============================================================================

import argparse
import sys
from pathlib import Path

from check_result import CheckError, table, write_result

# Clock pin slew at the typical corner, and the distance of every port
# register from the mean arrival of its clock at every corner: 5% of the
# clock's functional period.
SLEW_LIMIT_PS = 60.0
PERIODS_PS = {"core_clk": 851.0, "apb_clk": 5000.0}
PORT_SPREAD = 0.05


def read_corner(path):
    if not Path(path).is_file():
        raise CheckError(f"{path} is missing")
    fields = {}
    arrivals = {}
    slews = {}
    ports = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if len(words) == 2 and words[0] in ("corner", "parasitics"):
            fields[words[0]] = words[1]
        elif len(words) >= 3 and words[0] == "parasitics":
            fields["parasitics"] = " ".join(words[1:])
        elif len(words) == 5 and words[0] == "clock_pin":
            _, clock, arrival, slew, pin = words
            if clock not in PERIODS_PS:
                raise CheckError(f"{path}:{number}: clock {clock} has no period here")
            arrivals[pin] = (clock, float(arrival))
            slews[pin] = float(slew)
        elif len(words) == 3 and words[0] == "port_reg":
            ports.setdefault(words[1], []).append(words[2])
        else:
            raise CheckError(f"{path}:{number}: unparsed line: {line[:80]}")
    if "corner" not in fields or not arrivals or not ports:
        raise CheckError(f"{path} gives no corner, clock pins or port registers")
    return fields, arrivals, slews, ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--corner", action="append", default=[], help="CORNER:FILE")
    parser.add_argument("--result", required=True)
    arguments = parser.parse_args()

    lines = [f"Clock pin slew and port register skew of {arguments.level}", ""]
    failures = []
    rows = []
    for entry in arguments.corner:
        corner, _, path = entry.partition(":")
        try:
            fields, arrivals, slews, ports = read_corner(path)
        except CheckError as error:
            failures.append(str(error))
            continue
        if fields["corner"] != corner:
            failures.append(f"{path} is of corner {fields['corner']}, not {corner}")
        if "extracted" not in fields.get("parasitics", ""):
            failures.append(f"{corner}: parasitics {fields.get('parasitics', 'unknown')}, not extracted")
        means = {}
        for clock in {clock for clock, _ in arrivals.values()}:
            values = [arrival for c, arrival in arrivals.values() if c == clock]
            means[clock] = sum(values) / len(values)
        missing = [pin for pin in ports if pin not in arrivals]
        if missing:
            failures.append(f"{corner}: {len(missing)} port registers have no clock arrival, such as {missing[0]}")
        offsets = {pin: arrivals[pin][1] - means[arrivals[pin][0]] for pin in ports if pin in arrivals}
        worst_slew_pin = max(slews, key=slews.get)
        for clock in sorted(means):
            clock_offsets = {pin: offset for pin, offset in offsets.items() if arrivals[pin][0] == clock}
            count = sum(1 for c, _ in arrivals.values() if c == clock)
            bound = PORT_SPREAD * PERIODS_PS[clock]
            if not clock_offsets:
                rows.append([corner, clock, count, f"{means[clock]:.1f}", 0, "-", "-", ""])
                continue
            worst_pin = max(clock_offsets, key=lambda pin: abs(clock_offsets[pin]))
            rows.append([corner, clock, count, f"{means[clock]:.1f}", len(clock_offsets),
                         f"{min(clock_offsets.values()):+.1f}", f"{max(clock_offsets.values()):+.1f}",
                         f"{bound:.1f}"])
            if abs(clock_offsets[worst_pin]) > bound:
                failures.append(f"{corner}: port register {worst_pin} ({', '.join(ports[worst_pin][:2])}) lies "
                                f"{clock_offsets[worst_pin]:+.1f} ps from the mean arrival of {clock}, "
                                f"beyond {bound:.1f} ps")
        rows.append([corner, "worst clock pin slew", "", "", "", "", f"{slews[worst_slew_pin]:.1f}", ""])
        if corner == "typical" and slews[worst_slew_pin] > SLEW_LIMIT_PS:
            over = sum(1 for slew in slews.values() if slew > SLEW_LIMIT_PS)
            failures.append(f"typical: {over} clock pins over {SLEW_LIMIT_PS:.0f} ps of slew, "
                            f"worst {worst_slew_pin} at {slews[worst_slew_pin]:.1f} ps")
    if {"slow", "typical", "fast"} - {entry.partition(":")[0] for entry in arguments.corner}:
        failures.append("not every corner of slow, typical and fast was given")

    lines.append(f"Arrival in ps midway between early and late, at every register and macro clock pin; "
                 f"port registers within {PORT_SPREAD:.0%} of their clock's period of its mean, clock pin "
                 f"slew at typical at most {SLEW_LIMIT_PS:.0f} ps:")
    lines.append("")
    lines.extend(table(["corner", "clock", "clock pins", "mean", "port registers", "earliest", "latest",
                        "bound"], rows))
    return write_result(arguments.result, lines, failures)


if __name__ == "__main__":
    sys.exit(main())
