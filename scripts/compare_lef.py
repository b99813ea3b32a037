#!/usr/bin/env python3
import argparse
import sys
from decimal import Decimal, InvalidOperation

MACRO = 'aloe_dms'
HEADER = ('VERSION', 'BUSBITCHARS', 'DIVIDERCHAR', 'NAMESCASESENSITIVE')
MACRO_STATEMENTS = ('CLASS', 'FOREIGN', 'ORIGIN', 'SIZE', 'SYMMETRY', 'SITE')
PIN_STATEMENTS = ('DIRECTION', 'USE', 'SHAPE')


class LefError(Exception):
    pass


class Reader:
    def __init__(self, path):
        try:
            text = open(path).read()
        except OSError as error:
            raise LefError(f'{path}: {error.strerror}')
        self.path = path
        self.words = []
        for number, line in enumerate(text.splitlines(), 1):
            line = line.split('#')[0].replace(';', ' ; ')
            self.words += [(number, word) for word in line.split()]
        self.position = 0

    def fail(self, message):
        number = self.words[min(self.position, len(self.words) - 1)][0] if self.words else 0
        raise LefError(f'{self.path}:{number}: {message}')

    def peek(self):
        if self.position >= len(self.words):
            self.fail('unexpected end of file')
        return self.words[self.position][1]

    def take(self, expected=None):
        word = self.peek()
        if expected is not None and word != expected:
            self.fail(f'expected {expected}, found {word}')
        self.position += 1
        return word

    def statement(self):
        words = []
        while self.peek() != ';':
            words.append(self.take())
        self.take(';')
        return words

    def numbers(self, words):
        try:
            return tuple(Decimal(word) for word in words)
        except InvalidOperation:
            self.fail(f'unparsed numbers in {" ".join(words)}')


def parse_geometry(reader):
    shapes = {}
    layer = None
    while reader.peek() != 'END':
        words = reader.statement()
        if words[0] == 'LAYER' and len(words) > 1:
            layer = ' '.join(words[1:])
            shapes.setdefault(layer, set())
        elif words[0] in ('RECT', 'POLYGON') and layer is not None:
            points = reader.numbers(words[1:])
            if len(points) != 4 if words[0] == 'RECT' else len(points) < 6 or len(points) % 2:
                reader.fail(f'bad shape {" ".join(words)}')
            shapes[layer].add((words[0], points))
        else:
            reader.fail(f'unparsed statement {" ".join(words)}')
    reader.take('END')
    return shapes


def parse_pin(reader):
    name = reader.take()
    pin = {'ports': []}
    while reader.peek() != 'END':
        word = reader.peek()
        if word == 'PORT':
            reader.take()
            pin['ports'].append(parse_geometry(reader))
        elif word in PIN_STATEMENTS and word not in pin:
            pin[word] = ' '.join(reader.statement()[1:])
        elif word.startswith('ANTENNA'):
            # antenna areas follow each grade's own routing inside the block
            reader.statement()
        else:
            reader.fail(f'unparsed statement {word} in pin {name}')
    reader.take('END')
    reader.take(name)
    return name, pin


def parse_macro(reader):
    name = reader.take()
    if name != MACRO:
        reader.fail(f'macro {name} is not {MACRO}')
    macro = {'pins': {}, 'obs': None}
    while reader.peek() != 'END':
        word = reader.peek()
        if word == 'PIN':
            reader.take()
            pin_name, pin = parse_pin(reader)
            if pin_name in macro['pins']:
                reader.fail(f'pin {pin_name} given twice')
            macro['pins'][pin_name] = pin
        elif word == 'OBS' and macro['obs'] is None:
            reader.take()
            macro['obs'] = parse_geometry(reader)
        elif word in MACRO_STATEMENTS and word not in macro:
            words = reader.statement()
            macro[word] = ' '.join(words[1:])
            if word in ('SIZE', 'ORIGIN'):
                reader.numbers([word for word in words[1:] if word != 'BY'])
        else:
            reader.fail(f'unparsed statement {word} in macro {name}')
    reader.take('END')
    reader.take(name)
    return macro


