#!/usr/bin/env python3
"""Shapes of a DEF near the east die edge, layer by layer, apart from pin shapes and the vias inside them."""
import argparse
import re
import sys
import time

ORIENTS = {
    'N': (1, 0, 0, 1), 'S': (-1, 0, 0, -1), 'W': (0, -1, 1, 0), 'E': (0, 1, -1, 0),
    'FN': (-1, 0, 0, 1), 'FS': (1, 0, 0, -1), 'FW': (0, 1, 1, 0), 'FE': (0, -1, -1, 0),
}
TOKENS = re.compile(r'"[^"]*"|[^\s"]+')
COMMENT = re.compile(r'(?:^|(?<=\s))#.*$')
OUTLINE = 'outline'


class CheckError(Exception):
    pass


def transform(rect, orient, dx=0, dy=0):
    a, b, c, d = ORIENTS[orient]
    x1, y1, x2, y2 = rect
    xa, ya = a * x1 + b * y1, c * x1 + d * y1
    xb, yb = a * x2 + b * y2, c * x2 + d * y2
    return (min(xa, xb) + dx, min(ya, yb) + dy, max(xa, xb) + dx, max(ya, yb) + dy)


def box(x1, y1, x2, y2):
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def polygon_rects(points, where):
    """Rectangles of a rectilinear polygon, one column between neighbouring vertex x values at a time."""
    edges = []
    for index, (xa, ya) in enumerate(points):
        xb, yb = points[(index + 1) % len(points)]
        if xa != xb and ya != yb:
            raise CheckError(f'{where}: polygon edge that is neither horizontal nor vertical')
        if ya == yb and xa != xb:
            edges.append((min(xa, xb), max(xa, xb), ya))
    xs = sorted({x for x, _ in points})
    rects = []
    for left, right in zip(xs, xs[1:]):
        ys = sorted(y for low, high, y in edges if low <= left and high >= right)
        rects.extend((left, bottom, right, top) for bottom, top in zip(ys[0::2], ys[1::2]))
    return rects


