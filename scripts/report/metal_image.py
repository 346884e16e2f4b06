"""Picture of a metal-only revision: the die, its SRAMs, the spare groups and the wires of the changed nets

Writes an SVG from the revision's DEF and the plan of its change; ImageMagick turns it into the PNG of the
documents. Spares that the change uses are drawn in red, the others in grey, and each changed net's wires in the
colour of its layer.
"""

import argparse
import re
import sys

COLOURS = {'Metal1': '#1f77b4', 'Metal2': '#d62728', 'Metal3': '#2ca02c', 'Metal4': '#9467bd', 'Metal5': '#ff7f0e'}


def fail(message):
    print('metal_image: FAIL, %s' % message)
    sys.exit(1)


def plan_nets(path):
    nets = set()
    for line in open(path):
        match = re.match(r'(output|connect|cut|move) \{[^}]*\} \S+ \{([^}]*)\}', line)
        if match and not match.group(2).startswith('spare_'):
            nets.add(match.group(2))
    used = set(re.findall(r'^(?:gate|repeater) \{[^}]*\} \S+ \{([^}]*)\}', open(path).read(), re.M))
    return nets, used


def read_def(path, nets, sram_size):
    die = None
    macros = []
    spares = []
    wires = []
    section = None
    statement = []
    for line in open(path):
        head = line.strip()
        match = re.match(r'DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)', head)
        if match:
            die = [int(v) for v in match.groups()]
        for name in ('COMPONENTS', 'NETS'):
            if head.startswith(name + ' '):
                section = name
        if head.startswith('END '):
            section = None
            continue
        if section is None:
            continue
        statement.append(head)
        if not head.endswith(';'):
            continue
        text = ' '.join(statement)
        statement = []
        if section == 'COMPONENTS':
            match = re.match(r'- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)', text)
            if not match:
                continue
            name, cell, x, y, orient = match.groups()
            if cell.startswith('RM_IHPSG13'):
                width, height = sram_size
                if orient in ('E', 'W', 'FE', 'FW'):
                    width, height = height, width
                macros.append((int(x), int(y), width, height))
            elif name.startswith('spare_') and 'tie' not in name and 'diode' not in name:
                spares.append((name, int(x), int(y)))
        elif section == 'NETS':
            match = re.match(r'- (\S+)', text)
            if not match or match.group(1).replace('\\', '') not in nets or '+ ROUTED' not in text:
                continue
            routing = text.split('+ ROUTED', 1)[1]
            for layer, points in re.findall(r'(Metal\d) ((?:\( [^)]* \) ?)+)', routing):
                last = None
                for point in re.findall(r'\( ([^)]*) \)', points):
                    values = point.split()
                    if len(values) < 2:
                        continue
                    x = last[0] if values[0] == '*' else int(values[0])
                    y = last[1] if values[1] == '*' else int(values[1])
                    if last is not None and (x, y) != last:
                        wires.append((layer, last, (x, y)))
                    last = (x, y)
    if die is None or not macros:
        fail('%s has no die area or no SRAM' % path)
    return die, macros, spares, wires


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('def_path')
    parser.add_argument('plan')
    parser.add_argument('svg')
    parser.add_argument('sram_lef')
    parser.add_argument('--title', default='')
    args = parser.parse_args()
    nets, used = plan_nets(args.plan)
    if not nets or not used:
        fail('%s names no changed net or no spare' % args.plan)
    # The SRAM's outline from its LEF, in the DEF's database units
    size = re.search(r'SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', open(args.sram_lef).read())
    units = re.search(r'UNITS DISTANCE MICRONS (\d+)', open(args.def_path).read(20000))
    if not size or not units:
        fail('no SRAM size in %s or no units in %s' % (args.sram_lef, args.def_path))
    dbu = int(units.group(1))
    die, macros, spares, wires = read_def(args.def_path, nets,
                                          (float(size.group(1)) * dbu, float(size.group(2)) * dbu))
    _, right, top = die[0], die[2], die[3]
    scale = 1000.0 / right
    out = ['<svg xmlns="http://www.w3.org/2000/svg" width="%d" height="%d">' % (1000, int(top * scale) + 40),
           '<rect width="100%" height="100%" fill="white"/>',
           '<rect x="0" y="20" width="%.1f" height="%.1f" fill="#f4f4f4" stroke="black"/>' % (right * scale,
                                                                                         top * scale)]
    if args.title:
        out.append('<text x="4" y="15" font-family="DejaVu Sans" font-size="13">%s</text>' % args.title)

    def y_of(y):
        return 20 + (top - y) * scale
    for x, y, width, height in macros:
        out.append('<rect x="%.1f" y="%.1f" width="%.1f" height="%.1f" fill="#b8e08c" stroke="#6a9a3a"/>' % (
            x * scale, y_of(y + height), width * scale, height * scale))
    for name, x, y in spares:
        colour = '#d00000' if name in used else '#9a9a9a'
        size = 7 if name in used else 3
        out.append('<rect x="%.1f" y="%.1f" width="%d" height="%d" fill="%s"/>' % (
            x * scale - size / 2, y_of(y) - size / 2, size, size, colour))
    for layer, (x0, y0), (x1, y1) in wires:
        out.append('<line x1="%.1f" y1="%.1f" x2="%.1f" y2="%.1f" stroke="%s" stroke-width="1.6"/>' % (
            x0 * scale, y_of(y0), x1 * scale, y_of(y1), COLOURS.get(layer, 'black')))
    legend = 'changed nets: ' + ', '.join('%s' % layer for layer in sorted({w[0] for w in wires}))
    out.append('<text x="4" y="%d" font-family="DejaVu Sans" font-size="12">%s; red: spares used (%d), grey: spares '
               'left; green: SRAMs</text>' % (int(top * scale) + 36, legend, len(used & {s[0] for s in spares})))
    out.append('</svg>')
    with open(args.svg, 'w') as handle:
        handle.write('\n'.join(out) + '\n')
    print('metal_image: %d changed nets, %d wire segments, %d spares used, written to %s' % (
        len(nets), len(wires), len(used), args.svg))


if __name__ == '__main__':
    main()
