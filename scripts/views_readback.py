#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "FF")
MODEL_CORNERS = ("slow", "typ", "fast")


def run_session(script, env, log):
    with open(log, "w") as output:
        result = subprocess.run(["sta", "-no_splash", "-exit", script], env=env, stdout=output,
                                stderr=subprocess.STDOUT, timeout=1800)
    with open(log) as output:
        return result.returncode, output.read()


def layout_digest(sdc):
    try:
        with open(sdc) as handle:
            head = handle.read(2000)
    except OSError:
        return None
    found = re.search(r"sha256 ([0-9a-f]{64})", head)
    return found.group(1) if found else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--report", required=True, help="report.json of the sign-off run on the same layout")
    parser.add_argument("--spef", help="parasitics to read back, the views' own by default")
    parser.add_argument("--work", required=True)
    parser.add_argument("--tolerance-ps", type=float, default=2.0)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    spef = args.spef or os.path.join(args.views, args.design + ".spef")
    env = dict(os.environ, VIEWS_DIR=args.views, DESIGN_NAME=args.design, READBACK_SPEF=spef)
    failures = []

    # SIGN-OFF FIGURES
    figures = {}
    try:
        with open(args.report) as handle:
            report = json.load(handle)
        figures = report["figures"]
        inputs = report.get("inputs", {})
    except (OSError, ValueError, KeyError) as error:
        print(f"views_readback: no sign-off figures in {args.report}: {error}")
        return 1
    signed = next((digest for name, digest in inputs.items() if name.endswith("final.def")), None)
    for mode in MODES:
        written = layout_digest(os.path.join(args.views, f"{args.design}_{mode}.sdc"))
        if written is None or written != signed:
            failures.append(f"{mode} constraints were written from layout {written}, sign-off read {signed}")

    # SESSIONS
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for mode in MODES:
            for corner in CORNERS:
                session = dict(env, READBACK_MODE=mode, READBACK_CORNER=corner)
                log = os.path.join(args.work, f"{mode}_{corner}.log")
                jobs[(mode, corner)] = pool.submit(run_session, "scripts/views_readback.tcl", session, log)
        for corner in MODEL_CORNERS:
            session = dict(env, MODEL_LIBERTY=os.path.join(args.views, f"{args.design}_{corner}.lib"))
            log = os.path.join(args.work, f"model_{corner}.log")
            jobs[("model", corner)] = pool.submit(run_session, "scripts/views_model.tcl", session, log)
        results = {key: job.result() for key, job in jobs.items()}

    # SLACK
    tolerance = args.tolerance_ps / 1000.0
    print(f"Read-back of {args.views} with {spef}, against {args.report}, tolerance {args.tolerance_ps} ps")
    print(f"{'mode':6} {'corner':6} {'check':6} {'sign-off ns':>12} {'read-back ns':>12} {'diff ps':>8}")
    for mode in MODES:
        for corner in CORNERS:
            code, text = results[(mode, corner)]
            found = re.search(rf"^views_readback {mode} {corner} setup_ns (\S+) hold_ns (\S+)", text, re.M)
            if code != 0 or not found:
                failures.append(f"{mode} {corner}: the session failed (exit {code}), see {args.work}")
                continue
            for check, value in zip(("setup", "hold"), found.groups()):
                name = f"{check}_slack_{mode}_{corner}_ns"
                if name not in figures:
                    failures.append(f"{mode} {corner}: sign-off figure {name} not found")
                    continue
                difference = float(value) - figures[name]
                print(f"{mode:6} {corner:6} {check:6} {figures[name]:12.6f} {float(value):12.6f} "
                      f"{difference * 1000:8.2f}")
                if abs(difference) > tolerance:
                    failures.append(f"{mode} {corner} {check}: {float(value):.6f} ns read back, "
                                    f"{figures[name]:.6f} ns at sign-off")

    # TIMING MODELS
    for corner in MODEL_CORNERS:
        code, text = results[("model", corner)]
        found = re.search(r"^views_model (\S+) ports (\d+) arcs (\d+) (.*)$", text, re.M)
        if code != 0 or not found:
            failures.append(f"timing model {corner}: did not load (exit {code}), see {args.work}")
            continue
        print(f"timing model {corner}: {found.group(2)} ports, {found.group(3)} arc sets ({found.group(4)})")

    for failure in failures:
        print(f"FAIL {failure}")
    print("views_readback: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