def union_area(rects):
    xs = sorted({x for rect in rects for x in (rect[0], rect[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        top = None
        covered = 0.0
        for low, high in sorted((r[1], r[3]) for r in rects if r[0] <= left and r[2] >= right):
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(a, b):
    return a[0] >= b[0] and a[1] >= b[1] and a[2] <= b[2] and a[3] <= b[3]


def generated_via(rule, where, number):
    """Shapes of a via given by cut size, spacing, enclosure and rows and columns (DEF VIAS or LEF VIA)."""
    for key in ('CUTSIZE', 'LAYERS', 'CUTSPACING', 'ENCLOSURE'):
        if key not in rule:
            raise CheckError(f'{where}: generated via without {key}')
    if 'PATTERN' in rule:
        raise CheckError(f'{where}: via PATTERN is not read')
    cut_x, cut_y = map(number, rule['CUTSIZE'][:2])
    bottom, cut, top = rule['LAYERS'][:3]
    space_x, space_y = map(number, rule['CUTSPACING'][:2])
    bottom_x, bottom_y, top_x, top_y = map(number, rule['ENCLOSURE'][:4])
    rows, columns = map(int, rule.get('ROWCOL', ['1', '1'])[:2])
    origin_x, origin_y = map(number, rule.get('ORIGIN', ['0', '0'])[:2])
    offset = list(map(number, rule.get('OFFSET', ['0', '0', '0', '0'])[:4]))
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    left, low = origin_x - width / 2, origin_y - height / 2
    shapes = [
        (bottom, (left - bottom_x + offset[0], low - bottom_y + offset[1],
                  left + width + bottom_x + offset[0], low + height + bottom_y + offset[1])),
        (top, (left - top_x + offset[2], low - top_y + offset[3],
               left + width + top_x + offset[2], low + height + top_y + offset[3])),
    ]
    for row in range(rows):
        for column in range(columns):
            x = left + column * (cut_x + space_x)
            y = low + row * (cut_y + space_y)
            shapes.append((cut, (x, y, x + cut_x, y + cut_y)))
    return shapes


# LEF

class Stream:
    def __init__(self, tokens, where):
        self.tokens = tokens
        self.where = where
        self.position = 0

    def at(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else None

    def statement(self):
        start = self.position
        try:
            self.position = self.tokens.index(';', start) + 1
        except ValueError:
            raise CheckError(f'{self.where}: statement {" ".join(self.tokens[start:start + 4])} has no end')
        return self.tokens[start:self.position - 1]

    def at_end(self, name):
        return self.at() == 'END' and self.at(1) == name

    def skip_block(self, name):
        while self.position < len(self.tokens):
            if self.at_end(name):
                self.position += 2
                return
            self.position += 1
        raise CheckError(f'{self.where}: no END {name}')


class Library:
    def __init__(self):
        self.layers = {}
        self.vias = {}
        self.macros = {}

    def read(self, path):
        tokens = []
        with open(path) as lef:
            for line in lef:
                for token in TOKENS.findall(line):
                    if token.startswith('#'):
                        break
                    tokens.append(token)
        stream = Stream(tokens, path)
        while stream.at() is not None:
            keyword = stream.at()
            if keyword == 'END' and stream.at(1) == 'LIBRARY':
                break
            if keyword in ('UNITS', 'PROPERTYDEFINITIONS', 'SPACING'):
                stream.position += 1
                stream.skip_block(keyword)
            elif keyword in ('VIARULE', 'SITE', 'NONDEFAULTRULE', 'ARRAY'):
                stream.position += 2
                stream.skip_block(stream.at(-1))
            elif keyword == 'LAYER':
                self.read_layer(stream)
            elif keyword == 'VIA':
                self.read_via(stream)
            elif keyword == 'MACRO':
                self.read_macro(stream)
            elif keyword == 'BEGINEXT':
                while stream.at() not in ('ENDEXT', None):
                    stream.position += 1
                stream.position += 1
            elif keyword in ('VERSION', 'BUSBITCHARS', 'DIVIDERCHAR', 'CLEARANCEMEASURE', 'USEMINSPACING',
                             'MANUFACTURINGGRID', 'NAMESCASESENSITIVE', 'NOWIREEXTENSIONATPIN', 'MAXVIASTACK',
                             'FIXEDMASK'):
                stream.statement()
            else:
                raise CheckError(f'{path}: unknown LEF statement {keyword}')

    def read_layer(self, stream):
        name = stream.at(1)
        stream.position += 2
        if name in self.layers:
            raise CheckError(f'{stream.where}: layer {name} defined twice')
        layer = {'type': None, 'width': None, 'extension': None, 'order': len(self.layers)}
        while not stream.at_end(name):
            words = stream.statement()
            if not words:
                continue
            if words[0] == 'TYPE':
                layer['type'] = words[1]
            elif words[0] == 'WIDTH' and len(words) == 2:
                layer['width'] = float(words[1])
            elif words[0] == 'WIREEXTENSION':
                layer['extension'] = float(words[1])
        stream.position += 2
        self.layers[name] = layer

    def read_via(self, stream):
        name = stream.at(1)
        stream.position += 2
        if name in self.vias:
            raise CheckError(f'{stream.where}: via {name} defined twice')
        while stream.at() in ('DEFAULT', 'Default', 'GENERATED'):
            stream.position += 1
        shapes = []
        rule = {}
        layer = None
        while not stream.at_end(name):
            words = stream.statement()
            head = words[0] if words else None
            values = words[3:] if words[1:2] == ['MASK'] else words[1:]
            if head == 'LAYER':
                layer = words[1]
            elif head == 'RECT':
                shapes.append((layer, box(*map(float, values[:4]))))
            elif head == 'POLYGON':
                numbers = list(map(float, values))
                for rect in polygon_rects(list(zip(numbers[0::2], numbers[1::2])), f'{stream.where}: via {name}'):
                    shapes.append((layer, rect))
            elif head in ('VIARULE', 'CUTSIZE', 'LAYERS', 'CUTSPACING', 'ENCLOSURE', 'ROWCOL', 'ORIGIN', 'OFFSET',
                          'PATTERN'):
                rule[head] = words[1:]
            elif head in ('RESISTANCE', 'PROPERTY', 'FOREIGN', 'TOPOFSTACKONLY', None):
                pass
            else:
                raise CheckError(f'{stream.where}: via {name}: unknown statement {head}')
        stream.position += 2
        if rule:
            shapes.extend(generated_via(rule, f'{stream.where}: via {name}', float))
        if not shapes:
            raise CheckError(f'{stream.where}: via {name} has no shapes')
        self.vias[name] = shapes

    def read_macro(self, stream):
        name = stream.at(1)
        stream.position += 2
        if name in self.macros:
            raise CheckError(f'{stream.where}: macro {name} defined twice')
        macro = {'size': None, 'origin': (0.0, 0.0), 'pins': {}, 'obs': []}
        while not stream.at_end(name):
            head = stream.at()
            if head is None:
                raise CheckError(f'{stream.where}: no END {name}')
            if head == 'PIN':
                pin = stream.at(1)
                stream.position += 2
                shapes = macro['pins'].setdefault(pin, [])
                while not stream.at_end(pin):
                    if stream.at() == 'PORT':
                        stream.position += 1
                        self.read_geometry(stream, f'{name} pin {pin}', shapes)
                    else:
                        stream.statement()
                stream.position += 2
            elif head == 'OBS':
                stream.position += 1
                self.read_geometry(stream, f'{name} OBS', macro['obs'])
            elif head == 'DENSITY':
                while stream.at() not in ('END', None):
                    stream.position += 1
                stream.position += 1
            else:
                words = stream.statement()
                if head == 'SIZE':
                    macro['size'] = (float(words[1]), float(words[3]))
                elif head == 'ORIGIN':
                    macro['origin'] = (float(words[1]), float(words[2]))
        stream.position += 2
        if macro['size'] is None:
            raise CheckError(f'{stream.where}: macro {name} has no SIZE')
        self.macros[name] = macro

    def read_geometry(self, stream, owner, shapes):
        where = f'{stream.where}: {owner}'
        layer = None
        width = None
        while stream.at() != 'END':
            words = stream.statement()
            head = words[0]
            values = words[1:]
            if values[:1] == ['MASK']:
                values = values[2:]
            if values[:1] == ['ITERATE']:
                raise CheckError(f'{where}: {head} ITERATE is not read')
            if head == 'LAYER':
                layer = words[1]
            elif head == 'WIDTH':
                width = float(words[1])
            elif head == 'RECT':
                shapes.append((layer, box(*map(float, values[:4]))))
            elif head == 'POLYGON':
                numbers = list(map(float, values))
                for rect in polygon_rects(list(zip(numbers[0::2], numbers[1::2])), where):
                    shapes.append((layer, rect))
            elif head == 'PATH':
                if width is None:
                    raise CheckError(f'{where}: PATH without WIDTH')
                numbers = list(map(float, values))
                points = list(zip(numbers[0::2], numbers[1::2]))
                half = width / 2
                for (xa, ya), (xb, yb) in zip(points, points[1:] or points):
                    if xa != xb and ya != yb:
                        raise CheckError(f'{where}: diagonal PATH')
                    shapes.append((layer, (min(xa, xb) - half, min(ya, yb) - half,
                                           max(xa, xb) + half, max(ya, yb) + half)))
            elif head == 'VIA':
                x, y, via = float(values[0]), float(values[1]), values[2]
                if via not in self.vias:
                    raise CheckError(f'{where}: via {via} is not defined')
                for via_layer, (x1, y1, x2, y2) in self.vias[via]:
                    shapes.append((via_layer, (x1 + x, y1 + y, x2 + x, y2 + y)))
            elif head not in ('CLASS', 'EXCEPTPGNET', 'DESIGNRULEWIDTH', 'SPACING'):
                raise CheckError(f'{where}: unknown statement {head}')
        stream.position += 1


# DEF

def def_statements(path):
    """Statements of a DEF as token lists, read line by line; an END line is a statement of its own."""
    words = []
    start = 1
    with open(path) as design:
        for number, line in enumerate(design, 1):
            if '#' in line:
                line = COMMENT.sub('', line)
            parts = TOKENS.findall(line) if '"' in line else line.split()
            if not parts:
                continue
            if not words:
                start = number
            if ';' not in parts:
                words.extend(parts)
                if words[0] == 'END' and len(words) >= 2 and words[1] != ';':
                    while words[:1] == ['END'] and len(words) >= 2:
                        yield start, words[:2]
                        words = words[2:]
                continue
            for part in parts:
                if part != ';':
                    words.append(part)
                    continue
                while words[:1] == ['END'] and len(words) >= 2:
                    yield start, words[:2]
                    words = words[2:]
                yield start, words
                words = []
                start = number
    while words[:1] == ['END'] and len(words) >= 2:
        yield start, words[:2]
        words = words[2:]
    if words:
        raise CheckError(f'{path}: line {start}: statement without ";" at the end of the file')


IGNORED_STATEMENTS = {'VERSION', 'DIVIDERCHAR', 'BUSBITCHARS', 'DESIGN', 'TECHNOLOGY', 'HISTORY', 'ROW', 'TRACKS',
                      'GCELLGRID', 'NAMESCASESENSITIVE', 'COMPONENTMASKSHIFT'}
IGNORED_SECTIONS = {'PROPERTYDEFINITIONS', 'BLOCKAGES', 'REGIONS', 'GROUPS', 'SCANCHAINS', 'PINPROPERTIES', 'SLOTS',
                    'STYLES'}
READ_SECTIONS = {'VIAS', 'NONDEFAULTRULES', 'COMPONENTS', 'PINS', 'SPECIALNETS', 'NETS', 'FILLS'}
NET_WITH_VALUE = {'USE', 'SOURCE', 'PATTERN', 'WEIGHT', 'ESTCAP', 'XTALK', 'FREQUENCY', 'ORIGINAL', 'SHIELDNET',
                  'VOLTAGE'}
PIN_WITH_VALUE = {'NET', 'DIRECTION', 'NETEXPR', 'SUPPLYSENSITIVITY', 'GROUNDSENSITIVITY', 'USE', 'ANTENNAMODEL'}
PIN_ANTENNA = {'ANTENNAPINPARTIALMETALAREA', 'ANTENNAPINPARTIALMETALSIDEAREA', 'ANTENNAPINPARTIALCUTAREA',
               'ANTENNAPINDIFFAREA', 'ANTENNAPINGATEAREA', 'ANTENNAPINMAXAREACAR', 'ANTENNAPINMAXSIDEAREACAR',
               'ANTENNAPINMAXCUTCAR'}


class Design:
    def __init__(self, library, within):
        self.library = library
        self.within = within
        self.units = None
        self.east = None
        self.west = None
        self.vias = {}
        self.via_reach = {}
        self.via_layers = {}
        self.rules = {}
        self.widths = {}
        self.instances = {}
        self.macro_cache = {}
        self.instance_nets = {}
        self.pins = {}
        self.found = []
        self.via_candidates = []
        self.sections = set()
        self.path = None
        self.line = 0

    def error(self, text):
        raise CheckError(f'{self.path}: line {self.line}: {text}')

    # UNITS, DIEAREA AND THE LEF
    def set_units(self, words):
        if words[:3] != ['UNITS', 'DISTANCE', 'MICRONS']:
            self.error(f'unknown UNITS statement {" ".join(words)}')
        self.units = int(words[3])
        scale = self.units
        for name, layer in self.library.layers.items():
            width = round(layer['width'] * scale) if layer['width'] is not None else None
            extension = round(layer['extension'] * scale) if layer['extension'] is not None else None
            self.widths[name] = (width, extension)
        for name, shapes in self.library.vias.items():
            self.add_via(name, [(layer, tuple(round(v * scale) for v in rect)) for layer, rect in shapes])

    def set_die(self, words):
        numbers = [int(w) for w in words[1:] if w not in ('(', ')')]
        points = list(zip(numbers[0::2], numbers[1::2]))
        if len(points) == 4:
            xs = sorted({x for x, _ in points})
            ys = sorted({y for _, y in points})
            if len(xs) != 2 or len(ys) != 2:
                self.error('DIEAREA is not a rectangle')
        elif len(points) != 2:
            self.error('DIEAREA is not a rectangle')
        if self.units is None:
            self.error('DIEAREA before UNITS')
        self.east = max(x for x, _ in points)
        self.west = self.east - round(self.within * self.units)

    def add_via(self, name, shapes):
        for layer, _ in shapes:
            if layer not in self.library.layers:
                self.error(f'via {name} has a shape on layer {layer}, which the technology LEF does not define')
        routing = sorted({layer for layer, _ in shapes if self.library.layers[layer]['type'] in ('ROUTING',
                                                                                                   'MASTERSLICE')},
                         key=lambda layer: self.library.layers[layer]['order'])
        self.vias[name] = shapes
        self.via_layers[name] = (routing[0], routing[-1]) if routing else (None, None)

    def reach(self, name, orient):
        key = (name, orient)
        if key not in self.via_reach:
            self.via_reach[key] = max(transform(rect, orient)[2] for _, rect in self.vias[name])
        return self.via_reach[key]

    def other_layer(self, via, layer):
        bottom, top = self.via_layers[via]
        if layer == bottom:
            return top
        if layer == top:
            return bottom
        self.error(f'via {via} does not connect layer {layer}')

    # SHAPES NEAR THE EDGE
    def shape(self, layer, rect, owner, kind):
        if rect[2] > self.west:
            self.found.append((layer, rect, owner, kind))

    def via(self, name, orient, x, y, owner, kind):
        if x + self.reach(name, orient) <= self.west:
            return
        shapes = [(layer, transform(rect, orient, x, y)) for layer, rect in self.vias[name]]
        self.via_candidates.append((name, owner, kind, shapes))

    # DEF SECTIONS
    def read(self, path):
        self.path = path
        section = None
        declared = counted = 0
        handlers = {'VIAS': self.read_via, 'NONDEFAULTRULES': self.read_rule, 'COMPONENTS': self.read_component,
                    'PINS': self.read_pin, 'SPECIALNETS': self.read_special_net, 'NETS': self.read_net,
                    'FILLS': self.read_fill}
        for self.line, words in def_statements(path):
            if not words:
                continue
            head = words[0]
            if head == 'END':
                if words[1] == 'DESIGN' and section is None:
                    break
                if words[1] != section:
                    self.error(f'END {words[1]} outside its section')
                if section in READ_SECTIONS and counted != declared:
                    self.error(f'{section} declares {declared} items and holds {counted}')
                section = None
            elif section in READ_SECTIONS:
                if head != '-':
                    self.error(f'{section}: statement does not start with "-"')
                handlers[section](words)
                counted += 1
            elif section is not None:
                continue
            elif head in READ_SECTIONS or head in IGNORED_SECTIONS:
                if head in READ_SECTIONS and self.east is None:
                    self.error(f'{head} before DIEAREA')
                if head in self.sections:
                    self.error(f'a second {head} section')
                section = head
                self.sections.add(head)
                declared = int(words[1]) if head in READ_SECTIONS else 0
                counted = 0
            elif head == 'UNITS':
                self.set_units(words)
            elif head == 'DIEAREA':
                self.set_die(words)
            elif head in IGNORED_STATEMENTS:
                continue
            else:
                self.error(f'unknown DEF statement {head}')
        else:
            raise CheckError(f'{path}: no END DESIGN')
        if self.east is None:
            raise CheckError(f'{path}: no DIEAREA')
        for needed in ('COMPONENTS', 'PINS', 'NETS', 'SPECIALNETS'):
            if needed not in self.sections:
                raise CheckError(f'{path}: no {needed} section')

    def points(self, words, index):
        """Points ( x y ) from index on, until a word that is not "("."""
        points = []
        while index < len(words) and words[index] == '(':
            if words[index + 3] != ')':
                self.error('point with more than two values')
            points.append((int(words[index + 1]), int(words[index + 2])))
            index += 4
        return points, index

    def read_via(self, words):
        name = words[1]
        index = 2
        shapes = []
        rule = {}
        while index < len(words):
            if words[index] != '+':
                self.error(f'via {name}: unexpected {words[index]}')
            key = words[index + 1]
            index += 2
            if key in ('RECT', 'POLYGON'):
                layer = words[index]
                index += 1
                if words[index:index + 2] == ['+', 'MASK']:
                    index += 3
                points, index = self.points(words, index)
                if key == 'RECT':
                    shapes.append((layer, box(*points[0], *points[1])))
                else:
                    shapes.extend((layer, rect) for rect in polygon_rects(points, f'via {name}'))
            elif key in ('VIARULE', 'CUTSIZE', 'LAYERS', 'CUTSPACING', 'ENCLOSURE', 'ROWCOL', 'ORIGIN', 'OFFSET',
                         'PATTERN'):
                end = index
                while end < len(words) and words[end] != '+':
                    end += 1
                rule[key] = words[index:end]
                index = end
            else:
                self.error(f'via {name}: unknown {key}')
        if rule:
            shapes.extend(generated_via(rule, f'{self.path}: via {name}', int))
        if not shapes:
            self.error(f'via {name} has no shapes')
        if name in self.vias:
            self.error(f'via {name} is defined in the LEF and again in the DEF')
        self.add_via(name, shapes)

    def read_rule(self, words):
        name = words[1]
        layers = {}
        index = 2
        while index < len(words):
            if words[index] != '+':
                self.error(f'rule {name}: unexpected {words[index]}')
            key = words[index + 1]
            end = index + 2
            while end < len(words) and words[end] != '+':
                end += 1
            values = words[index + 2:end]
            if key == 'LAYER':
                settings = dict(zip(values[1::2], values[2::2]))
                if 'WIDTH' not in settings:
                    self.error(f'rule {name}: layer {values[0]} without WIDTH')
                layers[values[0]] = (int(settings['WIDTH']), int(settings['WIREEXT']) if 'WIREEXT' in settings
                                     else None)
                if 'DIAGWIDTH' in settings:
                    self.error(f'rule {name}: DIAGWIDTH is not read')
            elif key not in ('HARDSPACING', 'VIA', 'VIARULE', 'MINCUTS', 'PROPERTY'):
                self.error(f'rule {name}: unknown {key}')
            index = end
        self.rules[name] = layers

    def read_component(self, words):
        name, model = words[1], words[2]
        index = 3
        place = None
        while index < len(words):
            if words[index] != '+':
                self.error(f'component {name}: unexpected {words[index]}')
            key = words[index + 1]
            if key in ('PLACED', 'FIXED', 'COVER'):
                place = (int(words[index + 3]), int(words[index + 4]), words[index + 6])
                index += 7
            elif key == 'UNPLACED':
                index += 2
            elif key in ('SOURCE', 'EEQMASTER', 'WEIGHT', 'REGION', 'MASKSHIFT'):
                index += 3
            elif key == 'HALO':
                index += 7 if words[index + 2] == 'SOFT' else 6
            elif key == 'ROUTEHALO':
                index += 5
            elif key == 'PROPERTY':
                index += 2
                while index < len(words) and words[index] != '+':
                    index += 1
            else:
                self.error(f'component {name}: unknown {key}')
        if model not in self.library.macros:
            self.error(f'component {name}: macro {model} is in none of the LEF files')
        if place is None:
            return
        x, y, orient = place
        if orient not in ORIENTS:
            self.error(f'component {name}: orientation {orient}')
        width, height, extent, shapes = self.macro_geometry(model)
        local = (0, 0, width, height)
        turned = transform(local, orient)
        dx, dy = x - turned[0], y - turned[1]
        if transform(extent, orient, dx, dy)[2] <= self.west:
            return
        placed = [(OUTLINE, None, transform(local, orient, dx, dy))]
        placed.extend((layer, pin, transform(rect, orient, dx, dy)) for layer, pin, rect in shapes)
        self.instances[name] = (model, placed)

    def macro_geometry(self, model):
        """Outline, the box around every shape, and the shapes of a macro, in DEF units from its lower left."""
        if model not in self.macro_cache:
            macro = self.library.macros[model]
            scale = self.units
            width, height = (round(v * scale) for v in macro['size'])
            origin_x, origin_y = (round(v * scale) for v in macro['origin'])
            shapes = []
            for pin, pin_shapes in macro['pins'].items():
                shapes.extend((layer, pin, self.lef_rect(rect, origin_x, origin_y)) for layer, rect in pin_shapes)
            shapes.extend((layer, None, self.lef_rect(rect, origin_x, origin_y)) for layer, rect in macro['obs'])
            rects = [(0, 0, width, height)] + [rect for _, _, rect in shapes]
            extent = (min(r[0] for r in rects), min(r[1] for r in rects), max(r[2] for r in rects),
                      max(r[3] for r in rects))
            self.macro_cache[model] = (width, height, extent, shapes)
        return self.macro_cache[model]

    def lef_rect(self, rect, origin_x, origin_y):
        scale = self.units
        x1, y1, x2, y2 = (round(v * scale) for v in rect)
        return (x1 + origin_x, y1 + origin_y, x2 + origin_x, y2 + origin_y)

    def read_pin(self, words):
        name = words[1]
        net = None
        ports = []
        shapes = []
        place = None
        index = 2

        def close_port():
            if shapes and place is None:
                self.error(f'pin {name}: shapes without a placement')
            if place is not None:
                ports.append((shapes, place))

        while index < len(words):
            if words[index] != '+':
                self.error(f'pin {name}: unexpected {words[index]}')
            key = words[index + 1]
            index += 2
            if key == 'NET':
                net = words[index]
                index += 1
            elif key in PIN_WITH_VALUE:
                index += 1
            elif key == 'SPECIAL':
                pass
            elif key in PIN_ANTENNA:
                index += 1
                if words[index:index + 1] == ['LAYER']:
                    index += 2
            elif key == 'PORT':
                close_port()
                shapes, place = [], None
            elif key in ('LAYER', 'POLYGON'):
                layer = words[index]
                index += 1
                while words[index] in ('MASK', 'SPACING', 'DESIGNRULEWIDTH'):
                    index += 2
                points, index = self.points(words, index)
                if key == 'LAYER':
                    shapes.append((layer, box(*points[0], *points[1])))
                else:
                    shapes.extend((layer, rect) for rect in polygon_rects(points, f'pin {name}'))
            elif key == 'VIA':
                via = words[index]
                index += 1
                if words[index] == 'MASK':
                    index += 2
                points, index = self.points(words, index)
                if via not in self.vias:
                    self.error(f'pin {name}: via {via} is not defined')
                x, y = points[0]
                shapes.extend((layer, (r[0] + x, r[1] + y, r[2] + x, r[3] + y)) for layer, r in self.vias[via])
            elif key in ('PLACED', 'FIXED', 'COVER'):
                place = (int(words[index + 1]), int(words[index + 2]), words[index + 4])
                index += 5
            elif key == 'UNPLACED':
                pass
            else:
                self.error(f'pin {name}: unknown {key}')
        close_port()
        if net is None:
            self.error(f'pin {name} has no NET')
        for port_shapes, (x, y, orient) in ports:
            if orient not in ORIENTS:
                self.error(f'pin {name}: orientation {orient}')
            for layer, rect in port_shapes:
                self.pins.setdefault(net, []).append((layer, transform(rect, orient, x, y), name))

    def connections(self, words, index, net):
        """Skips the ( instance pin ) list of a net and notes the nets of the instances in the strip."""
        while index < len(words) and words[index] == '(':
            end = words.index(')', index)
            instance = words[index + 1]
            if instance in self.instances or (instance == '*' and self.instances):
                for name in (self.instances if instance == '*' else (instance,)):
                    self.instance_nets[(name, words[index + 2])] = net
            index = end + 1
        return index

    def read_net(self, words):
        net = words[1]
        index = self.connections(words, 2, net)
        rule = None
        if 'NONDEFAULTRULE' in words:
            rule_name = words[words.index('NONDEFAULTRULE') + 1]
            if rule_name not in self.rules:
                self.error(f'net {net}: rule {rule_name} is not defined')
            rule = self.rules[rule_name]
        count = len(words)
        while index < count:
            word = words[index]
            if word == 'NEW':
                index = self.regular_path(words, index + 1, net, rule)
            elif word == '+':
                key = words[index + 1]
                if key in ('ROUTED', 'FIXED', 'COVER', 'NOSHIELD'):
                    index = self.regular_path(words, index + 2, net, rule)
                elif key in NET_WITH_VALUE or key == 'NONDEFAULTRULE':
                    index += 3
                elif key == 'FIXEDBUMP':
                    index += 2
                elif key == 'PROPERTY':
                    index += 2
                    while index < count and words[index] != '+':
                        index += 1
                else:
                    self.error(f'net {net}: {key} is not read')
            else:
                self.error(f'net {net}: unexpected {word}')

    def wire_size(self, layer, rule):
        if layer not in self.widths:
            self.error(f'layer {layer} is not in the technology LEF')
        width, extension = self.widths[layer]
        if rule is not None and layer in rule:
            width, rule_extension = rule[layer]
            extension = rule_extension if rule_extension is not None else extension
        if width is None:
            self.error(f'layer {layer} has no WIDTH')
        return width, (extension if extension is not None else width / 2)

    def regular_path(self, words, index, net, rule):
        layer = words[index]
        index += 1
        word = words[index] if index < len(words) else None
        if word == 'TAPER':
            rule = None
            index += 1
        elif word == 'TAPERRULE':
            rule = self.rules.get(words[index + 1])
            if rule is None:
                self.error(f'net {net}: rule {words[index + 1]} is not defined')
            index += 2
        if index < len(words) and words[index] == 'STYLE':
            self.error(f'net {net}: STYLE is not read')
        width, extension = self.wire_size(layer, rule)
        half = width / 2
        west = self.west
        x = y = None
        end = extension
        drawn = False
        count = len(words)
        while index < count:
            word = words[index]
            if word == '(':
                new_x = x if words[index + 1] == '*' else int(words[index + 1])
                new_y = y if words[index + 2] == '*' else int(words[index + 2])
                if words[index + 3] == ')':
                    new_end = extension
                    index += 4
                else:
                    new_end = int(words[index + 3])
                    if words[index + 4] != ')':
                        self.error(f'net {net}: bad point')
                    index += 5
                if new_x is None or new_y is None:
                    self.error(f'net {net}: "*" in the first point')
                if drawn:
                    self.segment(layer, x, y, end, new_x, new_y, new_end, half, net, 'wire')
                x, y, end, drawn = new_x, new_y, new_end, True
            elif word == 'NEW' or word == '+':
                return index
            elif word == 'RECT':
                dx1, dy1, dx2, dy2 = (int(v) for v in words[index + 2:index + 6])
                if x + max(dx1, dx2) > west:
                    self.shape(layer, box(x + dx1, y + dy1, x + dx2, y + dy2), net, 'patch')
                index += 7
            elif word == 'VIRTUAL':
                x, y = int(words[index + 2]), int(words[index + 3])
                end = extension
                index += 5
            elif word == 'MASK':
                index += 2
            elif word in self.vias:
                orient = 'N'
                index += 1
                if index < count and words[index] in ORIENTS:
                    orient = words[index]
                    index += 1
                if x is None:
                    self.error(f'net {net}: via {word} before any point')
                self.via(word, orient, x, y, net, 'via')
                layer = self.other_layer(word, layer)
                width, extension = self.wire_size(layer, rule)
                half = width / 2
                end = extension
            else:
                self.error(f'net {net}: {word} is not a via or a routing keyword')
        return index

    def segment(self, layer, x1, y1, end1, x2, y2, end2, half, owner, kind):
        if y1 == y2:
            if x1 > x2:
                x1, x2, end1, end2 = x2, x1, end2, end1
            if x2 + end2 > self.west:
                self.found.append((layer, (x1 - end1, y1 - half, x2 + end2, y1 + half), owner, kind))
        elif x1 == x2:
            if x1 + half > self.west:
                if y1 > y2:
                    y1, y2, end1, end2 = y2, y1, end2, end1
                self.found.append((layer, (x1 - half, y1 - end1, x1 + half, y2 + end2), owner, kind))
        else:
            self.error(f'{owner}: diagonal wire on {layer}')

    def read_special_net(self, words):
        net = words[1]
        index = self.connections(words, 2, net)
        count = len(words)
        while index < count:
            word = words[index]
            if word == 'NEW':
                index = self.special_path(words, index + 1, net)
            elif word != '+':
                self.error(f'special net {net}: unexpected {word}')
            else:
                key = words[index + 1]
                index += 2
                if key in ('ROUTED', 'FIXED', 'COVER'):
                    if words[index] != '+':
                        index = self.special_path(words, index, net)
                elif key == 'SHIELD':
                    index = self.special_path(words, index + 1, net)
                elif key in ('RECT', 'POLYGON'):
                    layer = words[index]
                    index += 1
                    if words[index:index + 2] == ['+', 'MASK']:
                        index += 3
                    points, index = self.points(words, index)
                    rects = [box(*points[0], *points[1])] if key == 'RECT' else polygon_rects(points, net)
                    for rect in rects:
                        self.shape(layer, rect, net, 'rect' if key == 'RECT' else 'polygon')
                elif key == 'VIA':
                    via = words[index]
                    index += 1
                    if words[index:index + 2] == ['+', 'MASK']:
                        index += 3
                    orient = 'N'
                    if words[index] in ORIENTS:
                        orient = words[index]
                        index += 1
                    points, index = self.points(words, index)
                    if via not in self.vias:
                        self.error(f'special net {net}: via {via} is not defined')
                    for x, y in points:
                        self.via(via, orient, x, y, net, 'via')
                elif key in NET_WITH_VALUE or key in ('SHAPE', 'MASK'):
                    index += 1
                elif key == 'FIXEDBUMP':
                    pass
                elif key == 'PROPERTY':
                    while index < count and words[index] != '+':
                        index += 1
                else:
                    self.error(f'special net {net}: {key} is not read')

    def special_path(self, words, index, net):
        layer = words[index]
        width = int(words[index + 1])
        index += 2
        if layer not in self.library.layers:
            self.error(f'special net {net}: layer {layer} is not in the technology LEF')
        kind = 'wire'
        x = y = None
        end = 0
        drawn = False
        count = len(words)
        while index < count:
            word = words[index]
            if word == '(':
                new_x = x if words[index + 1] == '*' else int(words[index + 1])
                new_y = y if words[index + 2] == '*' else int(words[index + 2])
                if words[index + 3] == ')':
                    new_end = 0
                    index += 4
                else:
                    new_end = int(words[index + 3])
                    index += 5
                if new_x is None or new_y is None:
                    self.error(f'special net {net}: "*" in the first point')
                if drawn:
                    self.segment(layer, x, y, end, new_x, new_y, new_end, width / 2, net, kind)
                x, y, end, drawn = new_x, new_y, new_end, True
            elif word == 'NEW':
                return index
            elif word == '+':
                key = words[index + 1]
                if key == 'SHAPE':
                    kind = words[index + 2].lower()
                    index += 3
                elif key == 'MASK':
                    index += 3
                elif key == 'STYLE':
                    self.error(f'special net {net}: STYLE is not read')
                else:
                    return index
            elif word == 'MASK':
                index += 2
            elif word in self.vias:
                orient = 'N'
                index += 1
                if index < count and words[index] in ORIENTS:
                    orient = words[index]
                    index += 1
                columns = rows = 1
                step_x = step_y = 0
                if index < count and words[index] == 'DO':
                    columns, rows = int(words[index + 1]), int(words[index + 3])
                    step_x, step_y = int(words[index + 5]), int(words[index + 6])
                    index += 7
                if x is None:
                    self.error(f'special net {net}: via {word} before any point')
                for column in range(columns):
                    for row in range(rows):
                        self.via(word, orient, x + column * step_x, y + row * step_y, net, 'via')
                layer = self.other_layer(word, layer)
            else:
                self.error(f'special net {net}: {word} is not a via or a routing keyword')
        return index

    def read_fill(self, words):
        index = 1
        if words[index] == 'LAYER':
            layer = words[index + 1]
            index += 2
            while index < len(words) and words[index] == '+':
                index += 3 if words[index + 1] == 'MASK' else 2
            while index < len(words):
                key = words[index]
                points, index = self.points(words, index + 1)
                if key == 'RECT':
                    self.shape(layer, box(*points[0], *points[1]), '(fill)', 'fill')
                elif key == 'POLYGON':
                    for rect in polygon_rects(points, 'fill'):
                        self.shape(layer, rect, '(fill)', 'fill')
                else:
                    self.error(f'fill: unexpected {key}')
        elif words[index] == 'VIA':
            via = words[index + 1]
            index += 2
            while index < len(words) and words[index] == '+':
                index += 3 if words[index + 1] == 'MASK' else 2
            points, index = self.points(words, index)
            if via not in self.vias or index != len(words):
                self.error(f'fill via {via} is not read')
            for x, y in points:
                self.via(via, 'N', x, y, '(fill)', 'fill via')
        else:
            self.error(f'fill: unexpected {words[index]}')

    # VERDICT
    def classify(self):
        """Splits what reaches the strip into allowed shapes and offenders."""
        offenders = list(self.found)
        allowed_vias = []
        for name, model_shapes in self.instances.items():
            model, shapes = model_shapes
            for layer, pin, rect in shapes:
                if rect[2] <= self.west:
                    continue
                if layer == OUTLINE:
                    offenders.append((layer, rect, name, f'cell {model}'))
                elif pin is None:
                    offenders.append((layer, rect, name, f'cell {model} OBS'))
                else:
                    owner = self.instance_nets.get((name, pin), f'{name}/{pin}')
                    offenders.append((layer, rect, owner, f'cell {model} pin {pin} of {name}'))
        for name, owner, kind, shapes in self.via_candidates:
            pins = [rect for _, rect, _ in self.pins.get(owner, [])]
            if any(all(inside(rect, pin) for _, rect in shapes) for pin in pins):
                allowed_vias.append((name, owner))
                continue
            for layer, rect in shapes:
                if rect[2] > self.west:
                    offenders.append((layer, rect, owner, f'via {name} ({kind})'))
        return offenders, allowed_vias


def report(design, offenders, allowed_vias, show):
    units = design.units
    west, east = design.west, design.east
    layers = design.library.layers

    def um(value):
        return value / units

    by_layer = {}
    for item in offenders:
        by_layer.setdefault(item[0], []).append(item)
    order = sorted(by_layer, key=lambda name: layers[name]['order'] if name in layers else len(layers))
    pin_shapes = [(layer, rect) for shapes in design.pins.values() for layer, rect, _ in shapes if rect[2] > west]
    print(f'east_edge: {design.path}: east edge at x = {um(east):.3f} um, strip from {um(west):.3f} um '
          f'({design.within} um)')
    print(f'Allowed: {len(pin_shapes)} pin shapes reach the strip '
          f'({", ".join(f"{count} on {name}" for name, count in sorted(count_by(pin_shapes).items()))}), '
          f'{len(allowed_vias)} via{"" if len(allowed_vias) == 1 else "s"} inside a pin shape of its own net')
    print()
    header = f'{"Layer":<8} {"Shapes":>7} {"Nets":>6} {"Nearest (um)":>13} {"Area (um2)":>11} {"On own pin":>11} ' \
             f'{"Off own pins (um2)":>19}'
    print(header)
    print('-' * len(header))
    def clip(rect):
        return (max(rect[0], west), rect[1], rect[2], rect[3])

    for layer in order:
        items = by_layer[layer]
        clipped = [clip(rect) for _, rect, _, _ in items]
        nearest = min(east - rect[2] for _, rect, _, _ in items)
        owners = {owner for _, _, owner, _ in items}
        on_pin = sum(1 for item in items if own_pin(design, item))
        outside = 0.0
        for owner in owners:
            mine = [clip(rect) for _, rect, item_owner, _ in items if item_owner == owner]
            pins = [clip(rect) for pin_layer, rect, _ in design.pins.get(owner, [])
                    if pin_layer == layer and rect[2] > west]
            outside += union_area(mine + pins) - union_area(pins)
        area = union_area(clipped) / units ** 2
        print(f'{layer:<8} {len(items):>7} {len(owners):>6} {um(nearest):>13.3f} {area:>11.5f} {on_pin:>11} '
              f'{outside / units ** 2:>19.5f}')
    if not order:
        print('(nothing)')
    for layer in order:
        items = sorted(by_layer[layer], key=lambda item: (-item[1][2], item[1][1]))
        print()
        print(f'{layer}: first {min(show, len(items))} of {len(items)} shapes, nearest first')
        for _, rect, owner, kind in items[:show]:
            mark = ', on its own pin' if own_pin(design, (layer, rect, owner, kind)) else ''
            corners = f'({um(rect[0]):.3f} {um(rect[1]):.3f}) ({um(rect[2]):.3f} {um(rect[3]):.3f})'
            print(f'  {owner:<28} {kind:<34} {corners} {um(east - rect[2]):.3f} um from the edge{mark}')
    return order, by_layer


def pin_stub(design, item):
    """A wire of a pin's own net on the pin's layer that overlaps the pin and keeps to its track."""
    layer, rect, owner, kind = item
    if kind.startswith('cell') or kind.startswith('via '):
        return False
    return any(pin_layer == layer and overlaps(rect, pin) and pin[1] <= rect[1] and rect[3] <= pin[3]
               for pin_layer, pin, _ in design.pins.get(owner, []))


def report_stubs(design, stubs):
    units = design.units
    west = design.west
    outside = 0.0
    beyond = 0
    for layer, rect, owner, _ in stubs:
        pins = [pin for pin_layer, pin, _ in design.pins.get(owner, []) if pin_layer == layer]
        clipped = (max(rect[0], west), rect[1], rect[2], rect[3])
        outside += union_area([clipped] + pins) - union_area(pins)
        beyond = max(beyond, min(pin[0] for pin in pins) - clipped[0])
    nets = {owner for _, _, owner, _ in stubs}
    layers = sorted({layer for layer, _, _, _ in stubs})
    print()
    print(f'Pin stubs allowed: {len(stubs)} wire shapes of {len(nets)} nets on {", ".join(layers) or "no layer"} '
          f'meet their own pins in the pin\'s track, {outside / units ** 2:.5f} um2 in the strip outside the pins, '
          f'reaching {beyond / units:.3f} um west of a pin')


def count_by(shapes):
    counts = {}
    for layer, _ in shapes:
        counts[layer] = counts.get(layer, 0) + 1
    return counts


def own_pin(design, item):
    layer, rect, owner, _ = item
    return any(pin_layer == layer and overlaps(rect, pin) for pin_layer, pin, _ in design.pins.get(owner, []))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', action='append', required=True, help='technology LEF, cell and macro LEFs')
    parser.add_argument('--within', type=float, default=0.1, help='width of the strip along the east edge, um')
    parser.add_argument('--show', type=int, default=8, help='shapes listed per layer')
    parser.add_argument('--allow-pin-stubs', action='store_true',
                        help='also allow a wire of a pin\'s own net on the pin\'s layer within the pin\'s own track')
    args = parser.parse_args()

    # Any exception ends in exit 2, so that a crash can never read as a plain failure or a pass.
    started = time.monotonic()
    try:
        library = Library()
        for path in args.lef:
            library.read(path)
        if not any(layer['type'] == 'ROUTING' for layer in library.layers.values()):
            raise CheckError('no routing layer in the LEF files, so the technology LEF is missing')
        design = Design(library, args.within)
        design.read(args.def_file)
        offenders, allowed_vias = design.classify()
        stubs = [item for item in offenders if pin_stub(design, item)] if args.allow_pin_stubs else []
        offenders = [item for item in offenders if item not in stubs]
        order, by_layer = report(design, offenders, allowed_vias, args.show)
        if args.allow_pin_stubs:
            report_stubs(design, stubs)
    except CheckError as problem:
        print(f'east_edge: ERROR {problem}')
        return 2
    except Exception as problem:
        print(f'east_edge: ERROR {type(problem).__name__}: {problem}')
        return 2

    seconds = time.monotonic() - started
    print()
    if offenders:
        nets = {owner for _, _, owner, _ in offenders}
        summary = ', '.join(f'{layer} {len(by_layer[layer])}' for layer in order)
        print(f'east_edge: FAIL {len(offenders)} shapes of {len(nets)} nets or cells within {args.within} um of the '
              f'east edge ({summary}), {seconds:.1f} s')
        return 1
    print(f'east_edge: PASS nothing but pin shapes and vias inside them within {args.within} um of the east edge, '
          f'{seconds:.1f} s')
    return 0


if __name__ == '__main__':
    sys.exit(main())
