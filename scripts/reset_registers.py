#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
import tempfile
from collections import Counter, defaultdict
from pathlib import Path

UNKNOWN = 'x'
RESET_NET = re.compile(r'^u_clock_reset\.[a-z0-9_]*rst_n[a-z0-9_]*$')
REGISTER_TYPES = {'$dff', '$dffe', '$sdff', '$sdffe', '$sdffce', '$adff', '$adffe', '$dffsr', '$dffsre', '$aldff',
                  '$aldffe', '$dlatch', '$adlatch'}
RESET_PINS = {'$sdff': 'SRST', '$sdffe': 'SRST', '$sdffce': 'SRST', '$adff': 'ARST', '$adffe': 'ARST'}
BLACKBOX_LIBERTY = ['asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz', 'asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz',
                    'asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib', 'fakeram_256x64.lib', 'fakeregfile_128x64.lib',
                    'fakeregfile_64x64.lib']


def elaborate(rtl, top, parameters, liberty_dir, work):
    libraries = ' '.join(str(liberty_dir / name) for name in BLACKBOX_LIBERTY)
    overrides = ' '.join(f'-G {parameter}' for parameter in parameters)
    netlist = work / 'rtl.json'
    script = work / 'rtl.ys'
    script.write_text(f'read_liberty -lib {libraries}\n'
                      f'read_slang {overrides} --top {top} {" ".join(rtl)}\n'
                      f'hierarchy -top {top}\n'
                      'proc\n'
                      'flatten\n'
                      'opt_expr\n'
                      'opt_clean\n'
                      'opt_dff\n'
                      f'write_json {netlist}\n')
    result = subprocess.run(['yosys', '-q', '-s', str(script)], capture_output=True, text=True)
    if result.returncode != 0 or not netlist.exists():
        sys.exit(f'reset_registers: elaboration failed\n{result.stdout[-2000:]}{result.stderr[-2000:]}')
    return json.loads(netlist.read_text())['modules'][top]


def bit_names(module):
    names = defaultdict(list)
    for name, net in module['netnames'].items():
        width = len(net['bits'])
        offset = net.get('offset', 0)
        for position, bit in enumerate(net['bits']):
            if not isinstance(bit, int):
                continue
            if width == 1 and 'offset' not in net:
                names[bit].append(name)
            else:
                index = offset + width - 1 - position if net.get('upto', 0) else offset + position
                names[bit].append(f'{name}[{index}]')
    return names


class Evaluator:
    def __init__(self, module, asserted):
        self.cells = module['cells']
        self.value = dict(asserted)
        self.unhandled = Counter()
        self.driver = {}
        for name, cell in self.cells.items():
            directions = cell.get('port_directions', {})
            for pin, bits in cell['connections'].items():
                if directions.get(pin) == 'output':
                    for position, bit in enumerate(bits):
                        if isinstance(bit, int):
                            self.driver[bit] = (name, pin, position)

    def bit(self, bit):
        if bit in ('0', '1'):
            return int(bit)
        if not isinstance(bit, int):
            return UNKNOWN
        if bit in self.value:
            return self.value[bit]

        # Loops through logic settle as unknown.
        self.value[bit] = UNKNOWN
        result = UNKNOWN
        if bit in self.driver:
            name, pin, position = self.driver[bit]
            cell = self.cells[name]
            if cell['type'] not in REGISTER_TYPES:
                result = self.evaluate(cell, position)
        self.value[bit] = result
        return result

    def vector(self, cell, pin):
        return [self.bit(bit) for bit in cell['connections'][pin]]

    def operand(self, cell, pin, position):
        bits = cell['connections'][pin]
        return self.bit(bits[position]) if position < len(bits) else 0

    def evaluate(self, cell, position):
        kind = cell['type']
        if kind == '$not':
            return invert(self.operand(cell, 'A', position))
        if kind in ('$and', '$or', '$xor'):
            a = self.operand(cell, 'A', position)
            b = self.operand(cell, 'B', position)
            if kind == '$and':
                return all_of([a, b])
            if kind == '$or':
                return any_of([a, b])
            return UNKNOWN if UNKNOWN in (a, b) else a ^ b
        if kind == '$mux':
            select = self.bit(cell['connections']['S'][0])
            a = self.operand(cell, 'A', position)
            b = self.operand(cell, 'B', position)
            if select != UNKNOWN:
                return b if select else a
            return a if a == b else UNKNOWN
        if position > 0 and kind in ('$logic_not', '$logic_and', '$logic_or', '$reduce_or', '$reduce_bool',
                                     '$reduce_and', '$eq', '$ne'):
            return 0
        if kind == '$logic_not':
            return invert(any_of(self.vector(cell, 'A')))
        if kind in ('$reduce_or', '$reduce_bool'):
            return any_of(self.vector(cell, 'A'))
        if kind == '$reduce_and':
            return all_of(self.vector(cell, 'A'))
        if kind == '$logic_and':
            return all_of([any_of(self.vector(cell, 'A')), any_of(self.vector(cell, 'B'))])
        if kind == '$logic_or':
            return any_of([any_of(self.vector(cell, 'A')), any_of(self.vector(cell, 'B'))])
        if kind in ('$eq', '$ne'):
            a = self.vector(cell, 'A')
            b = self.vector(cell, 'B')
            width = max(len(a), len(b))
            pairs = list(zip(a + [0] * (width - len(a)), b + [0] * (width - len(b))))
            if any(UNKNOWN not in pair and pair[0] != pair[1] for pair in pairs):
                equal = 0
            elif all(UNKNOWN not in pair for pair in pairs):
                equal = 1
            else:
                return UNKNOWN
            return equal if kind == '$eq' else 1 - equal

        # Arithmetic and wide selects stay unknown, which can only leave a register off the list.
        self.unhandled[kind] += 1
        return UNKNOWN


