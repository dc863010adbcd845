#!/usr/bin/env python3
import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import subprocess
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
FRESH_CORNERS = ("TT",)
MODEL_CORNERS = ("slow", "typ", "fast")


def run_session(script, env, log, tool="sta"):
    command = ["sta", "-no_splash", "-exit", script] if tool == "sta" else \
        ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script]
    with open(log, "w") as output:
        try:
            code = subprocess.run(command, env=env, stdout=output, stderr=subprocess.STDOUT, timeout=1800).returncode
        except subprocess.TimeoutExpired:
            code = "time-out"
    with open(log) as output:
        return code, output.read()


def fresh_session(env, work, mode, corner):
    """Netlist, parasitics and constraints written anew from the routed DEF, then timed like the views."""
    code, text = run_session("scripts/views_fresh.tcl", env, os.path.join(work, f"fresh_{mode}.log"), "openroad")
    if code != 0 or f"views_fresh {mode} wrote" not in text:
        return code, text
    stem = os.path.join(os.path.abspath(work), f"fresh_{mode}")
    timing = dict(env, READBACK_CORNER=corner, READBACK_NETLIST=stem + ".v", READBACK_SPEF=stem + ".spef",
                  READBACK_SDC=stem + ".sdc")
    return run_session("scripts/views_readback.tcl", timing, os.path.join(work, f"fresh_{mode}_{corner}.log"))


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
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF for the fresh sessions")
    parser.add_argument("--constraints", default="constraints", help="folder of the repository's mode constraints")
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
    # Sign-off may read more than one DEF, such as a start layout under [frozen], so the one read back is taken by name.
    signed = inputs.get(os.path.normpath(args.layout),
                        next((digest for name, digest in inputs.items() if name.endswith("final.def")), None))
    try:
        with open(args.layout, "rb") as handle:
            layout = hashlib.sha256(handle.read()).hexdigest()
    except OSError as error:
        print(f"views_readback: no routed DEF for the fresh sessions: {error}")
        return 1
    for mode in MODES:
        written = layout_digest(os.path.join(args.views, f"{args.design}_{mode}.sdc"))
        if written is None or written != signed:
            failures.append(f"{mode} constraints were written from layout {written}, sign-off read {signed}")
        if written != layout:
            failures.append(f"{mode} constraints were written from layout {written}, the fresh sessions read {layout}")

    # SESSIONS
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for mode in MODES:
            for corner in CORNERS:
                session = dict(env, READBACK_MODE=mode, READBACK_CORNER=corner)
                log = os.path.join(args.work, f"{mode}_{corner}.log")
                jobs[(mode, corner)] = pool.submit(run_session, "scripts/views_readback.tcl", session, log)
        for mode in MODES:
            for corner in FRESH_CORNERS:
                session = dict(env, READBACK_MODE=mode, READBACK_DEF=args.layout, CONSTRAINTS_DIR=args.constraints,
                               READBACK_WORK=os.path.abspath(args.work))
                jobs[("fresh", mode, corner)] = pool.submit(fresh_session, session, args.work, mode, corner)
        for corner in MODEL_CORNERS:
            session = dict(env, MODEL_LIBERTY=os.path.join(args.views, f"{args.design}_{corner}.lib"))
            log = os.path.join(args.work, f"model_{corner}.log")
            jobs[("model", corner)] = pool.submit(run_session, "scripts/views_model.tcl", session, log)
        results = {key: job.result() for key, job in jobs.items()}

    # SLACK
    # At TT the read-back is held to a fresh session on the routed DEF under the repository's constraints, and to
    # the sign-off figure as well where the report has one.
    tolerance = args.tolerance_ps / 1000.0
    print(f"Read-back of {args.views} with {spef}, against {args.report} and fresh sessions at "
          f"{', '.join(FRESH_CORNERS)} on {args.layout}, tolerance {args.tolerance_ps} ps")
    print(f"{'mode':6} {'corner':6} {'check':6} {'reference':9} {'ref ns':>12} {'read-back ns':>12} {'diff ps':>8}")
    for mode in MODES:
        for corner in CORNERS:
            code, text = results[(mode, corner)]
            found = re.search(rf"^views_readback {mode} {corner} setup_ns (\S+) hold_ns (\S+)", text, re.M)
            if code != 0 or not found:
                failures.append(f"{mode} {corner}: the session failed (exit {code}), see {args.work}")
                continue
            references = {}
            for check in ("setup", "hold"):
                name = f"{check}_slack_{mode}_{corner}_ns"
                if name in figures:
                    references.setdefault(check, []).append(("sign-off", figures[name]))
                elif corner not in FRESH_CORNERS:
                    failures.append(f"{mode} {corner}: sign-off figure {name} not found")
                else:
                    print(f"{mode:6} {corner:6} {check:6} sign-off  {'-':>12} (no figure in the report)")
            if corner in FRESH_CORNERS:
                fresh_code, fresh_text = results[("fresh", mode, corner)]
                fresh = re.search(rf"^views_readback {mode} {corner} setup_ns (\S+) hold_ns (\S+)", fresh_text, re.M)
                if fresh_code != 0 or not fresh:
                    failures.append(f"{mode} {corner}: the fresh session failed (exit {fresh_code}), see {args.work}")
                else:
                    for check, value in zip(("setup", "hold"), fresh.groups()):
                        references.setdefault(check, []).append(("fresh", float(value)))
            for check, value in zip(("setup", "hold"), found.groups()):
                for reference, expected in references.get(check, []):
                    difference = float(value) - expected
                    print(f"{mode:6} {corner:6} {check:6} {reference:9} {expected:12.6f} {float(value):12.6f} "
                          f"{difference * 1000:8.2f}")
                    if abs(difference) > tolerance:
                        failures.append(f"{mode} {corner} {check}: {float(value):.6f} ns read back, "
                                        f"{expected:.6f} ns in the {reference} timing")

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
