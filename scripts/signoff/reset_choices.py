#!/usr/bin/env python3
"""List the logic in front of every asynchronous reset or set and every synchronizer's first register.

Reads a flat gate-level netlist of the block (synthesized or routed). For each
register pin RESET_B or SET_B, and for the data pin D of each register whose
name holds "first_stage" (the first register of every bit and reset
synchronizer), it follows the net back through buffers, inverters and delay
cells to the first other driver. A port, a tie cell or a register is plain. Any
other cell is a choice built of gates, and passes only if its inputs, again
through buffers and inverters, are exactly one of the allowed sets below.

Usage: reset_choices.py NETLIST
Exit 0 when every choice is allowed and each allowed one is found once, 1 otherwise.
"""

import re
import sys

# Each allowed choice by the nets at its inputs, and why it may stand there
ALLOWED = {
    frozenset({"test_mode", "rst_core_n", "u_core_reset.second_stage"}):
        "u_core_reset: test_mode bypass of the clk_core reset synchronizer",
    frozenset({"test_mode", "rst_cfg_n", "u_cfg_reset.second_stage"}):
        "u_cfg_reset: test_mode bypass of the clk_cfg reset synchronizer",
}

TRANSPARENT = re.compile(r"^sg13g2_(buf|inv|dlygate4sd\d)_\d+$")
REGISTER = re.compile(r"^sg13g2_(s?dfrbpq?|s?dfsbp|sdfbbp|dfrbp|dlh\w*|dll\w*)_\d+$")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def clean(net):
    """Net name without the escape and the trailing blank of an escaped identifier."""
    net = net.strip()
    return net[1:].strip() if net.startswith("\\") else net


def main(argv):
    if len(argv) != 2:
        print(__doc__.strip().splitlines()[-2])
        return 2
    try:
        text = open(argv[1], encoding="utf-8").read()
    except OSError as error:
        print(f"reset_choices: FAIL, {error}")
        return 1
    cells = {}
    driver = {}
    for kind, name, body in INSTANCE.findall(text):
        pins = {pin: clean(net) for pin, net in PIN.findall(body)}
        cells[clean(name)] = (kind, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS and net:
                driver[net] = clean(name)
    registers = [name for name, (kind, _) in cells.items() if REGISTER.match(kind)]
    if len(registers) < 1000:
        print(f"reset_choices: FAIL, only {len(registers)} registers read from {argv[1]}")
        return 1

    def source(net):
        """First driver of net that is not a buffer, an inverter or a delay cell."""
        seen = set()
        while net in driver and net not in seen:
            seen.add(net)
            kind, pins = cells[driver[net]]
            if not TRANSPARENT.match(kind):
                return driver[net]
            net = pins.get("A", "")
        return None if net not in driver else driver[net]

    def input_root(net):
        """Name of the port or register output behind net, through buffers and inverters."""
        cell = source(net)
        if cell is None:
            # A port, or a net that only buffers and inverters drive from a port
            while net in driver and TRANSPARENT.match(cells[driver[net]][0]):
                net = cells[driver[net]][1].get("A", "")
            return net
        kind, pins = cells[cell]
        if REGISTER.match(kind):
            return re.sub(r"\$_\w+$", "", cell)
        return f"{cell} ({kind})"

    pins_checked = 0
    choices = {}
    for name in registers:
        kind, pins = cells[name]
        targets = [pin for pin in ("RESET_B", "SET_B") if pin in pins]
        if "first_stage" in name and "D" in pins:
            targets.append("D")
        for pin in targets:
            pins_checked += 1
            cell = source(pins[pin])
            if cell is None:
                continue
            cell_kind, cell_pins = cells[cell]
            if REGISTER.match(cell_kind) or TIE.match(cell_kind):
                continue
            choices.setdefault(cell, []).append(f"{name}/{pin}")

    failures = []
    found = {}
    for cell, loads in sorted(choices.items()):
        kind, pins = cells[cell]
        inputs = frozenset(input_root(net) for pin, net in pins.items() if pin not in OUTPUTS)
        reason = ALLOWED.get(inputs)
        first = loads[0]
        print(f"reset_choices: {cell} ({kind}), inputs {', '.join(sorted(inputs))}, before {len(loads)} pins "
              f"such as {first}: {reason or 'NOT ALLOWED'}")
        if reason is None:
            failures.append(f"{cell} ({kind}) stands before {len(loads)} reset, set or synchronizer pins")
        else:
            found.setdefault(inputs, []).append(cell)
    for inputs, reason in ALLOWED.items():
        if len(found.get(inputs, [])) != 1:
            failures.append(f"{reason}: found {len(found.get(inputs, []))} times, not once")
    for failure in failures:
        print(f"reset_choices: {failure}")
    if failures:
        print(f"reset_choices: FAIL, {len(failures)} findings in {argv[1]}")
        return 1
    print(f"reset_choices: PASS, {pins_checked} pins of {len(registers)} registers, {len(choices)} choices, "
          f"each allowed, in {argv[1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
