#!/usr/bin/env python3
import argparse
import bisect
import fnmatch
import glob
import os
import re
import sys

# RULES OF THE PLAN
UTILIZATION_TOLERANCE = 2.0      # percentage points
ASPECT = 1.5
ASPECT_TOLERANCE = 0.01
OPEN_CHANNEL_UM = 18.0           # wide enough for rows with taps
BLOCKED_CHANNEL_UM = 10.0        # routing only, under a placement blockage
TAP_DISTANCE_UM = 30.0           # the kit's rule along each well
SLVT_SHARE = 0.25
ROW_HEIGHT_UM = 0.27
EDGE_TOLERANCE_UM = 0.3          # macros snap to the M4 track grid
PLANNED_ORIENTATIONS = {"N", "FN"}   # R0 and MY

PLANNED_PINS = {
    "west": ["desc_*", "fetch_*", "gate_*"],
    "east": ["ch0_*", "ch1_*", "tx0_*", "tx1_*"],
    "north": ["axi_*"],
    "south": ["core_clk", "core_rst_n", "ref_*", "scan_*", "test_mode"],
}


def read_settings(path):
    """Plain NAME = value lines of a make file; values that need make's expansion are skipped."""
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(?:override\s+)?(?:export\s+)?([A-Z_0-9]+)\s*:?=\s*(.*?)\s*$", line)
            if match and "$(" not in match.group(2):
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    """Master name to (width, height, class) in microns."""
    masters = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = [0.0, 0.0, ""]
                elif name and words[0] == "CLASS" and not masters[name][2]:
                    masters[name][2] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    masters[name][0] = float(words[1])
                    masters[name][1] = float(words[3])
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def statements(text, section):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [" ".join(part.split()) for part in match.group(1).split(";") if part.strip()]


class Def:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        box = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [int(value) / self.units for value in box.groups()]

        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count, _, step, _ = (int(value) for value in match.groups())
            self.rows.append((x / self.units, y / self.units, (x + count * step) / self.units))

        self.components = []
        for entry in statements(text, "COMPONENTS"):
            match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
            if match:
                name, master, x, y, orientation = match.groups()
                self.components.append((name.replace("\\", ""), master, int(x) / self.units,
                                        int(y) / self.units, orientation))
            else:
                words = entry.split()
                self.components.append((words[1].replace("\\", ""), words[2], None, None, None))

        self.pins = []
        for entry in statements(text, "PINS"):
            name = entry.split()[1].replace("\\", "")
            layer = re.search(r"\+ LAYER (\S+)", entry)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
            special = "+ SPECIAL" in entry
            self.pins.append((name, layer.group(1) if layer else None,
                              (int(place.group(1)) / self.units, int(place.group(2)) / self.units) if place else None,
                              special, [layer for layer in re.findall(r"\+ LAYER (\S+)", entry)]))

        self.blockages = []
        for entry in statements(text, "BLOCKAGES"):
            if entry.startswith("- PLACEMENT"):
                for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
                    self.blockages.append([int(value) / self.units for value in box])

        self.supply_layers = set()
        self.signal_layers = set()
        for section, layers in (("SPECIALNETS", self.supply_layers), ("NETS", self.signal_layers)):
            for entry in statements(text, section):
                layers.update(re.findall(r"(?:ROUTED|NEW) (M\d+)", entry))

    def core(self):
        return (min(row[0] for row in self.rows), min(row[1] for row in self.rows),
                max(row[2] for row in self.rows), max(row[1] for row in self.rows) + ROW_HEIGHT_UM)


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, ok, text):
        print(("PASS  " if ok else "FAIL  ") + text)
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def box_of(component, masters):
    name, master, x, y, orientation = component
    width, height, _ = masters[master]
    if orientation in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def check_floorplan(floorplan, masters, settings, report):
    core = floorplan.core()
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    die_width = floorplan.die[2] - floorplan.die[0]
    die_height = floorplan.die[3] - floorplan.die[1]

    # UTILIZATION
    area = 0.0
    for name, master, *_ in floorplan.components:
        width, height, kind = masters[master]
        if kind != "CORE WELLTAP":
            area += width * height
    utilization = 100.0 * area / (core_width * core_height)
    target = float(settings["OUTLINE_UTILIZATION"])
    report.check(abs(utilization - target) <= UTILIZATION_TOLERANCE,
                 "utilization at the floorplan %.1f%%, planned %.0f%% +- %.0f" % (utilization, target, UTILIZATION_TOLERANCE))

    # OUTLINE
    for label, width, height in (("core", core_width, core_height), ("die", die_width, die_height)):
        ratio = width / height
        report.check(abs(ratio / ASPECT - 1.0) <= ASPECT_TOLERANCE,
                     "%s %.2f x %.2f um, ratio %.4f against 3:2" % (label, width, height, ratio))


