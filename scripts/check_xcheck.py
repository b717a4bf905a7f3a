#!/usr/bin/env python3
# ============================================================================
# check_xcheck.py : unknown control outputs and registers after reset
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

from check_result import CheckError, table, write_result

CONTROL_OUTPUTS = [f"completion{p}_ready" for p in range(4)] + \
                  [f"egress{p}_{name}" for p in range(4) for name in ("tvalid", "tlast")] + \
                  ["apb_pready", "apb_pslverr", "interrupt"]
RESET_KINDS = ("$sdff", "$adff", "$aldff", "$dffsr")
CHUNK = re.compile(r"\\(\S+)(?: \[(\d+)(?::(\d+))?\])?")
ARRAY_INDEX = re.compile(r"\[\d+\]$")


# ----------------------------------------------------------------------------
# Registers of the RTL
# ----------------------------------------------------------------------------

# Each register wire gets, bit by bit, the kind of the flip-flop that drives
# it: "reset", "plain" (no reset) or "latch". A whole-wire reference is kept
# under the bit index None. Synthesis also turns a load of a constant under
# any condition into a synchronous reset ($sdff), so only one whose reset
# signal is named as a reset counts as one.
def register_kinds(path):
    if not Path(path).is_file():
        raise CheckError(f"register list {path} is missing")
    kinds = {}
    cell = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["cell"]:
            cell = {"type": words[1], "reset": "", "output": ""}
        elif cell and words[:2] in (["connect", "\\SRST"], ["connect", "\\ARST"]):
            cell["reset"] = " ".join(words[2:])
        elif cell and words[:2] == ["connect", "\\Q"]:
            cell["output"] = " ".join(words[2:])
        elif cell and words == ["end"]:
            if "dlatch" in cell["type"]:
                kind = "latch"
            elif cell["type"].startswith(RESET_KINDS) and "reset" in cell["reset"].lower():
                kind = "reset"
            else:
                kind = "plain"
            for name, high, low in CHUNK.findall(cell["output"]):
                bits = kinds.setdefault(name, {})
                if not high:
                    bits[None] = kind
                    continue
                low = low or high
                for bit in range(int(low), int(high) + 1):
                    bits[bit] = kind
            cell = None
    if not kinds:
        raise CheckError(f"register list {path} holds no register")
    return kinds


# ----------------------------------------------------------------------------
# Snapshot of every variable
# ----------------------------------------------------------------------------

def snapshot_values(path, root):
    if not Path(path).is_file():
        raise CheckError(f"snapshot {path} is missing")
    names = {}
    scope = []
    values = {}
    in_values = False
    for line in Path(path).read_text(errors="replace").splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            path_name = ".".join(scope + [words[4]])
            names.setdefault(words[3], []).append((path_name, int(words[2])))
        elif words[0] == "$dumpvars":
            in_values = True
        elif in_values and words[0].startswith("#"):
            break
        elif in_values and words[0] != "$end":
            if words[0][0] in "bB":
                value, code = words[0][1:], words[1]
            else:
                value, code = words[0][0], words[0][1:]
            for name, width in names.get(code, []):
                fill = value[0] if value[0] in "xz" else "0"
                values[name] = value.rjust(width, fill)
    prefix = root + "."
    return {name[len(prefix):]: value for name, value in values.items() if name.startswith(prefix)}


# Kind of the unknown bits of one variable. An array element maps to the
# whole packed register, so it counts as reset only where every bit is.
def unknown_kind(name, value, kinds):
    unknown_bits = [bit for bit, level in enumerate(reversed(value)) if level in "xz"]
    if name in kinds:
        bits = kinds[name]
        found = {bits.get(bit, bits.get(None)) for bit in unknown_bits} - {None}
    else:
        register = name
        while register not in kinds and ARRAY_INDEX.search(register):
            register = ARRAY_INDEX.sub("", register)
        if register not in kinds:
            return None
        found = set(kinds[register].values())
        if found != {"reset"}:
            found.discard("reset")
    if not found:
        return None
    return "reset" if "reset" in found else "latch" if "latch" in found else "plain"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--snapshot", required=True)
    parser.add_argument("--registers", required=True)
    parser.add_argument("--unknown-list", required=True)
    parser.add_argument("--result", required=True)
    arguments = parser.parse_args()

    lines = ["Unknown values after both resets at their minimum length, from an unknown start", ""]
    failures = []
    try:
        log = Path(arguments.log).read_text(errors="replace") if Path(arguments.log).is_file() else ""
        if "XCHECK DONE" not in log:
            raise CheckError(f"the simulation did not finish (see {arguments.log})")
        values = snapshot_values(arguments.snapshot, "xcheck_tb.u_dut")
        kinds = register_kinds(arguments.registers)
    except CheckError as error:
        return write_result(arguments.result, lines, [str(error)])

    # Control outputs: first unknown cycle from the testbench, last value from
    # the snapshot
    first_unknown = dict(re.findall(r"XCHECK UNKNOWN (\S+) at (\d+) ps", log))
    rows = []
    for name in CONTROL_OUTPUTS:
        final = values.get(name)
        if final is None:
            failures.append(f"{name} is not in the snapshot")
            continue
        first = first_unknown.get(name)
        rows.append([name, f"{first} ps" if first else "never", final])
        if first:
            failures.append(f"{name} is unknown from {first} ps"
                            + (" to the end" if re.search("[xz]", final) else ""))
    lines.append("Control outputs, checked from the cycle in which their reset closes the port:")
    lines.append("")
    lines.extend(table(["output", "first unknown", "value at end"], rows))
    for status in re.findall(r"XCHECK STATUS read (\S+), pslverr (\S+)", log):
        lines.append("")
        lines.append(f"STATUS read after reset: {status[0]}, pslverr {status[1]}")
    if "XCHECK STATUS no response" in log:
        failures.append("apb_pready never rose for a read of STATUS after both resets")

    # Registers still unknown at the end, by whether the RTL resets them
    unknown = {"reset": [], "plain": [], "latch": []}
    registers = 0
    for name, value in sorted(values.items()):
        if unknown_kind(name, "x" * len(value), kinds) is None:
            continue
        registers += 1
        if not re.search("[xz]", value):
            continue
        kind = unknown_kind(name, value, kinds)
        if kind:
            unknown[kind].append(f"{name} = {value}")
    lines.append("")
    lines.append(f"Register variables in the snapshot: {registers}")
    lines.append(f"Unknown with a reset:              {len(unknown['reset'])}")
    lines.append(f"Unknown without a reset:           {len(unknown['plain'])}")
    lines.append(f"Unknown latches:                   {len(unknown['latch'])}")
    lines.append(f"List of every unknown register:    {arguments.unknown_list}")
    for entry in unknown["reset"][:200]:
        failures.append(f"register with reset still unknown: {entry}")
    if len(unknown["reset"]) > 200:
        failures.append(f"and {len(unknown['reset']) - 200} more registers with reset")

    listing = []
    for kind, title in (("reset", "With a reset"), ("plain", "Without a reset"), ("latch", "Latches")):
        listing.append(f"{title}: {len(unknown[kind])}")
        listing.extend(f"  {entry}" for entry in unknown[kind])
    Path(arguments.unknown_list).write_text("\n".join(listing) + "\n")
    return write_result(arguments.result, lines, failures)


if __name__ == "__main__":
    sys.exit(main())
