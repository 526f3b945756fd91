#!/usr/bin/env python3
"""Functional ECO cones between two synthesized netlists"""

import argparse
import ast
import hashlib
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

AUTO_NAME = re.compile(r"^_\d+_$")
BUFFER = re.compile(r"^sg13g2_buf_\d+$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
RUN = 1024
WIDTH = 3 * RUN
MASK = (1 << WIDTH) - 1


# Each leaf takes WIDTH random values in three runs: even odds, mostly 0 and mostly 1. The biased runs reach
# decodes such as an address whose upper bits are all 0, which even odds almost never give.
def leaf_value(key):
    words = [int.from_bytes(hashlib.shake_256(f"{key} {index}".encode()).digest(RUN // 8), "little")
             for index in range(9)]
    rare = words[1] & words[2] & words[3] & words[4]
    common = words[5] | words[6] | words[7] | words[8]
    return words[0] | (rare << RUN) | (common << (2 * RUN))


# Read each combinational output's function from Liberty, as a Python expression on integers
def read_functions(liberty):
    functions = {}
    cell = pin = None
    with open(liberty) as handle:
        for line in handle:
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                text = match.group(1)
                if re.search(r"IQ|[^A-Za-z0-9_!*+^() ]", text):
                    continue
                text = re.sub(r"\b1\b", "MASK_ALL", text)
                text = text.replace("!", "~").replace("*", "&").replace("+", "|")
                functions[(cell, pin)] = text.replace("MASK_ALL", str(MASK))
    return functions


def fail(message):
    print(f"eco_cones: {message}", file=sys.stderr)
    sys.exit(1)


# Read the pin directions of every macro and cell in the LEF files
def read_directions(lefs):
    directions = {}
    for lef in lefs:
        macro = pin = None
        with open(lef) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def strip_name(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


# Parse a flat structural netlist: ports, and instances with their pin connections
def read_netlist(path):
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    inputs, outputs, instances = set(), set(), {}
    body = text[text.index(");") + 2:]
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement == "endmodule" or statement.startswith("wire "):
            continue
        if statement.startswith("endmodule"):
            continue
        if statement.startswith("assign "):
            fail(f"{path}: assign statements are not handled: {statement[:80]}")
        match = re.match(r"(input|output)\s+(\[(\d+):(\d+)\]\s+)?(.+)$", statement, re.S)
        if match:
            names = [strip_name(name) for name in match.group(5).split(",")]
            target = inputs if match.group(1) == "input" else outputs
            for name in names:
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        target.add(f"{name}[{bit}]")
                else:
                    target.add(name)
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            fail(f"{path}: unparsed statement: {statement[:80]}")
        master, name, pins = match.group(1), strip_name(match.group(2)), match.group(3)
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", pins):
            if net.startswith("{"):
                bits = [strip_name(item) for item in net[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    connections[f"{pin}[{len(bits) - 1 - index}]"] = bit
                continue
            net = strip_name(net)
            if not net:
                continue
            if "'" in net:
                fail(f"{path}: {name}.{pin} is tied to {net}, which is not handled")
            connections[pin] = net
        instances[name] = (master, connections)
    return inputs, outputs, instances


class Netlist:
    def __init__(self, path, directions, functions):
        self.path = path
        self.functions = functions
        self.inputs, self.outputs, self.instances = read_netlist(path)
        self.directions = directions
        self.driver = {}
        for name, (master, connections) in self.instances.items():
            if master not in directions:
                fail(f"{path}: no LEF gives the pins of {master}")
            for pin, net in connections.items():
                direction = directions[master].get(pin)
                if direction is None:
                    fail(f"{path}: {master} has no pin {pin}")
                if direction == "OUTPUT":
                    if net in self.driver:
                        fail(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
        self.hashes = {}

    # A named instance (a register, a macro, a clock gate or a cell that the RTL places) is a leaf of every cone
    def is_leaf(self, name):
        return not AUTO_NAME.match(name)

    def inputs_of(self, name):
        master, connections = self.instances[name]
        return [(pin, connections[pin]) for pin in sorted(connections)
                if self.directions[master][pin] != "OUTPUT"]

    # Value of a net over random leaf values: registers, macros, named cells and ports get values from their names,
    # so both netlists see the same ones
    def net_hash(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.hashes:
                stack.pop()
                continue
            if current in self.inputs:
                self.hashes[current] = leaf_value(f"port {current}")
                stack.pop()
                continue
            if current not in self.driver:
                self.hashes[current] = 0
                stack.pop()
                continue
            name, pin = self.driver[current]
            master = self.instances[name][0]
            if self.is_leaf(name) or (master, pin) not in self.functions:
                if not self.is_leaf(name):
                    fail(f"{self.path}: {master} has no Liberty function for {pin}")
                self.hashes[current] = leaf_value(f"leaf {name} {pin}")
                stack.pop()
                continue
            missing = [input_net for _, input_net in self.inputs_of(name) if input_net not in self.hashes]
            if missing:
                stack.extend(missing)
                continue
            values = {p: self.hashes[n] for p, n in self.inputs_of(name)}
            self.hashes[current] = eval(self.functions[(master, pin)], {}, values) & MASK
            stack.pop()
        return self.hashes[net]

    def register_inputs(self, name):
        return {pin: self.net_hash(net) for pin, net in self.inputs_of(name) if pin != "CLK"}

    # The net that a copy takes for a net: synthesis's buffers and inverter pairs only spread fanout, which the
    # router spreads anew on the real wires
    def source(self, net):
        while net in self.driver:
            name, _ = self.driver[net]
            master = self.instances[name][0]
            if self.is_leaf(name):
                break
            if BUFFER.match(master):
                net = self.inputs_of(name)[0][1]
                continue
            inner = self.inputs_of(name)[0][1] if INVERTER.match(master) else None
            if inner in self.driver and not self.is_leaf(self.driver[inner][0]) \
                    and INVERTER.match(self.instances[self.driver[inner][0]][0]):
                net = self.inputs_of(self.driver[inner][0])[0][1]
                continue
            break
        return net

    # Cells of the cone behind a net, in no particular order
    def cone(self, net, cells):
        stack = [self.source(net)]
        while stack:
            current = stack.pop()
            if current in self.inputs or current not in self.driver:
                continue
            name, _ = self.driver[current]
            if self.is_leaf(name) or name in cells:
                continue
            cells.add(name)
            stack.extend(self.source(input_net) for _, input_net in self.inputs_of(name))
        return cells


# Clauses of a miter between the two netlists: leaves share variables, the logic of each netlist has its own, and
# each compared register input gets a variable that is true where the two differ
class Miter:
    def __init__(self):
        self.count = 0
        self.clauses = []
        self.leaves = {}
        self.true = self.variable()
        self.clauses.append([self.true])

    def variable(self):
        self.count += 1
        return self.count

    def leaf(self, key):
        if key not in self.leaves:
            self.leaves[key] = self.variable()
        return self.leaves[key]

    # Encode a Liberty function, already in Python's operators, on the input variables
    def encode(self, node, values):
        if isinstance(node, ast.Expression):
            return self.encode(node.body, values)
        if isinstance(node, ast.Name):
            return values[node.id]
        if isinstance(node, ast.Constant):
            return self.true if node.value else -self.true
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.Invert):
            return -self.encode(node.operand, values)
        if isinstance(node, ast.BinOp):
            a = self.encode(node.left, values)
            b = self.encode(node.right, values)
            out = self.variable()
            if isinstance(node.op, ast.BitAnd):
                self.clauses += [[-out, a], [-out, b], [out, -a, -b]]
            elif isinstance(node.op, ast.BitOr):
                self.clauses += [[out, -a], [out, -b], [-out, a, b]]
            elif isinstance(node.op, ast.BitXor):
                self.clauses += [[-out, a, b], [-out, -a, -b], [out, -a, b], [out, a, -b]]
            else:
                fail(f"operator {node.op} in a Liberty function")
            return out
        fail(f"unexpected {ast.dump(node)} in a Liberty function")

    def net(self, netlist, net, cache):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in cache:
                stack.pop()
                continue
            if current in netlist.inputs:
                cache[current] = self.leaf(f"port {current}")
                stack.pop()
                continue
            if current not in netlist.driver:
                cache[current] = -self.true
                stack.pop()
                continue
            name, pin = netlist.driver[current]
            master = netlist.instances[name][0]
            if netlist.is_leaf(name):
                cache[current] = self.leaf(f"leaf {name} {pin}")
                stack.pop()
                continue
            missing = [n for _, n in netlist.inputs_of(name) if n not in cache]
            if missing:
                stack.extend(missing)
                continue
            values = {p: cache[n] for p, n in netlist.inputs_of(name)}
            text = netlist.functions[(master, pin)].replace(str(MASK), "1")
            cache[current] = self.encode(ast.parse(text, mode="eval"), values)
            stack.pop()
        return cache[net]

    def differ(self, a, b):
        out = self.variable()
        self.clauses += [[-out, a, b], [-out, -a, -b], [out, -a, b], [out, a, -b]]
        return out


# Ask the solver for inputs under which one of the points differs; none left is a proof
def solve(command, miter, points):
    with tempfile.TemporaryDirectory() as folder:
        cnf = os.path.join(folder, "miter.cnf")
        with open(cnf, "w") as handle:
            handle.write(f"p cnf {miter.count} {len(miter.clauses) + 1}\n")
            for clause in miter.clauses:
                handle.write(" ".join(map(str, clause)) + " 0\n")
            handle.write(" ".join(str(variable) for variable in points.values()) + " 0\n")
        result = subprocess.run(command.split() + [cnf, os.path.join(folder, "miter.lrat")],
                                capture_output=True, text=True)
    if result.returncode == 20 and "s UNSATISFIABLE" in result.stdout:
        return None
    if result.returncode != 10 or "s SATISFIABLE" not in result.stdout:
        fail(f"the solver gave exit {result.returncode}: {result.stdout[-300:]} {result.stderr[-300:]}")
    model = set()
    for line in result.stdout.splitlines():
        if line.startswith("v "):
            model.update(int(word) for word in line.split()[1:] if word != "0")
    return [point for point, variable in points.items() if variable in model]


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description="Changed registers and their fan-in cones")
    parser.add_argument("--old", required=True, help="netlist that the routed database was built from")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of every cell and macro")
    parser.add_argument("--liberty", required=True, help="Liberty file of the cells")
    parser.add_argument("--solver", required=True, help="command of a DIMACS solver that prints its model")
    parser.add_argument("--out", required=True, help="Tcl file of the edits")
    parser.add_argument("--report", required=True, help="text list of the changed registers and the cones")
    args = parser.parse_args()

    directions = read_directions(args.lef)
    functions = read_functions(args.liberty)
    old = Netlist(args.old, directions, functions)
    new = Netlist(args.new, directions, functions)
    print(f"eco_cones: {len(old.instances)} instances in {args.old}, {len(new.instances)} in {args.new}")

    if old.inputs != new.inputs or old.outputs != new.outputs:
        fail("the two netlists have different ports")

    # Compare the named instances: registers by the logic behind each input but the clock
    changed, added, removed, remastered = [], [], [], []
    changed_pins = set()
    for name in sorted(new.instances):
        if not new.is_leaf(name):
            continue
        master = new.instances[name][0]
        if name not in old.instances:
            added.append(name)
            continue
        if re.sub(r"_\d+$", "", old.instances[name][0]) != re.sub(r"_\d+$", "", master):
            remastered.append(name)
        old_inputs, new_inputs = old.register_inputs(name), new.register_inputs(name)
        differing = [pin for pin in new_inputs if old_inputs.get(pin) != new_inputs[pin]]
        if differing:
            changed.append(name)
            changed_pins.update((name, pin) for pin in differing)
    print(f"eco_cones: {len(changed)} registers differ in random runs")

    # Prove the others equal, or find each that differs
    miter = Miter()
    old_cache, new_cache = {}, {}
    points = {}
    for name in sorted(new.instances):
        if not new.is_leaf(name) or name in added or name in changed:
            continue
        old_pins = dict(old.inputs_of(name))
        for pin, net in new.inputs_of(name):
            if pin == "CLK" or pin not in old_pins:
                continue
            points[(name, pin)] = miter.differ(miter.net(old, old_pins[pin], old_cache), miter.net(new, net, new_cache))
    rounds = 0
    while points:
        rounds += 1
        found = solve(args.solver, miter, points)
        if found is None:
            break
        if not found:
            fail("the solver's model shows no point that differs")
        for point in found:
            del points[point]
            changed_pins.add(point)
            if point[0] not in changed:
                changed.append(point[0])
    print(f"eco_cones: {len(changed)} registers differ after {rounds} solver calls; the rest are proved equal")
    changed.sort()
    for name in sorted(old.instances):
        if old.is_leaf(name) and name not in new.instances:
            removed.append(name)
    if removed or remastered:
        fail(f"named instances removed {removed[:5]} or of another kind {remastered[:5]}: not an ECO that this script makes")
    for name in added:
        if new.directions[new.instances[name][0]].get("CLK") is None:
            fail(f"{name} is new but is no register")

    # Collect the cones of every input of the new registers and of the changed inputs of the others
    roots = []
    for name in added:
        roots += [(name, pin, net) for pin, net in new.inputs_of(name) if pin != "CLK"]
    for name in changed:
        roots += [(name, pin, net) for pin, net in new.inputs_of(name) if (name, pin) in changed_pins]
    cells = set()
    for _, _, net in roots:
        new.cone(net, cells)

    # Name each net of the copy: a leaf's output stays the database's, the rest are new
    def reference(net):
        net = new.source(net)
        if net in new.inputs:
            return f"port {tcl_word(net)}"
        if net not in new.driver:
            fail(f"net {net} has no driver in {args.new}")
        name, pin = new.driver[net]
        if name in cells or name in added:
            return f"new {tcl_word('eco_' + net)}"
        return f"pin {tcl_word(name)} {pin}"

    with open(args.out, "w") as handle:
        handle.write(f"# ECO edits from {args.old} to {args.new}, generated by scripts/eco_cones.py\n")
        handle.write("set eco_registers {\n")
        for name in added:
            master, connections = new.instances[name]
            pins = " ".join(f"{pin} {{{reference(net)}}}" for pin, net in sorted(connections.items())
                            if pin != "CLK" and directions[master][pin] != "OUTPUT")
            outputs = " ".join(f"{pin} {{new {tcl_word('eco_' + net)}}}" for pin, net in sorted(connections.items())
                               if directions[master][pin] == "OUTPUT")
            handle.write(f"    {{{tcl_word(name)} {master} {{{pins}}} {{{outputs}}}}}\n")
        handle.write("}\nset eco_cells {\n")
        for name in sorted(cells):
            master, connections = new.instances[name]
            pins = " ".join(f"{pin} {{{reference(net)}}}" for pin, net in sorted(connections.items()))
            handle.write(f"    {{{tcl_word('eco_' + name)} {master} {{{pins}}}}}\n")
        handle.write("}\nset eco_rewired {\n")
        for name, pin, net in roots:
            if name in changed:
                handle.write(f"    {{{tcl_word(name)} {pin} {{{reference(net)}}}}}\n")
        handle.write("}\n")

    with open(args.report, "w") as handle:
        handle.write(f"# Changed registers and copied cones, generated by scripts/eco_cones.py\n")
        for name in added:
            handle.write(f"new_register {name} {new.instances[name][0]}\n")
        for name in changed:
            handle.write(f"changed_register {name}\n")
        for name in sorted(cells):
            handle.write(f"cone_cell eco_{name} {new.instances[name][0]}\n")
    print(f"eco_cones: {len(added)} new registers, {len(changed)} changed registers, {len(cells)} cells in their cones")


if __name__ == "__main__":
    main()
