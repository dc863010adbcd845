import argparse
import collections
import csv
import gzip
import itertools
import json
import math
import re
import statistics
import sys
from pathlib import Path

MODES = ("func", "shift")
HOLD_UNCERTAINTY_PS = 8.0
FORWARDED_CLOCKS = ("axi_clk_out",)
OFFSET_LIMIT_PS = 30.0

# Liberty point for the delay of a hold cell: a short input slope and about one flop pin with its wire
REFERENCE_SLEW_PS = 10.0
REFERENCE_LOAD_FF = 1.44
HOLD_CELLS = ("BUFx2_ASAP7_75t_L", "BUFx4_ASAP7_75t_L", "HB1xp67_ASAP7_75t_L", "HB2xp67_ASAP7_75t_L",
              "HB3xp67_ASAP7_75t_L", "HB4xp67_ASAP7_75t_L")


def fail(message):
    sys.exit(f"hold_study: {message}")


def read_tsv(path):
    if not path.is_file():
        fail(f"no file {path}")
    with path.open() as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        fail(f"no rows in {path}")
    return rows


def plain(name):
    return name.replace("\\", "")


def mean(values):
    return statistics.mean(values) if values else 0.0


class Report:
    def __init__(self):
        self.lines = []

    def line(self, text=""):
        self.lines.append(text)

    def table(self, title, header, rows, widths=None):
        widths = widths or [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
        self.line(title)
        for row in [header] + rows:
            self.line("  " + "  ".join(str(cell).rjust(width) if index else str(cell).ljust(width)
                                       for index, (cell, width) in enumerate(zip(row, widths))))
        self.line()


# INPUTS
def signoff_hold(folder, mode):
    path = folder / "timing" / mode / "FF" / "sta.tsv"
    if not path.is_file():
        fail(f"no sign-off timing {path}")
    slacks, outputs = {}, {}
    for line in path.open():
        fields = line.rstrip("\n").split("\t")
        if fields[:3] == ["slack", "min", "hold"]:
            slacks[fields[5]] = (1000.0 * float(fields[4]), fields[6])
        elif fields[:3] == ["slack", "min", "output hold"]:
            outputs[fields[5]] = 1000.0 * float(fields[4])
    if not slacks:
        fail(f"no hold slack in {path}")
    return slacks, outputs


# An endpoint can end paths of more than one group, so its worst row is kept.
def session_endpoints(study, session, stage):
    tables = {}
    for mode in MODES:
        rows = {}
        for row in read_tsv(study / f"{session}_{stage}_{mode}.tsv"):
            if row["endpoint"] not in rows or float(row["slack_ps"]) < float(rows[row["endpoint"]]["slack_ps"]):
                rows[row["endpoint"]] = row
        tables[mode] = rows
    return tables


def key_values(path):
    if not path.is_file():
        fail(f"no file {path}")
    return dict(line.rstrip("\n").split("\t", 1) for line in path.open() if "\t" in line)


def liberty_cells(path, names):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        text = handle.read()
    cells = {}
    for name in names:
        start = text.find(f"cell ({name})")
        if start < 0:
            fail(f"no cell {name} in {path}")
        body = text[start:text.find("\n  cell (", start + 1)]
        tables = []
        for kind in ("cell_rise", "cell_fall"):
            match = re.search(kind + r' \(\w+\) \{\s*index_1 \("([^"]+)"\);\s*index_2 \("([^"]+)"\);\s*values \(([^;]+)\);',
                              body)
            if not match:
                fail(f"no {kind} table of {name}")
            slews, loads = ([float(value) for value in match.group(index).split(",")] for index in (1, 2))
            values = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]+)"', match.group(3))]
            tables.append(interpolate(slews, loads, values, REFERENCE_SLEW_PS, REFERENCE_LOAD_FF))
        leakage = re.findall(r"leakage_power \(\) \{\s*value : ([0-9.e+-]+);\s*related_pg_pin : VDD;", body)
        cells[name] = {"area": float(re.search(r"area : ([0-9.]+)", body).group(1)), "delay": mean(tables),
                       "leakage_pw": float(leakage[0]) if leakage else 0.0}
    return cells


