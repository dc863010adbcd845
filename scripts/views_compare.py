#!/usr/bin/env python3
import argparse
import concurrent.futures
import fnmatch
import os
import re
import subprocess
import sys

CORNERS = {"SS": "slow", "TT": "typ", "FF": "fast"}
EXCEPTIONS = ("set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay")

# PORT GROUPS, first match wins
GROUPS = (
    ("resets", "input", ("*_rst_n",)),
    ("scan in", "input", ("scan_in*", "scan_en", "test_mode")),
    ("scan out", "output", ("scan_out*",)),
    ("west in", "input", ("desc_*", "fetch_*", "gate_*")),
    ("west out", "output", ("desc_*", "fetch_*", "gate_*")),
    ("channels", "output", ("ch0_*", "ch1_*")),
    ("axi_clk_out", "output", ("axi_clk_out",)),
    ("AXI in", "input", ("axi_*",)),
    ("AXI out", "output", ("axi_*",)),
)

# The worst of each figure
FIGURES = {
    "setup": max,
    "hold": max,
    "max": max,
    "min": min,
}


def run_session(env, log):
    with open(log, "w") as output:
        try:
            result = subprocess.run(["sta", "-no_splash", "-exit", "scripts/views_compare.tcl"], env=env,
                                    stdout=output, stderr=subprocess.STDOUT, timeout=3600)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = "time-out"
    with open(log) as output:
        return code, output.read()


def commands(text):
    """SDC commands with their continuation lines joined, comments dropped."""
    joined = re.sub(r"\\\n", " ", text)
    for line in joined.splitlines():
        stripped = line.split(";#")[0].strip()
        if stripped and not stripped.startswith("#"):
            yield stripped


