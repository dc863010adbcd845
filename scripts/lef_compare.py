#!/usr/bin/env python3
import argparse
import decimal
import os
import sys

HEADER_FIELDS = ["CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE"]
PIN_FIELDS = ["DIRECTION", "USE", "SHAPE"]
SUPPLY_USES = {"POWER", "GROUND"}
BLOCK_KEYWORDS = {"PIN", "PORT", "OBS", "END"}
SHOWN_OBSTRUCTION_SHAPES = 20    # per layer on the terminal, the listing has all


class LefError(Exception):
    pass


class Pin:
    def __init__(self, name):
        self.name = name
        self.fields = {}
        self.ports = []

    @property
    def shapes(self):
        return set().union(*self.ports) if self.ports else set()

    @property
    def supply(self):
        return self.fields.get("USE") in SUPPLY_USES


class Macro:
    def __init__(self, name):
        self.name = name
        self.fields = {}
        self.pins = {}
        self.obstructions = []


def number(text, where):
    try:
        value = decimal.Decimal(text)
    except decimal.InvalidOperation:
        raise LefError("%s: '%s' is not a number" % (where, text))
    if not value.is_finite():
        raise LefError("%s: '%s' is not a number" % (where, text))
    return format(value.normalize() + 0, "f")


def is_number(text):
    try:
        return decimal.Decimal(text).is_finite()
    except decimal.InvalidOperation:
        return False


