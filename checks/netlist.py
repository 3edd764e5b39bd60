"""Readers for the structural Verilog, DEF and LEF that synthesis and layout write."""

import gzip
import os
import re

KIT_CELL = re.compile(r'_ASAP7_75t_(R|L|SL)$')
PHYSICAL_ONLY = re.compile(r'^(TAPCELL|FILLER|DECAP)')


class ReadError(Exception):
    pass


def open_text(path):
    if not os.path.isfile(path):
        raise ReadError('%s is missing' % path)
    if path.endswith('.gz'):
        return gzip.open(path, 'rt')
    return open(path)


def flavor(cell):
    """Threshold flavour of a kit cell (R, L or SL), or None for macros and blocks."""
    match = KIT_CELL.search(cell)
    return match.group(1) if match else None


def is_logic_cell(cell):
    return flavor(cell) is not None and not PHYSICAL_ONLY.match(cell)


# Structural Verilog

TOKEN = re.compile(r"""
    (\\\S+)                                   # escaped identifier
  | ([A-Za-z_][A-Za-z0-9_$]*)                 # identifier
  | (\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)    # based number
  | (\d+)                                     # plain number
  | ([()\[\]{},;.:=#])                        # punctuation
""", re.VERBOSE)

COMMENT = re.compile(r'//[^\n]*|/\*.*?\*/', re.DOTALL)


