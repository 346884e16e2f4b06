#!/usr/bin/env python3
"""Scale the capacitance of a SPEF file to a corner."""
import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("scale", type=float)
    arguments = parser.parse_args()

    nets = 0
    capacitors = 0
    section = None
    with open(arguments.source) as source, open(arguments.target, "w") as target:
        for line in source:
            fields = line.split()
            if fields and fields[0].startswith("*"):
                keyword = fields[0]
                if keyword == "*D_NET":
                    # Scale the net's total capacitance
                    if len(fields) != 3:
                        sys.exit("scale_spef: unreadable net line: %s" % line.strip())
                    fields[2] = "%.6g" % (float(fields[2]) * arguments.scale)
                    line = " ".join(fields) + "\n"
                    nets += 1
                    section = None
                elif keyword in ("*CAP", "*RES", "*CONN", "*INDUC"):
                    section = keyword
                elif keyword == "*END":
                    section = None
            elif section == "*CAP" and fields:
                # Scale a ground or a coupling capacitor
                if len(fields) not in (3, 4):
                    sys.exit("scale_spef: unreadable capacitor line: %s" % line.strip())
                fields[-1] = "%.6g" % (float(fields[-1]) * arguments.scale)
                line = " ".join(fields) + "\n"
                capacitors += 1
            target.write(line)

    if nets == 0 or capacitors == 0:
        sys.exit("scale_spef: no nets or capacitors found in %s" % arguments.source)
    print("scale_spef: %d nets and %d capacitors times %g" % (nets, capacitors, arguments.scale))


main()
