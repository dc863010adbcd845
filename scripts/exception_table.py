#!/usr/bin/env python3
import argparse
import concurrent.futures
import csv
import json
import os
import re
import subprocess
import sys
from pathlib import Path

PATH_COMMANDS = {"set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay", "set_clock_groups"}
COUNTER = Path(__file__).with_name("exception_count.tcl")


def run_mode(name, sdc, args):
    folder = Path(args.out).resolve()
    report = folder / f"{name}.tsv"
    log = folder / f"{name}.log"
    report.unlink(missing_ok=True)
    env = dict(os.environ, EXCEPTION_MODE=name, EXCEPTION_SDC=" ".join(sdc), EXCEPTION_DEF=str(Path(args.def_file).resolve()),
               EXCEPTION_CORNER=args.corner, EXCEPTION_REPORT=str(report), EXCEPTION_ROOT=str(Path(args.root).resolve()))
    command = [args.timer, "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", str(COUNTER)]
    try:
        with open(log, "w") as output:
            done = subprocess.run(command, env=env, stdout=output, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise SystemExit(f"{name}: no result within {args.timeout} s, see {log}")
    if done.returncode != 0:
        errors = [line for line in log.read_text(errors="replace").splitlines() if line.startswith("Error")]
        raise SystemExit(f"{name}: the timing session ended with {done.returncode}: {' '.join(errors[-2:]) or 'see ' + str(log)}")
    return read_mode(name, report)


def read_mode(name, report):
    if not report.is_file():
        raise SystemExit(f"{name}: no report {report}")
    rows = list(csv.DictReader(report.open(), delimiter="\t"))
    timed = [row for row in rows if row.get("command") == "timed_endpoints"]
    exceptions = [row for row in rows if row.get("command") != "timed_endpoints"]
    if len(timed) != 1 or not timed[0]["site"] == "-":
        raise SystemExit(f"{name}: {report} has no count of timed endpoints")
    for row in rows:
        if row.get("mode") != name:
            raise SystemExit(f"{name}: {report} holds a row of another mode: {row}")
        for key in ("endpoints", "same_clock") if row is not timed[0] else ("endpoints",):
            if not re.fullmatch(r"\d+", row.get(key) or ""):
                raise SystemExit(f"{name}: unreadable {key} in {report}: {row}")
    return {"exceptions": exceptions, "timed": int(timed[0]["endpoints"])}


def read_figures(path):
    """Each figure with the number of significant digits it was given to, None where it is exact.

    The verdict listing's 'figures:' line prints five significant digits, so 110,424 endpoints read 1.1042e+05 there.
    report.json holds the exact counts."""
    text = Path(path).read_text()
    if path.endswith(".json"):
        return {key: (float(value), None) for key, value in json.loads(text)["figures"].items()}
    line = next((line for line in text.splitlines() if line.startswith("figures:")), None)
    if line is None:
        raise SystemExit(f"no 'figures:' line in {path}")
    figures = {}
    for key, value in re.findall(r"(\w+)=([-0-9.e+]+)", line):
        mantissa = value.lower().split("e")[0].lstrip("-").replace(".", "").lstrip("0")
        figures[key] = (float(value), len(mantissa) if "e" in value.lower() else None)
    return figures


def agrees(count, figure):
    value, digits = figure
    if digits is None:
        return count == value
    return float(f"{count:.{digits}g}") == value


def main():
    parser = argparse.ArgumentParser(description="Endpoints that each timing exception covers, per mode, on a routed layout.")
    parser.add_argument("--def", dest="def_file", default="build/layout/final.def")
    parser.add_argument("--mode", action="append", metavar="NAME=SDC[,SDC]",
                        help="default: func=constraints/func.sdc and shift=constraints/shift.sdc")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--out", default="build/exceptions")
    parser.add_argument("--root", default=".")
    parser.add_argument("--figures", help="a sign-off report.json, or a verdict listing with its 'figures:' line, to agree with")
    parser.add_argument("--proved", action="append", default=[], metavar="SITE",
                        help="an exception site (file:line) whose same-clock paths have a proof or a bench assertion")
    parser.add_argument("--timer", default="openroad")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    modes = {}
    for entry in args.mode or ["func=constraints/func.sdc", "shift=constraints/shift.sdc"]:
        name, _, files = entry.partition("=")
        if not name or not files:
            raise SystemExit(f"--mode {entry}: give NAME=SDC")
        modes[name] = files.split(",")
        for file in modes[name]:
            if not (Path(args.root) / file).is_file():
                raise SystemExit(f"{name}: no SDC {file}")
    Path(args.out).mkdir(parents=True, exist_ok=True)

    with concurrent.futures.ThreadPoolExecutor(len(modes)) as pool:
        jobs = {name: pool.submit(run_mode, name, sdc, args) for name, sdc in modes.items()}
        results = {name: job.result() for name, job in jobs.items()}

    # TABLE
    print(f"{'mode':<6} {'command':<18} {'site':<28} {'endpoints':>9} {'same clock':>10}")
    failures = []
    for name, result in results.items():
        for row in result["exceptions"]:
            print(f"{name:<6} {row['command']:<18} {row['site']:<28} {row['endpoints']:>9} {row['same_clock']:>10}")
            if row["command"] in PATH_COMMANDS and int(row["endpoints"]) == 0:
                failures.append(f"{name}: {row['command']} at {row['site']} covers no endpoint")
            if row["command"] in PATH_COMMANDS and int(row["same_clock"]) and row["site"] not in args.proved:
                failures.append(f"{name}: {row['command']} at {row['site']} covers {row['same_clock']} same-clock register "
                                f"endpoints with no proof or bench assertion named")

    # TOTALS
    count = sum(len(result["exceptions"]) for result in results.values())
    covered = sum(int(row["endpoints"]) for result in results.values() for row in result["exceptions"] if row["command"] in PATH_COMMANDS)
    timed = sum(result["timed"] for result in results.values())
    print()
    for name, result in results.items():
        paths = [row for row in result["exceptions"] if row["command"] in PATH_COMMANDS]
        print(f"{name}: {len(result['exceptions'])} exceptions, {len(paths)} of them on paths covering "
              f"{sum(int(row['endpoints']) for row in paths)} endpoints, {result['timed']} timed endpoints")
    print(f"all modes: exceptions={count} excepted_endpoints={covered} timed_endpoints={timed}")

    if args.figures:
        figures = read_figures(args.figures)
        for key, value in (("exceptions", count), ("excepted_endpoints", covered), ("timed_endpoints", timed)):
            if key not in figures:
                failures.append(f"{args.figures} gives no {key}")
                continue
            given, digits = figures[key]
            precision = "" if digits is None else f" to the {digits} significant digits given there"
            if not agrees(value, figures[key]):
                failures.append(f"{key}: {value} here, {given:g} in {args.figures}{precision}")
            else:
                print(f"{key} agrees with {args.figures}{precision}")

    for failure in failures:
        print(f"FAIL {failure}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