class Instance:
    __slots__ = ('name', 'cell', 'pins')

    def __init__(self, name, cell, pins):
        self.name = name
        self.cell = cell
        self.pins = pins


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Bits of a declared signal, most significant first."""
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return ['%s[%d]' % (name, index) for index in range(high, low + step, step)]

    def port_bits(self, direction=None):
        found = []
        for port in self.ports:
            if direction is None or self.directions.get(port) == direction:
                found.extend(self.bits(port))
        return found


def constant_bits(text):
    size, value = text.split("'")
    value = value.lstrip('sS')
    base = value[0].lower()
    digits = value[1:].replace('_', '').lower()
    width = int(size) if size else 32
    if base == 'b':
        bits = digits
    elif base == 'h':
        bits = ''.join(digit * 4 if digit in 'xz?' else format(int(digit, 16), '04b') for digit in digits)
    elif base == 'o':
        bits = ''.join(digit * 3 if digit in 'xz?' else format(int(digit, 8), '03b') for digit in digits)
    else:
        bits = format(int(digits), 'b')
    bits = bits.rjust(width, '0')[-width:]
    return ["'" + bit.replace('?', 'z') for bit in bits]


class Tokens:
    def __init__(self, text):
        self.items = []
        for match in TOKEN.finditer(COMMENT.sub(' ', text)):
            kind = match.lastindex
            value = match.group(kind)
            if kind == 1:
                value = value[1:]
                kind = 2
            self.items.append((kind, value))
        self.position = 0

    def peek(self):
        if self.position >= len(self.items):
            return (0, '')
        return self.items[self.position]

    def take(self):
        item = self.peek()
        self.position += 1
        return item[1]

    def expect(self, value):
        found = self.take()
        if found != value:
            raise ReadError('expected %r, found %r' % (value, found))


def read_range(tokens):
    if tokens.peek()[1] != '[':
        return None
    tokens.take()
    high = int(tokens.take())
    tokens.expect(':')
    low = int(tokens.take())
    tokens.expect(']')
    return (high, low)


def read_expression(tokens, module):
    """A connection or assign operand as a list of bits, most significant first."""
    kind, value = tokens.peek()
    if value == '{':
        tokens.take()
        bits = []
        while True:
            bits.extend(read_expression(tokens, module))
            separator = tokens.take()
            if separator == '}':
                return bits
            if separator != ',':
                raise ReadError('bad concatenation near %r' % separator)
    if kind == 3:
        return constant_bits(tokens.take())
    if kind == 4:
        return constant_bits("32'd" + tokens.take())
    if kind != 2:
        raise ReadError('unexpected %r in an expression' % value)
    name = tokens.take()
    if tokens.peek()[1] != '[':
        return module.bits(name)
    tokens.take()
    high = int(tokens.take())
    if tokens.peek()[1] == ':':
        tokens.take()
        low = int(tokens.take())
        tokens.expect(']')
        step = -1 if high >= low else 1
        return ['%s[%d]' % (name, index) for index in range(high, low + step, step)]
    tokens.expect(']')
    return ['%s[%d]' % (name, high)]


def read_module(tokens):
    module = Module(tokens.take())
    if tokens.peek()[1] == '(':
        tokens.take()
        while tokens.peek()[1] != ')':
            kind, value = tokens.peek()
            if value in ('input', 'output', 'inout'):
                direction = tokens.take()
                if tokens.peek()[1] == 'wire':
                    tokens.take()
                declared = read_range(tokens)
                name = tokens.take()
                module.directions[name] = direction
                if declared:
                    module.ranges[name] = declared
                module.ports.append(name)
            elif value == ',':
                tokens.take()
            else:
                module.ports.append(tokens.take())
        tokens.take()
    tokens.expect(';')

    while True:
        word = tokens.take()
        if word == 'endmodule':
            return module
        if word in ('input', 'output', 'inout', 'wire', 'reg', 'tri', 'supply0', 'supply1'):
            declared = read_range(tokens)
            while True:
                name = tokens.take()
                if word in ('input', 'output', 'inout'):
                    module.directions[name] = word
                if declared:
                    module.ranges[name] = declared
                if tokens.take() == ';':
                    break
        elif word == 'assign':
            while True:
                left = read_expression(tokens, module)
                tokens.expect('=')
                right = read_expression(tokens, module)
                module.assigns.extend(zip(left, right[-len(left):]))
                if tokens.take() == ';':
                    break
        elif word == '':
            raise ReadError('module %s has no endmodule' % module.name)
        else:
            cell = word
            if tokens.peek()[1] == '#':
                tokens.take()
                depth = 0
                while True:
                    value = tokens.take()
                    depth += value == '('
                    depth -= value == ')'
                    if depth == 0:
                        break
            name = tokens.take()
            tokens.expect('(')
            pins = {}
            while tokens.peek()[1] != ')':
                if tokens.take() != '.':
                    raise ReadError('instance %s connects by order' % name)
                pin = tokens.take()
                tokens.expect('(')
                pins[pin] = [] if tokens.peek()[1] == ')' else read_expression(tokens, module)
                tokens.expect(')')
                if tokens.peek()[1] == ',':
                    tokens.take()
            tokens.take()
            tokens.expect(';')
            module.instances.append(Instance(name, cell, pins))


def read_verilog(path):
    """Every module of a structural netlist, by name."""
    with open_text(path) as handle:
        tokens = Tokens(handle.read())
    modules = {}
    while True:
        word = tokens.take()
        if word == '':
            return modules
        if word == 'module':
            module = read_module(tokens)
            modules[module.name] = module


# DEF

def def_name(text):
    return text.replace('\\', '')


class Def:
    def __init__(self):
        self.design = None
        self.units = 1000
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.counts = {}


def read_def(path, nets=True):
    """Outline, rows, components and, unless nets is false, each net's connections, with the
    statement count that each section's header gives."""
    design = Def()
    section = None
    statement = []
    closed = False
    with open_text(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if section is None:
                if head == 'DESIGN':
                    design.design = words[1]
                elif head == 'UNITS':
                    design.units = int(words[3])
                elif head == 'DIEAREA':
                    numbers = [int(word) for word in words if word.lstrip('-').isdigit()]
                    xs = numbers[0::2]
                    ys = numbers[1::2]
                    design.die = (min(xs), min(ys), max(xs), max(ys))
                elif head == 'ROW':
                    design.rows.append(read_row(words))
                elif head in ('COMPONENTS', 'PINS') or (head == 'NETS' and nets):
                    section = head
                    design.counts[head] = int(words[1])
                elif head in ('NETS', 'SPECIALNETS', 'VIAS', 'BLOCKAGES', 'GROUPS', 'REGIONS'):
                    section = 'skip ' + head
                continue
            if head == 'END' and len(words) > 1 and section.split()[-1] == words[1]:
                section = None
                statement = []
                continue
            if section.startswith('skip'):
                continue
            if head == '-':
                statement = words
                closed = False
            elif statement and not closed:
                statement.extend(words)
            if section == 'NETS' and statement and not closed and '+' in statement:
                statement = statement[:statement.index('+')]
                closed = True
            if words[-1] == ';' and statement:
                store(design, section, statement)
                statement = []
    if design.design is None:
        raise ReadError('%s has no DESIGN line' % path)
    return design


def read_row(words):
    x = int(words[3])
    y = int(words[4])
    count = int(words[7])
    lines = int(words[9])
    step_x = int(words[11])
    step_y = int(words[12])
    return (words[2], x, y, count, lines, step_x, step_y)


def store(design, section, words):
    if words[0] != '-':
        return
    name = def_name(words[1])
    if section == 'COMPONENTS':
        status = None
        location = None
        orient = None
        for index, word in enumerate(words):
            if word in ('PLACED', 'FIXED', 'COVER') and words[index + 1] == '(':
                status = word
                location = (int(words[index + 2]), int(words[index + 3]))
                orient = words[index + 5]
        design.components[name] = (words[2], status, location, orient)
    elif section == 'PINS':
        net = None
        direction = None
        for index, word in enumerate(words):
            if word == 'NET':
                net = def_name(words[index + 1])
            elif word == 'DIRECTION':
                direction = words[index + 1]
        design.pins[name] = (net, direction)
    elif section == 'NETS':
        connections = []
        index = 2
        while index + 3 < len(words) and words[index] == '(':
            connections.append((def_name(words[index + 1]), words[index + 2]))
            index += 4
        design.nets[name] = connections


# LEF

class Macro:
    __slots__ = ('name', 'kind', 'width', 'height', 'pins')

    def __init__(self, name):
        self.name = name
        self.kind = None
        self.width = 0.0
        self.height = 0.0
        self.pins = {}

    @property
    def area(self):
        return self.width * self.height


def read_lef(paths, macros=None):
    """Class, size and pin directions of every macro in the files."""
    macros = {} if macros is None else macros
    for path in paths:
        macro = None
        pin = None
        with open_text(path) as handle:
            for line in handle:
                words = line.replace(';', ' ').split()
                if not words:
                    continue
                head = words[0]
                if head == 'MACRO':
                    macro = Macro(words[1])
                    macros[macro.name] = macro
                elif macro is None:
                    continue
                elif head == 'CLASS' and pin is None:
                    macro.kind = ' '.join(words[1:])
                elif head == 'SIZE':
                    macro.width = float(words[1])
                    macro.height = float(words[3])
                elif head == 'PIN':
                    pin = words[1]
                    macro.pins[pin] = None
                elif head == 'DIRECTION' and pin is not None:
                    macro.pins[pin] = words[1]
                elif head == 'END' and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro.name:
                        macro = None
    return macros


def kit_lefs(platform):
    folder = os.path.join(platform, 'lef')
    names = ['asap7sc7p5t_28_%s_1x_220121a.lef' % flavor for flavor in ('R', 'L', 'SL')]
    names += ['fakeram_256x64.lef', 'fakeram7_256x32.lef', 'fakeregfile_64x64.lef']
    return [os.path.join(folder, name) for name in names]


def platform_dir():
    if os.environ.get('PLATFORM_DIR'):
        return os.environ['PLATFORM_DIR']
    return os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms', 'asap7')


def read_sites(paths):
    """Width and height of every site in the files."""
    sites = {}
    for path in paths:
        site = None
        macro = None
        with open_text(path) as handle:
            for line in handle:
                words = line.replace(';', ' ').split()
                if not words:
                    continue
                head = words[0]
                if macro:
                    if head == 'END' and words[1:] == [macro]:
                        macro = None
                elif head == 'MACRO':
                    macro = words[1]
                elif head == 'SITE':
                    site = words[1]
                elif site and head == 'SIZE':
                    sites[site] = (float(words[1]), float(words[3]))
                elif site and head == 'END':
                    site = None
    return sites
