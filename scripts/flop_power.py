#!/usr/bin/env python3
"""Flop groups with and without clock gates, and their power on the workload.

flop_power.py NETLIST INSTANCES [--top N]

NETLIST is a layout's flat netlist (final.v); INSTANCES is sign-off's per-instance power on the workload
(power/instances.tsv of a sign-off run). A flop is gated when its clock pin, traced up through clock buffers and
inverters, reaches the output of a clock gate. Flops are grouped by name with every index replaced by '*'. The
report lists the groups by the power of their ungated flops, then the totals. Exits 1 when a flop has no power in
INSTANCES, or the netlist holds no flop.
"""
import argparse
import re
import sys

FLOP = re.compile(r"^sg13g2_s?df")
GATE = re.compile(r"^sg13g2_s?lgcp")
REPEATER = re.compile(r"^sg13g2_(buf|inv)_")
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK"}
INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|[\w$.\[\]]+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def group_name(name):
    name = re.sub(r"\$_.*$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("instances")
    parser.add_argument("--top", type=int, default=25)
    args = parser.parse_args()

    text = open(args.netlist).read()
    cells = {}
    driver = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        name = name.lstrip("\\")
        pins = {pin: net.strip().lstrip("\\") for pin, net in PIN.findall(body)}
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS and net:
                driver[net] = name
    flops = [name for name, (cell, _) in cells.items() if FLOP.match(cell)]
    if not flops:
        print(f"flop power: FAIL, no flop in {args.netlist}")
        return 1

    power = {}
    with open(args.instances) as tsv:
        header = tsv.readline().rstrip("\n").split("\t")
        column = header.index("total_w")
        for line in tsv:
            fields = line.rstrip("\n").split("\t")
            power[fields[0]] = float(fields[column])

    groups = {}
    missing = []
    for name in flops:
        net = cells[name][1].get("CLK", "")
        gated = False
        for _ in range(64):
            source = driver.get(net)
            if source is None:
                break
            cell, pins = cells[source]
            if GATE.match(cell):
                gated = True
                break
            if not REPEATER.match(cell):
                break
            net = pins.get("A", "")
        if name not in power:
            missing.append(name)
            continue
        entry = groups.setdefault(group_name(name), [0, 0, 0.0, 0.0])
        entry[0] += 1
        if gated:
            entry[2] += power[name]
        else:
            entry[1] += 1
            entry[3] += power[name]
    if missing:
        print(f"flop power: FAIL, {len(missing)} flops have no power in {args.instances}, such as {missing[0]}")
        return 1

    print(f"{'group':60s} {'flops':>6s} {'ungated':>7s} {'gated mW':>9s} {'ungated mW':>10s} {'uW/ungated':>10s}")
    ranked = sorted(groups.items(), key=lambda item: -item[1][3])
    for name, (count, ungated, gated_w, ungated_w) in ranked[:args.top]:
        each = ungated_w / ungated * 1e6 if ungated else 0.0
        print(f"{name:60s} {count:6d} {ungated:7d} {gated_w * 1e3:9.3f} {ungated_w * 1e3:10.3f} {each:10.2f}")
    count = sum(g[0] for g in groups.values())
    ungated = sum(g[1] for g in groups.values())
    gated_w = sum(g[2] for g in groups.values())
    ungated_w = sum(g[3] for g in groups.values())
    print(f"total: {count} flops, {count - ungated} gated at {gated_w * 1e3:.3f} mW "
          f"({gated_w / max(count - ungated, 1) * 1e6:.2f} uW each), {ungated} ungated at {ungated_w * 1e3:.3f} mW "
          f"({ungated_w / max(ungated, 1) * 1e6:.2f} uW each)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
