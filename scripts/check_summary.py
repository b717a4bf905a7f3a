#!/usr/bin/env python3
# ============================================================================
# check_summary.py : verdicts of the own sign-off checks
# ============================================================================

import sys
from pathlib import Path


# Each result must exist and end in PASS. A result older than the run that
# asked for it would pass stale, so the make target removes them first.
def main():
    folder = Path(sys.argv[1])
    failed = 0
    for name in sys.argv[2:]:
        path = folder / name
        lines = path.read_text().splitlines() if path.is_file() else []
        verdict = lines[-1] if lines else "MISSING"
        if verdict != "PASS":
            failed += 1
        print(f"{verdict:8s} {name}")
    print(f"own checks: {len(sys.argv) - 2 - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
