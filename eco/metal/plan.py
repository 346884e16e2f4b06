"""Plan a metal-only change on a layout: find the decode nets, pick the spares, repeat the long wires

Reads a change list (its statement forms are in the list's own header), the start layout's DEF and the kit's
Liberty. Writes the plan that the mapping stage applies, one connection a line, and a report with the decode
proofs, the spares taken group by group and those left by kind. Each gate takes the nearest free spare of its kind
in a group whose budget still allows one, and an input that would load a net of the start past the Liberty's fanout
limit goes on the nearest net of the same buffer tree that has room. Fails, before any routing, when a decode net
can't be found, a kind of spare runs out, a group is asked for more than the list's budget gives it, or no net of
a buffer tree has room for an input.
"""

import argparse
import math
import re
import sys

from functions import Netlist, decode
from layout import Layout
from netlist import read_liberty, register_name

# Spare kinds of the groups, the pins of each and its output
KINDS = {
    'flop': ('sg13g2_sdfrbpq_1', 'Q'),
    'mux2': ('sg13g2_mux2_1', 'X'),
    'buf4': ('sg13g2_buf_4', 'X'),
    'inv': ('sg13g2_inv_1', 'Y'),
    'nand2': ('sg13g2_nand2_1', 'Y'),
    'nor2': ('sg13g2_nor2_1', 'Y'),
    'aoi22': ('sg13g2_a22oi_1', 'Y'),
    'oai21': ('sg13g2_o21ai_1', 'Y'),
    'xor2': ('sg13g2_xor2_1', 'Y'),
    'diode': ('sg13g2_antennanp', None),
}
BUFFER_CELL = re.compile(r'sg13g2_(buf|dlygate)')
SPARE_NAME = re.compile(r'^spare_([a-z0-9]+)_(flop|mux2|buf4|inva|invb|nand2|nor2|aoi22|oai21|xor2|diodea|diodeb)$')


def fail(message):
    print('plan: FAIL, %s' % message)
    sys.exit(1)


# Change list
def read_change_list(path):
    statements = {'decode': [], 'gate': [], 'cut': [], 'wire': [], 'budget': []}
    for number, line in enumerate(open(path), 1):
        line = line.split('#')[0].strip()
        if not line:
            continue
        words = line.split()
        kind = words[0]
        where = '%s:%d' % (path, number)
        if kind == 'decode':
            match = re.match(r'decode\s+(\S+)\s*=\s*(.*)$', line)
            if not match:
                fail('%s: unparsed decode' % where)
            terms = []
            for term in re.split(r'\s*&\s*', match.group(2)):
                found = re.match(r'(all|none)\((.*)\)$', term)
                if not found:
                    fail('%s: unparsed term %s' % (where, term))
                terms.append((found.group(1), expand(found.group(2).split(), where)))
            statements['decode'].append((match.group(1), terms, where))
        elif kind == 'gate':
            if len(words) < 4 or words[2] not in KINDS:
                fail('%s: a gate needs a name, a kind of %s and its pins' % (where, ', '.join(KINDS)))
            options = {}
            pins = {}
            for word in words[3:]:
                key, _, value = word.partition('=')
                if not value:
                    fail('%s: %s is not PIN=NET' % (where, word))
                if key in ('clock',):
                    options[key] = value
                else:
                    pins[key] = value
            statements['gate'].append((words[1], words[2], options, pins, where))
        elif kind == 'cut':
            if len(words) != 3 or '/' not in words[1]:
                fail('%s: a cut is REGISTER/PIN NET' % where)
            statements['cut'].append((words[1], words[2], where))
        elif kind == 'wire':
            if len(words) != 3 or not words[2].startswith('every='):
                fail('%s: a wire is NET every=UM' % where)
            statements['wire'].append((words[1], float(words[2][6:]), where))
        elif kind == 'budget':
            if len(words) < 3:
                fail('%s: a budget is GROUP KIND=COUNT ...' % where)
            counts = {}
            for word in words[2:]:
                key, _, value = word.partition('=')
                if key not in KINDS or not value.isdigit():
                    fail('%s: %s is not KIND=COUNT' % (where, word))
                counts[key] = int(value)
            statements['budget'].append((words[1], counts, where))
        else:
            fail('%s: unknown statement %s' % (where, kind))
    return statements