def check_macros(placed, masters, report):
    core = placed.core()
    core_width = core[2] - core[0]
    macros = [component for component in placed.components if masters[component[1]][2] == "BLOCK"]
    report.check(len(macros) == 13, "%d macros, planned 13" % len(macros))

    rows = {"south": [], "north": [], "east": []}
    for component in macros:
        name, master, x, y, orientation = component
        if x is None:
            report.check(False, "%s is not placed" % name)
            continue
        box = box_of(component, masters)
        inside = box[0] >= core[0] - 1e-3 and box[1] >= core[1] - 1e-3 and box[2] <= core[2] + 1e-3 and box[3] <= core[3] + 1e-3
        report.check(inside, "%s inside the core" % name)
        report.check(orientation in PLANNED_ORIENTATIONS, "%s orientation %s, R0 (N) or MY (FN)" % (name, orientation))

        unit = name.split(".")[0]
        if master == "fakeram_256x64" and unit in ("u_decision", "u_shaper"):
            row = "south"
            ok = abs(box[1] - core[1]) <= EDGE_TOLERANCE_UM
        elif master in ("fakeregfile_128x64", "fakeregfile_64x64") and unit in ("u_decision", "u_shaper"):
            row = "north"
            ok = abs(box[3] - core[3]) <= EDGE_TOLERANCE_UM
        elif master == "fakeregfile_64x64" and unit in ("u_fifo0", "u_fifo1", "u_gate_queue"):
            row = "east"
            ok = box[0] >= core[0] + 2.0 * core_width / 3.0
        else:
            report.check(False, "%s (%s) has no planned place" % (name, master))
            continue
        rows[row].append(component)
        report.check(ok, "%s in the %s %s" % (name, row, "third" if row == "east" else "row"))

    # Order along the rows: link banks as back-to-back pairs, then the rate table; queue tables west of the shaper's.
    south = sorted(rows["south"], key=lambda component: component[2])
    units = [component[0].split(".")[0] for component in south]
    report.check(units == ["u_decision"] * 4 + ["u_shaper"], "south row west to east: four link banks, then the rate table")
    banks = [component for component in south if component[0].startswith("u_decision.")]
    pairs_ok = len(banks) == 4
    for west, east in zip(banks[0::2], banks[1::2]):
        touching = abs(box_of(west, masters)[2] - box_of(east, masters)[0]) < 1e-3
        pairs_ok = pairs_ok and touching and west[4] == "N" and east[4] == "FN"
    report.check(pairs_ok, "link banks in two back-to-back pairs, R0 then MY")
    north = sorted(rows["north"], key=lambda component: component[2])
    units = [component[0].split(".")[0] for component in north]
    report.check(units == ["u_decision"] * 2 + ["u_shaper"] * 3, "north row west to east: head and tail, then the shaper's tables")
    return macros


def check_channels(placed, macros, masters, report):
    boxes = [(component[0], box_of(component, masters)) for component in macros if component[2] is not None]
    for index, (name_a, a) in enumerate(boxes):
        for name_b, b in boxes[index + 1:]:
            overlap_y = min(a[3], b[3]) - max(a[1], b[1])
            overlap_x = min(a[2], b[2]) - max(a[0], b[0])
            if overlap_y > 0 and overlap_x < 0:
                gap = -overlap_x
                channel = (min(a[2], b[2]), max(a[1], b[1]), max(a[0], b[0]), min(a[3], b[3]))
                blocked_between = [box for _, box in boxes if box not in (a, b)
                                   and min(box[3], channel[3]) > max(box[1], channel[1])
                                   and box[0] < channel[2] and box[2] > channel[0]]
            elif overlap_x > 0 and overlap_y < 0:
                gap = -overlap_y
                channel = (max(a[0], b[0]), min(a[3], b[3]), min(a[2], b[2]), max(a[1], b[1]))
                blocked_between = [box for _, box in boxes if box not in (a, b)
                                   and min(box[2], channel[2]) > max(box[0], channel[0])
                                   and box[1] < channel[3] and box[3] > channel[1]]
            elif overlap_x > 0 and overlap_y > 0:
                report.check(False, "%s overlaps %s" % (name_a, name_b))
                continue
            else:
                continue
            if blocked_between or gap < 1e-3:
                continue
            covered = any(block[0] <= channel[0] + 1e-3 and block[1] <= channel[1] + 1e-3
                          and block[2] >= channel[2] - 1e-3 and block[3] >= channel[3] - 1e-3
                          for block in placed.blockages)
            ok = gap >= OPEN_CHANNEL_UM - 1e-3 or (covered and gap >= BLOCKED_CHANNEL_UM - 1e-3)
            report.check(ok, "channel %.2f um between %s and %s%s" % (gap, name_a, name_b, ", blocked" if covered else ""))


def check_pins(placed, report):
    die = placed.die
    wrong = []
    count = 0
    for name, layer, place, special, _ in placed.pins:
        if special:
            continue
        count += 1
        if place is None:
            wrong.append(name + " unplaced")
            continue
        x, y = place
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distances, key=distances.get)
        planned = [edge for edge, patterns in PLANNED_PINS.items() if matches(name, patterns)]
        if planned != [side]:
            wrong.append("%s on the %s edge" % (name, side))
        if name == "core_clk" and abs(x - (die[0] + die[2]) / 2.0) > 0.05 * (die[2] - die[0]):
            wrong.append("core_clk %.1f um from the middle of the south edge" % abs(x - (die[0] + die[2]) / 2.0))
    report.check(not wrong, "%d signal pins on their planned edges%s" % (count, (": " + ", ".join(wrong[:8])) if wrong else ""))