def interpolate(slews, loads, values, slew, load):
    def bracket(axis, value):
        index = max(0, min(len(axis) - 2, sum(1 for point in axis if point <= value) - 1))
        return index, (value - axis[index]) / (axis[index + 1] - axis[index])
    row, along_slew = bracket(slews, slew)
    column, along_load = bracket(loads, load)
    low = values[row][column] + (values[row][column + 1] - values[row][column]) * along_load
    high = values[row + 1][column] + (values[row + 1][column + 1] - values[row + 1][column]) * along_load
    return low + (high - low) * along_slew


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--study", type=Path, required=True)
    parser.add_argument("--signoff", type=Path, required=True)
    parser.add_argument("--layout", type=Path, required=True)
    parser.add_argument("--liberty-dir", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--start-ps", type=float, default=20.0)
    parser.add_argument("--window-ps", type=float, default=20.0)
    parser.add_argument("--flat-ps", type=float, default=6.0)
    parser.add_argument("--eco-margin-ps", type=float, default=20.0)
    parser.add_argument("--spare-cells", default="500-700")
    args = parser.parse_args()
    study, report = args.study, Report()

    figures = json.loads((args.signoff / "report.json").read_text())["figures"]
    signoff, signoff_outputs = {}, {}
    for mode in MODES:
        signoff[mode], signoff_outputs[mode] = signoff_hold(args.signoff, mode)
    routed = session_endpoints(study, "routed", "final")
    fast = session_endpoints(study, "fast", "final")
    sinks = {plain(row["instance"]): row for row in read_tsv(study / "routed_sinks.tsv")}

    def instance_of(pin):
        return plain(pin).rsplit("/", 1)[0] if "/" in pin else None

    def clock_of(pin, launch):
        instance = instance_of(pin)
        if instance is None:
            return "input" if launch else "output"
        return sinks[instance]["clock"] if instance in sinks else "logic"

    def vt_of(pin):
        instance = instance_of(pin)
        if instance is None:
            return "port"
        if instance not in sinks:
            return "logic"
        master = sinks[instance]["master"]
        return {"_L": "LVT", "_SL": "SLVT", "_R": "RVT"}.get(re.sub(r".*_ASAP7_75t", "", master), "macro")

    report.line(f"Hold study of {args.layout} against the sign-off run in {args.signoff}")
    report.line()

    # ALLOWANCE FOR REROUTING
    # The ECO's repair replayed up to its rerouting, against the routed layout. Every endpoint whose slack before
    # rerouting lay under the ECO's margin plus the window counts, padded or not, since new wires move neighbours too.
    before = session_endpoints(study, "eco", "before")
    repaired = session_endpoints(study, "eco", "repaired")
    losses, padded, far = [], [], []
    for mode in MODES:
        for endpoint, row in repaired[mode].items():
            if endpoint in FORWARDED_CLOCKS or endpoint not in routed[mode]:
                continue
            start = float(row["slack_ps"])
            change = float(routed[mode][endpoint]["slack_ps"]) - start
            entry = (change, mode, endpoint, start)
            was_padded = endpoint in before[mode] and float(before[mode][endpoint]["slack_ps"]) < args.eco_margin_ps
            if start < args.eco_margin_ps + args.window_ps:
                losses.append(entry)
            elif was_padded:
                far.append(entry)
            if was_padded:
                padded.append(entry)
    if not losses:
        fail("no endpoint of the ECO replay to measure")
    worst_loss = min(losses)
    allowance = max(0.0, -worst_loss[0])
    added = [(plain(row["instance"]), row["master"]) for row in read_tsv(study / "eco_added.tsv")]
    eco_report = args.layout / "reports/asap7/harwich_dss/base/5_4_eco.rpt"
    layout_added = set(re.findall(r"^  added (\S+) (\S+)$", eco_report.read_text(), re.M)) if eco_report.is_file() else set()

    report.line("ALLOWANCE FOR PARASITICS THAT CHANGE AFTER THE REPAIR")
    report.line(f"  replayed ECO repair: {len(added)} cells added, {len(set(added) & layout_added)} of them as in "
                f"{eco_report.name} ({len(layout_added)} there)")
    report.line(f"  endpoints under {args.eco_margin_ps + args.window_ps:g} ps before rerouting: {len(losses)}, "
                f"worst change after rerouting {worst_loss[0]:+.2f} ps ({worst_loss[1]}, {worst_loss[2]})")
    padded_changes = [entry[0] for entry in padded]
    report.line(f"  endpoints the repair padded: {len(padded)}, change min {min(padded_changes):+.2f}, "
                f"mean {mean(padded_changes):+.2f}, max {max(padded_changes):+.2f} ps")
    if far:
        worst_far = min(far)
        report.line(f"  padded endpoints at {args.eco_margin_ps + args.window_ps:g} ps or more before rerouting: {len(far)}, worst change "
                    f"{worst_far[0]:+.2f} ps ({worst_far[2]}, {worst_far[3]:.1f} ps before rerouting)")
    report.line(f"  allowance: {allowance:.2f} ps")
    report.line()

    # HOLD MARGIN
    # Optimism is the session's slack less sign-off's, endpoint by endpoint, over the endpoints whose sign-off slack lies
    # within the window of the candidate margin. Paths launched on axi_clk count with the one-corner session.
    def optimism(margin):
        groups = collections.defaultdict(lambda: {"multi": [], "one": [], "missing": []})
        for mode in MODES:
            for endpoint, (slack, start) in signoff[mode].items():
                if abs(slack - margin) > args.window_ps:
                    continue
                group = groups[(mode, clock_of(start, True), clock_of(endpoint, False))]
                if endpoint not in routed[mode] or endpoint not in fast[mode]:
                    group["missing"].append(endpoint)
                    continue
                group["multi"].append(float(routed[mode][endpoint]["slack_ps"]) - slack)
                group["one"].append(float(fast[mode][endpoint]["slack_ps"]) - slack)
        return groups

    def counted(key, group):
        return group["one"] if key[1] == "axi_clk" else group["multi"]

    margin, history = args.start_ps, []
    for _ in range(20):
        groups = optimism(margin)
        worst_key = max((key for key in groups if counted(key, groups[key])), key=lambda key: max(counted(key, groups[key])))
        worst = max(counted(worst_key, groups[worst_key]))
        derived = worst + allowance + args.flat_ps
        history.append((margin, sum(len(group["multi"]) for group in groups.values()), worst, worst_key, derived))
        if abs(derived - margin) < 0.05:
            break
        margin = round(derived, 2)
    else:
        fail("the candidate margin did not settle in 20 rounds")
    margin = derived
    setting = math.ceil(margin - 1e-6)

    report.line("DERIVED HOLD MARGIN")
    report.table("Iterations (window: sign-off slack within "
                 f"{args.window_ps:g} ps of the candidate)", ["candidate", "endpoints", "worst optimism", "pair",
                                                               "margin"],
                 [[f"{candidate:.2f}", count, f"{worst:+.2f}", f"{key[0]} {key[1]} > {key[2]}", f"{new:.2f}"]
                  for candidate, count, worst, key, new in history])
    rows = []
    for key in sorted(groups, key=lambda key: (key[0], -len(groups[key]["multi"]))):
        group = groups[key]
        one, multi = group["one"], group["multi"]
        axi = key[1] == "axi_clk"
        rows.append([key[0], key[1], key[2], len(multi), len(group["missing"]),
                     f"{max(counted(key, group)):+.2f}" if multi else "-", f"{mean(counted(key, group)):+.2f}" if multi else "-",
                     f"{max(multi):+.2f} / {mean(multi):+.2f}" if axi and multi else ""])
    report.table(f"Optimism at FF by clock pair, window {margin - args.window_ps:.1f} to {margin + args.window_ps:.1f} ps "
                 "(ps, session less sign-off)",
                 ["mode", "launch", "capture", "endpoints", "missing", "worst", "mean", "excluded multi-corner worst/mean"],
                 rows)
    report.table("Margin", ["term", "ps"],
                 [["worst optimism " + " ".join(history[-1][3]), f"{history[-1][2]:.2f}"],
                  ["parasitics after the repair", f"{allowance:.2f}"], ["flat chip timing", f"{args.flat_ps:.2f}"],
                  ["hold margin", f"{margin:.2f}"], ["flow setting (HOLD_SLACK_MARGIN)", f"{setting}"]])
    same_axi = [abs(float(routed[mode][endpoint]["slack_ps"]) - float(fast[mode][endpoint]["slack_ps"]))
                for mode in MODES for endpoint, row in routed[mode].items()
                if row["launch_clock"] == "axi_clk" and endpoint in fast[mode]]
    report.line(f"  axi_clk-launched endpoints read by both sessions: {len(same_axi)}, largest difference "
                f"{max(same_axi, default=0.0):.3f} ps")
    report.line()

    # HOLD BUFFERS
    buffers = {plain(row["instance"]): row for row in read_tsv(study / "routed_buffers.tsv")}
    for row in buffers.values():
        row["driver"], row["loads"] = plain(row["driver"]), plain(row["loads"]).split()

    def terminals(name):
        found = []
        for pin in buffers[name]["loads"]:
            load = pin.rsplit("/", 1)[0]
            found.extend(terminals(load) if load in buffers else [pin])
        return found

    def head(name):
        while buffers[name]["driver"].rsplit("/", 1)[0] in buffers:
            name = buffers[name]["driver"].rsplit("/", 1)[0]
        return name

    power_check = {row["instance"]: 1e6 * float(row["total_w"]) for row in read_tsv(study / "power_buffer_power.tsv")}
    power_signoff = {}
    instances = args.signoff / "power" / "instances.tsv"
    for row in read_tsv(instances):
        if row["instance"] in buffers:
            power_signoff[row["instance"]] = 1e6 * float(row["total_w"])
    block_check = {row["group"]: 1e3 * float(row["total_w"]) for row in read_tsv(study / "power_block_power.tsv")}

    for name, row in buffers.items():
        ends = terminals(name)
        row["scan"] = any(pin.endswith("/SI") and sinks.get(pin.rsplit("/", 1)[0], {}).get("master", "").startswith("SDF")
                          for pin in ends)
        row["ends"] = ends
        modes = [(float(row[f"{mode}_slack_ps"]), mode) for mode in MODES if row[f"{mode}_slack_ps"]]
        slack, mode = min(modes)
        row["slack_ss"] = min(float(row[f"{mode}_slow_slack_ps"]) for mode in MODES if row[f"{mode}_slow_slack_ps"])
        row["slack"], row["start"], row["end"] = slack, row[f"{mode}_start"], row[f"{mode}_end"]
        row["launch"], row["capture"] = clock_of(row["start"], True), clock_of(row["end"], False)
        end_instance = instance_of(row["end"])
        row["region"] = sinks[end_instance]["region"] if end_instance in sinks else clock_of(row["end"], False)
        row["vt"] = f"{vt_of(row['start'])}/{vt_of(row['end'])}"
        row["head"] = head(name)

    def summary(key_of, names):
        rows = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
        for name in names:
            row = buffers[name]
            total = rows[key_of(row)]
            total[0] += 1
            total[1] += float(row["area_um2"])
            total[2] += power_check.get(name, 0.0)
            total[3] += power_signoff.get(name, 0.0)
        return rows

    group_name = {True: "scan hop", False: "functional"}
    rows = summary(lambda row: (group_name[row["scan"]], row["launch"], row["capture"]), buffers)
    report.line("HOLD BUFFERS")
    report.table("By group and clock pair (launch > capture); power at TT in uW",
                 ["group", "launch", "capture", "buffers", "area um2", "power (workload)", "power (sign-off)"],
                 [[*key, count, f"{area:.1f}", f"{check:.1f}", f"{signed:.1f}"]
                  for key, (count, area, check, signed) in sorted(rows.items(), key=lambda item: (item[0][0], -item[1][0]))])
    mixed = sum(1 for row in buffers.values() if row["scan"] and not all(pin.endswith("/SI") for pin in row["ends"]))
    report.line(f"  {mixed} scan hop buffers also drive functional loads")
    report.line()
    for title, key_of in (("By region of the capture flop", lambda row: row["region"]),
                          ("By Vt of launch and capture flop", lambda row: row["vt"]),
                          ("By master", lambda row: row["master"])):
        by_group = {scan: summary(key_of, [name for name, row in buffers.items() if row["scan"] == scan])
                    for scan in (True, False)}
        keys = sorted(set(by_group[True]) | set(by_group[False]),
                      key=lambda key: -(by_group[True].get(key, [0])[0] + by_group[False].get(key, [0])[0]))
        rows = []
        for key in keys:
            scan, functional = by_group[True].get(key, [0, 0.0, 0, 0]), by_group[False].get(key, [0, 0.0, 0, 0])
            rows.append([key, scan[0], functional[0], scan[0] + functional[0], f"{scan[1] + functional[1]:.1f}"])
        report.table(title, ["", "scan hop", "functional", "buffers", "area um2"], rows)
    delays = collections.defaultdict(list)
    for row in buffers.values():
        delays[row["master"]].append((float(row["fast_ps"]), float(row["slow_ps"])))
    report.table("Delay of each master as placed (mean of rise and fall, ps)", ["master", "buffers", "FF", "SS"],
                 [[master, len(values), f"{mean([value[0] for value in values]):.1f}",
                   f"{mean([value[1] for value in values]):.1f}"] for master, values in sorted(delays.items())])
    buffer_check, buffer_signoff = sum(power_check.values()), sum(power_signoff.values())
    report.table("Power of the hold buffers at TT in the sustained workload",
                 ["activity", "hold buffers mW", "block mW", "share"],
                 [["idle-power check's workload run", f"{buffer_check / 1e3:.3f}", f"{block_check['total']:.2f}",
                   f"{100 * buffer_check / 1e3 / block_check['total']:.2f}%"],
                  ["sign-off power (power_mw)", f"{buffer_signoff / 1e3:.3f}", f"{figures['power_mw']:.2f}",
                   f"{100 * buffer_signoff / 1e3 / figures['power_mw']:.2f}%"]])

    # AXI CLOCK BRANCH
    forwarded = {corner: key_values(study / "forwarded" / f"axi_clk_out_{corner}.txt") for corner in ("SS", "FF")}
    branch = {}
    for session in ("routed", "fast"):
        for row in read_tsv(study / f"{session}_axi.tsv"):
            branch[(session, row["kind"], row["name"], row["scene"])] = row["value"]
    masters = {name: cell for (session, kind, name, cell), value in branch.items() if kind == "master" and session == "routed"}
    cell_delay = {}
    for (session, kind, name, scene), value in branch.items():
        if kind == "delay_cell" and session == "routed":
            cell_delay.setdefault(masters[name], {})["FF" if scene.endswith("fast") else "SS"] = float(value)
    signoff_hold_ff = signoff_outputs["shift"].get("axi_clk_out")
    if signoff_hold_ff is None:
        fail("no shift hold of axi_clk_out at FF in the sign-off run")
    offset_ss = float(forwarded["SS"]["port_minus_mean"])
    report.line("AXI CLOCK BRANCH")
    report.table("axi_clk_out, ps", ["figure", "value"], [
        ["offset from the axi_clk register mean at SS (forwarded clock check)", forwarded["SS"]["port_minus_mean"]],
        ["offset from the axi_clk register mean at FF (forwarded clock check)", forwarded["FF"]["port_minus_mean"]],
        ["shift hold at FF, sign-off", f"{signoff_hold_ff:.1f}"],
        ["shift hold at FF, post-route session", branch[("routed", "output_hold", "shift", "shift_fast")]],
        ["shift hold at FF, one-corner session", branch[("fast", "output_hold", "shift", "shift_fast")]]])
    report.table("Delay cells behind the divider gate (derated, ps)", ["cell", "master", "FF early", "SS late"],
                 [[name, masters[name], f"{cell_delay[masters[name]].get('FF', 0.0):.1f}",
                   f"{cell_delay[masters[name]].get('SS', 0.0):.1f}"] for name in sorted(masters)])
    current = list(masters.values())
    choices = []
    for count in range(0, 3):
        for cells in itertools.combinations_with_replacement(sorted(cell_delay), count):
            change = sum(cell_delay[cell]["FF"] for cell in cells) - sum(cell_delay[cell]["FF"] for cell in current)
            hold = signoff_hold_ff + change
            axi_short = {endpoint for mode in MODES for endpoint, (slack, start) in signoff[mode].items()
                         if clock_of(start, True) == "axi_clk" and clock_of(endpoint, False) != "axi_clk"
                         and slack + change < setting}
            choices.append([" + ".join(cells) or "none", f"{hold:.1f}", f"{hold - setting:+.1f}",
                            f"{OFFSET_LIMIT_PS - offset_ss:.1f}", len(axi_short)])
    report.table(f"Delay cells for a shift hold of at least {setting} ps at FF (sign-off basis)",
                 ["cells", "hold FF", "room FF", "offset room SS", "axi_clk > other under margin"], choices)

    # ESTIMATES FOR RELEASE 1.3
    # Buffers that a margin would not need: in each string of hold buffers, the fastest ones whose delays fit in the
    # string's final slack above the margin at FF and at SS.
    strings = collections.defaultdict(list)
    for name, row in buffers.items():
        strings[row["head"]].append(name)

    def removable(target):
        removed = set()
        for names in strings.values():
            room_fast = min(buffers[name]["slack"] for name in names) - target
            room_slow = min(buffers[name]["slack_ss"] for name in names) - target
            for name in sorted(names, key=lambda name: float(buffers[name]["fast_ps"])):
                room_fast -= float(buffers[name]["fast_ps"])
                room_slow -= float(buffers[name]["slow_ps"])
                if room_fast < 0 or room_slow < 0:
                    break
                removed.add(name)
        return removed

    def area_of(names):
        return sum(float(buffers[name]["area_um2"]) for name in names)

    def power_of(names):
        return sum(power_signoff.get(name, 0.0) for name in names) / 1e3

    report.line("ESTIMATES FOR RELEASE 1.3")
    at_start, at_setting = removable(args.start_ps), removable(setting)
    report.table(f"Hold buffers not needed, from the final slack of {len(strings)} strings at FF and SS",
                 ["margin ps", "buffers", "area um2", "power mW"],
                 [[f"{args.start_ps:g}", len(at_start), f"{area_of(at_start):.1f}", f"{power_of(at_start):.3f}"],
                  [f"{setting:g}", len(at_setting), f"{area_of(at_setting):.1f}", f"{power_of(at_setting):.3f}"]])
    margin_removed = at_setting - at_start
    kept = set(buffers) - margin_removed

    chains = read_tsv(args.layout / "scan_chains.tsv")
    by_chain = collections.defaultdict(list)
    for row in chains:
        by_chain[row["chain"]].append((int(row["position"]), row["instance"]))
    on_pin = {label: collections.Counter(pin for name in names if buffers[name]["scan"]
                                         for pin in set(buffers[name]["ends"]) if pin.endswith("/SI"))
              for label, names in (("now", set(buffers)), ("kept", kept))}
    hops = {"same": [], "different": []}
    minimum_changes = 0
    for members in by_chain.values():
        members.sort()
        leaves = [sinks[instance]["leaf"] for _, instance in members]
        minimum_changes += len(set(leaves)) - 1
        for (_, launch), (_, capture), launch_leaf, capture_leaf in zip(members, members[1:], leaves, leaves[1:]):
            endpoint = f"{capture}/SI"
            row = routed["shift"].get(endpoint)
            skew = -float(row["clock_skew_ps"]) - HOLD_UNCERTAINTY_PS if row and row["clock_skew_ps"] else None
            hops["same" if launch_leaf == capture_leaf else "different"].append(
                (skew, on_pin["now"][endpoint], on_pin["kept"][endpoint]))
    total_hops = sum(len(values) for values in hops.values())
    rows = []
    for kind, values in hops.items():
        skews = sorted(value[0] for value in values if value[0] is not None)
        rows.append([kind, len(values), f"{100.0 * len(values) / total_hops:.1f}%", f"{mean(skews):+.1f}",
                     f"{skews[int(0.95 * (len(skews) - 1))]:+.1f}" if skews else "-",
                     sum(value[1] for value in values), f"{mean([value[1] for value in values]):.2f}",
                     f"{mean([value[2] for value in values]):.2f}"])
    report.table("Scan hops by clock-tree leaf of their two flops (skew: capture less launch arrival after the "
                 "reconvergence credit, shift at FF, ps)",
                 ["leaf", "hops", "share", "mean skew", "95% skew", "hold buffers", "per hop",
                  f"per hop at {setting:g} ps"], rows)
    scan_area = mean([float(row["area_um2"]) for row in buffers.values() if row["scan"]])
    per_same = mean([value[2] for value in hops["same"]])
    per_different = mean([value[2] for value in hops["different"]])
    avoidable = max(0, len(hops["different"]) - minimum_changes)
    leaf_gain = avoidable * max(0.0, per_different - per_same)
    leaf_power = leaf_gain * power_of(buffers) / len(buffers)
    report.line(f"  ordered by leaf, the chains would change leaf at least {minimum_changes} times, against "
                f"{len(hops['different'])}: at a margin of {setting:g} ps about {leaf_gain:.0f} buffers "
                f"({leaf_gain * scan_area:.1f} um2) fewer")
    report.line()

    # The buffers kept at the margin, string by string, as the HB cells of least area that give the same delay
    kit = liberty_cells(args.liberty_dir / "asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz", HOLD_CELLS)
    report.table(f"Hold cells at FF from the kit's Liberty (slew {REFERENCE_SLEW_PS:g} ps, load {REFERENCE_LOAD_FF:g} fF)",
                 ["cell", "area um2", "delay ps", "ps per um2", "leakage pW"],
                 [[name, f"{cell['area']:.4f}", f"{cell['delay']:.1f}", f"{cell['delay'] / cell['area']:.0f}",
                   f"{cell['leakage_pw']:.0f}"] for name, cell in kit.items()])
    delay_cells = {name: cell for name, cell in kit.items() if name.startswith("HB")}
    cheapest = {}

    def least_area(delay):
        key = round(delay, 1)
        if key not in cheapest:
            best = None
            for count in range(1, 12):
                for cells in itertools.combinations_with_replacement(delay_cells, count):
                    if sum(delay_cells[cell]["delay"] for cell in cells) >= delay:
                        area = sum(delay_cells[cell]["area"] for cell in cells)
                        if best is None or area < best[0]:
                            best = (area, cells)
                if best is not None:
                    break
            cheapest[key] = best
        return cheapest[key]

    kept_area, hb_area, hb_cells = 0.0, 0.0, collections.Counter()
    for names in strings.values():
        names = [name for name in names if name in kept and buffers[name]["master"] in kit]
        if not names:
            continue
        area, cells = least_area(sum(kit[buffers[name]["master"]]["delay"] for name in names))
        kept_area += area_of(names)
        hb_area += area
        hb_cells.update(cells)
    hb_gain = kept_area - hb_area
    report.line(f"  the {len(kept)} buffers kept at {setting:g} ps ({kept_area:.1f} um2 of BUFx2 and BUFx4) as "
                f"{sum(hb_cells.values())} HB cells: {hb_area:.1f} um2, {hb_gain:.1f} um2 less ("
                + ", ".join(f"{count} {cell}" for cell, count in hb_cells.most_common()) + ")")
    report.line()

    low, high = (int(value) for value in args.spare_cells.split("-"))
    cell_area, cells = figures["cell_area_um2"], figures["placed_cells"]
    spare = (low * cell_area / cells, high * cell_area / cells)
    margin_area = area_of(margin_removed)
    leaf_area = leaf_gain * scan_area
    hb_share = hb_gain * (1.0 - leaf_area / kept_area)
    combined = margin_area + leaf_area + hb_share
    power_saved = power_of(margin_removed) + leaf_power
    rows = [["layout L6 (sign-off)", f"{cell_area:.1f}", f"{figures['power_mw']:.2f}"],
            [f"margin {setting:g} ps instead of {args.start_ps:g} ps", f"-{margin_area:.1f}",
             f"-{power_of(margin_removed):.3f}"],
            ["chains ordered by leaf", f"-{leaf_area:.1f}", f"-{leaf_power:.3f}"],
            ["HB cells for the buffers kept", f"-{hb_share:.1f}", "-"],
            [f"{low} to {high} spare cells at the mean cell area", f"+{spare[0]:.1f} to +{spare[1]:.1f}", "-"],
            ["expected", f"{cell_area - combined + spare[0]:.1f} to {cell_area - combined + spare[1]:.1f}",
             f"{figures['power_mw'] - power_saved:.2f}"]]
    report.table("Cell area and power against the goals of release 1.3 (8,950 um2, 103.0 mW)",
                 ["", "cell area um2", "power mW"], rows)
    report.line(f"hold_study: derived hold margin {margin:.2f} ps")

    args.out.write_text("\n".join(report.lines) + "\n")


if __name__ == "__main__":
    main()