def parse_lef(path):
    reader = Reader(path)
    header = {}
    macro = None
    while reader.position < len(reader.words):
        word = reader.peek()
        if word in HEADER and word not in header:
            header[word] = ' '.join(reader.statement()[1:])
        elif word == 'UNITS':
            reader.take()
            while reader.peek() != 'END':
                words = reader.statement()
                header[' '.join(words[:-1])] = words[-1]
            reader.take('END')
            reader.take('UNITS')
        elif word == 'MACRO' and macro is None:
            reader.take()
            macro = parse_macro(reader)
        elif word == 'END':
            reader.take()
            reader.take('LIBRARY')
            if reader.position < len(reader.words):
                reader.fail('text after END LIBRARY')
            break
        else:
            reader.fail(f'unparsed statement {word}')
    else:
        reader.fail('no END LIBRARY')

    if macro is None:
        raise LefError(f'{path}: no MACRO {MACRO}')
    if not macro['pins']:
        raise LefError(f'{path}: macro {MACRO} has no pins')
    for word in ('CLASS', 'SIZE'):
        if word not in macro:
            raise LefError(f'{path}: macro {MACRO} has no {word}')
    macro.setdefault('ORIGIN', '0 0')
    macro['header'] = header
    return macro


def shape_text(shapes):
    return ', '.join(f'{kind} {" ".join(map(str, points))}' for kind, points in sorted(shapes)) or 'nothing'


def compare_shapes(where, reference, grade):
    differences = []
    for layer in sorted(set(reference) | set(grade)):
        ours, theirs = reference.get(layer, set()), grade.get(layer, set())
        if ours != theirs:
            differences.append(f'{where} layer {layer}: reference has {shape_text(ours - theirs)}, '
                               f'grade has {shape_text(theirs - ours)}')
    return differences


def compare(reference, grade):
    differences = []
    for key in sorted(set(reference['header']) | set(grade['header'])):
        if reference['header'].get(key) != grade['header'].get(key):
            differences.append(f'{key}: reference {reference["header"].get(key)}, grade {grade["header"].get(key)}')

    for key in MACRO_STATEMENTS:
        if reference.get(key) != grade.get(key):
            differences.append(f'{key}: reference {reference.get(key)}, grade {grade.get(key)}')

    for name in sorted(set(reference['pins']) | set(grade['pins'])):
        if name not in grade['pins']:
            differences.append(f'pin {name}: missing from grade')
            continue
        if name not in reference['pins']:
            differences.append(f'pin {name}: not in reference')
            continue
        ours, theirs = reference['pins'][name], grade['pins'][name]
        for key in PIN_STATEMENTS:
            if ours.get(key) != theirs.get(key):
                differences.append(f'pin {name} {key}: reference {ours.get(key)}, grade {theirs.get(key)}')
        if len(ours['ports']) != len(theirs['ports']):
            differences.append(f'pin {name}: reference has {len(ours["ports"])} ports, grade {len(theirs["ports"])}')
        for number, (our_port, their_port) in enumerate(zip(ours['ports'], theirs['ports']), 1):
            where = f'pin {name}' if len(ours['ports']) == 1 else f'pin {name} port {number}'
            differences += compare_shapes(where, our_port, their_port)

    differences += compare_shapes('obs', reference['obs'] or {}, grade['obs'] or {})
    return differences


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('reference', help='abstract of the 126 MHz grade')
    parser.add_argument('grade', help='abstract of the grade to check')
    arguments = parser.parse_args()

    try:
        reference = parse_lef(arguments.reference)
        grade = parse_lef(arguments.grade)
    except LefError as error:
        print(f'FAIL lef {error}')
        print('FAILED: 1 difference')
        return 1

    differences = compare(reference, grade)
    for difference in differences:
        print(f'FAIL lef {difference}')
    if differences:
        print(f'FAILED: {len(differences)} difference{"s" * (len(differences) != 1)}')
        return 1
    obs_layers = len(reference['obs'] or {})
    print(f'PASSED: lef {arguments.grade} equals {arguments.reference}: size {reference["SIZE"]}, '
          f'{len(reference["pins"])} pins, obstructions on {obs_layers} layers')
    return 0


if __name__ == '__main__':
    sys.exit(main())
