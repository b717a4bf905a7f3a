#!/usr/bin/env python3
# ============================================================================
# check_ir_split.py : static IR drop of the levels added per rail
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

from check_result import CheckError, table, write_result

# The specification's split of the 3% limit per rail. The drops of the top
# and of the partition under it add, since the partition is fed through the
# top's grid.
RAIL_LIMIT_PCT = 3.0
SHARE_PCT = {"top": 2.2, "partition": 0.8}
DROP_ITEM = re.compile(r"^drop/(\S+)$")
DROP_TEXT = re.compile(r"^(\S+) % \(at most (\S+)\)(?:, (\S+) mV)?")


# Drop of each rail at one level, from the sign-off command's power check
def level_drops(path):
    if not Path(path).is_file():
        raise CheckError(f"{path} is missing (no sign-off run with the power checks)")
    report = json.loads(Path(path).read_text())
    check = report.get("checks", {}).get("ir")
    if not check:
        raise CheckError(f"{path} holds no ir check")
    drops = {}
    for item in check.get("items", []):
        found = DROP_ITEM.match(item.get("name", ""))
        if not found:
            continue
        text = DROP_TEXT.match(item.get("text", ""))
        if not text:
            raise CheckError(f"{path}: {item['name']} gives no figure ({item.get('text', '')!r})")
        drops[found.group(1)] = (float(text.group(1)), float(text.group(2)), text.group(3) or "-")
    if not drops:
        raise CheckError(f"{path}: the ir check measured no rail")
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="LEVEL:REPORT")
    parser.add_argument("--partition", action="append", default=[], help="LEVEL:REPORT")
    parser.add_argument("--result", required=True)
    arguments = parser.parse_args()

    lines = ["Static IR drop per rail, top and partitions added", ""]
    failures = []
    levels = [("top",) + tuple(arguments.top.split(":", 1))]
    levels += [("partition",) + tuple(entry.split(":", 1)) for entry in arguments.partition]
    drops = {}
    for role, level, path in levels:
        try:
            drops[level] = (role, level_drops(path))
        except CheckError as error:
            failures.append(str(error))
    if failures:
        return write_result(arguments.result, lines, failures)

    rows = []
    for level, (role, rails) in drops.items():
        for rail, (share, bar, millivolts) in sorted(rails.items()):
            rows.append([level, rail, f"{share:.3f}%", f"{millivolts} mV", f"{bar:g}%", f"{SHARE_PCT[role]:g}%"])
            if abs(bar - SHARE_PCT[role]) > 1e-9:
                failures.append(f"{level} {rail} was judged against {bar:g}%, not its share of {SHARE_PCT[role]:g}%")
    lines.append("Drop of each level, as the sign-off command measured and judged it:")
    lines.append("")
    lines.extend(table(["level", "rail", "drop", "mV", "judged at", "share"], rows))

    top_level = levels[0][1]
    partitions = [level for role, level, _ in levels if role == "partition"]
    rows = []
    for rail, (top_share, _, _) in sorted(drops[top_level][1].items()):
        worst = None
        for level in partitions:
            share = drops[level][1].get(rail)
            if share is None:
                failures.append(f"{level} has no figure for {rail}")
                continue
            if worst is None or share[0] > worst[1]:
                worst = (level, share[0])
        if worst is None:
            continue
        total = top_share + worst[1]
        rows.append([rail, f"{top_share:.3f}%", f"{worst[1]:.3f}% ({worst[0]})", f"{total:.3f}%", f"{RAIL_LIMIT_PCT:g}%"])
        if total > RAIL_LIMIT_PCT:
            failures.append(f"{rail}: {total:.3f}% from the top to the worst partition, over {RAIL_LIMIT_PCT:g}%")
    lines.append("")
    lines.append("Drop from the bumps to a partition cell, per rail:")
    lines.append("")
    lines.extend(table(["rail", "top", "worst partition", "sum", "limit"], rows))
    return write_result(arguments.result, lines, failures)


if __name__ == "__main__":
    sys.exit(main())
