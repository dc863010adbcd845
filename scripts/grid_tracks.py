#!/usr/bin/env python3
"""Signal tracks that the supply straps take on M5, M6 and M7, over the core and over the macros."""
import argparse
import os
import re
import sys

# Preferred direction, minimum width and the spacing that a minimum wire keeps from a wide strap, in um
LAYERS = {'M5': ('X', 0.024, 0.072), 'M6': ('Y', 0.032, 0.072), 'M7': ('X', 0.032, 0.072)}


def fail(text):
    sys.exit(f'grid_tracks: {text}')


def macro_sizes(lef_dir, names):
    sizes = {}
    for name in names:
        path = os.path.join(lef_dir, f'{name}.lef')
        with open(path) as lef:
            found = re.search(r'SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', lef.read())
        if not found:
            fail(f'no SIZE in {path}')
        sizes[name] = (float(found.group(1)), float(found.group(2)))
    return sizes


def read_def(path):
    text = open(path).read()
    units = re.search(r'^UNITS DISTANCE MICRONS (\d+) ;', text, re.M)
    core = re.search(r'^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;', text, re.M)
    if not units or not core:
        fail(f'{path}: no UNITS or DIEAREA')
    dbu = int(units.group(1))
    tracks = {}
    for axis, start, count, step, layer in re.findall(r'^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;',
                                                      text, re.M):
        if layer in LAYERS and LAYERS[layer][0] == axis:
            tracks[layer] = [(int(start) + i * int(step)) / dbu for i in range(int(count))]
    missing = [layer for layer in LAYERS if layer not in tracks]
    if missing:
        fail(f'{path}: no preferred tracks on {" ".join(missing)}')

    macros = []
    components = text[text.index('\nCOMPONENTS'):text.index('\nEND COMPONENTS')]
    for master, x, y in re.findall(r'^\s+- \S+ (fake\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)', components,
                                   re.M):
        macros.append((master, int(x) / dbu, int(y) / dbu))

    straps = []
    special = text[text.index('\nSPECIALNETS'):text.index('\nEND SPECIALNETS')]
    for layer, width, x1, y1, x2, y2 in re.findall(
            r'(?:ROUTED|NEW) (M\d) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)', special):
        if layer not in LAYERS:
            continue
        x1, y1 = int(x1), int(y1)
        x2 = x1 if x2 == '*' else int(x2)
        y2 = y1 if y2 == '*' else int(y2)
        half = int(width) / 2
        straps.append((layer, (min(x1, x2) - half) / dbu, (min(y1, y2) - half) / dbu,
                       (max(x1, x2) + half) / dbu, (max(y1, y2) + half) / dbu))
    die = [int(v) / dbu for v in core.groups()]
    return die, tracks, macros, straps


def merged_length(spans, low, high):
    total, end = 0.0, low
    for a, b in sorted(spans):
        a, b = max(a, end, low), min(b, high)
        if b > a:
            total += b - a
            end = b
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('defs', nargs='+', help='label=DEF, one for each layout')
    parser.add_argument('--core', nargs=4, type=float, required=True, metavar=('X0', 'Y0', 'X1', 'Y1'))
    parser.add_argument('--lef-dir', required=True)
    args = parser.parse_args()
    x0, y0, x1, y1 = args.core

    print('layer  layout          tracks   core taken (tracks)   over macros   over two-port macros')
    for item in args.defs:
        label, path = item.split('=', 1)
        die, tracks, macros, straps = read_def(path)
        if not macros:
            fail(f'{path}: no macros')
        sizes = macro_sizes(args.lef_dir, sorted({m for m, _, _ in macros}))
        boxes = [(m.startswith('fakeregfile'), x, y, x + sizes[m][0], y + sizes[m][1]) for m, x, y in macros]
        for layer, (axis, width, spacing) in LAYERS.items():
            reach = spacing + width / 2
            vertical = axis == 'X'
            low, high = (x0, x1) if vertical else (y0, y1)
            along_low, along_high = (y0, y1) if vertical else (x0, x1)
            lines = [t for t in tracks[layer] if low <= t <= high]
            taken = 0.0
            under = {False: [0.0, 0.0], True: [0.0, 0.0]}
            for t in lines:
                spans = []
                for name, sx0, sy0, sx1, sy1 in straps:
                    if name != layer:
                        continue
                    lo, hi, a, b = (sx0, sx1, sy0, sy1) if vertical else (sy0, sy1, sx0, sx1)
                    if lo - reach < t < hi + reach:
                        spans.append((a, b))
                taken += merged_length(spans, along_low, along_high)
                for two_port, bx0, by0, bx1, by1 in boxes:
                    lo, hi, a, b = (bx0, bx1, by0, by1) if vertical else (by0, by1, bx0, bx1)
                    if lo <= t <= hi:
                        under[two_port][0] += b - a
                        under[two_port][1] += merged_length(spans, a, b)
            span = along_high - along_low
            every = [under[False][0] + under[True][0], under[False][1] + under[True][1]]
            print(f'{layer:6s} {label:15s} {len(lines):6d}   {100 * taken / (span * len(lines)):5.1f}% ({taken / span:5.1f})'
                  f'   {100 * every[1] / every[0]:10.1f}%   {100 * under[True][1] / under[True][0]:19.1f}%')


if __name__ == '__main__':
    main()
