#!/usr/bin/env python3
import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(\S+(?:\s*\[\d+\])?)\s*;", re.M)


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace(" ", "")


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(");") + 2:]

    masters = {}
    pins = {}
    driver = {}
    for master, name, connections in INSTANCE.findall(body):
        if master in ("module", "input", "output", "wire", "assign", "endmodule"):
            continue
        name = plain(name)
        masters[name] = master
        pins[name] = {}
        for pin, net in PIN.findall(connections):
            if not net:
                continue
            net = plain(net)
            pins[name][pin] = net
            if pin in OUTPUT_PINS:
                driver[net] = (name, pin)
    for target, source in ASSIGN.findall(body):
        driver[plain(target)] = ("=", plain(source))
    return masters, pins, driver


def trace(net, masters, pins, driver):
    """Walk back from a net through buffers and inverters; return (source, inversions)."""
    inversions = 0
    for _ in range(64):
        if re.fullmatch(r"scan_in\[\d+\]", net):
            return net, inversions
        if net not in driver:
            return f"undriven net {net}", inversions
        name, pin = driver[net]
        if name == "=":
            net = pin
            continue
        master = masters[name]
        if SCAN_FLOP.match(master) and pin == "QN":
            return name, inversions
        if BUFFER.match(master) or INVERTER.match(master):
            if INVERTER.match(master):
                inversions += 1
            net = pins[name]["A"]
            continue
        return f"{master} {name}/{pin}", inversions
    return f"loop at {net}", inversions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--plusargs", required=True)
    parser.add_argument("--count", type=int, default=12)
    args = parser.parse_args()

    chains = {}
    with open(args.chains) as handle:
        header = handle.readline().split()
        if header[:3] != ["chain", "position", "instance"]:
            sys.exit(f"scan_chains: {args.chains} has no chain table header")
        for line in handle:
            chain, position, instance = line.rstrip("\n").split("\t")[:3]
            chains.setdefault(int(chain), []).append((int(position), instance))

    missing = [chain for chain in range(args.count) if chain not in chains]
    if missing:
        sys.exit(f"scan_chains: no flops listed for chains {missing}")

    masters, pins, driver = read_netlist(args.netlist)
    if not masters:
        sys.exit(f"scan_chains: no cells read from {args.netlist}")

    # PATH CHECK AND POLARITY
    # Every scan flop inverts (SDFH has only QN), and so does every inverter that repair put on the scan path.
    plusargs = []
    breaks = 0
    print(f"{'chain':>5} {'length':>6} {'inverters':>9} {'polarity':>8}")
    for chain in range(args.count):
        members = [name for _, name in sorted(chains[chain])]
        inverters = 0
        expected = f"scan_in[{chain}]"
        for name in members:
            if name not in masters:
                sys.exit(f"scan_chains: chain {chain} lists {name}, which the netlist lacks")
            if not SCAN_FLOP.match(masters[name]) or "SI" not in pins[name]:
                sys.exit(f"scan_chains: chain {chain} lists {name}, a {masters[name]} without SI")
            source, count = trace(pins[name]["SI"], masters, pins, driver)
            inverters += count
            if source != expected:
                print(f"chain {chain}: SI of {name} comes from {source}, the chain file says {expected}")
                breaks += 1
            expected = name
        output = f"scan_out[{chain}]"
        source, count = trace(output, masters, pins, driver)
        inverters += count
        if source != expected:
            print(f"chain {chain}: {output} comes from {source}, the chain file says {expected}")
            breaks += 1
        polarity = (len(members) + inverters) % 2
        print(f"{chain:>5} {len(members):>6} {inverters:>9} {'inverted' if polarity else 'true':>8}")
        plusargs += [f"+chain_length{chain}={len(members)}", f"+chain_invert{chain}={polarity}"]

    with open(args.plusargs, "w") as handle:
        handle.write("\n".join(plusargs) + "\n")
    print(f"scan_chains: {args.count} chains, {breaks} connections that differ from the chain file")


if __name__ == "__main__":
    main()
