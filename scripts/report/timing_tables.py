#!/usr/bin/env python3
"""Timing tables of a revision"""

import argparse
import os
import re
import subprocess
import sys
import textwrap

RUNS = [("func", "slow"), ("func", "fast"), ("shift", "slow"), ("shift", "fast")]
CHECKS = ("setup", "hold")
INTERFACES = {
    "west_inputs": "West inputs",
    "west_output": "West output",
    "east_outputs": "East outputs",
    "config_inputs": "AXI4-Lite inputs",
    "config_outputs": "AXI4-Lite outputs",
    "test_inputs": "Test inputs",
    "test_outputs": "Test outputs",
    "resets": "Resets",
}
MODES = {"func": "function mode", "shift": "scan shift mode"}
GROUPS = {"path_delay": "path delay", "gated_clock": "gated clock"}

WORST = re.compile(r"^worst (setup|hold)\s+([-+][0-9.]+) ns, sign-off ([-+][0-9.]+) ns, ([0-9.]+) ps apart$")
GROUP = re.compile(r"^group (\w+) (input|output) (\w+) ([0-9.]+) (.+)$")
INTERFACE = re.compile(r"^interface (\w+)\s+([0-9.]+)\s+(setup|hold)\s+(?:([-+][0-9.]+) (\S+) (\S+) (\S+)|(cut))$")
PATH = re.compile(r"^path (setup|hold) ([-+][0-9.]+) (\S+) (\S+) (\S+)$")


def fail(message):
    print(f"timing_tables: FAIL, {message}")
    sys.exit(1)


def read_log(path, revision, mode, corner):
    if not os.path.isfile(path):
        fail(f"no log {path}")
    with open(path) as log:
        lines = log.read().splitlines()
    if f"timing_figures {revision} {mode} {corner}: PASS" not in lines:
        fail(f"{path} does not end in a pass")
    figures = {"worst": {}, "groups": {}, "interfaces": {}, "paths": {"setup": [], "hold": []}, "report": []}
    in_report = False
    for line in lines:
        if line == "Worst setup path":
            in_report = True
            continue
        if in_report:
            if line.startswith("timing_figures "):
                in_report = False
            else:
                figures["report"].append(line)
            continue
        for keyword, pattern in (("worst ", WORST), ("group ", GROUP), ("interface ", INTERFACE), ("path ", PATH)):
            if not line.startswith(keyword):
                continue
            match = pattern.match(line)
            if not match:
                fail(f"{path}: line not understood: {line}")
            if keyword == "worst ":
                check, session, signoff, apart = match.groups()
                figures["worst"][check] = (session, signoff, float(apart))
            elif keyword == "group ":
                name, direction, kind, budget, patterns = match.groups()
                figures["groups"][name] = (direction, kind, budget, patterns.split())
            elif keyword == "interface ":
                name, budget, check, slack, start, end, group, cut = match.groups()
                figures["interfaces"][(name, check)] = None if cut else (slack, start, end, group)
            else:
                check, slack, start, end, group = match.groups()
                figures["paths"][check].append((slack, start, end, group))
    for check in CHECKS:
        if check not in figures["worst"]:
            fail(f"{path}: no worst {check} slack")
        if len(figures["paths"][check]) != 5:
            fail(f"{path}: {len(figures['paths'][check])} worst {check} paths instead of 5")
    for name in INTERFACES:
        if name not in figures["groups"]:
            fail(f"{path}: no ports for {name}")
        for check in CHECKS:
            if (name, check) not in figures["interfaces"]:
                fail(f"{path}: no {check} figure for {name}")
    while figures["report"] and not figures["report"][-1].strip():
        figures["report"].pop()
    if not any(line.strip().endswith("slack (MET)") or line.strip().endswith("slack (VIOLATED)")
               for line in figures["report"]):
        fail(f"{path}: no report of the worst setup path")
    return figures


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"git {' '.join(words)}: {result.stderr.strip()}")
    return result.stdout


def name(text):
    return f"``{text}``"


def table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def slack(figure):
    return "cut" if figure is None else figure[0]


def path_cell(figure):
    return "" if figure is None else f"{name(figure[1])} to {name(figure[2])}"


def interface_rows(logs, mode):
    slow = logs[(mode, "slow")]
    fast = logs[(mode, "fast")]
    rows = []
    for interface, label in INTERFACES.items():
        direction, kind, budget, patterns = slow["groups"][interface]
        ports = ", ".join(name(pattern) for pattern in patterns)
        budget_cell = f"{budget} max delay" if kind == "max_delay" else budget
        figures = {(corner, check): log["interfaces"][(interface, check)]
                   for corner, log in (("slow", slow), ("fast", fast)) for check in CHECKS}
        rows.append([f"{label} ({ports})", budget_cell,
                     slack(figures[("slow", "setup")]), slack(figures[("fast", "hold")]),
                     slack(figures[("fast", "setup")]), slack(figures[("slow", "hold")]),
                     path_cell(figures[("slow", "setup")]), path_cell(figures[("fast", "hold")])])
    return rows


