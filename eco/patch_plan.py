#!/usr/bin/env python3
"""Functional patch plan: compares the synthesized netlists of two releases endpoint by endpoint and lists the cones
that the newer one needs on the older one's layout.

Cut points are the ports, register outputs, clock gate outputs and macro outputs, keyed by name (a register's name
without the suffix that synthesis adds for its kind). Every endpoint (register data pins and asynchronous set and reset,
clock gate enables, macro inputs, output ports, and the clock source of each register) is compared by simulating both
netlists on the same random values of the cut points; an endpoint differs when any of its bits differs or it exists only
in the newer netlist. The plan copies the whole fan-in cone of each differing endpoint from the newer netlist, down to
cut points that exist in the older one, and writes it as Tcl lists for the layout ECO.
"""
import argparse
import glob
import gzip
import os
import random
import re
import sys
from collections import defaultdict

VECTOR_BITS = 32768
SUFFIX = re.compile(r"\$_[A-Za-z0-9_]+_$")


# LIBERTY
def read_liberty_functions(paths):
    """Output functions and pin directions of every cell: {cell: {"out": {pin: expr}, "in": [pins], "seq": bool}}."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth and index < len(text):
                char = text[index]
                if char == "{":
                    depth += 1
                elif char == "}":
                    depth -= 1
                index += 1
            body = text[start:index]
            cell = {"out": {}, "in": [], "seq": bool(re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\b", body))}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                pstart = pin.end()
                depth = 1
                pindex = pstart
                while depth and pindex < len(body):
                    if body[pindex] == "{":
                        depth += 1
                    elif body[pindex] == "}":
                        depth -= 1
                    pindex += 1
                pbody = body[pstart:pindex]
                direction = re.search(r"\bdirection\s*:\s*(\w+)", pbody)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pbody)
                if direction and direction.group(1) == "output":
                    cell["out"][pin.group(1)] = function.group(1) if function else None
                elif direction:
                    cell["in"].append(pin.group(1))
            for bus in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                direction = re.search(r"\bdirection\s*:\s*(\w+)", body[bus.end():])
                if direction and direction.group(1) == "output":
                    cell["out"][bus.group(1)] = None
                elif direction:
                    cell["in"].append(bus.group(1))
            if name not in cells:
                cells[name] = cell
    return cells


def compile_function(expr):
    """Liberty function -> Python code over a dict v of pin values and the all-ones mask m."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[!'*&+|^()01]", expr)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def parse_or():
        left = parse_and()
        while peek() in ("+", "|"):
            take()
            left = f"({left} | {parse_and()})"
        return left

    def parse_and():
        left = parse_xor()
        while peek() is not None and (peek() in ("*", "&") or re.match(r"[A-Za-z_01(!]", peek())):
            if peek() in ("*", "&"):
                take()
            left = f"({left} & {parse_xor()})"
        return left

    def parse_xor():
        left = parse_not()
        while peek() == "^":
            take()
            left = f"({left} ^ {parse_not()})"
        return left

    def parse_not():
        if peek() == "!":
            take()
            return f"(m ^ {parse_not()})"
        operand = parse_primary()
        while peek() == "'":
            take()
            operand = f"(m ^ {operand})"
        return operand

    def parse_primary():
        token = take()
        if token == "(":
            inner = parse_or()
            if take() != ")":
                raise SystemExit(f"patch_plan: unbalanced function {expr}")
            return inner
        if token == "0":
            return "0"
        if token == "1":
            return "m"
        if re.match(r"[A-Za-z_]", token):
            return f"v[{token!r}]"
        raise SystemExit(f"patch_plan: can't read function {expr}")

    code = parse_or()
    if position[0] != len(tokens):
        raise SystemExit(f"patch_plan: can't read function {expr}")
    return compile(code, expr, "eval")


