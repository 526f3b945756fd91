#!/usr/bin/env python3
"""Asynchronously reset flip-flops that reach SRAM inputs"""

import argparse
import re
import sys

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}
CLEAR_PINS = ("RESET_B", "SET_B")
FLOP = re.compile(r"sg13g2_s?df")
SRAM = re.compile(r"RM_IHPSG13_")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)


def bits(expression):
    """Split a connection into single-bit net names."""
    expression = expression.strip()
    if expression.startswith("{"):
        return [bit for part in expression[1:-1].split(",") for bit in bits(part)]
    return [expression] if expression else []


def parse(path):
    text = open(path).read()
    modules = re.findall(r"^module\s", text, re.M)
    if len(modules) != 1:
        sys.exit(f"reset_query: {path} holds {len(modules)} modules, a flat netlist is needed")
    body = text[text.index(");") + 2:]
    cells = []
    for cell, name, pins in INSTANCE.findall(body):
        if cell in ("input", "output", "wire", "inout", "assign", "endmodule"):
            continue
        connections = {pin: bits(net) for pin, net in CONNECTION.findall(pins)}
        cells.append((cell, name.strip(), connections))
    if not cells:
        sys.exit(f"reset_query: no cell instances read from {path}")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    arguments = parser.parse_args()
    cells = parse(arguments.netlist)
    print(f"reset_query: {len(cells)} cells read from {arguments.netlist}")

    # Find the nets tied high
    high = {"1'b1", "1'h1"}
    for cell, _, connections in cells:
        if cell.startswith("sg13g2_tiehi"):
            high.update(connections.get("L_HI", []))

    # Map each net to the cells that read it
    readers = {}
    for index, (cell, _, connections) in enumerate(cells):
        for pin, nets in connections.items():
            if pin not in OUTPUT_PINS:
                for net in nets:
                    readers.setdefault(net, []).append((index, pin))

    # List flip-flops whose clear or preset can move
    cleared = []
    for index, (cell, name, connections) in enumerate(cells):
        if FLOP.match(cell):
            moving = [pin for pin in CLEAR_PINS if any(net not in high for net in connections.get(pin, []))]
            if moving:
                cleared.append(index)
    flops = sum(1 for cell, _, _ in cells if FLOP.match(cell))
    print(f"reset_query: {flops} flip-flops, {len(cleared)} with an asynchronous clear or preset")

    # Follow each one through logic to the first SRAM pin
    found = []
    for start in cleared:
        seen = set()
        frontier = [net for pin in ("Q", "Q_N") for net in cells[start][2].get(pin, [])]
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for index, pin in readers.get(net, []):
                cell, name, connections = cells[index]
                if SRAM.match(cell):
                    found.append((cells[start][1], f"{name}/{pin}"))
                elif not FLOP.match(cell):
                    frontier += [bit for out in OUTPUT_PINS for bit in connections.get(out, [])]
    for flop, pin in sorted(set(found)):
        print(f"reset_query: {flop} reaches {pin}")
    print(f"reset_query: async_reset_to_sram {len(set(found))}")
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main())
