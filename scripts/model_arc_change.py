#!/usr/bin/env python3
import argparse
import re
import sys


def block_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return index
    raise SystemExit("model_arc_change: unbalanced braces")


def checks(path):
    """First table entry of each setup and hold arc: {(pin, related pin, check, transition): ps}."""
    with open(path) as handle:
        text = handle.read()
    arcs = {}
    for match in re.finditer(r'\bpin\("?([^")]+)"?\)\s*\{', text):
        body = text[match.end():block_end(text, match.start())]
        for timing in re.split(r"\btiming\(\)\s*\{", body)[1:]:
            kind = re.search(r"timing_type : (\w+);", timing)
            related = re.search(r'related_pin : "([^"]+)";', timing)
            if not kind or kind.group(1) not in ("setup_rising", "hold_rising"):
                continue
            if not related:
                raise SystemExit(f"model_arc_change: {path}: a {kind.group(1)} arc of {match.group(1)} has no related pin")
            for transition, first in re.findall(r'(rise|fall)_constraint\(\w+\)\s*\{\s*values\("([^,"]+)', timing):
                arcs[(match.group(1), related.group(1), kind.group(1).split("_")[0], transition)] = float(first)
    if not arcs:
        raise SystemExit(f"model_arc_change: no setup or hold arc in {path}")
    return text, arcs


def main():
    parser = argparse.ArgumentParser(description="Setup and hold arcs of one timing model against another, at the "
                                                 "first entry of each table.")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--label", default="")
    parser.add_argument("--show", type=int, default=4)
    parser.add_argument("--same", action="store_true", help="fail unless the files are equal but for line 1")
    args = parser.parse_args()

    before_text, before = checks(args.before)
    after_text, after = checks(args.after)
    if set(before) != set(after):
        missing = sorted(set(before) ^ set(after))[:3]
        print(f"model_arc_change {args.label}: the arcs differ in kind, first {missing}")
        return 1
    changes = sorted(((after[key] - before[key], key) for key in before), key=lambda item: -abs(item[0]))
    shown = ", ".join(f"{pin} {check} {transition} {change:+.2f}" for change, (pin, _, check, transition)
                      in changes[:args.show] if change)
    moved = sum(1 for change, _ in changes if change)
    print(f"model_arc_change {args.label}: {len(changes)} arcs, {moved} changed{': ' + shown if shown else ''}")
    if args.same and before_text.split("\n", 1)[1] != after_text.split("\n", 1)[1]:
        print(f"model_arc_change {args.label}: FAIL, {args.after} is not {args.before}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
