#!/usr/bin/env python3
"""Distance of every routed signal wire from the east die edge, from a DEF.

Prints, per layer, the nets whose wires (segment ends and via points, with half the wire width) come within a distance of
the east edge, leaving out the stub that reaches each net's own pin on the edge (the pin's layer, at the pin's y). With
--nets it prints only the names of the nets within the distance on the given layers, for the layout ECO.
"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--within", type=float, required=True, help="distance from the east edge, um")
    parser.add_argument("--layers", nargs="+", required=True)
    parser.add_argument("--nets", action="store_true", help="print only the net names")
    parser.add_argument("--max-nets", type=int, help="fail when more nets than this are within the distance")
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not die:
        print("edge_clearance: no DIEAREA", file=sys.stderr)
        return 2
    east = int(die.group(3))
    pins = {}
    pin_section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for block in re.findall(r"^\s*- (\S+) \+ NET (\S+)(.*?);\s*$", pin_section.group(1), re.M | re.S):
        name, net, rest = block
        layer = re.search(r"\+ LAYER (\S+)", rest)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", rest)
        if layer and place and int(place.group(1)) >= east - 100:
            pins.setdefault(net, []).append((layer.group(1), int(place.group(2))))
    nets_section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not nets_section:
        print("edge_clearance: no NETS section", file=sys.stderr)
        return 2
    limit = args.within * units
    found = {}
    for entry in re.split(r"^\s*- ", nets_section.group(1), flags=re.M)[1:]:
        name = entry.split()[0]
        for part in re.split(r"\bNEW\b|\+ ROUTED|\+ FIXED", entry):
            match = re.match(r"\s*(\w+)\s+(?:TAPER\s+)?(?:TAPERRULE \S+\s+)?((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\)\s*)+)", part)
            if not match:
                continue
            layer = match.group(1)
            if layer not in args.layers:
                continue
            points = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", match.group(2))
            x = y = None
            for px, py in points:
                x = x if px == "*" else int(px)
                y = y if py == "*" else int(py)
                distance = east - x
                if distance > limit:
                    continue
                if any(layer == pin_layer and abs(y - pin_y) <= 50 for pin_layer, pin_y in pins.get(name, [])):
                    continue
                best = found.get((layer, name))
                if best is None or distance < best:
                    found[(layer, name)] = distance
    names = sorted({name for layer, name in found})
    if args.nets:
        print(" ".join(names))
    else:
        print(f"Wires within {args.within} um of the east edge (x = {east / units} um), pin stubs left out")
        for layer in args.layers:
            items = sorted((d, n) for (l, n), d in found.items() if l == layer)
            print(f"{layer}: {len(items)} nets" + (f", nearest {items[0][0] / units:.3f} um ({items[0][1]})" if items else ""))
            for distance, name in items:
                print(f"  {name} {distance / units:.3f}")
    if args.max_nets is not None and len(names) > args.max_nets:
        print(f"edge_clearance: {len(names)} nets within {args.within} um, more than {args.max_nets}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