def write_constraints(sdc, work, design, inputs):
    """Constraints of the model paths and of the model wrapper, the commands left out, and the clock masters.

    The model writer leaves out the path delay bounds and every exception with -to or -through. The model paths
    launch each data input by every port clock, and a path between two clock trees is false, because a port arc
    holds no crossing. Each output is captured at the port by every port clock, as in the wrapper: an output delay on
    a reference pin gives each launching register its own common path credit, and the worst slack is then not the
    latest arrival. The wrapper takes the port clocks, the load and the global derates of the views' constraints, as
    a consumer that derates the block like its own cells."""
    with open(sdc) as handle:
        text = handle.read()
    paths, dropped, wrapper, masters, roots = [], [], [], {}, []
    for command in commands(text):
        words = command.split()
        if words[0] in EXCEPTIONS and (words[0] in ("set_max_delay", "set_min_delay")
                                       or "-to" in words or "-through" in words):
            dropped.append(command)
            continue
        if words[0] == "set_output_delay":
            continue
        paths.append(command)
        if words[0] == "create_clock" and "[get_ports" in command:
            wrapper.append(command)
            roots.append(re.search(r"-name\s+(\S+)", command).group(1))
        elif words[0] == "set_load" or (words[0] == "set_timing_derate" and "$" not in command):
            wrapper.append(command)
        elif words[0] == "create_generated_clock":
            name, master = re.search(r"-name\s+(\S+)", command), re.search(r"-master_clock\s+(\S+)", command)
            if name and master:
                masters[name.group(1)] = master.group(1)
    trees = {clock: sorted(name for name in list(masters) + [clock] if root(name, masters) == clock) for clock in roots}
    ports = " ".join(sorted(inputs))
    for clock in roots:
        paths.append(f"set_input_delay 0 -clock {clock} -add_delay [get_ports {{{ports}}}]")
        paths.append(f"set_output_delay 0 -clock {clock} -add_delay [all_outputs]")
    for launch in roots:
        for capture in roots:
            if launch != capture:
                line = f"set_false_path -from [get_clocks {{{' '.join(trees[launch])}}}] " \
                       f"-to [get_clocks {{{' '.join(trees[capture])}}}]"
                paths.append(line)
                wrapper.append(line.replace(" ".join(trees[launch]), launch).replace(" ".join(trees[capture]), capture))
    files = {}
    for name, lines in (("paths", paths), ("wrapper", wrapper)):
        files[name] = os.path.join(work, f"{design}_{name}.sdc")
        with open(files[name], "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return files, dropped, masters


def lef_ports(lef):
    ports, name = {}, None
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "PIN":
                name = words[1]
                ports[name] = {"direction": None, "use": "SIGNAL"}
            elif name and words[:1] == ["DIRECTION"]:
                ports[name]["direction"] = words[1].lower()
            elif name and words[:1] == ["USE"]:
                ports[name]["use"] = words[1]
            elif name and words[:2] == ["END", name]:
                name = None
    return {port: info for port, info in ports.items() if info["use"] in ("SIGNAL", "CLOCK")}


def model_arcs(liberty):
    """Pins of the model that own a timing group or are named as the related pin of one."""
    owners, related = set(), set()
    pin = None
    with open(liberty) as handle:
        for line in handle:
            found = re.match(r'\s*pin\("?([^")]+)"?\)', line)
            if found:
                pin = found.group(1)
                continue
            if pin and re.match(r"\s*timing\(\)", line):
                owners.add(pin)
            found = re.match(r'\s*related_pin\s*:\s*"([^"]+)"', line)
            if found:
                related.update(found.group(1).split())
    return owners | related


def parse(text):
    """Per port and figure, each value with its clock, path kind and the far end of the path."""
    data = {"input": {}, "output": {}, "through": {}, "untimed": {}, "clocks": set(), "done": False}
    problems = []
    for line in text.splitlines():
        if not line.startswith("views_compare "):
            continue
        words = line.split()
        kind = words[1]
        try:
            if kind == "clock":
                data["clocks"].add(words[2])
            elif kind == "input":
                port, check, clock, value, how, endpoint = words[2:8]
                data["input"].setdefault((port, check), []).append((float(value), clock, how, endpoint))
            elif kind == "output":
                port, min_max, value, how, clock, start = words[2:8]
                data["output"].setdefault((port, min_max), []).append((float(value), clock, how, start))
            elif kind == "through":
                start, port, min_max, value = words[2:6]
                data["through"].setdefault((f"{start}>{port}", min_max), []).append((float(value), "-", "check", start))
            elif kind == "untimed":
                data["untimed"][words[2]] = words[3]
            elif kind == "done":
                data["done"] = True
            elif kind != "annotation":
                problems.append(line)
        except (ValueError, IndexError):
            problems.append(line)
    return data, problems


def root(clock, masters):
    seen = set()
    while clock in masters and clock not in seen:
        seen.add(clock)
        clock = masters[clock]
    return clock


def group_of(port, direction):
    for name, side, patterns in GROUPS:
        if side == direction and any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            return name
    return None


def worst(entries, figure):
    pick = FIGURES[figure]
    return pick(entries, key=lambda entry: entry[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--spef", help="parasitics of the block, the views' own by default")
    parser.add_argument("--model-dir", help="folder of the timing models, the views' own by default")
    parser.add_argument("--corners", default="SS TT FF")
    parser.add_argument("--tolerance-ps", type=float, default=2.0, help="how much less the model may ask than the block")
    parser.add_argument("--pessimism-ps", type=float, required=True, help="how much more the model may ask")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    work = os.path.abspath(args.work)
    spef = args.spef or os.path.join(args.views, args.design + ".spef")
    model_dir = args.model_dir or args.views
    lef = os.path.join(args.views, args.design + ".lef")
    failures = []

    # CONSTRAINTS
    ports = lef_ports(lef) if os.path.exists(lef) else {}
    if not ports:
        print(f"views_compare: no signal ports in {lef}")
        return 1
    sdc = os.path.join(args.views, "views.sdc")
    try:
        with open(sdc) as handle:
            clocks = set(re.findall(r"create_clock\s.*\[get_ports\s+\{?([^\]\}]+)", handle.read()))
        inputs = [port for port, info in ports.items() if info["direction"] == "input" and port not in clocks]
        files, dropped, masters = write_constraints(sdc, work, args.design, inputs)
    except OSError as error:
        print(f"views_compare: {error}")
        return 1
    print(f"Timing models in {model_dir} against the block ({args.views}/{args.design}.v with {spef})")
    print(f"The model may ask up to {args.tolerance_ps} ps less than the block and up to {args.pessimism_ps} ps more.")
    print(f"Model paths: views.sdc less {len(dropped)} exceptions that the model writer leaves out, with each input "
          f"launched by every port clock and no crossing:")
    for command in dropped:
        print(f"  {command}")

    # SESSIONS
    corners = args.corners.split()
    base = dict(os.environ, VIEWS_DIR=args.views, DESIGN_NAME=args.design, COMPARE_SPEF=spef, COMPARE_WORK=work)
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for corner in corners:
            if corner not in CORNERS:
                print(f"views_compare: unknown corner {corner}")
                return 1
            model = os.path.join(model_dir, f"{args.design}_{CORNERS[corner]}.lib")
            sessions = {
                "model": dict(COMPARE_SIDE="model", MODEL_LIBERTY=model, COMPARE_SDC=files["wrapper"]),
                "paths": dict(COMPARE_SIDE="block", COMPARE_SDC=files["paths"]),
                "handoff": dict(COMPARE_SIDE="block", COMPARE_SDC=sdc),
            }
            for name, settings in sessions.items():
                env = dict(base, COMPARE_CORNER=corner, **settings)
                jobs[(corner, name)] = pool.submit(run_session, env, os.path.join(work, f"{name}_{corner}.log"))
        results = {key: job.result() for key, job in jobs.items()}

    for corner in corners:
        parsed = {}
        for name in ("model", "paths", "handoff"):
            code, text = results[(corner, name)]
            data, problems = parse(text)
            for problem in problems:
                failures.append(f"{corner} {name}: unparsed line '{problem}'")
            if code != 0 or not data["done"]:
                failures.append(f"{corner} {name}: the session failed (exit {code}), see {work}/{name}_{corner}.log")
            for section in ("input", "output", "clocks"):
                if not data[section]:
                    failures.append(f"{corner} {name}: no {section} section")
            parsed[name] = data

        # PORTS WITHOUT ARCS
        # Such a port passes only where the block has no timed path through it under the hand-off constraints either.
        try:
            with_arcs = model_arcs(os.path.join(model_dir, f"{args.design}_{CORNERS[corner]}.lib"))
        except OSError as error:
            failures.append(f"{corner}: {error}")
            with_arcs = set()
        untimed = []
        for port in sorted(set(ports) - with_arcs):
            if port in parsed["handoff"]["untimed"] and port in parsed["paths"]["untimed"]:
                untimed.append(f"{port} ({parsed['handoff']['untimed'][port]})")
            else:
                failures.append(f"{corner}: port {port} of the LEF has no arc in the model")

        # PORT FIGURES
        rows, exceptions = {}, []
        for section in ("input", "output", "through"):
            keys = set(parsed["model"][section]) | set(parsed["paths"][section]) | set(parsed["handoff"][section])
            for port, figure in sorted(keys):
                group = "feedthrough" if section == "through" else group_of(port, section)
                if group is None:
                    failures.append(f"{corner}: port {port} is in no port group")
                    continue
                entries = {name: parsed[name][section].get((port, figure), []) for name in parsed}
                # Hand-off paths under a path delay bound are listed below and kept out of the hand-off column, since
                # their clocked figure is not what the bound asks.
                checked = [entry for entry in entries["handoff"] if entry[2] != "delay"]
                model, paths = (worst(entries[name], figure) if entries[name] else None for name in ("model", "paths"))
                handoff = worst(checked, figure) if checked else None
                if model is None and paths is None:
                    continue
                if model is None or paths is None:
                    failures.append(f"{corner}: {port} {figure} has no {'model' if model is None else 'block'} figure")
                    continue
                if section == "input":
                    model_clocks = {root(entry[1], masters) for entry in entries["model"]}
                    block_clocks = {root(entry[1], masters) for entry in entries["paths"]}
                    if model_clocks != block_clocks:
                        failures.append(f"{corner}: {port} {figure} against {sorted(model_clocks)} in the model, "
                                        f"{sorted(block_clocks)} in the block")
                    handoff_clocks = {root(entry[1], masters) for entry in entries["handoff"]}
                    for clock in sorted(model_clocks - handoff_clocks):
                        exceptions.append(f"{port} {figure} against {clock}: an arc in the model, no clocked check "
                                          f"in the hand-off timing")
                for entry in entries["handoff"]:
                    if entry[2] == "delay":
                        exceptions.append(f"{port} {figure}: a path delay bound to {entry[3]} (clocked figure "
                                          f"{entry[0]:.2f} ps)")
                difference = model[0] - paths[0]
                row = rows.setdefault((group, figure), {"ports": 0, "model": [], "paths": [], "handoff": [],
                                                         "difference": (0.0, "-"), "lost": (0.0, "-")})
                row["ports"] += 1
                row["model"].append(model[0])
                row["paths"].append(paths[0])
                if abs(difference) >= abs(row["difference"][0]):
                    row["difference"] = (difference, port)
                if handoff is not None:
                    row["handoff"].append(handoff[0])
                    if abs(model[0] - handoff[0]) >= abs(row["lost"][0]):
                        row["lost"] = (model[0] - handoff[0], port)
                optimism = -difference if figure != "min" else difference
                if optimism > args.tolerance_ps or -optimism > args.pessimism_ps:
                    failures.append(f"{corner}: {port} {figure}: model {model[0]:.2f} ps, block {paths[0]:.2f} ps "
                                    f"({paths[3]})")

        # TABLE
        print()
        print(f"Corner {corner}, {CORNERS[corner]} model")
        print(f"{len(untimed)} ports have no arc and no timed path in the block: {', '.join(untimed) or '-'}")
        print(f"{'group':12} {'figure':6} {'ports':>5} {'model':>8} {'block':>8} {'diff':>7} {'worst port':24} "
              f"{'hand-off':>8} {'diff':>7} {'worst port':24}")
        expected = {(name, figure) for name, side, _ in GROUPS
                    for figure in (("setup", "hold") if side == "input" else ("max", "min"))}
        for group, figure in sorted(expected - set(rows)):
            if (group, figure) != ("resets", "hold"):
                failures.append(f"{corner}: no figures for {group} {figure}")
        for (group, figure), row in sorted(rows.items()):
            pick = FIGURES[figure]
            handoff = f"{pick(row['handoff']):8.2f}" if row["handoff"] else f"{'-':>8}"
            print(f"{group:12} {figure:6} {row['ports']:5d} {pick(row['model']):8.2f} {pick(row['paths']):8.2f} "
                  f"{row['difference'][0]:7.2f} {row['difference'][1]:24} {handoff} {row['lost'][0]:7.2f} "
                  f"{row['lost'][1]:24}")
        print(f"{len(exceptions)} port figures that the hand-off constraints hold otherwise than the model:")
        for line in exceptions:
            print(f"  {line}")

    print()
    for failure in failures:
        print(f"FAIL {failure}")
    print("views_compare: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
