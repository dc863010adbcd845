#!/usr/bin/env python3
import argparse
import re
import sys

TABLES = ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")


def shift_values(line, shift):
    return re.sub(r"-?\d+(?:\.\d+)?(?:e[-+]?\d+)?", lambda number: f"{float(number.group(0)) + shift:.2f}", line)


def main():
    parser = argparse.ArgumentParser(description="Copy a timing model with the tables of one pin's arcs moved by a "
                                                 "number of ps, as a bad input for the model comparison.")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--timing-type", required=True, help="setup_rising, hold_rising, rising_edge, ...")
    parser.add_argument("--ps", type=float, required=True)
    args = parser.parse_args()

    with open(args.liberty) as handle:
        lines = handle.read().split("\n")

    # Timing groups of the pin, each as its first and last line
    pin, groups, number = None, [], 0
    while number < len(lines):
        found = re.match(r'\s*pin\("?([^")]+)"?\)', lines[number])
        if found:
            pin = found.group(1)
        if pin == args.pin and re.match(r"\s*timing\(\)", lines[number]):
            first, depth = number, 0
            while True:
                depth += lines[number].count("{") - lines[number].count("}")
                if depth == 0:
                    break
                number += 1
            groups.append((first, number))
        number += 1

    # Table values of the groups of that type
    shifted = 0
    for first, last in groups:
        body = lines[first:last + 1]
        if not any(re.match(rf"\s*timing_type\s*:\s*{args.timing_type}\s*;", line) for line in body):
            continue
        inside = False
        for number in range(first, last + 1):
            line = lines[number]
            if "values(" in line:
                inside = True
                head, _, tail = line.partition("values(")
                line = head + "values(" + shift_values(tail, args.ps)
            elif inside:
                line = shift_values(line, args.ps)
            if inside:
                lines[number] = line
                shifted += 1
            if ");" in line:
                inside = False

    if not shifted:
        print(f"model_arc_shift: no {args.timing_type} table of pin {args.pin} in {args.liberty}")
        return 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"model_arc_shift: {shifted} table lines of {args.pin} {args.timing_type} moved by {args.ps} ps in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
