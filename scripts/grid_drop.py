#!/usr/bin/env python3
"""Static drop of one rail by layer, from a sign-off drop check's segment currents and the grid's resistors."""
import argparse
import collections
import csv
import heapq
import math
import re
import sys

LAYERS = [f'M{n}' for n in range(1, 10)]


def fail(text):
    sys.exit(f'grid_drop: {text}')


def read_resistors(path):
    """Resistance of every wire and via segment, by node pair; the instance taps are left out."""
    resistors = {}
    pattern = re.compile(r'^R\S* (\S+) (\S+) R=(\S+)')
    ended = False
    for line in open(path):
        if line.startswith('* Sinks'):
            ended = True
        found = pattern.match(line)
        if not found:
            continue
        nodes = []
        for name in found.group(1, 2):
            kind, layer, x, y = name.split('_')
            nodes.append((kind, (layer, int(x), int(y))))
        if any(kind != 'Node' for kind, _ in nodes):
            continue
        a, b = sorted(node for _, node in nodes)
        ohms = float(found.group(3))
        resistors[a, b] = 1 / (1 / resistors[a, b] + 1 / ohms) if (a, b) in resistors else ohms
    if not ended or not resistors:
        fail(f'{path}: no complete resistor network')
    return resistors


def read_segments(path, resistors):
    """Each node's neighbours with the voltage across the segment between them and its current."""
    graph = collections.defaultdict(list)
    unknown = 0
    with open(path) as table:
        rows = csv.reader(table)
        header = next(rows, None)
        if not header or not header[0].startswith('Node0'):
            fail(f'{path}: not a segment current table')
        for row in rows:
            a = (row[0], round(float(row[1]) * 1000), round(float(row[2]) * 1000))
            b = (row[3], round(float(row[4]) * 1000), round(float(row[5]) * 1000))
            key = tuple(sorted((a, b)))
            if key not in resistors:
                unknown += 1
                continue
            amps = float(row[6])
            graph[a].append((b, amps * resistors[key], amps))
            graph[b].append((a, amps * resistors[key], amps))
    if unknown:
        fail(f'{unknown} segments of {path} are not in the resistor network')
    return graph


def node_drops(graph):
    """Drop of every node below the M9 supply. Current flows from the nodes already reached into the others, so
    each node's drop is its nearest reached neighbour's plus the voltage across the segment between them."""
    drops = {}
    heap = [(0.0, node) for node in graph if node[0] == 'M9']
    heapq.heapify(heap)
    while heap:
        drop, node = heapq.heappop(heap)
        if node in drops:
            continue
        drops[node] = drop
        for other, volts, _ in graph[node]:
            if other not in drops:
                heapq.heappush(heap, (drop + volts, other))
    return drops


def ladder(start, graph, drops):
    """Shares of the drop from a node up to M9: on each layer the wire to the nearest via up, then that via."""
    shares = []
    node = start
    while node[0] != 'M9':
        layer = node[0]
        above = LAYERS[LAYERS.index(layer) + 1]
        reach = {node: 0.0}
        heap = [(0.0, node)]
        target = None
        while heap:
            length, here = heapq.heappop(heap)
            if length > reach[here]:
                continue
            ups = [other for other, _, _ in graph[here] if other[0] == above]
            if ups:
                target = (here, min(ups, key=lambda other: drops[other]))
                break
            for other, _, _ in graph[here]:
                if other[0] == layer:
                    step = length + math.dist(here[1:], other[1:]) / 1000
                    if step < reach.get(other, math.inf):
                        reach[other] = step
                        heapq.heappush(heap, (step, other))
        if target is None:
            fail(f'no via up from {layer} near {start}')
        via_foot, via_top = target
        shares.append((layer, reach[via_foot], drops[node] - drops[via_foot]))
        shares.append((f'{layer}-{above}', 0.0, drops[via_foot] - drops[via_top]))
        node = via_top
    return shares


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--spice', required=True, help="the rail's resistor network (write_pg_spice)")
    parser.add_argument('--currents', required=True, help="the drop check's NET.current.csv")
    parser.add_argument('--voltages', required=True, help="the drop check's NET.voltage.csv")
    parser.add_argument('--supply', type=float, required=True, help='the rail voltage, 0 for ground')
    parser.add_argument('--at', nargs='*', default=[], help='further points x,y in um')
    args = parser.parse_args()

    graph = read_segments(args.currents, read_resistors(args.spice))
    drops = node_drops(graph)
    if len(drops) != len(graph):
        fail(f'{len(graph) - len(drops)} nodes are not reached from M9')

    pins = list(csv.DictReader(open(args.voltages)))
    if not pins:
        fail(f'{args.voltages}: no pin voltages')
    worst_pin = max(pins, key=lambda pin: abs(float(pin['Voltage']) - args.supply))
    reported = abs(float(worst_pin['Voltage']) - args.supply)
    worst = max(drops, key=drops.get)
    print(f'worst pin: {worst_pin["Instance"]} at ({worst_pin["X location"]}, {worst_pin["Y location"]}), '
          f'{reported * 1000:.2f} mV; worst node {worst[0]} ({worst[1] / 1000:.3f}, {worst[2] / 1000:.3f}), '
          f'{drops[worst] * 1000:.2f} mV from the segment currents')
    if abs(drops[worst] - reported) > 0.01 * reported:
        fail('the segment currents and resistors do not give the reported drop')

    print('worst node on each layer')
    for layer in LAYERS[:-1]:
        nodes = [node for node in drops if node[0] == layer]
        if nodes:
            node = max(nodes, key=drops.get)
            print(f'  {layer}  {drops[node] * 1000:6.2f} mV at ({node[1] / 1000:.3f}, {node[2] / 1000:.3f})')

    starts = [('worst node', worst)]
    for point in args.at:
        x, y = (round(float(value) * 1000) for value in point.split(','))
        low = [node for node in drops if node[0] in ('M1', 'M4')]
        starts.append((f'near ({point})', min(low, key=lambda node: (node[1] - x) ** 2 + (node[2] - y) ** 2)))
    for label, start in starts:
        print(f'{label}: {start[0]} ({start[1] / 1000:.3f}, {start[2] / 1000:.3f}), {drops[start] * 1000:.2f} mV')
        for name, length, volts in ladder(start, graph, drops):
            run = f'{length:6.2f} um' if length else ''
            print(f'  {name:6s} {volts * 1000:6.2f} mV {run}')


if __name__ == '__main__':
    main()
