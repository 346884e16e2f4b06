"""Nets of a netlist found by their logic function over a set of registers"""

import sys

from netlist import register_name


def patterns(count):
    """One bit vector a variable, over all 2**count assignments"""
    size = 1 << count
    vectors = []
    for index in range(count):
        half = 1 << index
        vector = ((1 << half) - 1) << half
        length = 2 * half
        while length < size:
            vector |= vector << length
            length *= 2
        vectors.append(vector & ((1 << size) - 1))
    return vectors, (1 << size) - 1


class Netlist:
    def __init__(self, instances, library):
        self.instances = instances
        self.library = library
        self.registers = {}
        self.drivers = {}
        self.loads = {}
        for name, (cell, pins) in instances.items():
            info = library.get(cell)
            if info is None:
                continue
            for pin, net in pins.items():
                if pin in info['outputs']:
                    self.drivers[net] = (name, pin)
                elif pin in info['inputs']:
                    self.loads.setdefault(net, []).append((name, pin))
            if info['sequential'] and 'Q' in pins:
                self.registers.setdefault(register_name(name), []).append(name)

    def register(self, name):
        """The instance of an RTL register bit, which synthesis and layout keep by name"""
        found = self.registers.get(name, [])
        if len(found) != 1:
            raise LookupError('register %s: %d instances in the netlist' % (name, len(found)))
        return found[0]

    def register_output(self, name):
        return self.instances[self.register(name)][1]['Q']

    def evaluate(self, support_nets):
        """Every net that is a function of the support nets alone, as a bit vector over all their values"""
        vectors, mask = patterns(len(support_nets))
        value = dict(zip(support_nets, vectors))
        value["1'b0"] = 0
        value["1'b1"] = mask
        for name, (cell, pins) in self.instances.items():
            info = self.library.get(cell)
            if info and not info['inputs'] and not info['sequential']:
                for pin, function in info['outputs'].items():
                    if pin in pins and function in ('0', '1'):
                        value[pins[pin]] = mask if function == '1' else 0
        compiled = {}
        queue = list(value)
        while queue:
            net = queue.pop()
            for name, _ in self.loads.get(net, []):
                cell, pins = self.instances[name]
                info = self.library[cell]
                if info['sequential'] or any(pins.get(pin) not in value for pin in info['inputs'] if pin in pins):
                    continue
                for pin, function in info['outputs'].items():
                    out = pins.get(pin)
                    if out is None or out in value or not function:
                        continue
                    if (cell, pin) not in compiled:
                        from netlist import compile_function
                        compiled[(cell, pin)] = compile_function(function, mask)
                    names, evaluate = compiled[(cell, pin)]
                    value[out] = evaluate({n: value[pins[n]] for n in names})
                    queue.append(out)
        return value, mask


def decode(terms, vectors, mask):
    """AND of all(...) and none(...) terms over bit vectors"""
    result = mask
    for kind, bits in terms:
        for vector in bits:
            result &= vector if kind == 'all' else ~vector & mask
    return result
