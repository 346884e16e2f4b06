#!/usr/bin/env python3
"""Compare the LEF abstracts of two builds of the block"""

import argparse
import re
import sys

# Pin properties that follow the wiring inside the block, and may differ
ANTENNA = re.compile(r"^ANTENNA")


def fail(message):
    print(f"compare_lef: FAIL, {message}")
    sys.exit(1)


def read_macro(path):
    """Return the macro's header statements, its pins and its obstructions"""
    try:
        with open(path) as stream:
            lines = [line.strip() for line in stream]
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    try:
        start = next(i for i, line in enumerate(lines) if line.startswith("MACRO "))
    except StopIteration:
        fail(f"{path} holds no MACRO")
    name = lines[start].split()[1]
    header = []
    pins = {}
    antenna = {}
    obstructions = []
    index = start + 1
    while index < len(lines):
        line = lines[index]
        if line == f"END {name}":
            return header, pins, antenna, obstructions
        if line.startswith("PIN "):
            pin = line.split(None, 1)[1]
            body = []
            notes = []
            index += 1
            while lines[index] != f"END {pin}":
                if ANTENNA.match(lines[index]):
                    notes.append(lines[index])
                elif lines[index]:
                    body.append(lines[index])
                index += 1
                if index >= len(lines):
                    fail(f"{path}: pin {pin} has no END")
            pins[pin] = body
            antenna[pin] = notes
        elif line == "OBS":
            index += 1
            while lines[index] != "END":
                obstructions.append(lines[index])
                index += 1
                if index >= len(lines):
                    fail(f"{path}: OBS has no END")
        elif line:
            header.append(line)
        index += 1
    fail(f"{path}: macro {name} has no END")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="LEF of the block that the other must match")
    parser.add_argument("candidate", help="LEF to compare")
    arguments = parser.parse_args()

    print(f"compare_lef: {arguments.candidate} against {arguments.reference}")
    reference = read_macro(arguments.reference)
    candidate = read_macro(arguments.candidate)
    faults = []

    # Compare the outline, class and origin
    if reference[0] != candidate[0]:
        faults.append(f"header differs: {reference[0]} against {candidate[0]}")
    print(f"compare_lef: header {'; '.join(candidate[0])}")

    # Compare every pin's direction, use and shapes
    missing = sorted(set(reference[1]) - set(candidate[1]))
    extra = sorted(set(candidate[1]) - set(reference[1]))
    if missing:
        faults.append(f"{len(missing)} pins missing: {', '.join(missing[:5])}")
    if extra:
        faults.append(f"{len(extra)} pins added: {', '.join(extra[:5])}")
    moved = [pin for pin in sorted(set(reference[1]) & set(candidate[1])) if reference[1][pin] != candidate[1][pin]]
    if moved:
        faults.append(f"{len(moved)} pins differ in direction, use or shape: {', '.join(moved[:5])}")
    print(f"compare_lef: {len(candidate[1])} pins, {len(candidate[1]) - len(moved) - len(extra)} equal in "
          f"direction, use and shape")

    # Compare the obstructions
    if reference[3] != candidate[3]:
        faults.append("obstructions differ")
    print(f"compare_lef: obstructions {'equal' if reference[3] == candidate[3] else 'differ'}, "
          f"{len(candidate[3])} lines")

    # Report the antenna data, which follows the wiring inside
    changed = [pin for pin in candidate[2] if reference[2].get(pin) != candidate[2][pin]]
    print(f"compare_lef: antenna data differs on {len(changed)} pins, as the wiring inside differs")

    if faults:
        for fault in faults:
            print(f"compare_lef: {fault}")
        fail(f"{len(faults)} differences")
    print("compare_lef: PASS, outline, pins and obstructions equal")


if __name__ == "__main__":
    main()