def statements(path, macro_name):
    """Statements after the MACRO line as (first line number, words, ended by ';')."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    start = [index for index, line in enumerate(lines) if index > 0 and line.split()[:2] == ["MACRO", macro_name]]
    if not start:
        raise LefError("%s: no MACRO %s" % (path, macro_name))
    if len(start) > 1:
        raise LefError("%s: MACRO %s appears %d times" % (path, macro_name, len(start)))

    words, first = [], None
    for index in range(start[0] + 1, len(lines)):
        text = lines[index].split("#", 1)[0].replace(";", " ; ")
        for word in text.split():
            if not words:
                first = index + 1
            if word == ";":
                yield first, words, True
                words = []
            else:
                words.append(word)
        if words and words[0] in BLOCK_KEYWORDS:
            yield first, words, False
            if words == ["END", macro_name]:
                return
            words = []
    raise LefError("%s: MACRO %s has no END %s" % (path, macro_name, macro_name))


def shape(words, where):
    kind = words[0]
    values = [number(word, where) for word in words[1:]]
    if kind == "RECT" and len(values) == 4:
        return (kind, tuple(values))
    if kind == "POLYGON" and len(values) >= 6 and len(values) % 2 == 0:
        return (kind, tuple(values))
    raise LefError("%s: %s with %d numbers" % (where, kind, len(values)))


def shape_text(item):
    layer, (kind, values) = item
    return "%s %s %s" % (layer, kind, " ".join(values))


def shape_order(item):
    layer, (kind, values) = item
    return (layer, kind, tuple(decimal.Decimal(value) for value in values))


def plural(count, noun):
    return "%d %s%s" % (count, noun, "" if count == 1 else "s")


def area(item):
    kind, values = item[1]
    points = [(decimal.Decimal(values[index]), decimal.Decimal(values[index + 1])) for index in range(0, len(values), 2)]
    if kind == "RECT":
        return abs(points[1][0] - points[0][0]) * abs(points[1][1] - points[0][1])
    twice = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))
    return abs(twice) / 2


def read_macro(path, macro_name):
    if not os.path.isfile(path):
        raise LefError("%s: no such file" % path)
    macro = Macro(macro_name)
    pin = port = layer = None
    in_obs = seen_obs = False

    for line, words, terminated in statements(path, macro_name):
        where = "%s:%d" % (path, line)
        keyword = words[0]
        unknown = LefError("%s: not understood: %s" % (where, " ".join(words) + (" ;" if terminated else "")))

        if keyword == "END" and not terminated:
            if port is not None and len(words) == 1:
                if not port:
                    raise LefError("%s: PORT of pin %s has no shape" % (where, pin.name))
                pin.ports.append(frozenset(port))
                port = layer = None
            elif in_obs and len(words) == 1:
                in_obs, layer = False, None
            elif pin is not None and words[1:] == [pin.name]:
                pin = None
            elif pin is None and not in_obs and words[1:] == [macro_name]:
                break
            else:
                raise unknown
            continue

        if port is not None or in_obs:
            if keyword == "LAYER" and terminated and len(words) == 2:
                layer = words[1]
            elif keyword in ("RECT", "POLYGON") and terminated:
                if layer is None:
                    raise LefError("%s: %s before any LAYER" % (where, keyword))
                item = (layer, shape(words, where))
                if in_obs:
                    macro.obstructions.append(item)
                else:
                    port.add(item)
            else:
                raise unknown
        elif pin is not None:
            if keyword == "PORT" and not terminated and len(words) == 1:
                port = set()
            elif keyword in PIN_FIELDS and terminated and len(words) >= 2:
                if keyword in pin.fields:
                    raise LefError("%s: second %s in pin %s" % (where, keyword, pin.name))
                pin.fields[keyword] = " ".join(words[1:])
            else:
                raise unknown
        elif keyword == "PIN" and not terminated and len(words) == 2:
            if words[1] in macro.pins:
                raise LefError("%s: second PIN %s" % (where, words[1]))
            pin = macro.pins[words[1]] = Pin(words[1])
        elif keyword == "OBS" and not terminated and len(words) == 1:
            if seen_obs:
                raise LefError("%s: second OBS" % where)
            in_obs = seen_obs = True
        elif keyword in HEADER_FIELDS and terminated and len(words) >= 2:
            if keyword in macro.fields:
                raise LefError("%s: second %s" % (where, keyword))
            values = words[1:]
            if keyword in ("ORIGIN", "SIZE"):
                if len(values) != (2 if keyword == "ORIGIN" else 3) or (keyword == "SIZE" and values[1] != "BY"):
                    raise unknown
                values = [word if word == "BY" else number(word, where) for word in values]
            elif keyword == "FOREIGN":
                values = values[:1] + [number(word, where) if is_number(word) else word for word in values[1:]]
            macro.fields[keyword] = " ".join(values)
        else:
            raise unknown

    if "SIZE" not in macro.fields:
        raise LefError("%s: MACRO %s has no SIZE" % (path, macro_name))
    return macro


def compare_pin(name, reference, candidate, report):
    for field in PIN_FIELDS:
        before, after = reference.fields.get(field, "(none)"), candidate.fields.get(field, "(none)")
        if before != after:
            report.difference("pin %s %s differs: reference %s, candidate %s" % (name, field, before, after))

    removed = sorted(reference.shapes - candidate.shapes, key=shape_order)
    added = sorted(candidate.shapes - reference.shapes, key=shape_order)
    for layer in sorted({item[0] for item in removed} & {item[0] for item in added}):
        # Shapes left on the same layer are paired up in order and read as moved or changed.
        was = [item for item in removed if item[0] == layer]
        now = [item for item in added if item[0] == layer]
        for before, after in zip(was, now):
            report.difference("pin %s shape on %s %s: reference %s, candidate %s"
                              % (name, layer, moved_or_changed(before, after), shape_text(before), shape_text(after)))
            removed.remove(before)
            added.remove(after)
    for before, after in zip(list(removed), list(added)):
        report.difference("pin %s shape on another layer: reference %s, candidate %s"
                          % (name, shape_text(before), shape_text(after)))
        removed.remove(before)
        added.remove(after)
    for item in removed:
        report.difference("pin %s shape only in reference: %s" % (name, shape_text(item)))
    for item in added:
        report.difference("pin %s shape only in candidate: %s" % (name, shape_text(item)))

    if reference.shapes == candidate.shapes and sorted(map(sorted, reference.ports)) != sorted(map(sorted, candidate.ports)):
        report.difference("pin %s shapes are grouped in other ports: reference %s, candidate %s"
                          % (name, plural(len(reference.ports), "port"), plural(len(candidate.ports), "port")))


def moved_or_changed(before, after):
    (kind, was), (other, now) = before[1], after[1]
    if kind != other or len(was) != len(now):
        return "changed"
    offsets = {(decimal.Decimal(now[index]) - decimal.Decimal(was[index]),
                decimal.Decimal(now[index + 1]) - decimal.Decimal(was[index + 1])) for index in range(0, len(was), 2)}
    if len(offsets) == 1:
        dx, dy = offsets.pop()
        return "moved by (%s, %s)" % (format(dx.normalize() + 0, "f"), format(dy.normalize() + 0, "f"))
    return "changed"


def compare_obstructions(reference, candidate, report):
    layers = sorted({item[0] for item in reference.obstructions + candidate.obstructions})
    changed = 0
    for layer in layers:
        was = [item for item in reference.obstructions if item[0] == layer]
        now = [item for item in candidate.obstructions if item[0] == layer]
        only_reference = sorted(set(was) - set(now), key=shape_order)
        only_candidate = sorted(set(now) - set(was), key=shape_order)
        same = not only_reference and not only_candidate and len(was) == len(now)
        changed += not same
        report.record("obstruction %s: reference %s %s um2, candidate %s %s um2%s"
                      % (layer, plural(len(was), "shape"), square_microns(was), plural(len(now), "shape"),
                         square_microns(now), "" if same else ", differs"), shown=True)
        lines = ["obstruction %s shape only in reference: %s" % (layer, shape_text(item)) for item in only_reference]
        lines += ["obstruction %s shape only in candidate: %s" % (layer, shape_text(item)) for item in only_candidate]
        for index, line in enumerate(lines):
            report.record(line, shown=index < SHOWN_OBSTRUCTION_SHAPES or not report.listing)
        if report.listing and len(lines) > SHOWN_OBSTRUCTION_SHAPES:
            report.terminal("lef_compare: obstruction %s: %d more shapes only in one file, see %s"
                            % (layer, len(lines) - SHOWN_OBSTRUCTION_SHAPES, report.listing))
    return changed, len(layers)


def square_microns(items):
    return format(sum((area(item) for item in items), decimal.Decimal(0)).normalize() + 0, "f")


class Report:
    def __init__(self, listing):
        self.listing = listing
        self.lines = []
        self.differences = 0

    def terminal(self, line):
        print(line, flush=True)

    def record(self, line, shown=False):
        self.lines.append("lef_compare: " + line)
        if shown:
            self.terminal("lef_compare: " + line)

    def difference(self, line):
        self.differences += 1
        self.record(line, shown=True)

    def close(self, last):
        self.record(last, shown=True)
        if self.listing:
            os.makedirs(os.path.dirname(os.path.abspath(self.listing)), exist_ok=True)
            with open(self.listing, "w") as handle:
                handle.write("\n".join(self.lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Compare a LEF abstract's macro with a reference abstract's.")
    parser.add_argument("--reference", required=True)
    parser.add_argument("--candidate", required=True)
    parser.add_argument("--macro", default="harwich_dss")
    parser.add_argument("--out", help="full listing")
    options = parser.parse_args()
    report = Report(options.out)

    # READ BOTH
    try:
        reference = read_macro(options.reference, options.macro)
        candidate = read_macro(options.candidate, options.macro)
        if not any(pin.supply for pin in reference.pins.values()) or all(pin.supply for pin in reference.pins.values()):
            raise LefError("%s: MACRO %s needs both signal and supply pins to compare" % (options.reference, options.macro))
    except (LefError, OSError, UnicodeDecodeError) as error:
        report.record("ERROR %s" % error, shown=True)
        report.close("FAIL %s: the comparison could not run" % options.macro)
        return 2

    report.record("reference %s, candidate %s, macro %s" % (options.reference, options.candidate, options.macro))

    # OUTLINE AND CLASS
    for field in HEADER_FIELDS:
        before, after = reference.fields.get(field, "(none)"), candidate.fields.get(field, "(none)")
        if before != after:
            report.difference("%s differs: reference %s, candidate %s" % (field, before, after))
        else:
            report.record("%s same: %s" % (field, before))

    # PINS
    for name in sorted(set(reference.pins) | set(candidate.pins)):
        if name not in candidate.pins:
            report.difference("pin %s only in reference" % name)
            continue
        if name not in reference.pins:
            report.difference("pin %s only in candidate" % name)
            continue
        before = report.differences
        compare_pin(name, reference.pins[name], candidate.pins[name], report)
        if report.differences == before:
            pin = reference.pins[name]
            report.record("pin %s same: %s %s, %s" % (name, pin.fields.get("DIRECTION", "(none)"),
                                                      pin.fields.get("USE", "(none)"), plural(len(pin.shapes), "shape")))

    # OBSTRUCTIONS
    changed_layers, layers = compare_obstructions(reference, candidate, report)

    supply = sum(pin.supply for pin in reference.pins.values())
    shapes = sum(len(pin.shapes) for pin in reference.pins.values())
    counts = "%d pins (%d supply) with %d shapes in the reference, %s, obstructions differ on %d of %d layers" % (
        len(reference.pins), supply, shapes, plural(report.differences, "difference"), changed_layers, layers)
    if report.differences:
        report.close("FAIL %s: %s" % (options.macro, counts))
        return 1
    report.close("PASS %s: %s" % (options.macro, counts))
    return 0


if __name__ == "__main__":
    sys.exit(main())
