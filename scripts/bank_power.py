#!/usr/bin/env python3
"""Sign-off's power of one register bank and its share of the clock leaves that feed it

The bank is every flip-flop of the final netlist whose instance name matches a pattern. Its figure is the sum of
sign-off's power of those instances, and, as an estimate, the power of each cell that drives one of their clock
nets times the bank's share of that net's loads. Stops with an error on an instance that sign-off's table lacks,
on a clock net without a driver, on a line it cannot read and on a pattern that matches nothing.
"""

import argparse
import re
import sys

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK"}
INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*;\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[\w\[\]]+)\s*\)")


def fail(message):
    raise SystemExit(f"bank_power: {message}")


def plain(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    cells = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement.startswith("sg13g2_"):
            continue
        match = INSTANCE.match(statement + ";")
        if not match:
            fail(f"{path}: cannot read '{statement[:60]}'")
        pins = {pin: plain(net) for pin, net in PIN.findall(match.group(3))}
        cells[plain(match.group(2))] = (match.group(1), pins)
    if not cells:
        fail(f"{path} holds no cell")
    return cells


def read_power(path):
    power = {}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            fail(f"{path} has columns {header}, expected {COLUMNS}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                fail(f"{path} line {number} has {len(fields)} fields")
            try:
                power[plain(fields[0])] = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"{path} line {number}: a power is not a number")
    if not power:
        fail(f"{path} holds no instance")
    return power


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("power", help="sign-off's power/instances.tsv")
    parser.add_argument("--bank", required=True, help="regular expression on the flip-flops' instance names")
    args = parser.parse_args()

    cells = read_netlist(args.netlist)
    power = read_power(args.power)
    bank = re.compile(args.bank)
    flops = [name for name, (master, pins) in cells.items() if bank.search(name) and "CLK" in pins and "D" in pins]
    if not flops:
        fail(f"no flip-flop matches {args.bank}")

    drivers = {}
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name
            else:
                loads[net] = loads.get(net, 0) + 1

    totals = [0.0, 0.0, 0.0, 0.0]
    masters = {}
    bank_loads = {}
    for name in flops:
        if name not in power:
            fail(f"{name} is not in {args.power}")
        totals = [a + b for a, b in zip(totals, power[name])]
        masters[cells[name][0]] = masters.get(cells[name][0], 0) + 1
        net = cells[name][1]["CLK"]
        bank_loads[net] = bank_loads.get(net, 0) + 1

    leaf_w = 0.0
    for net, count in bank_loads.items():
        driver = drivers.get(net)
        if driver is None:
            fail(f"clock net {net} has no driver in {args.netlist}")
        if driver not in power:
            fail(f"{driver} is not in {args.power}")
        leaf_w += power[driver][3] * count / loads[net]

    print(f"bank_power: {len(flops)} flip-flops match {args.bank} ({', '.join(f'{n} {m}' for m, n in sorted(masters.items()))})")
    print(f"bank_power: internal {totals[0] * 1e3:.4f} mW, switching {totals[1] * 1e3:.4f} mW, "
          f"leakage {totals[2] * 1e3:.6f} mW, total {totals[3] * 1e3:.4f} mW")
    print(f"bank_power: {len(bank_loads)} clock leaf nets, the bank's share of their drivers {leaf_w * 1e3:.4f} mW (estimate)")
    print(f"bank_power: flip-flops and clock leaf share {(totals[3] + leaf_w) * 1e3:.4f} mW")


if __name__ == "__main__":
    main()
