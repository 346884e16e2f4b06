"""Cells, places and connections of a placed or routed DEF"""

import re


def unescape(name):
    return name.replace('\\', '')


class Layout:
    def __init__(self, path, library):
        self.library = library
        self.cells = {}
        self.places = {}
        self.nets = {}
        self.pin_net = {}
        self.ports = {}
        section = None
        statement = []
        with open(path) as lines:
            for line in lines:
                head = line.strip()
                if head.startswith('COMPONENTS '):
                    section = 'components'
                    continue
                if head.startswith('PINS '):
                    section = 'pins'
                    continue
                if head.startswith('NETS '):
                    section = 'nets'
                    continue
                if head.startswith('END '):
                    section = None
                    statement = []
                    continue
                if section is None:
                    match = re.match(r'UNITS DISTANCE MICRONS (\d+)', head)
                    if match:
                        self.dbu = int(match.group(1))
                    continue
                statement.append(head)
                if not head.endswith(';'):
                    continue
                text = ' '.join(statement)
                statement = []
                if section == 'components':
                    self._component(text)
                elif section == 'nets':
                    self._net(text)
                elif section == 'pins':
                    self._port(text)
        if not self.cells or not self.nets:
            raise ValueError('%s: no COMPONENTS or NETS section' % path)

    def _component(self, text):
        match = re.match(r'- (\S+) (\S+)', text)
        if not match:
            raise ValueError('unparsed component: %s' % text[:120])
        name, cell = unescape(match.group(1)), match.group(2)
        self.cells[name] = cell
        place = re.search(r'\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)', text)
        if place:
            self.places[name] = (int(place.group(2)), int(place.group(3)), place.group(1))

    def _port(self, text):
        match = re.match(r'- (\S+) \+ NET (\S+)', text)
        if match:
            self.ports[unescape(match.group(1))] = unescape(match.group(2))

    def _net(self, text):
        match = re.match(r'- (\S+)', text)
        if not match:
            raise ValueError('unparsed net: %s' % text[:120])
        name = unescape(match.group(1))
        head = text.split(' + ')[0]
        pins = []
        for instance, pin in re.findall(r'\( (\S+) (\S+) \)', head):
            instance = unescape(instance)
            if instance == 'PIN':
                pins.append(('PIN', pin))
                continue
            pins.append((instance, pin))
            self.pin_net[(instance, pin)] = name
        self.nets[name] = pins

    def direction(self, instance, pin):
        if instance == 'PIN':
            return 'port'
        info = self.library.get(self.cells[instance])
        if info is None:
            return 'macro'
        if pin in info['outputs']:
            return 'output'
        return 'input' if pin in info['inputs'] else 'other'

    def driver(self, net):
        for instance, pin in self.nets.get(net, []):
            if self.direction(instance, pin) == 'output':
                return instance, pin
        return None

    def loads(self, net):
        return [(i, p) for i, p in self.nets.get(net, []) if self.direction(i, p) == 'input']

    def clock_port(self, net, depth=40):
        """The port at the root of a clock net, through the tree's buffers and inverters"""
        for _ in range(depth):
            for instance, pin in self.nets.get(net, []):
                if instance == 'PIN':
                    return self.ports.get(pin, pin)
            found = self.driver(net)
            if found is None:
                return None
            instance, pin = found
            cell = self.cells[instance]
            if not re.match(r'sg13g2_(buf|inv|clkbuf|clkinv)', cell):
                return None
            net = self.pin_net.get((instance, 'A'))
            if net is None:
                return None
        return None
