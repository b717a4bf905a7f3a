#!/usr/bin/env python3
# ============================================================================
# check_slack.py : placed and routed slack of every level
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

KINDS = {"max": "setup", "min": "hold"}
SUMMARY_FIELDS = {"setup": "wns_ps", "hold": "hold_ps"}

# Stage, timing report and summary. The routed reports hold hold paths at
# both corners, so the summary's worst hold is the lower of its two figures.
STAGES = (
    ("placed", "place_timing.rpt", "place_summary.txt"),
    ("routed", "final_timing.rpt", "final_summary.txt"),
)
HOLD_FIELDS = ("hold_ps", "hold_slow")

# Router results that no pending row can cover, with the summary they are in
ROUTE_COUNTS = (("drc", "route_summary.txt"), ("unrouted", "final_summary.txt"))
SLACK_LINE = re.compile(r"^\s*(-?\d+(?:\.\d+)?)\s+slack \((MET|VIOLATED)\)")
PATH_TYPE = re.compile(r"^Path Type:\s+(max|min)\b")
PENDING_KEY = re.compile(r"^(\w+)_(placed|routed)_(setup|hold)$")


class ReportError(Exception):
    pass


# ----------------------------------------------------------------------------
# Timing report
# ----------------------------------------------------------------------------

def worst_slack(report):
    """Worst setup and hold slack in ps over the paths of the report."""
    if not report.is_file():
        raise ReportError(f"{report} is missing")
    worst = {}
    kind = None
    for line in report.read_text(errors="replace").splitlines():
        if line.startswith("Startpoint:"):
            kind = None
        found = PATH_TYPE.match(line)
        if found:
            kind = KINDS[found.group(1)]
            continue
        found = SLACK_LINE.match(line)
        if found:
            if kind is None:
                raise ReportError(f"{report}: a slack line outside a path")
            slack = float(found.group(1))
            violated = found.group(2) == "VIOLATED"
            # A miss under 0.05 ps is printed as 0.0 and still marked VIOLATED.
            if slack == 0 and violated:
                slack = -1e-9
            if (slack < 0) != violated:
                raise ReportError(f"{report}: slack {slack} marked {found.group(2)}")
            worst[kind] = min(slack, worst.get(kind, slack))
    for name in KINDS.values():
        if name not in worst:
            raise ReportError(f"{report}: no {name} path found")
    return worst


# The summary comes from the same session. A worst path missing from the
# report, for a cut or older file, shows as a difference between the two.
def summary_fields(summary):
    if not summary.is_file():
        raise ReportError(f"{summary} is missing")
    fields = {}
    for line in summary.read_text().splitlines():
        words = line.split()
        if len(words) == 2:
            fields[words[0]] = words[1]
    return fields


def summary_figure(summary, fields, field):
    try:
        return float(fields[field])
    except (KeyError, ValueError):
        raise ReportError(f"{summary}: no figure for {field}")


def compare_summary(summary, worst):
    fields = summary_fields(summary)
    for kind, field in SUMMARY_FIELDS.items():
        value = summary_figure(summary, fields, field)
        if kind == "hold" and HOLD_FIELDS[1] in fields:
            value = min(value, summary_figure(summary, fields, HOLD_FIELDS[1]))
        if abs(value - worst[kind]) > 0.05:
            raise ReportError(f"{summary}: {field} {value} but the report's worst {kind} path is {worst[kind]}")


# ----------------------------------------------------------------------------
# Pending list
# ----------------------------------------------------------------------------

def read_pending(path, levels):
    """Rows of this check, as {(level, kind): reason}, and errors in them."""
    rows = {}
    errors = []
    if not path.is_file():
        return rows, errors
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split(None, 1)
        if not words or words[0].startswith("#") or ":" in words[0]:
            continue
        found = PENDING_KEY.match(words[0])
        if not found:
            continue
        level, stage, kind = found.groups()
        if level not in levels:
            errors.append(f"{path}:{number}: {words[0]} names no level that is checked")
        elif len(words) < 2 or not words[1].strip():
            errors.append(f"{path}:{number}: {words[0]} gives no reason")
        else:
            rows[(level, stage, kind)] = words[1].strip()
    return rows, errors


# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(
        description="Fail on negative placed or routed slack that is not pending, "
                    "and on any router violation or unrouted net.")
    parser.add_argument("levels", nargs="+")
    parser.add_argument("--build", default="build", type=Path)
    parser.add_argument("--pending", default="signoff/pending", type=Path)
    args = parser.parse_args()

    pending, failures = read_pending(args.pending, args.levels)

    print(f"{'level':<20} {'stage':<7} {'check':<8} {'figure':>9}  verdict")
    for level in args.levels:
        reports = args.build / level / "reports"
        for stage, report, summary in STAGES:
            try:
                worst = worst_slack(reports / report)
                compare_summary(reports / summary, worst)
            except ReportError as error:
                failures.append(str(error))
                print(f"{level:<20} {stage:<7} {'-':<8} {'-':>9}  FAIL (report)")
                continue
            for kind in SUMMARY_FIELDS:
                key = f"{level}_{stage}_{kind}"
                slack = worst[kind]
                listed = (level, stage, kind) in pending
                if slack < 0 and listed:
                    verdict = "OPEN"
                elif slack < 0:
                    verdict = "FAIL"
                    failures.append(f"{key}: {kind} slack {slack:.1f} ps is negative "
                                    f"and has no row in {args.pending}")
                elif listed:
                    verdict = "FAIL"
                    failures.append(f"{key}: {kind} slack {slack:.1f} ps is met, "
                                    f"so its row in {args.pending} must go")
                else:
                    verdict = "PASS"
                print(f"{level:<20} {stage:<7} {kind:<8} {slack:>9.1f}  {verdict}")

        for count, summary in ROUTE_COUNTS:
            try:
                value = summary_figure(reports / summary, summary_fields(reports / summary), count)
            except ReportError as error:
                failures.append(str(error))
                print(f"{level:<20} {'routed':<7} {count:<8} {'-':>9}  FAIL (report)")
                continue
            verdict = "PASS" if value == 0 else "FAIL"
            if value != 0:
                failures.append(f"{level}: {value:.0f} {count} after routing")
            print(f"{level:<20} {'routed':<7} {count:<8} {value:>9.0f}  {verdict}")

    for failure in failures:
        print(f"fail: {failure}")
    print("slack: FAIL" if failures else "slack: PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