def expand(names, where):
    """Register names, with a bus range name[hi:lo] taken bit by bit"""
    out = []
    for name in names:
        match = re.match(r'(.*)\[(\d+):(\d+)\]$', name)
        if match:
            base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
            out += ['%s[%d]' % (base, bit) for bit in range(low, high + 1)]
        else:
            out.append(name)
    if not out:
        fail('%s: empty term' % where)
    return out


class Planner:
    def __init__(self, layout, library, statements):
        self.layout = layout
        self.library = library
        self.statements = statements
        instances = {}
        for (instance, pin), net in layout.pin_net.items():
            instances.setdefault(instance, (layout.cells[instance], {}))[1][pin] = net
        self.netlist = Netlist(instances, library)
        self.lines = []
        self.report = []
        self.nets = {}
        self.new_nets = set()
        self.swap = set()
        self.added_loads = {}
        self.max_fanout = None

    # A net named by the list: its own, REGISTER/PIN in the start, or a port
    def net(self, reference, where):
        if reference in self.nets:
            return self.nets[reference]
        if reference in ('low', 'high'):
            return reference
        if '/' in reference:
            register, pin = reference.rsplit('/', 1)
            try:
                instance = self.netlist.register(register)
            except LookupError as error:
                fail('%s: %s' % (where, error))
            net = self.layout.pin_net.get((instance, pin))
            if net is None:
                fail('%s: %s/%s is on no net' % (where, instance, pin))
            return net
        if reference in self.layout.ports:
            return self.layout.ports[reference]
        fail('%s: %s names no net of the list, register pin or port' % (where, reference))

    def place(self, instance):
        x, y, _ = self.layout.places[instance]
        return x, y

    # Decode nets, by their function over registers
    def find_decodes(self):
        for name, terms, where in self.statements['decode']:
            registers = [r for _, bits in terms for r in bits]
            try:
                nets = [self.netlist.register_output(r) for r in registers]
            except LookupError as error:
                fail('%s: %s' % (where, error))
            centre = self.centre([self.netlist.register(r) for r in registers])
            own = nets
            # A net equal to the decode or its complement, over any widening, before a pair joined by a spare
            found = None
            for nets in self.widenings(own):
                value, mask = self.netlist.evaluate(nets)
                vectors = iter([value[n] for n in own])
                target = decode([(kind, [next(vectors) for _ in bits]) for kind, bits in terms], None, mask)
                candidate = self.match(value, mask, target, centre)
                if candidate is not None and (found is None or candidate[0] in ('true', 'complement')):
                    found = candidate + (nets,)
                if found is not None and found[0] in ('true', 'complement'):
                    break
            if found is not None:
                found, nets = found[:3], found[3]
            if found is None:
                fail('%s: no net and no pair of nets gives decode %s' % (where, name))
            kind, net, extra = found
            self.report.append('decode %s over %d registers (%d more that its cone reads), all %d values: %s' % (
                name, len(registers), len(nets) - len(registers), 1 << len(nets), extra))
            self.nets[name] = net
            if kind == 'complement':
                self.swap.add(name)
            elif kind in ('nand2', 'nor2'):
                first, second = net
                self.nets[first] = first
                self.nets[second] = second
                self.nets[name] = name
                gate_pins = {'A': first, 'B': second}
                self.statements['gate'].insert(0, (name, kind, {}, gate_pins, where))
                if kind == 'nand2':
                    self.swap.add(name)

    def supports(self, nets, depth=10):
        """Register outputs that each net of the decode registers' forward cone reads"""
        library = self.library
        found = {}

        def support(net, level=0):
            if net in found:
                return found[net]
            driver = self.netlist.drivers.get(net)
            if driver is None:
                result = frozenset() if net in ("1'b0", "1'b1") else None
            else:
                cell, pins = self.netlist.instances[driver[0]]
                info = library[cell]
                if info['sequential']:
                    result = frozenset([net])
                elif not info['inputs']:
                    result = frozenset()
                elif level > 40:
                    result = None
                else:
                    result = frozenset()
                    for pin in info['inputs']:
                        if pin not in pins:
                            continue
                        below = support(pins[pin], level + 1)
                        if below is None:
                            result = None
                            break
                        result |= below
            found[net] = result
            return result

        cone = set()
        frontier = set(nets)
        for _ in range(depth):
            following = set()
            for net in frontier:
                for instance, _ in self.netlist.loads.get(net, []):
                    cell, pins = self.netlist.instances[instance]
                    info = library[cell]
                    if info['sequential']:
                        continue
                    for pin in info['outputs']:
                        if pins.get(pin) and pins[pin] not in cone:
                            following.add(pins[pin])
            cone |= following
            frontier = following
        return {net: support(net) for net in cone}

    def widenings(self, nets, limit=20, slack=2, extra=4):
        """Supports to evaluate the decode over: its registers, with the few more that nets nearly equal to it read"""
        own = set(nets)
        extras = set()
        for net, support in self.supports(nets).items():
            if support is None or len(own - support) > slack:
                continue
            more = support - own
            if len(more) <= extra and len(own) + len(more) <= limit:
                extras.add(frozenset(more))
        ordered = sorted(extras, key=lambda more: (len(more), sorted(more)))
        return [list(nets) + sorted(more) for more in ordered] or [list(nets)]

    def centre(self, instances):
        points = [self.place(i) for i in instances if i in self.layout.places]
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    def distance_to(self, net, centre):
        found = self.layout.driver(net)
        if found is None or found[0] not in self.layout.places:
            return math.inf
        x, y = self.place(found[0])
        return abs(x - centre[0]) + abs(y - centre[1])

    def match(self, value, mask, target, centre):
        """The net equal to the decode, its complement, or two nets that one nand2 or nor2 joins into it"""
        def nearest(candidates):
            return min(candidates, key=lambda net: (self.distance_to(net, centre), net)) if candidates else None
        exact = nearest([n for n, v in value.items() if v == target and self.layout.driver(n)])
        if exact:
            return 'true', exact, 'net %s equals it' % exact
        complement = nearest([n for n, v in value.items() if v == ~target & mask and self.layout.driver(n)])
        if complement:
            return 'complement', complement, 'net %s equals its complement' % complement
        inverse = ~target & mask
        candidates = [n for n, v in value.items() if v not in (0, mask) and self.layout.driver(n)]
        # nand2: ~(a & b) is the complement when a & b equals the decode; nor2: ~(a | b) is the decode
        best = None
        for gate, wanted, usable in (('nand2', target, lambda v: target & ~v & mask == 0),
                                     ('nor2', inverse, lambda v: v & target == 0)):
            pool = sorted((n for n in candidates if usable(value[n])),
                          key=lambda net: (self.distance_to(net, centre), net))[:60]
            for i, first in enumerate(pool):
                for second in pool[i + 1:]:
                    joined = value[first] & value[second] if gate == 'nand2' else value[first] | value[second]
                    if joined != wanted:
                        continue
                    cost = self.distance_to(first, centre) + self.distance_to(second, centre)
                    if best is None or cost < best[0]:
                        best = (cost, gate, (first, second))
        if best is None:
            return None
        _, gate, (first, second) = best
        text = '%s of nets %s and %s equals %s' % (gate, first, second,
                                                   'its complement' if gate == 'nand2' else 'it')
        return gate, (first, second), text

    # Spares of the layout, free or used
    def spares(self):
        free = {}
        for instance, cell in self.layout.cells.items():
            match = SPARE_NAME.match(instance)
            if not match:
                continue
            group, kind = match.groups()
            kind = {'inva': 'inv', 'invb': 'inv', 'diodea': 'diode', 'diodeb': 'diode'}.get(kind, kind)
            if KINDS[kind][0] != cell:
                fail('spare %s is a %s, not a %s' % (instance, cell, KINDS[kind][0]))
            if self.used(instance, kind, group):
                continue
            clock = None
            if kind == 'flop':
                clock = self.layout.clock_port(self.layout.pin_net.get((instance, 'CLK')))
            free.setdefault(kind, []).append((instance, group, clock))
        return free

    def used(self, instance, kind, group):
        ties = ('spare_%s_high' % group, 'spare_%s_low' % group)
        for pin in self.library[self.layout.cells[instance]]['inputs']:
            if kind == 'flop' and pin in ('CLK', 'SCD', 'SCE'):
                continue
            if self.layout.pin_net.get((instance, pin)) not in ties + (None,) or kind == 'diode' and \
                    self.layout.pin_net.get((instance, pin)) is not None:
                return True
        return False

    # Targets: each gate at the middle of the fixed cells it connects to, with the gates around it
    def targets(self, gates, cuts, wires):
        wire_nets = {net for net, _, _ in wires}
        fixed = {}
        links = {}
        outputs = {name: name for name, _, _, _, _ in gates}
        for name, kind, options, pins, where in gates:
            fixed[name] = []
            links[name] = []
            for pin, reference in pins.items():
                if pin in ('RESET_B', 'CLK') or reference in ('low', 'high') or reference in wire_nets:
                    continue
                if reference in outputs:
                    links[name].append(reference)
                    continue
                if '/' in reference:
                    fixed[name].append(self.place(self.netlist.register(reference.rsplit('/', 1)[0])))
                    continue
                net = self.net(reference, where)
                found = self.layout.driver(net)
                if found and found[0] in self.layout.places:
                    fixed[name].append(self.place(found[0]))
        for reference, net, where in cuts:
            register = reference.rsplit('/', 1)[0]
            if net in outputs:
                fixed[net].append(self.place(self.netlist.register(register)))
        for name in list(links):
            for other in links[name]:
                links.setdefault(other, []).append(name)
        points = {}
        for name in fixed:
            if fixed[name]:
                points[name] = (sum(p[0] for p in fixed[name]) / len(fixed[name]),
                                sum(p[1] for p in fixed[name]) / len(fixed[name]))
        for _ in range(50):
            for name in fixed:
                around = fixed[name] + [points[o] for o in links.get(name, []) if o in points]
                if around:
                    points[name] = (sum(p[0] for p in around) / len(around), sum(p[1] for p in around) / len(around))
        for name in fixed:
            if name not in points:
                fail('gate %s is tied to no cell of the layout, so it has no place' % name)
        return points

    def take(self, free, kind, point, clock=None, what='', taken=None):
        pool = [s for s in free.get(kind, []) if clock is None or s[2] == clock]
        if not pool:
            fail('no free spare %s%s left for %s: the list needs more than the groups hold' % (
                kind, ' on %s' % clock if clock else '', what))
        # Pass over the groups whose budget for the kind is spent, so that the nearest spare the list allows is taken
        if taken is not None:
            pool = [s for s in pool if self.allows(taken, s[1], kind)]
            if not pool:
                fail('no free spare %s%s left for %s within the budget of its groups' % (
                    kind, ' on %s' % clock if clock else '', what))
        best = min(pool, key=lambda s: (abs(self.place(s[0])[0] - point[0]) + abs(self.place(s[0])[1] - point[1]),
                                        s[0]))
        free[kind].remove(best)
        return best

    def plan(self):
        self.find_decodes()
        gates = self.statements['gate']
        cuts = self.statements['cut']
        wires = self.statements['wire']
        names = [g[0] for g in gates]
        if len(set(names)) != len(names):
            fail('two gates of the list share a name')
        for name in names:
            self.nets.setdefault(name, name)
            self.new_nets.add(name)
        points = self.targets(gates, cuts, wires)
        free = self.spares()
        total = {kind: len(pool) for kind, pool in free.items()}
        # Count every kind before taking any spare, so that a short kind stops the plan first
        wanted = {}
        for name, kind, options, pins, where in gates:
            wanted[kind] = wanted.get(kind, 0) + 1
        for kind, count in sorted(wanted.items()):
            if count > total.get(kind, 0):
                fail('the list needs %d spare %s and the groups hold %d free' % (count, kind, total.get(kind, 0)))
        taken = {}
        mapping = {}
        for name, kind, options, pins, where in gates:
            instance, group, clock = self.take(free, kind, points[name], options.get('clock'), 'gate %s' % name,
                                               taken)
            mapping[name] = instance
            taken.setdefault(group, []).append(kind)
            self.emit_gate(name, kind, instance, group, pins, where)
        for reference, net, where in cuts:
            register, pin = reference.rsplit('/', 1)
            instance = self.netlist.register(register)
            self.lines.append('cut {%s} %s {%s}' % (instance, pin, self.nets.get(net, net)))
        for net, spacing, where in wires:
            self.repeat(net, spacing, mapping, free, taken, where)
        self.check_budget(taken)
        self.report.append('spares taken, by group:')
        for group in sorted(taken):
            counts = {}
            for kind in taken[group]:
                counts[kind] = counts.get(kind, 0) + 1
            self.report.append('  %s: %s' % (group, ', '.join('%s %d' % kv for kv in sorted(counts.items()))))
        self.report.append('spares left, by kind: %s' % ', '.join(
            '%s %d of %d' % (kind, len(free.get(kind, [])), total.get(kind, 0)) for kind in sorted(total)))
        return mapping

    def emit_gate(self, name, kind, instance, group, pins, where):
        output = KINDS[kind][1]
        self.lines.append('gate {%s} %s {%s} %s' % (name, kind, instance, group))
        swap_inputs = kind == 'mux2' and pins.get('S') in self.swap
        for pin, reference in sorted(pins.items()):
            if pin == output:
                continue
            if swap_inputs and pin in ('A0', 'A1'):
                pin = 'A1' if pin == 'A0' else 'A0'
            if reference in ('low', 'high'):
                self.lines.append('keep {%s} %s %s' % (instance, pin, reference))
                continue
            net = self.net(reference, where)
            if net not in self.new_nets and net not in self.nets.values():
                net = self.within_fanout(net, instance, pin, where)
            self.lines.append('connect {%s} %s {%s}' % (instance, pin, net))
        if swap_inputs:
            self.report.append('mux %s takes %s in complement, so its data inputs are swapped' % (name, pins['S']))
        if output:
            self.lines.append('output {%s} %s {%s}' % (instance, output, name))

    # A net of the start that a spare's input joins: the net itself while its driver stays within the fanout
    # limit, or else the nearest net of the same buffer tree that has room
    def within_fanout(self, net, instance, pin, where):
        if len(self.layout.loads(net)) + self.added_loads.get(net, 0) < self.max_fanout:
            self.added_loads[net] = self.added_loads.get(net, 0) + 1
            return net
        root = net
        for _ in range(40):
            found = self.layout.driver(root)
            if found is None or not BUFFER_CELL.match(self.layout.cells[found[0]]):
                break
            root = self.layout.pin_net.get((found[0], 'A'), root)
        tree = []
        waiting = [root]
        while waiting:
            current = waiting.pop()
            tree.append(current)
            for load, load_pin in self.layout.loads(current):
                if BUFFER_CELL.match(self.layout.cells[load]) and load_pin == 'A':
                    output = self.layout.pin_net.get((load, 'X'))
                    if output is not None:
                        waiting.append(output)
        point = self.place(instance)
        room = [n for n in tree if self.layout.driver(n) is not None and self.layout.driver(n)[0] in self.layout.places
                and len(self.layout.loads(n)) + self.added_loads.get(n, 0) < self.max_fanout]
        if not room:
            fail('%s: %s/%s on %s would drive %d loads, over the fanout limit of %d, and no net of its buffer tree '
                 'has room' % (where, instance, pin, net, len(self.layout.loads(net)) + self.added_loads.get(net, 0)
                               + 1, self.max_fanout))
        chosen = min(room, key=lambda n: (self.gap(self.layout.driver(n)[0], point), n))
        self.added_loads[chosen] = self.added_loads.get(chosen, 0) + 1
        self.report.append('%s/%s on %s, driven by %s, since %s has %d loads of at most %d' % (
            instance, pin, chosen, self.layout.driver(chosen)[0], net, len(self.layout.loads(net)), self.max_fanout))
        return chosen

    def repeat(self, net, spacing, mapping, free, taken, where):
        """Repeaters on a long wire of the list: spare buffers, or inverter pairs of one group, along its way"""
        if net not in mapping:
            fail('%s: wire %s is not the output of a gate of the list' % (where, net))
        source = self.place(mapping[net])
        sinks = []
        for name, kind, options, pins, gate_where in self.statements['gate']:
            for pin, reference in pins.items():
                if reference == net and pin != KINDS[kind][1]:
                    sinks.append((name, pin, self.place(mapping[name])))
        step = spacing * self.layout.dbu
        for name, pin, sink in sinks:
            length = abs(sink[0] - source[0]) + abs(sink[1] - source[1])
            count = int(length // step)
            if count == 0:
                continue
            previous = net
            for index in range(1, count + 1):
                along = length * index / (count + 1)
                dx = abs(sink[0] - source[0])
                if along <= dx:
                    point = (source[0] + math.copysign(along, sink[0] - source[0]), source[1])
                else:
                    point = (sink[0], source[1] + math.copysign(along - dx, sink[1] - source[1]))
                stage = '%s_r%d' % (net, index)
                buffers = [s for s in free.get('buf4', [])]
                pairs = self.inverter_pairs(free)
                options = []
                if buffers:
                    best = min(buffers, key=lambda s: self.gap(s[0], point))
                    options.append((self.gap(best[0], point), 'buf4', [best]))
                if pairs:
                    best = min(pairs, key=lambda p: self.gap(p[0][0], point))
                    options.append((self.gap(best[0][0], point), 'inverter pair', list(best)))
                if not options:
                    fail('%s: no spare buffer or inverter pair left to repeat wire %s' % (where, net))
                _, kind, chosen = min(options, key=lambda o: o[0])
                if kind == 'buf4':
                    free['buf4'].remove(chosen[0])
                    instance, group, _ = chosen[0]
                    taken.setdefault(group, []).append('buf4')
                    self.lines.append('repeater {%s} buf4 {%s} %s' % (stage, instance, group))
                    self.lines.append('connect {%s} A {%s}' % (instance, previous))
                    self.lines.append('output {%s} X {%s}' % (instance, stage))
                else:
                    first, second = chosen
                    free['inv'].remove(first)
                    free['inv'].remove(second)
                    group = first[1]
                    taken.setdefault(group, []).extend(['inv', 'inv'])
                    self.lines.append('repeater {%s} inv {%s} %s' % (stage + '_n', first[0], group))
                    self.lines.append('connect {%s} A {%s}' % (first[0], previous))
                    self.lines.append('output {%s} Y {%s}' % (first[0], stage + '_n'))
                    self.lines.append('repeater {%s} inv {%s} %s' % (stage, second[0], group))
                    self.lines.append('connect {%s} A {%s}' % (second[0], stage + '_n'))
                    self.lines.append('output {%s} Y {%s}' % (second[0], stage))
                previous = stage
            self.lines.append('move {%s} %s {%s}' % (mapping[name], pin, previous))
            self.report.append('wire %s to %s/%s: %.0f um, %d repeaters' % (
                net, name, pin, length / self.layout.dbu, count))

    def inverter_pairs(self, free):
        by_group = {}
        for spare in free.get('inv', []):
            by_group.setdefault(spare[1], []).append(spare)
        return [tuple(sorted(pool)[:2]) for pool in by_group.values() if len(pool) >= 2]

    def gap(self, instance, point):
        x, y = self.place(instance)
        return abs(x - point[0]) + abs(y - point[1])

    def allows(self, taken, group, kind):
        budget = {name: counts for name, counts, _ in self.statements['budget']}
        if group in budget:
            return taken.get(group, []).count(kind) < budget[group].get(kind, 0)
        elsewhere = sum(kinds.count(kind) for name, kinds in taken.items() if name not in budget)
        return elsewhere < budget.get('any', {}).get(kind, 0)

    def check_budget(self, taken):
        budget = {}
        for group, counts, where in self.statements['budget']:
            budget[group] = counts
        anywhere = budget.get('any', {})
        used_any = {}
        for group, kinds in sorted(taken.items()):
            counts = {}
            for kind in kinds:
                counts[kind] = counts.get(kind, 0) + 1
            for kind, count in counts.items():
                if group in budget:
                    if count > budget[group].get(kind, 0):
                        fail('the plan takes %d spare %s from group %s, whose budget gives %d'
                             % (count, kind, group, budget[group].get(kind, 0)))
                else:
                    used_any[kind] = used_any.get(kind, 0) + count
        for kind, count in sorted(used_any.items()):
            if count > anywhere.get(kind, 0):
                fail('the plan takes %d spare %s beyond the groups named in the budget, which allows %d elsewhere'
                     % (count, kind, anywhere.get(kind, 0)))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('change_list')
    parser.add_argument('def_file')
    parser.add_argument('liberty')
    parser.add_argument('plan')
    parser.add_argument('report')
    args = parser.parse_args()
    library = read_liberty(args.liberty)
    statements = read_change_list(args.change_list)
    try:
        layout = Layout(args.def_file, library)
    except (OSError, ValueError) as error:
        fail(str(error))
    planner = Planner(layout, library, statements)
    with open(args.liberty) as text:
        match = re.search(r'default_max_fanout\s*:\s*([0-9.]+)', text.read())
    if not match:
        fail('%s gives no default_max_fanout' % args.liberty)
    planner.max_fanout = int(float(match.group(1)))
    planner.plan()
    header = ['# Generated by eco/metal/plan.py from %s and %s; not edited by hand' % (args.change_list, args.def_file)]
    with open(args.plan, 'w') as out:
        out.write('\n'.join(header + planner.lines) + '\n')
    with open(args.report, 'w') as out:
        out.write('\n'.join(header + planner.report) + '\n')
    for line in planner.report:
        print('plan: ' + line)
    print('plan: PASS, %d lines written to %s' % (len(planner.lines), args.plan))


if __name__ == '__main__':
    main()
