#!/usr/bin/env python3
"""Port timing of one layout against another: for each mode, corner and port, the worst setup and hold slack of the
paths that end at the port (outputs) or start at it (inputs), from eco/eco_measure.tcl's endpoint slacks, with every
port whose slack moved by more than the threshold listed and a summary by port group."""
import argparse
import csv
import fnmatch
import os
import sys

GROUPS = [("west", ["desc_*", "fetch_*", "gate_*"]), ("channels", ["ch0_*", "ch1_*"]), ("axi_clk_out", ["axi_clk_out"]),
          ("clock ports", ["core_clk", "tx0_clk", "tx1_clk", "ref_clk"]),
          ("axi", ["axi_*"]), ("resets", ["*_rst_n"]), ("scan", ["scan_*", "test_mode"])]


def group_of(port):
    base = port.split("[")[0]
    for name, patterns in GROUPS:
        if any(fnmatch.fnmatch(base, pattern) for pattern in patterns):
            return name
    return "other"


def port_slacks(path):
    if not os.path.isfile(path):
        raise SystemExit(f"port_slack_diff: no report {path}")
    worst = {}
    with open(path) as handle:
        reader = csv.reader(handle, delimiter="\t")
        if next(reader, None) != ["check", "endpoint", "slack_ps", "startpoint"]:
            raise SystemExit(f"port_slack_diff: {path}: unexpected header")
        for check, endpoint, slack, start in reader:
            for name in (endpoint, start):
                if "/" not in name:
                    key = (check, name)
                    worst[key] = min(worst.get(key, float("inf")), float(slack))
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--threshold-ps", type=float, default=1.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    lines = [f"Port slack, release 1.0 ({args.before}) against release 1.1 ({args.after}), ps"]
    for mode in ("func", "shift"):
        for corner in ("SS", "FF"):
            before = port_slacks(os.path.join(args.before, f"{mode}_{corner}.tsv"))
            after = port_slacks(os.path.join(args.after, f"{mode}_{corner}.tsv"))
            summary = {}
            moved = []
            for key in sorted(set(before) | set(after)):
                check, port = key
                old, new = before.get(key), after.get(key)
                group = (group_of(port), check)
                entry = summary.setdefault(group, [float("inf"), float("inf"), 0.0, ""])
                if old is not None:
                    entry[0] = min(entry[0], old)
                if new is not None:
                    entry[1] = min(entry[1], new)
                if old is None or new is None:
                    moved.append(f"    {check:5s} {port}: {'only in 1.1' if old is None else 'only in 1.0'}")
                    continue
                if abs(new - old) > abs(entry[2]):
                    entry[2], entry[3] = new - old, port
                if abs(new - old) > args.threshold_ps:
                    moved.append(f"    {check:5s} {port}: {old:.2f} -> {new:.2f} ({new - old:+.2f})")
            lines.append(f"{mode} {corner}:")
            lines.append(f"  {'group':12s} {'check':6s} {'worst 1.0':>10s} {'worst 1.1':>10s} {'largest move':>13s}  port")
            for (group, check), (old, new, delta, port) in sorted(summary.items()):
                lines.append(f"  {group:12s} {check:6s} {old:10.2f} {new:10.2f} {delta:+13.2f}  {port}")
            lines.append(f"  ports whose slack moved by more than {args.threshold_ps} ps: {len(moved)}")
            lines.extend(moved)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.startswith("    ")))
    return 0


if __name__ == "__main__":
    sys.exit(main())
