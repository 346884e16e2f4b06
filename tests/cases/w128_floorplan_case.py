#!/usr/bin/env python3
"""Bad layouts for the w128 floorplan check."""
import argparse
import re
import sys

# One Metal3 track across the rows, as flow/tracks.tcl lays them
TRACK = 420
PLACEMENT = re.compile(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)")


def fail(message):
    print(f"w128_floorplan_case: FAIL, {message}")
    sys.exit(1)


def pin_lines(lines, pin):
    """Return the line numbers of a pin's statement."""
    start = next((index for index, line in enumerate(lines) if re.match(rf"^\s*- {re.escape(pin)} \+ NET ", line)),
                 None)
    if start is None:
        fail(f"no pin {pin}")
    end = next(index for index in range(start, len(lines)) if lines[index].rstrip().endswith(";"))
    return range(start, end + 1)


def move_pin(lines, pin):
    """Move a pin one track north."""
    for index in pin_lines(lines, pin):
        match = PLACEMENT.search(lines[index])
        if match:
            y = int(match.group(3))
            lines[index] = PLACEMENT.sub(f"+ {match.group(1)} ( {match.group(2)} {y + TRACK} ) {match.group(4)}",
                                         lines[index], count=1)
            print(f"w128_floorplan_case: {pin} moved from y {y} to {y + TRACK}")
            return
    fail(f"pin {pin} has no placement")


def sram_on_band(lines, sram, prefix, height):
    """Place an SRAM against the west core edge, centred on the pin band of a prefix."""
    rows = [line.split() for line in lines if line.startswith("ROW ")]
    if not rows:
        fail("no ROW")
    core_left = min(int(words[3]) for words in rows)
    band = []
    for index, line in enumerate(lines):
        if re.match(rf"^\s*- {re.escape(prefix)}\S* \+ NET ", line):
            while not PLACEMENT.search(lines[index]) and not lines[index].rstrip().endswith(";"):
                index += 1
            if PLACEMENT.search(lines[index]):
                band.append(int(PLACEMENT.search(lines[index]).group(3)))
    if not band:
        fail(f"no {prefix}* pins")
    escaped = sram.replace("[", "\\[").replace("]", "\\]")
    for index, line in enumerate(lines):
        words = line.split()
        if len(words) > 2 and words[0] == "-" and words[1].endswith(escaped):
            match = PLACEMENT.search(line)
            if not match:
                fail(f"{words[1]} is not placed on one line")
            y = (min(band) + max(band)) // 2 - height // 2
            lines[index] = PLACEMENT.sub(f"+ {match.group(1)} ( {core_left} {y} ) {match.group(4)}", line, count=1)
            print(f"w128_floorplan_case: {words[1]} moved from {match.group(2)} {match.group(3)} to {core_left} {y}, "
                  f"across the {prefix}* band at {min(band)} to {max(band)}")
            return
    fail(f"no component named *{escaped}")


def main():
    parser = argparse.ArgumentParser(description="Write a bad copy of a DEF for the w128 floorplan check.")
    parser.add_argument("case", choices=("moved-pin", "sram-on-band"))
    parser.add_argument("layout_def")
    parser.add_argument("edited_def")
    parser.add_argument("--pin", default="hist_dwell[4]", help="pin to move one track north")
    parser.add_argument("--sram", default="g_age[0].g_bank[1].u_sram.u_macro", help="SRAM to move")
    parser.add_argument("--band", default="cell_", help="prefix of the west pins whose band the SRAM crosses")
    parser.add_argument("--sram-height", type=int, default=219770, help="SRAM height in DEF units")
    args = parser.parse_args()
    with open(args.layout_def) as stream:
        lines = stream.readlines()
    if args.case == "moved-pin":
        move_pin(lines, args.pin)
    else:
        sram_on_band(lines, args.sram, args.band, args.sram_height)
    with open(args.edited_def, "w") as stream:
        stream.writelines(lines)


if __name__ == "__main__":
    main()