def check_layers(placed, settings, report):
    def number(layer):
        return int(layer[1:]) if layer and re.fullmatch(r"M\d+", layer) else 99

    report.check(number(settings.get("MAX_ROUTING_LAYER")) == 7 and number(settings.get("MIN_ROUTING_LAYER")) >= 1,
                 "signal routing %s to %s, planned within M1 to M7" % (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")))
    high = sorted({layer for layer in placed.signal_layers if number(layer) > 7})
    high_pins = sorted({pin[0] for pin in placed.pins if not pin[3] and number(pin[1]) > 7})
    report.check(not high and not high_pins, "no signal wire or pin above M7" + (": %s %s" % (high, high_pins[:4]) if high or high_pins else ""))
    report.check({"M8", "M9"} <= placed.supply_layers, "grid straps on M8 and M9 (grid layers %s)" % " ".join(sorted(placed.supply_layers, key=number)))
    supply_pins = [pin for pin in placed.pins if pin[3]]
    report.check(bool(supply_pins) and all(set(pin[4]) == {"M9"} for pin in supply_pins),
                 "supply pins %s on M9 straps" % " ".join(pin[0] for pin in supply_pins))


def check_taps(placed, masters, report):
    wells = {}
    for name, master, x, y, orientation in placed.components:
        if x is not None and masters[master][2] == "CORE WELLTAP":
            center = x + masters[master][0] / 2.0
            for edge in (y, y + masters[master][1]):
                wells.setdefault(round(edge, 3), []).append(center)
    for centers in wells.values():
        centers.sort()

    far = []
    cells = 0
    for name, master, x, y, orientation in placed.components:
        width, height, kind = masters[master]
        if x is None or kind in ("BLOCK", "CORE WELLTAP"):
            continue
        cells += 1
        center = x + width / 2.0
        for edge in (y, y + height):
            centers = wells.get(round(edge, 3), [])
            at = bisect.bisect_left(centers, center)
            nearest = min([abs(centers[i] - center) for i in (at - 1, at) if 0 <= i < len(centers)] or [float("inf")])
            if nearest > TAP_DISTANCE_UM:
                far.append("%s %.1f um" % (name, nearest))
                break
    report.check(cells > 0 and not far, "%d cells within %.0f um of a tap along both wells%s"
                 % (cells, TAP_DISTANCE_UM, (": %d beyond, such as %s" % (len(far), ", ".join(far[:3]))) if far else ""))


def check_scan(placed, settings, report):
    excluded = settings.get("SCAN_EXCLUDE", "").split()
    scan = 0
    synchronizers = 0
    plain = []
    for name, master, *_ in placed.components:
        if master.startswith("SDF"):
            scan += 1
        elif re.match(r"(DFF|DHL|DLL)", master):
            if matches(name, excluded):
                synchronizers += 1
            else:
                plain.append(name)
    report.check(scan > 0 and not plain, "%d scan flops, %d synchronizer flops left plain%s"
                 % (scan, synchronizers, (", %d other plain flops such as %s" % (len(plain), ", ".join(plain[:3]))) if plain else ""))


def check_vt(placed, masters, report):
    cells = [master for name, master, *_ in placed.components if masters[master][2] not in ("BLOCK", "CORE WELLTAP")]
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    share = slvt / max(len(cells), 1)
    report.check(share <= SLVT_SHARE, "%d of %d cells SLVT (%.1f%%, at most %.0f%%)" % (slvt, len(cells), 100 * share, 100 * SLVT_SHARE))


def main():
    parser = argparse.ArgumentParser(description="Holds the floorplan and placement to the plan and the flow's settings.")
    parser.add_argument("--config", required=True, nargs="+",
                        help="the flow's settings (flow/config.mk, then any file that overrides it)")
    parser.add_argument("--floorplan", required=True, help="DEF after the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF after placement")
    arguments = parser.parse_args()

    settings = {}
    for path in arguments.config:
        settings.update(read_settings(path))
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += [os.path.join(platform, macro + ".lef") for macro in ("fakeram_256x64", "fakeregfile_128x64", "fakeregfile_64x64")]
    masters = read_lef_sizes(lefs)

    floorplan = Def(arguments.floorplan)
    placed = Def(arguments.placed)
    unknown = sorted({component[1] for component in floorplan.components + placed.components} - set(masters))
    if unknown:
        sys.exit("FAIL  masters without a LEF size: " + " ".join(unknown[:5]))

    report = Report()
    check_floorplan(floorplan, masters, settings, report)
    macros = check_macros(placed, masters, report)
    check_channels(placed, macros, masters, report)
    check_pins(placed, report)
    check_layers(placed, settings, report)
    check_taps(placed, masters, report)
    check_scan(placed, settings, report)
    check_vt(placed, masters, report)

    print("%d passed, %d failed" % (report.passed, report.failed))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