def path_rows(paths):
    return [[slack_text, name(start), name(end), GROUPS.get(group, group)] for slack_text, start, end, group in paths]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--signoff-run", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    root = git("rev-parse", "--show-toplevel").strip()
    commit = git("rev-parse", "--short", "HEAD").strip()
    # Leave out the tables of both revisions, which the same sign-off run writes
    table_prefix = os.path.join(os.path.relpath(os.path.dirname(os.path.abspath(arguments.output)), root), "figures-")
    changes = [line for line in git("status", "--porcelain").splitlines()
               if not (line[3:].startswith(table_prefix) and line.endswith(".rst"))]
    state = "clean tree" if not changes else f"{len(changes)} uncommitted changes in the tree"

    logs = {}
    for mode, corner in RUNS:
        path = os.path.join(arguments.logs, f"{mode}-{corner}.log")
        print(f"timing_tables: reading {path}")
        logs[(mode, corner)] = read_log(path, arguments.revision, mode, corner)

    if arguments.revision == "160":
        title = "Timing figures of the 160 MHz grade"
    elif arguments.revision == "compact":
        title = "Timing figures of the compact derivative"
    elif arguments.revision == "w128":
        title = "Timing figures of the deeper-memory derivative"
    else:
        title = f"Timing figures of the {'base' if arguments.revision == 'base' else arguments.revision.upper()} revision"
    logs_folder = os.path.relpath(os.path.abspath(arguments.logs), root)
    run_folder = os.path.relpath(os.path.abspath(arguments.signoff_run), root)
    largest_gap = max(log["worst"][check][2] for log in logs.values() for check in CHECKS)
    introduction = (
        f"These figures come from the routed database and the extracted parasitics of the sign-off run in "
        f"``{run_folder}``, timed with its own constraints at each mode and corner with 5% derates. "
        f"Port budgets count from the register nearest the mean clock arrival, as the constraints set them. "
        f"Over all modes and corners, the worst setup and hold slack of the timing session are at most "
        f"{largest_gap:.1f} ps from the sign-off report's figures, and the script fails above 2 ps. "
        f"Slack is given in ns.")
    lines = [
        f".. Generated by scripts/report/timing_tables.py from the scripts/report/timing_figures.tcl logs in "
        f"{logs_folder}, on the sign-off run folder {run_folder}, at commit {commit} ({state}).",
        "",
        title,
        "=" * len(title),
        "",
        *textwrap.wrap(introduction, 79),
        "",
    ]

    lines += ["Worst slack", "-----------", ""]
    lines += table(["Mode", "Corner", "Setup", "Hold"],
                   [[mode, corner, logs[(mode, corner)]["worst"]["setup"][0], logs[(mode, corner)]["worst"]["hold"][0]]
                    for mode, corner in RUNS])

    for mode in ("func", "shift"):
        heading = f"Interfaces in {MODES[mode]}"
        lines += [heading, "-" * len(heading), ""]
        lines += table(["Interface", "Budget (ns)", "Setup, slow", "Hold, fast", "Setup, fast", "Hold, slow",
                        "Worst setup path, slow", "Worst hold path, fast"],
                       interface_rows(logs, mode), widths=[16, 8, 8, 8, 8, 8, 22, 22])
    lines += textwrap.wrap("The constraints cut the hold check of the raw resets and time reset removal from "
                           "the synchronizer outputs, so the resets have no hold figure.", 79) + [""]

    lines += ["Worst paths", "-----------", ""]
    for caption, mode, corner, check in (("Five worst setup paths, slow corner, function mode", "func", "slow", "setup"),
                                         ("Five worst hold paths, fast corner, function mode", "func", "fast", "hold"),
                                         ("Five worst hold paths, fast corner, scan shift mode", "shift", "fast", "hold")):
        lines += [caption, "~" * len(caption), ""]
        lines += table(["Slack", "Startpoint", "Endpoint", "Path group"],
                       path_rows(logs[(mode, corner)]["paths"][check]), widths=[8, 40, 40, 12])

    caption = "Worst setup path, slow corner, function mode"
    lines += [caption, "~" * len(caption), "", "::", ""]
    lines += [f"    {line}".rstrip() for line in logs[("func", "slow")]["report"]]
    lines.append("")

    with open(arguments.output, "w") as tables:
        tables.write("\n".join(lines))
    print(f"timing_tables: wrote {arguments.output}")


if __name__ == "__main__":
    main()
