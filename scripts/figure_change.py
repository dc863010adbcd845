#!/usr/bin/env python3
import argparse
import sys

import views_compare


def read(log):
    with open(log) as handle:
        data, problems = views_compare.parse(handle.read())
    if problems or not data["done"]:
        raise SystemExit(f"figure_change: {log} is incomplete or has {len(problems)} unparsed lines")
    return data


def main():
    parser = argparse.ArgumentParser(description="How much more each port figure of one timing log asks than "
                                                 "the same figure of another.")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--label", default="")
    parser.add_argument("--show", type=int, default=3)
    args = parser.parse_args()

    before, after = read(args.before), read(args.after)
    changes = []
    for section in ("input", "output", "through"):
        for key in set(before[section]) & set(after[section]):
            port, figure = key
            change = (views_compare.worst(after[section][key], figure)[0]
                      - views_compare.worst(before[section][key], figure)[0])
            changes.append((-change if figure == "min" else change, port, figure))
    if not changes:
        raise SystemExit(f"figure_change: no port figure in both {args.before} and {args.after}")

    changes.sort(reverse=True)
    worst = ", ".join(f"{port} {figure} {change:+.2f}" for change, port, figure in changes[:args.show])
    print(f"figure_change {args.label}: {len(changes)} figures, at most {changes[0][0]:+.2f} ps more ({worst}), "
          f"at most {max(0.0, -changes[-1][0]):.2f} ps less ({changes[-1][1]} {changes[-1][2]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
