# ============================================================================
# check_result.py : result files of the own sign-off checks
# ============================================================================

from pathlib import Path


class CheckError(Exception):
    pass


# A result file holds the check's table and findings, and its last line is
# PASS or FAIL. A check that could not read its input fails.
def write_result(path, lines, failures):
    path = Path(path)
    path.parent.mkdir(parents=True, exist_ok=True)
    body = list(lines)
    if failures:
        body.append("")
        body.extend(f"fail: {text}" for text in failures)
    body.append("FAIL" if failures else "PASS")
    path.write_text("\n".join(body) + "\n")
    print("\n".join(body))
    return 1 if failures else 0


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return lines


# A check whose input is missing: python3 check_result.py RESULT MESSAGE
if __name__ == "__main__":
    import sys
    sys.exit(write_result(sys.argv[1], [], [" ".join(sys.argv[2:])]))
