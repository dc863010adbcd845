#!/usr/bin/env python3
"""Port slacks of the layout ECO's timing sessions against the sign-off run's, on the same layout.

For every mode and corner that both have, each endpoint for which sign-off lists a path with a port at one end (an
output port as endpoint, or an input port as startpoint) is looked up by its endpoint and check in the ECO's timing
(eco/eco_measure.tcl), and the worst slacks of the two at that endpoint must agree within the tolerance. A missing report, a mode or corner
without port paths, or an endpoint that the ECO's timing lacks fails.
"""
import argparse
import csv
import os
import sys


def read_ours(path):
    slacks = {}
    with open(path) as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != ["check", "endpoint", "slack_ps", "startpoint"]:
            raise SystemExit(f"port_slack_compare: {path}: unexpected header {header}")
        for row in reader:
            if len(row) != 4:
                raise SystemExit(f"port_slack_compare: {path}: unreadable line {row}")
            check, endpoint, slack, start = row
            key = (check, endpoint)
            slacks[key] = min(float(slack), slacks.get(key, float("inf")))
    return slacks


def read_signoff(path):
    rows = []
    ports = set()
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "port" and len(fields) >= 3:
                ports.add(fields[1])
            if fields[0] != "slack":
                continue
            if len(fields) < 7:
                raise SystemExit(f"port_slack_compare: {path}: unreadable slack line {fields}")
            _, delay, kind, _, slack, endpoint, start = fields[:7]
            rows.append((delay, kind, float(slack) * 1000.0, endpoint, start))
    return rows, ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ours", required=True, help="folder with MODE_CORNER.tsv of eco/eco_measure.tcl")
    parser.add_argument("--signoff", required=True, help="the sign-off run's timing folder")
    parser.add_argument("--tolerance-ps", type=float, default=2.0)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = []
    failures = 0
    for mode in args.modes:
        for corner in args.corners:
            ours_path = os.path.join(args.ours, f"{mode}_{corner}.tsv")
            signoff_path = os.path.join(args.signoff, mode, corner, "sta.tsv")
            for path in (ours_path, signoff_path):
                if not os.path.isfile(path):
                    raise SystemExit(f"port_slack_compare: no report {path}")
            ours = read_ours(ours_path)
            rows, ports = read_signoff(signoff_path)
            if not ports:
                raise SystemExit(f"port_slack_compare: {signoff_path} lists no ports")
            # Sign-off lists one row for each kind of check at an endpoint (an output has a setup row and an output
            # setup row, say); the ECO's timing keeps the worst of all, so sign-off's rows are taken the same way.
            signoff_worst = {}
            with_port = set()
            for delay, kind, slack, endpoint, start in rows:
                check = "setup" if delay == "max" else "hold"
                key = (check, endpoint)
                if key not in signoff_worst or slack < signoff_worst[key][0]:
                    signoff_worst[key] = (slack, start)
                if endpoint in ports or start in ports:
                    with_port.add(key)
            compared = 0
            worst = (0.0, "")
            missing = []
            for key in sorted(with_port):
                check, endpoint = key
                slack, start = signoff_worst[key]
                if key not in ours:
                    missing.append(f"{check} {endpoint}")
                    continue
                difference = ours[key] - slack
                compared += 1
                if abs(difference) > abs(worst[0]):
                    worst = (difference, f"{check} {endpoint} (from {start}): ECO {ours[key]:.2f} ps, sign-off {slack:.2f} ps")
                if abs(difference) > args.tolerance_ps:
                    failures += 1
                    lines.append(f"  FAIL {mode} {corner} {check} {endpoint}: ECO {ours[key]:.2f} ps, sign-off {slack:.2f} ps")
            if compared == 0:
                raise SystemExit(f"port_slack_compare: no port path compared in {mode} {corner}")
            failures += len(missing)
            for entry in missing[:20]:
                lines.append(f"  FAIL {mode} {corner}: no slack in the ECO's timing for {entry}")
            lines.insert(0, f"{mode} {corner}: {compared} port paths compared, {len(missing)} missing, largest difference"
                            f" {worst[0]:+.2f} ps at {worst[1]}")
    verdict = "PASS" if failures == 0 else "FAIL"
    lines.append(f"port_slack_compare: {failures} port paths off by more than {args.tolerance_ps} ps or missing: {verdict}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
