#!/usr/bin/env python3
"""Hold every warning in a gatesyn log to the list in tools/README.rst.

The section "Synthesis warnings" of the README has a list-table with five
columns: the code, the runs that the row applies to ("all", or "H = N" for the
run with that many hypotheses), the number of log lines allowed, an excerpt
that each such line must hold, and the disposition. A warning line passes only
when a row of its code for this run holds an excerpt that the line contains,
and each row of this run must be met by exactly its number of lines. A row with the number 0 names a warning that was
removed: any such line fails. A warning line without a code, a README without
the table, or a log that does not end with the netlist written also fail.

Usage: synth_warnings.py SYNTH_LOG README HYPOTHESES
"""

import re
import sys

SECTION = "Synthesis warnings"
WARNING = re.compile(r"^\s*warning\b", re.IGNORECASE)
CODED = re.compile(r"^\s*warning:\s*\[([A-Z]+-\d+)\]\s*(.*)$", re.IGNORECASE)
WRITTEN = re.compile(r"^synth: wrote \S+\.synth\.v$")


def read_rows(readme_path):
    """Return the rows of the warning table: (code, runs, count, excerpt, line number)."""
    with open(readme_path, encoding="utf-8") as handle:
        lines = handle.read().splitlines()
    start = None
    for index, line in enumerate(lines[:-1]):
        if line.strip() == SECTION and set(lines[index + 1].strip()) == {"-"}:
            start = index + 2
            break
    if start is None:
        raise ValueError(f"{readme_path}: no section '{SECTION}'")
    end = len(lines)
    for index in range(start, len(lines) - 1):
        if lines[index].strip() and set(lines[index + 1].strip()) == {"-"} and \
                len(lines[index + 1].strip()) >= len(lines[index].strip()):
            end = index
            break
    body = lines[start:end]
    try:
        table = next(i for i, line in enumerate(body) if line.strip().startswith(".. list-table::"))
    except StopIteration:
        raise ValueError(f"{readme_path}: section '{SECTION}' has no list-table") from None

    # Gather the cells of each row; a cell runs on over its indented lines
    rows = []
    current = None
    for offset, line in enumerate(body[table + 1:], start=start + table + 2):
        stripped = line.strip()
        if stripped.startswith("* - "):
            current = {"line": offset, "cells": [stripped[4:]]}
            rows.append(current)
        elif stripped.startswith("- ") and current is not None and line.startswith("     - "):
            current["cells"].append(stripped[2:])
        elif stripped and current is not None and not stripped.startswith(":"):
            current["cells"][-1] += " " + stripped
    if len(rows) < 2:
        raise ValueError(f"{readme_path}: the warning table has no rows")
    header, rows = rows[0], rows[1:]
    if [cell.lower() for cell in header["cells"]] != ["code", "runs", "lines", "excerpt", "disposition"]:
        raise ValueError(f"{readme_path}:{header['line']}: the table's columns are not Code, Runs, Lines, "
                         f"Excerpt, Disposition")

    parsed = []
    for row in rows:
        cells = row["cells"]
        if len(cells) != 5:
            raise ValueError(f"{readme_path}:{row['line']}: a row needs 5 cells, not {len(cells)}")
        code = re.fullmatch(r"``([A-Z]+-\d+)``", cells[0].strip())
        runs = re.fullmatch(r"all|H = (\d+)", cells[1].strip())
        count = re.fullmatch(r"\d+", cells[2].strip())
        excerpt = re.fullmatch(r"``(.+)``", cells[3].strip())
        if not (code and runs and count and excerpt):
            raise ValueError(f"{readme_path}:{row['line']}: unreadable row {cells[:4]}")
        if not cells[4].strip():
            raise ValueError(f"{readme_path}:{row['line']}: {code.group(1)} has no disposition")
        parsed.append((code.group(1), runs.group(1), int(count.group(0)), excerpt.group(1), row["line"]))
    return parsed


def main(argv):
    if len(argv) != 4 or not argv[3].isdigit():
        print(__doc__.strip().splitlines()[-1])
        return 2
    log_path, readme_path, hypotheses = argv[1], argv[2], argv[3]
    try:
        rows = [row for row in read_rows(readme_path) if row[1] in (None, hypotheses)]
    except (OSError, ValueError) as error:
        print(f"synth_warnings: FAIL, {error}")
        return 1
    try:
        with open(log_path, encoding="utf-8", errors="replace") as handle:
            log = handle.read().splitlines()
    except OSError as error:
        print(f"synth_warnings: FAIL, {error}")
        return 1

    failures = []
    seen = [0] * len(rows)
    warnings = 0
    for number, line in enumerate(log, start=1):
        if not WARNING.match(line):
            continue
        warnings += 1
        coded = CODED.match(line)
        if not coded:
            failures.append(f"{log_path}:{number}: a warning without a code: {line.strip()}")
            continue
        code, text = coded.group(1), coded.group(2)
        matches = [index for index, row in enumerate(rows) if row[0] == code and row[3] in text]
        if not matches:
            failures.append(f"{log_path}:{number}: {code} is not listed in {readme_path}: {text}")
            continue
        seen[matches[0]] += 1
    for index, (code, _, count, excerpt, line) in enumerate(rows):
        if count == 0 and seen[index]:
            failures.append(f"{code} '{excerpt}' appears {seen[index]} times; {readme_path}:{line} lists it as "
                            f"removed")
        elif seen[index] != count:
            failures.append(f"{code} '{excerpt}' appears {seen[index]} times, {readme_path}:{line} lists {count}")
    if not any(WRITTEN.match(line) for line in log):
        failures.append(f"{log_path}: no line says that the netlist was written")

    for failure in failures:
        print(f"synth_warnings: {failure}")
    if failures:
        print(f"synth_warnings: FAIL, {len(failures)} findings in {warnings} warnings of {log_path} (H = {hypotheses})")
        return 1
    print(f"synth_warnings: PASS, {warnings} warnings of {log_path} (H = {hypotheses}), each listed in {readme_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