def invert(value):
    return UNKNOWN if value == UNKNOWN else 1 - value


def all_of(values):
    if 0 in values:
        return 0
    return 1 if all(value == 1 for value in values) else UNKNOWN


def any_of(values):
    if 1 in values:
        return 1
    return 0 if all(value == 0 for value in values) else UNKNOWN


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--top', required=True)
    parser.add_argument('--parameter', action='append', default=[])
    parser.add_argument('--liberty-dir', required=True, type=Path)
    parser.add_argument('--out', required=True, type=Path)
    parser.add_argument('rtl', nargs='+')
    args = parser.parse_args()

    with tempfile.TemporaryDirectory() as work:
        module = elaborate(args.rtl, args.top, args.parameter, args.liberty_dir, Path(work))

    # RESET NETS
    # Every reset net of the clock and reset unit is held asserted at once and all else is unknown. A register is
    # listed when its reset pin is then active. Resets that pass through a register (a restart flop, a reset held
    # for a cycle) are not followed, so some reset registers are missed but none without a reset is listed.
    names = bit_names(module)
    asserted = {bit: 0 for bit, aliases in names.items() if any(RESET_NET.match(alias) for alias in aliases)}
    if not asserted:
        sys.exit('reset_registers: no reset net found in u_clock_reset')

    # REGISTERS FORCED BY THE RESETS
    evaluator = Evaluator(module, asserted)
    listed = set()
    counts = Counter()
    for cell in module['cells'].values():
        kind = cell['type']
        width = len(cell['connections']['Q']) if 'Q' in cell['connections'] else 0
        if kind not in RESET_PINS:
            if kind in REGISTER_TYPES:
                counts['without reset pin'] += width
            continue
        pin = RESET_PINS[kind]
        polarity = int(cell['parameters'][f'{pin}_POLARITY'], 2) & 1
        forced = evaluator.bit(cell['connections'][pin][0]) == polarity
        if forced and kind == '$sdffce':
            enable = int(cell['parameters']['EN_POLARITY'], 2) & 1
            forced = evaluator.bit(cell['connections']['EN'][0]) == enable
        counts['reset' if forced else 'reset pin not forced'] += width
        if forced:
            for bit in cell['connections']['Q']:
                listed.update(names.get(bit, []))

    if not listed:
        sys.exit('reset_registers: no register is reset')
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(''.join(f'{name}\n' for name in sorted(listed)))
    print(f'reset_registers: {counts["reset"]} register bits reset, {counts["reset pin not forced"]} with a reset pin '
          f'that the resets do not force, {counts["without reset pin"]} without one; {len(listed)} names '
          f'with aliases in {args.out}')
    if evaluator.unhandled:
        print('reset_registers: cells left unknown: '
              + ', '.join(f'{kind} {count}' for kind, count in evaluator.unhandled.most_common()))


if __name__ == '__main__':
    main()
