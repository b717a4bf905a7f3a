#!/usr/bin/env python3
# ============================================================================
# check_scan_shift.py : chain lengths and polarity from a shift trace
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

from check_result import CheckError, table, write_result

CHAIN_LINE = re.compile(r"^Chain\s+(\d+)\s+(\S+)\s+(\d+) flip-flops")
# Bits compared at the found length, so that a random match is unlikely
MINIMUM_COMPARED = 64


# ----------------------------------------------------------------------------
# Stitch reports
# ----------------------------------------------------------------------------

# Each report gives chain indices of its own level, which the offset moves to
# the index of the simulated level.
def expected_chains(reports):
    chains = {}
    for entry in reports:
        offset, _, name = entry.partition(":")
        path = Path(name)
        if not path.is_file():
            raise CheckError(f"stitch report {path} is missing")
        found = 0
        for line in path.read_text(errors="replace").splitlines():
            match = CHAIN_LINE.match(line)
            if not match:
                continue
            index = int(offset) + int(match.group(1))
            if index in chains:
                raise CheckError(f"chain {index} is given twice ({path})")
            chains[index] = (match.group(2), int(match.group(3)))
            found += 1
        if found == 0:
            raise CheckError(f"stitch report {path} lists no chain")
    return chains


# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------

def read_trace(path, log):
    if not Path(log).is_file() or "SCAN TRACE" not in Path(log).read_text(errors="replace"):
        raise CheckError(f"the simulation did not finish (see {log})")
    if not Path(path).is_file():
        raise CheckError(f"trace {path} is missing")
    inputs = []
    outputs = []
    for line in Path(path).read_text().splitlines():
        scan_in, scan_out = line.split()
        # Chain 0 is the rightmost bit.
        inputs.append(scan_in[::-1])
        outputs.append(scan_out[::-1])
    if not inputs:
        raise CheckError(f"trace {path} is empty")
    return inputs, outputs


# Length L and inversion p fit when every output bit from cycle L on equals
# the input of cycle t - L, inverted p times.
def measure(inputs, outputs, chain):
    cycles = len(inputs)
    sent = [row[chain] for row in inputs]
    seen = [row[chain] for row in outputs]
    for length in range(1, cycles - MINIMUM_COMPARED + 1):
        tail = seen[length:]
        if any(bit not in "01" for bit in tail):
            continue
        for inverted in (0, 1):
            if all(int(tail[t]) == int(sent[t]) ^ inverted for t in range(len(tail))):
                return length, inverted
    return None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--trace", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stitch", action="append", default=[], help="OFFSET:REPORT")
    parser.add_argument("--result", required=True)
    arguments = parser.parse_args()

    lines = [f"Scan shift of {arguments.level}",
             f"netlist  {arguments.netlist}",
             f"reports  {' '.join(arguments.stitch)}", ""]
    failures = []
    try:
        chains = expected_chains(arguments.stitch)
        inputs, outputs = read_trace(arguments.trace, arguments.log)
    except CheckError as error:
        return write_result(arguments.result, lines, [str(error)])

    width = len(inputs[0])
    lines.append(f"{len(inputs)} shift cycles, {width} chains")
    lines.append("")
    rows = []
    for chain in range(width):
        domain, expected = chains.get(chain, ("-", None))
        length, inverted = measure(inputs, outputs, chain)
        if expected is None:
            verdict = "unlisted"
            failures.append(f"chain {chain} is not in the stitch report")
        elif length is None:
            verdict = "broken"
            failures.append(f"chain {chain}: scan_out never follows scan_in")
        elif length != expected:
            verdict = "length"
            failures.append(f"chain {chain}: {length} flip-flops where the report gives {expected}")
        elif inverted != length % 2:
            verdict = "polarity"
            failures.append(f"chain {chain}: output {'inverted' if inverted else 'true'} "
                            f"where {length} inverting links give the opposite")
        else:
            verdict = "ok"
        rows.append([chain, domain, expected if expected is not None else "-",
                     length if length is not None else "-",
                     "-" if inverted is None else ("inverted" if inverted else "true"), verdict])
    for chain in sorted(set(chains) - set(range(width))):
        failures.append(f"chain {chain} of the stitch report has no port in the netlist")

    lines.extend(table(["chain", "clock", "report", "measured", "output", "result"], rows))
    return write_result(arguments.result, lines, failures)


if __name__ == "__main__":
    sys.exit(main())
