#!/usr/bin/env python3
"""Two-dimensional capacitance of Metal3 lines in the SG13G2 stack."""
import sys
import time

import numpy

STEP = float(sys.argv[1]) if len(sys.argv) > 1 else 0.01   # um
EPSILON = 4.1 * 8.854                                       # aF/um, oxide of the stack

# Heights above the silicon under the field oxide, from the layer thicknesses
FIELD = 0.40
LEVELS = {"Metal1": (FIELD + 0.64, 0.42), "Metal2": (FIELD + 1.60, 0.49),
          "Metal3": (FIELD + 2.63, 0.49), "Metal4": (FIELD + 3.66, 0.49)}
HALF_WIDTH = 6.0
TOP = 8.0


def solve(lines, planes):
    columns = int(round(2 * HALF_WIDTH / STEP)) + 1
    rows = int(round(TOP / STEP)) + 1
    x = numpy.linspace(-HALF_WIDTH, HALF_WIDTH, columns)
    y = numpy.linspace(0.0, TOP, rows)
    owner = numpy.full((rows, columns), -1, dtype=int)
    owner[0, :] = 0
    for layer in planes:
        bottom, thick = LEVELS[layer]
        band = (y >= bottom - 1e-9) & (y <= bottom + thick + 1e-9)
        owner[band, :] = 0
    for number, (layer, centre, width) in enumerate(lines, start=1):
        bottom, thick = LEVELS[layer]
        band = (y >= bottom - 1e-9) & (y <= bottom + thick + 1e-9)
        span = (x >= centre - width / 2 - 1e-9) & (x <= centre + width / 2 + 1e-9)
        owner[numpy.ix_(band, span)] = number
    free = owner < 0
    fixed = numpy.where(owner == 1, 1.0, 0.0)

    def neighbours(field):
        padded = numpy.pad(field, 1, mode="edge")
        return padded[:-2, 1:-1] + padded[2:, 1:-1] + padded[1:-1, :-2] + padded[1:-1, 2:]

    def operator(field):
        return (4.0 * field - neighbours(field)) * free

    # Conjugate gradients on the free nodes
    right = neighbours(fixed) * free
    potential = numpy.zeros_like(fixed)
    residual = right.copy()
    direction = residual.copy()
    norm = numpy.vdot(residual, residual)
    start = numpy.sqrt(norm)
    for iteration in range(200000):
        product = operator(direction)
        alpha = norm / numpy.vdot(direction, product)
        potential += alpha * direction
        residual -= alpha * product
        new_norm = numpy.vdot(residual, residual)
        if numpy.sqrt(new_norm) < 1e-7 * start:
            break
        direction = residual + (new_norm / norm) * direction
        norm = new_norm
    field = numpy.where(free, potential, fixed)

    # Charge on each conductor from the flux through its free neighbours
    charges = {}
    padded_field = numpy.pad(field, 1, mode="edge")
    padded_owner = numpy.pad(owner, 1, mode="edge")
    for shift in ((0, 1), (2, 1), (1, 0), (1, 2)):
        other_field = padded_field[shift[0]:shift[0] + rows, shift[1]:shift[1] + columns]
        other_owner = padded_owner[shift[0]:shift[0] + rows, shift[1]:shift[1] + columns]
        edge = (owner >= 0) & (other_owner < 0)
        for number in numpy.unique(owner[edge]):
            mask = edge & (owner == number)
            charges[number] = charges.get(number, 0.0) + EPSILON * numpy.sum(field[mask] - other_field[mask])
    return charges, iteration


def report(name, lines, planes):
    begin = time.time()
    charges, iterations = solve(lines, planes)
    total = charges[1]
    left = -charges.get(2, 0.0)
    right = -charges.get(3, 0.0)
    print("%-38s total %6.1f aF/um  next left %6.1f  next right %6.1f  ground %6.1f  (%d it, %.0f s)" % (
        name, total, left, right, total + sum(value for key, value in charges.items() if key > 1),
        iterations, time.time() - begin), flush=True)


print("fieldsolve: step %.3f um" % STEP, flush=True)

# Line between two neighbours at each gap of a worked net
if len(sys.argv) > 2:
    layer = sys.argv[2]
    report("%s alone over substrate" % layer, [(layer, 0.0, 0.2)], [])
    for gap in [float(word) for word in sys.argv[3:]]:
        pitch = gap + 0.2
        report("%s next to two at %.2f um" % (layer, gap),
               [(layer, 0.0, 0.2), (layer, -pitch, 0.2), (layer, pitch, 0.2)], [])
    sys.exit(0)

# Standard cases
report("Metal3 alone over substrate", [("Metal3", 0.0, 0.2)], [])
report("Metal3 next to two at 0.22 um", [("Metal3", 0.0, 0.2), ("Metal3", -0.42, 0.2), ("Metal3", 0.42, 0.2)], [])
report("Metal3 next to two at 0.64 um", [("Metal3", 0.0, 0.2), ("Metal3", -0.84, 0.2), ("Metal3", 0.84, 0.2)], [])
full = [("Metal3", 0.0, 0.2), ("Metal3", -0.42, 0.2), ("Metal3", 0.42, 0.2)]
full += [("Metal3", 0.42 * k * sign, 0.2) for k in range(2, 14) for sign in (-1, 1)]
report("Metal3 in a full track array", full, [])
report("Metal3 array between Metal2 and Metal4", full, ["Metal2", "Metal4"])
report("Metal3 alone between Metal2 and Metal4", [("Metal3", 0.0, 0.2)], ["Metal2", "Metal4"])