# NETLIST
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*)\bendmodule", text, re.S)
    body = module.group(3)
    ports = {}
    for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind
    instances = []
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for master, name, conns in pattern.findall(body):
        if master in ("input", "output", "wire", "assign", "module"):
            continue
        name = name[1:] if name.startswith("\\") else name
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)\s*(?:,|$)", conns, re.S):
            value = value.strip()
            if value.startswith("{"):
                bits = [normal_net(item) for item in split_concat(value[1:-1])]
                width = len(bits)
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{width - 1 - index}]"] = bit
            elif value:
                pins[pin] = normal_net(value)
        instances.append((master, name, pins))
    if not instances:
        raise SystemExit(f"patch_plan: no instances read from {path}")
    return ports, instances


def split_concat(text):
    items = []
    for item in re.findall(r"\\\S+|[^,\s]+", text):
        items.append(item)
    return items


def normal_net(value):
    value = value.strip()
    if value.startswith("\\"):
        return value[1:].strip()
    constant = re.fullmatch(r"1'[bh]([01])", value)
    if constant:
        return "const" + constant.group(1)
    return value


class Design:
    def __init__(self, path, library):
        self.path = path
        self.ports, instances = read_netlist(path)
        self.inst = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for master, name, pins in instances:
            if master not in library:
                raise SystemExit(f"patch_plan: {path}: no library cell {master} for {name}")
            cell = library[master]
            self.inst[name] = (master, pins)
            for pin, net in pins.items():
                base = pin.split("[")[0]
                if pin in cell["out"] or base in cell["out"] and "[" in pin:
                    if net in self.driver:
                        raise SystemExit(f"patch_plan: {path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, kind in self.ports.items():
            if kind == "input":
                self.driver[port] = ("<port>", port)
        self.library = library

    def is_cut(self, name):
        master = self.inst[name][0]
        cell = self.library[master]
        return cell["seq"] or cell.get("macro", False)

    def key_of_driver(self, net):
        """Cut point key of a net's driver, or None for a combinational gate."""
        if net in ("const0", "const1"):
            return ("C", net)
        if net not in self.driver:
            return ("U", net)
        inst, pin = self.driver[net]
        if inst == "<port>":
            return ("P", pin)
        master = self.inst[inst][0]
        cell = self.library[master]
        if cell.get("macro"):
            return ("M", inst, pin)
        if cell["seq"]:
            if master.startswith("ICG"):
                return ("G", inst)
            return ("R", SUFFIX.sub("", inst), pin)
        return None


def stripped(name):
    return SUFFIX.sub("", name)


def simulate(design, values):
    """Values of every net, given the cut point values by key."""
    value = {}
    order = []
    state = {}
    mask = (1 << VECTOR_BITS) - 1

    def net_value(net):
        if net in value:
            return value[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in value:
                stack.pop()
                continue
            key = design.key_of_driver(current)
            if key is not None:
                if key[0] == "C":
                    value[current] = mask if key[1] == "const1" else 0
                elif key not in values:
                    values[key] = random.getrandbits(VECTOR_BITS)
                    value[current] = values[key]
                else:
                    value[current] = values[key]
                stack.pop()
                continue
            inst, pin = design.driver[current]
            master, pins = design.inst[inst]
            cell = design.library[master]
            pending = [pins[p] for p in cell["in"] if p in pins and pins[p] not in value]
            if state.get(current) == "open" and pending:
                raise SystemExit(f"patch_plan: combinational loop at {current}")
            if pending:
                state[current] = "open"
                stack.extend(pending)
                continue
            v = {p: value[pins[p]] for p in cell["in"] if p in pins}
            for p in cell["in"]:
                if p not in v:
                    raise SystemExit(f"patch_plan: {inst} ({master}) has pin {p} unconnected")
            for out, function in cell["out"].items():
                if out in pins:
                    value[pins[out]] = eval(cell["code"][out], {}, {"v": v, "m": mask}) & mask
            stack.pop()
        return value[net]

    return net_value


def endpoints(design):
    """Endpoint key -> net, for every data endpoint of the design."""
    found = {}
    for name, (master, pins) in design.inst.items():
        cell = design.library[master]
        if cell.get("macro"):
            for pin, net in pins.items():
                if pin.split("[")[0] not in cell["out"] and pin not in cell["out"]:
                    found[("macro", name, pin)] = net
        elif master.startswith("ICG"):
            for pin in ("ENA", "SE"):
                found[("icg", name, pin)] = pins[pin]
        elif cell["seq"]:
            for pin in cell["in"]:
                if pin != "CLK" and pin in pins:
                    found[("reg", stripped(name), pin)] = pins[pin]
    for port, kind in design.ports.items():
        if kind == "output":
            found[("out", port)] = port
    return found


def clock_source(design, net):
    """Port or clock gate behind a clock pin, through buffers and inverters."""
    for _ in range(32):
        key = design.key_of_driver(net)
        if key is None:
            inst, pin = design.driver[net]
            master, pins = design.inst[inst]
            if not re.match(r"(BUF|INV|HB|CKINV)", master):
                return ("logic", inst)
            net = pins["A"]
            continue
        if key[0] == "P":
            return ("port", key[1])
        if key[0] == "G":
            return ("icg", key[1])
        return ("other",) + key
    return ("deep", net)


def cone(design, net, stop):
    """Combinational instances in the fan-in of net, down to cut points; stop(net) ends the walk at a net."""
    found = []
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if design.key_of_driver(current) is not None or stop(current):
            continue
        inst, pin = design.driver[current]
        if inst in found:
            continue
        found.append(inst)
        master, pins = design.inst[inst]
        for p in design.library[master]["in"]:
            stack.append(pins[p])
    return found


def tcl_word(text):
    if re.fullmatch(r"[\w.\[\]$:/-]+", text) and "[" not in text and "$" not in text:
        return text
    return "{" + text + "}"


def odb_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="synthesized netlist of the released layout")
    parser.add_argument("--new", required=True, help="synthesized netlist of the new RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro-liberty", nargs="+", required=True)
    parser.add_argument("--exclude", nargs="*", default=[], help="register patterns kept out of the scan chains")
    parser.add_argument("--plan", required=True, help="Tcl plan for the layout ECO")
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    random.seed(args.seed)

    library = read_liberty_functions(args.liberty)
    for path in args.macro_liberty:
        for name, cell in read_liberty_functions([path]).items():
            cell["macro"] = True
            cell["seq"] = True
            library[name] = cell
    for name, cell in library.items():
        if not cell["seq"]:
            cell["code"] = {}
            for out, function in cell["out"].items():
                if function is None:
                    cell["seq"] = True
                    break
                cell["code"][out] = compile_function(function)

    old = Design(args.old, library)
    new = Design(args.new, library)

    # Cut point values shared by both netlists, so that equal functions give equal signatures
    values = {}
    old_value = simulate(old, values)
    new_value = simulate(new, values)
    old_ends = endpoints(old)
    new_ends = endpoints(new)

    old_regs = {stripped(name): name for name, (master, _) in old.inst.items()
                if library[master]["seq"] and not library[master].get("macro") and not master.startswith("ICG")}
    new_regs = {stripped(name): name for name, (master, _) in new.inst.items()
                if library[master]["seq"] and not library[master].get("macro") and not master.startswith("ICG")}
    added_regs = sorted(set(new_regs) - set(old_regs))
    dropped_regs = sorted(set(old_regs) - set(new_regs))
    old_cut_keys = set()
    for net, (inst, pin) in old.driver.items():
        key = old.key_of_driver(net)
        if key is not None:
            old_cut_keys.add(key)

    # An endpoint whose cone reaches a register that the older netlist lacks differs whatever the simulation shows,
    # since a random value can rarely reach it (a register read needs one address in a thousand).
    def support(design, net):
        keys = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            key = design.key_of_driver(current)
            if key is not None:
                keys.add(key)
                continue
            inst, pin = design.driver[current]
            master, pins = design.inst[inst]
            stack.extend(pins[p] for p in design.library[master]["in"])
        return keys

    differing = []
    for key, net in sorted(new_ends.items(), key=str):
        if key not in old_ends:
            differing.append((key, "new"))
        elif new_value(net) != old_value(old_ends[key]):
            differing.append((key, "function"))
        elif any(k[0] == "R" and k[1] not in old_regs for k in support(new, net)):
            differing.append((key, "support"))
    removed_ends = [key for key in old_ends if key not in new_ends]

    clock_changes = []
    for reg in sorted(set(new_regs) & set(old_regs)):
        new_source = clock_source(new, new.inst[new_regs[reg]][1]["CLK"])
        old_source = clock_source(old, old.inst[old_regs[reg]][1]["CLK"])
        if new_source != old_source:
            clock_changes.append((reg, old_source, new_source))
    for name, (master, pins) in new.inst.items():
        if master.startswith("ICG") and name not in old.inst:
            differing.append((("gate", name), "new clock gate"))

    # PATCH
    # A cut point of the newer netlist that the older one lacks is a new register: its data cone is copied as well.
    # Cells that the RTL instantiates by name (test muxes, clock gates) are found in both netlists under that name. Where
    # such a cell has the same master and the same output values in both, its output is taken from the layout as it is.
    shared = {}
    for name, (master, pins) in new.inst.items():
        if re.fullmatch(r"_\d+_", name) or name not in old.inst or old.inst[name][0] != master:
            continue
        if library[master]["seq"]:
            continue
        outs = [p for p in library[master]["out"] if p in pins]
        if all(new_value(pins[p]) == old_value(old.inst[name][1][p]) for p in outs):
            for p in outs:
                shared[pins[p]] = (name, p)

    def stop(net):
        return net in shared

    gates = []
    for key, why in differing:
        if key[0] == "gate":
            continue
        for inst in cone(new, new_ends[key], stop):
            if inst not in gates:
                gates.append(inst)

    new_net_names = {}

    def ref(net):
        """Where a net of the newer netlist lies in the patched layout."""
        key = new.key_of_driver(net)
        if key is None and net in shared:
            return ["pin", odb_name(shared[net][0]), shared[net][1]]
        if key is None:
            if net not in new_net_names:
                new_net_names[net] = f"eco_net_{len(new_net_names)}"
            return ["new", new_net_names[net]]
        if key[0] == "C":
            return ["const", key[1][-1]]
        if key[0] == "P":
            return ["port", key[1]]
        if key[0] == "M":
            return ["pin", odb_name(key[1]), key[2]]
        if key[0] == "G":
            return ["pin", odb_name(key[1]), "GCLK"]
        if key[0] == "R":
            if key[1] in old_regs:
                return ["pin", odb_name(old_regs[key[1]]), key[2]]
            return ref_output(net, new_net_names)
        raise SystemExit(f"patch_plan: net {net} has no driver in {args.new}")

    cells = []
    conns = []
    for index, inst in enumerate(gates):
        master, pins = new.inst[inst]
        eco_name = f"eco_{index}"
        cells.append([eco_name, master, inst])
        for pin, net in sorted(pins.items()):
            if pin in library[master]["out"]:
                conns.append([eco_name, pin, ref_output(net, new_net_names)])
            else:
                conns.append([eco_name, pin] + [ref(net)])
    flops = []
    for reg in added_regs:
        name = new_regs[reg]
        master, pins = new.inst[name]
        scan = not any(re_match(pattern, name) for pattern in args.exclude)
        source = clock_source(new, pins["CLK"])
        flops.append([odb_name(name), master, 1 if scan else 0, source[0], odb_name(source[1]) if source[0] == "icg" else source[1]])
        for pin, net in sorted(pins.items()):
            if pin == "CLK":
                continue
            if pin in library[master]["out"]:
                conns.append([odb_name(name), pin, ref_output(net, new_net_names)])
            else:
                conns.append([odb_name(name), pin, ref(net)])
    reconnect = []
    for key, why in differing:
        if key[0] == "reg" and key[1] not in old_regs:
            continue
        if key[0] == "reg":
            reconnect.append([odb_name(old_regs[key[1]]), key[2], ref(new_ends[key])])
        elif key[0] in ("icg", "macro"):
            reconnect.append([odb_name(key[1]), key[2], ref(new_ends[key])])
        elif key[0] == "out":
            reconnect.append(["<port>", key[1], ref(new_ends[key])])
        elif key[0] == "gate":
            raise SystemExit(f"patch_plan: a new clock gate {key[1]} is not handled")

    problems = []
    if dropped_regs:
        problems.append(f"registers only in the older netlist: {dropped_regs[:10]}")
    if removed_ends:
        problems.append(f"endpoints only in the older netlist: {removed_ends[:10]}")
    if clock_changes:
        problems.append(f"registers whose clock source changed: {clock_changes[:10]}")

    with open(args.report, "w") as out:
        out.write(f"# Patch plan: {args.old} -> {args.new}, {VECTOR_BITS} random values of every cut point (seed {args.seed})\n")
        out.write(f"endpoints compared: {len(new_ends)}\n")
        out.write(f"differing endpoints: {len(differing)}\n")
        for key, why in differing:
            out.write(f"  {why:9s} {' '.join(key)}\n")
        out.write(f"new registers: {len(added_regs)}\n")
        for reg in added_regs:
            out.write(f"  {reg}\n")
        out.write(f"gates copied: {len(gates)}\n")
        used = sorted({name for name, pin in shared.values() if any(name in str(c) for c in [])})
        out.write(f"cells taken from the layout by name: {len(set(n for n, p in shared.values()))} candidates\n")
        out.write(f"new nets: {len(new_net_names)}\n")
        for problem in problems:
            out.write(f"problem: {problem}\n")

    with open(args.plan, "w") as out:
        out.write(f"# Generated by eco/patch_plan.py from {os.path.basename(args.old)} and {os.path.basename(args.new)}\n")
        out.write("set eco_cells {\n" + "".join("    {" + tcl_list(c) + "}\n" for c in cells) + "}\n")
        out.write("set eco_flops {\n" + "".join("    {" + tcl_list(f) + "}\n" for f in flops) + "}\n")
        out.write("set eco_nets {\n" + "".join(f"    {n}\n" for n in sorted(set(new_net_names.values()))) + "}\n")
        out.write("set eco_conns {\n" + "".join("    {" + tcl_list(c) + "}\n" for c in conns) + "}\n")
        out.write("set eco_reconnect {\n" + "".join("    {" + tcl_list(r) + "}\n" for r in reconnect) + "}\n")
    print(f"patch_plan: {len(differing)} differing endpoints, {len(added_regs)} new registers, {len(gates)} gates,"
          f" {len(reconnect)} endpoints reconnected")
    if problems:
        for problem in problems:
            print(f"patch_plan: {problem}")
        return 1
    return 0


def ref_output(net, names):
    if net not in names:
        names[net] = f"eco_net_{len(names)}"
    return ["new", names[net]]


def re_match(pattern, name):
    return re.fullmatch(pattern.replace(".", r"\.").replace("*", ".*").replace("[", r"\[").replace("]", r"\]"), name)


def tcl_list(items):
    words = []
    for item in items:
        if isinstance(item, list):
            words.append("{" + tcl_list(item) + "}")
        else:
            item = str(item)
            words.append("{" + item + "}" if re.search(r"[\s{}\\$\[\]\"]", item) else item)
    return " ".join(words)


if __name__ == "__main__":
    sys.exit(main())
