#!/usr/bin/env python3
# Read schedule check

import argparse
import itertools
import subprocess
import sys
import time
from fractions import Fraction
from pathlib import Path

PROJECT = Path(__file__).resolve().parents[2]
BAD_SET = PROJECT / "tests" / "cases" / "schedule_conflict.txt"

RANGES = 1024
ROWS = 256
WINDOW_ROWS = 16
MAX_SHIFT = 24
AGES = (1, 2, 3)
LANES = 4


# Bank map

def bank(age, x):
    if age == 2:
        return (x // 2) % 4
    return x % 4


def address(age, x, doppler):
    if age == 2:
        return ((x // 8) % 8) << 5 | (x % 2) << 4 | doppler
    return ((x // 4) % 16) << 4 | doppler


# Shift tables

def round_half_up(value):
    return (value + Fraction(1, 2)).__floor__()


def velocity_table(velocities):
    return [tuple(round_half_up(Fraction(velocity) * age) for age in AGES) for velocity in velocities]


def read_table(path):
    table = []
    for line in Path(path).read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = [int(field) for field in line.split()]
        if len(fields) != 4 or fields[0] != len(table):
            raise ValueError(f"{path}: expected 'hypothesis age1 age2 age3' in order, got '{line}'")
        table.append(tuple(fields[1:]))
    return table


# Enable check as the interface specifies it

def enable_check(table, ages_in_use=3):
    if len(table) % LANES:
        raise ValueError(f"{len(table)} hypotheses do not form groups of four")
    out_of_range = []
    for hypothesis, shifts in enumerate(table):
        for age in AGES[:ages_in_use]:
            if not -MAX_SHIFT <= shifts[age - 1] <= MAX_SHIFT:
                out_of_range.append((hypothesis, age, shifts[age - 1]))
    conflicts = []
    for group in range(len(table) // LANES):
        lanes = table[LANES * group:LANES * (group + 1)]
        for age in AGES[:ages_in_use]:
            for residue in range(8):
                for first, second in itertools.combinations(range(LANES), 2):
                    shift_first = lanes[first][age - 1]
                    shift_second = lanes[second][age - 1]
                    if shift_first != shift_second and \
                            bank(age, residue - shift_first) == bank(age, residue - shift_second):
                        conflicts.append((group, age, residue, first, second))
    return conflicts, out_of_range


# Reads of every cell, cycle by cycle

def prove_reads(table):
    period = len(table) // LANES
    reads_made = 0
    for cell_range in range(RANGES):
        first_row = max(0, (cell_range - MAX_SHIFT) // 4)
        last_row = min(ROWS - 1, (cell_range + MAX_SHIFT) // 4)
        for cycle in range(period):
            banks = {}
            for lane in range(LANES):
                shifts = table[LANES * cycle + lane]
                for age in AGES:
                    x = cell_range - shifts[age - 1]

                    # Skip masked reads, which do not enable the port
                    if not 0 <= x < RANGES:
                        continue
                    if not first_row <= x // 4 <= last_row:
                        return f"range {cell_range} age {age} reads row {x // 4} outside rows {first_row} to {last_row}"
                    key = (age, bank(age, x))
                    word = address(age, x, 0)
                    if banks.setdefault(key, word) != word:
                        return (f"range {cell_range} cycle {cycle} age {age}: bank {key[1]} read at "
                                f"0x{banks[key]:02x} and 0x{word:02x}")
                    reads_made += 1
    return reads_made


# Address map of the window

def prove_window():
    for age in AGES:
        for start in range(RANGES - 4 * WINDOW_ROWS + 1):
            words = {(bank(age, x), address(age, x, doppler))
                     for x in range(start, start + 4 * WINDOW_ROWS) for doppler in range(16)}
            if len(words) != 4 * WINDOW_ROWS * 16:
                return f"age {age}: ranges {start} to {start + 63} share a word"
        for row in range(ROWS):
            cycles = {}
            for x in range(4 * row, 4 * row + 4):
                cycles.setdefault(bank(age, x), []).append(x)
            write_cycles = max(len(samples) for samples in cycles.values())
            if write_cycles != (2 if age == 2 else 1):
                return f"age {age} row {row} needs {write_cycles} write cycles"
    return None


# Exact cover of the hypotheses by groups that pass

def partition(compatible):
    count = len(compatible)

    def cover(left):
        if not left:
            return []
        first = (left & -left).bit_length() - 1
        candidates = [index for index in range(count) if compatible[first] >> index & 1 and left >> index & 1]
        for second, third, fourth in itertools.combinations(candidates, 3):
            if compatible[second] >> third & 1 and compatible[second] >> fourth & 1 and compatible[third] >> fourth & 1:
                rest = cover(left & ~(1 << first | 1 << second | 1 << third | 1 << fourth))
                if rest is not None:
                    return [(first, second, third, fourth)] + rest
        return None

    return cover((1 << count) - 1)


def pair_passes(shifts_first, shifts_second):
    conflicts, _ = enable_check([shifts_first, shifts_second, shifts_first, shifts_first])
    return not conflicts


# Search over evenly spaced velocities
# Velocities are v0 + h*s for h = 0..H-1 within -8..8. In twelfths of a cell,
# t = 12 v, every rounded shift round(a v) changes only where t is an
# integer, so a table is fixed by the sequence of classes of t (an integer,
# or the open interval above one). Tables repeat when v0 moves by a whole
# cell, so v0 is taken from [-8, -7). Along a step value, the classes change
# only at breakpoints of v0, and the order of breakpoints changes only at
# steps of the form p/q in twelfths with q below H. Sampling every such step,
# every midpoint between two of them, and every breakpoint and midpoint of v0
# along each therefore meets every table that an evenly spaced set can give.

def class_table(index):
    if index % 2 == 0:
        twelfths = index // 2
        return tuple((age * twelfths + 6) // 12 for age in AGES)
    return tuple((age * index + 12) // 24 for age in AGES)


def search_even_sets(hypotheses, useful_span=15):
    largest = 8 * 12
    step_limit = Fraction(2 * largest, hypotheses - 1)
    critical = set()
    for denominator in range(1, hypotheses):
        for numerator in range(1, int(step_limit * denominator) + 1):
            critical.add(Fraction(numerator, denominator))
    critical = sorted(critical)
    steps = [critical[0] / 2]
    for lower, upper in zip(critical, critical[1:]):
        steps += [lower, (lower + upper) / 2]
    steps.append(critical[-1])

    triples = {}
    seen = {}
    samples = 0
    started = time.time()
    for number, step in enumerate(steps):
        scale = 2 * step.denominator
        increment = 2 * step.numerator
        low = -largest * scale
        high_exclusive = (-largest + 12) * scale
        high_inclusive = (largest - (hypotheses - 1) * step) * scale
        assert high_inclusive.denominator == 1
        high = min(high_exclusive - 1, int(high_inclusive))
        breakpoints = {low, high}
        for hypothesis in range(hypotheses):
            offset = hypothesis * increment
            first = -((-(low + offset)) // scale)
            last = (high + offset) // scale
            for k in range(first, last + 1):
                breakpoints.add(k * scale - offset)
        ordered = sorted(point for point in breakpoints if low <= point <= high)
        points = ordered + [(a + b) // 2 for a, b in zip(ordered, ordered[1:])]
        for start in points:
            classes = tuple(2 * (value // scale) + (1 if value % scale else 0)
                            for value in range(start, start + hypotheses * increment, increment))
            samples += 1
            if seen.get(classes, -1) < step:
                seen[classes] = step
        if number % 500 == 0:
            print(f"  H = {hypotheses} search: step {number} of {len(steps)}, {samples} sets, "
                  f"{len(seen)} tables, {time.time() - started:.0f} s", flush=True)

    distinct = 0
    passing = []
    compatible_pairs = {}
    for classes, step in seen.items():
        table = [triples.setdefault(index, class_table(index)) for index in classes]
        if len(set(table)) < hypotheses:
            continue
        distinct += 1
        compatible = [0] * hypotheses
        for first, second in itertools.combinations(range(hypotheses), 2):
            key = (classes[first], classes[second])
            if key not in compatible_pairs:
                compatible_pairs[key] = pair_passes(table[first], table[second])
            if compatible_pairs[key]:
                compatible[first] |= 1 << second
                compatible[second] |= 1 << first
        groups = partition(compatible)
        if groups is not None:
            ordered_table = [table[index] for group in groups for index in group]
            conflicts, out_of_range = enable_check(ordered_table)
            assert not conflicts and not out_of_range
            passing.append((step, classes, ordered_table))
    print(f"  H = {hypotheses} search: {samples} sets, {len(seen)} tables, {distinct} with {hypotheses} distinct hypotheses, "
          f"{len(passing)} pass, {time.time() - started:.0f} s", flush=True)
    useful_step = Fraction(12 * useful_span, hypotheses - 1)
    useful = [entry for entry in passing if entry[0] >= useful_step]
    widest = max(passing, key=lambda entry: entry[0]) if passing else None
    return useful, widest


# Test runner

class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def record(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def check_set(results, name, velocities):
    table = velocity_table(velocities)
    conflicts, out_of_range = enable_check(table)
    results.record(f"{name} enable check", not conflicts and not out_of_range,
                   f"{len(conflicts)} conflicts, {len(out_of_range)} shifts out of range")
    outcome = prove_reads(table)
    if isinstance(outcome, str):
        results.record(f"{name} reads", False, outcome)
    else:
        results.record(f"{name} reads", True,
                       f"{outcome} reads over ranges 0 to {RANGES - 1}, no bank read twice in a cycle")


def run_suite():
    results = Results()

    # Prove the window address map and write cycles
    print("Window address map", flush=True)
    problem = prove_window()
    results.record("window map", problem is None,
                   problem or "64 ranges by 16 bins on distinct words at every age, age 2 in two write cycles")

    # Prove the rule for integer velocities
    print("Integer velocities distinct modulo 4", flush=True)
    velocities = range(-8, 9)
    quads = [quad for quad in itertools.combinations(velocities, 4) if len({v % 4 for v in quad}) == 4]
    failing = [quad for quad in quads if enable_check(velocity_table(quad))[0]]
    results.record("distinct residues pass", not failing,
                   f"{len(quads) - len(failing)} of {len(quads)} groups from -8 to 8 conflict-free")
    pairs = [(a, b) for a, b in itertools.combinations(velocities, 2) if a % 4 == b % 4]
    passing_pairs = [pair for pair in pairs
                     if not enable_check(velocity_table([pair[0], pair[1], pair[0], pair[0]]))[0]]
    results.record("equal residues fail", not passing_pairs,
                   f"{len(pairs) - len(passing_pairs)} of {len(pairs)} pairs refused")

    # Prove the planned sets over every range
    print("Planned hypothesis sets", flush=True)
    check_set(results, "H = 16, velocities -8 to 7", range(-8, 8))
    check_set(results, "H = 12, velocities -6 to 5", range(-6, 6))

    # Refuse a shift past 24
    table = velocity_table(range(-9, 7))
    conflicts, out_of_range = enable_check(table)
    results.record("shift range", not conflicts and [entry[:2] for entry in out_of_range] == [(0, 3)],
                   f"velocities -9 to 6: shifts out of range {out_of_range}")
    conflicts, out_of_range = enable_check(table, ages_in_use=2)
    results.record("shift range, ages 1 and 2", not conflicts and not out_of_range,
                   "age-3 shift of -27 ignored while age 3 is not in use")

    # Refuse the known-bad set through the command line
    print(f"Known-bad set {BAD_SET.relative_to(PROJECT)}", flush=True)
    run = subprocess.run([sys.executable, __file__, "--table", str(BAD_SET)], capture_output=True, text=True)
    print(run.stdout.rstrip(), flush=True)
    results.record("known-bad set refused", run.returncode == 1 and "SCHEDULE_CONFLICT" in run.stdout,
                   f"exit {run.returncode}")

    # Search evenly spaced sets that reach -8 to 7
    for hypotheses in (12, 20):
        print(f"H = {hypotheses} search", flush=True)
        useful, widest = search_even_sets(hypotheses)
        if widest:
            step = widest[0] / 12
            detail = (f"widest passing set has step {float(step):.4f} (span {float((hypotheses - 1) * step):.2f} "
                      f"cells a scan); {len(useful)} pass with a span of 15 or more")
        else:
            detail = "no evenly spaced set passes"
        results.record(f"H = {hypotheses}, no even set spans 15", not useful, detail)
        if widest:
            print("  widest passing table, in group order: " +
                  " ".join(f"({s1},{s2},{s3})" for s1, s2, s3 in widest[2]), flush=True)

    print(f"{results.passed} passed, {results.failed} failed", flush=True)
    return 1 if results.failed else 0


def run_table(path, ages_in_use):
    table = read_table(path)
    conflicts, out_of_range = enable_check(table, ages_in_use)
    residues = {}
    for group, age, residue, first, second in conflicts:
        residues.setdefault((group, age, LANES * group + first, LANES * group + second), []).append(residue)
    for (group, age, first, second), listed in residues.items():
        print(f"SCHEDULE_CONFLICT group {group} age {age}: hypotheses {first} and {second} "
              f"on one bank at range mod 8 = {' '.join(map(str, listed))}")
    for hypothesis, age, shift in out_of_range:
        print(f"SHIFT_RANGE hypothesis {hypothesis} age {age} shift {shift}")
    if conflicts or out_of_range:
        print(f"{path}: refused")
        return 1
    print(f"{path}: accepted, {len(table)} hypotheses")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Check the read schedule rule of the scan integrator.")
    parser.add_argument("--table", help="check one shift table: lines of 'hypothesis age1 age2 age3'")
    parser.add_argument("--ages", type=int, default=3, choices=(0, 1, 2, 3), help="ages in use")
    arguments = parser.parse_args()
    if arguments.table:
        return run_table(arguments.table, arguments.ages)
    return run_suite()


if __name__ == "__main__":
    sys.exit(main())
