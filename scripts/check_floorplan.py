#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import fnmatch
import re
import sys

DEF_ORIENTATIONS = {"N": "R0", "W": "R90", "S": "R180", "E": "R270",
                    "FN": "MY", "FW": "MXR90", "FS": "MX", "FE": "MYR90"}


class ParseError(Exception):
    pass


def tcl_words(text):
    """Split a Tcl list into words, keeping braced groups whole."""
    words = []
    depth = 0
    word = ""
    for char in text:
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth < 0:
                raise ParseError(f"unbalanced braces in '{text}'")
            if depth:
                word += char
            else:
                words.append(word)
                word = ""
        elif char.isspace() and not depth:
            if word:
                words.append(word)
                word = ""
        else:
            word += char
    if depth:
        raise ParseError(f"unbalanced braces in '{text}'")
    if word:
        words.append(word)
    return words


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^set\s+(\w+)\s+(.*?)\s*$", line)
            if match:
                value = match.group(2)
                value = re.sub(r"\s;#.*$", "", value)
                words = tcl_words(value)
                if len(words) == 1:
                    words = tcl_words(words[0]) if value.startswith("{") else words[0]
                settings[match.group(1)] = words
    return settings


def read_lefs(paths):
    """Cell sizes and classes, and routing layers in order."""
    cells = {}
    sites = {}
    layers = []
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1", text, re.M | re.S):
            if re.search(r"TYPE\s+ROUTING", match.group(2)):
                layers.append(match.group(1))
        for match in re.finditer(r"^SITE\s+(\S+)\s*\n(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sites[match.group(1)] = float(size.group(2))
        for match in re.finditer(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)(?:\s+(\w+))?", body)
            if not size or not kind:
                raise ParseError(f"{path}: macro {match.group(1)} has no SIZE or CLASS")
            cells[match.group(1)] = {"width": float(size.group(1)), "height": float(size.group(2)),
                                     "class": kind.group(1), "subclass": kind.group(2) or ""}
    if not layers or not cells or not sites:
        raise ParseError("no routing layers, sites or cells found in the LEF files")
    return cells, sites, layers


def def_section(text, name):
    match = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END\s+{name}", text, re.M | re.S)
    if not match:
        return 0, ""
    return int(match.group(1)), match.group(2)


def read_def(path, sites):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise ParseError(f"{path}: no UNITS or rectangular DIEAREA")
    scale = float(units.group(1))
    design = {"die": [int(value) / scale for value in die.groups()]}

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)\s+\d+", text, re.M):
        if match.group(1) not in sites:
            raise ParseError(f"{path}: row of site {match.group(1)}, which no LEF describes")
        x, y, count, step = (int(value) for value in match.groups()[1:])
        rows.append((x / scale, y / scale, (x + count * step) / scale, y / scale + sites[match.group(1)]))
    if not rows:
        raise ParseError(f"{path}: no ROW statements")
    design["rows"] = rows

    count, body = def_section(text, "COMPONENTS")
    components = {}
    for statement in body.split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", match.group(3))
        components[match.group(1).replace("\\", "")] = {
            "master": match.group(2),
            "location": (int(placed.group(2)) / scale, int(placed.group(3)) / scale) if placed else None,
            "orientation": placed.group(4) if placed else None}
    if len(components) != count:
        raise ParseError(f"{path}: COMPONENTS says {count}, found {len(components)}")
    design["components"] = components

    count, body = def_section(text, "PINS")
    pins = {}
    for statement in body.split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", match.group(3))
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(3))
        special = re.search(r"\+\s+USE\s+(POWER|GROUND)", match.group(3))
        pins[match.group(1).replace("\\", "")] = {
            "net": match.group(2).replace("\\", ""),
            "layer": layer.group(1) if layer else None,
            "location": (int(placed.group(2)) / scale, int(placed.group(3)) / scale) if placed else None,
            "supply": bool(special)}
    if len(pins) != count:
        raise ParseError(f"{path}: PINS says {count}, found {len(pins)}")
    design["pins"] = pins

    nets = {}
    wire_layers = set()
    count, body = def_section(text, "NETS")
    for statement in body.split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2).split("+")[0])
        nets[name] = [(instance.replace("\\", ""), pin) for instance, pin in connections]
        wire_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", match.group(2)))
    if len(nets) != count:
        raise ParseError(f"{path}: NETS says {count}, found {len(nets)}")
    design["nets"] = nets
    count, body = def_section(text, "SPECIALNETS")
    supply_layers = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD)\s+(\S+)\s+\d+", body))
    design["wire_layers"] = wire_layers
    design["supply_layers"] = supply_layers
    return design


def edge_of(location, die):
    x, y = location
    distances = {"west": abs(x - die[0]), "south": abs(y - die[1]), "east": abs(die[2] - x), "north": abs(die[3] - y)}
    edge = min(distances, key=distances.get)
    return edge if distances[edge] <= 2.0 else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--stage", choices=["placed", "routed"], default="placed")
    parser.add_argument("lefs", nargs="+")
    args = parser.parse_args()

    print(f"check_floorplan: reading {args.def_file}")
    settings = read_settings(args.settings)
    cells, sites, layers = read_lefs(args.lefs)
    design = read_def(args.def_file, sites)
    faults = []

    # Every instance placed
    unplaced = [name for name, component in design["components"].items() if component["location"] is None]
    if unplaced:
        faults.append(f"{len(unplaced)} instances are not placed, such as {unplaced[0]}")

    # Utilization of the core by cells and macros, fill, decap and taps aside
    core = (min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
            max(row[2] for row in design["rows"]), max(row[3] for row in design["rows"]))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = 0.0
    for name, component in design["components"].items():
        cell = cells.get(component["master"])
        if cell is None:
            raise ParseError(f"{name} is a {component['master']}, which no LEF describes")
        if cell["subclass"] in ("SPACER", "WELLTAP") or re.match(r"sg13g2_(fill|decap)", component["master"]):
            continue
        cell_area += cell["width"] * cell["height"]
    utilization = cell_area / core_area
    band = [float(value) for value in settings[f"{args.stage}_utilization"]]
    print(f"utilization_pct {100 * utilization:.1f}")
    print(f"core_um {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f}")
    if not band[0] <= utilization <= band[1]:
        faults.append(f"utilization {100 * utilization:.1f}% lies outside {100 * band[0]:.0f} to {100 * band[1]:.0f}%")

    # Pins on their sides
    sides = dict(zip(settings["pin_sides"][0::2], (tcl_words(patterns) for patterns in settings["pin_sides"][1::2])))
    wrong = 0
    for name, pin in design["pins"].items():
        if pin["supply"]:
            continue
        wanted = [side for side, patterns in sides.items() if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        if not wanted:
            faults.append(f"pin {name} has no side in the settings")
            continue
        if pin["location"] is None:
            faults.append(f"pin {name} is not placed")
            continue
        edge = edge_of(pin["location"], design["die"])
        if edge != wanted[0]:
            wrong += 1
            if wrong <= 5:
                faults.append(f"pin {name} lies on the {edge or 'inside'} edge, not {wanted[0]}")
    print(f"pins_on_wrong_side {wrong}")

    # Layers
    top = layers.index(settings["top_layer"])
    used = {layer for layer in design["wire_layers"] | design["supply_layers"]
            | {pin["layer"] for pin in design["pins"].values() if pin["layer"]}}
    unknown = [layer for layer in used if layer not in layers]
    above = sorted(layer for layer in used if layer in layers and layers.index(layer) > top)
    if unknown:
        raise ParseError(f"layers that the LEF lacks: {unknown}")
    if above:
        faults.append(f"wires or pins above {settings['top_layer']}: {', '.join(above)}")
    print(f"layers_used {' '.join(sorted(used, key=layers.index))}")

    # Scan: no plain flip-flop, and chains from each scan_in to its scan_out
    twins = dict(zip(settings["scan_twins"][0::2], settings["scan_twins"][1::2]))
    scan_masters = set(twins.values())
    plain = [name for name, component in design["components"].items() if component["master"] in twins]
    scan = {name for name, component in design["components"].items() if component["master"] in scan_masters}
    print(f"scan_flops {len(scan)}")
    print(f"plain_flops {len(plain)}")
    if plain:
        faults.append(f"{len(plain)} flip-flops have no scan, such as {plain[0]}")
    chains = int(settings.get("scan_chains", 0))
    if chains and scan:
        driven = {}
        for net, connections in design["nets"].items():
            for instance, pin in connections:
                driven[(instance, pin)] = net
        buffers = {name for name, component in design["components"].items()
                   if re.match(r"sg13g2_buf_", component["master"])}

        # Find the scan inputs that a net reaches, also behind repair buffers
        def readers(net):
            found = []
            pending = [net]
            while pending:
                for instance, pin in design["nets"].get(pending.pop(), []):
                    if pin == "SCD" and instance in scan:
                        found.append(instance)
                    elif pin == "A" and instance in buffers and (instance, "X") in driven:
                        pending.append(driven[(instance, "X")])
            return found

        port_nets = {name: pin["net"] for name, pin in design["pins"].items()}

        # Follow repair buffers from the last flip-flop to the port
        def ends_at(net, port_net):
            pending = [net]
            while pending:
                current = pending.pop()
                if current == port_net:
                    return True
                pending += [driven[(instance, "X")] for instance, pin in design["nets"].get(current, [])
                            if pin == "A" and instance in buffers and (instance, "X") in driven]
            return False

        seen = set()
        lengths = []
        for chain in range(chains):
            net = port_nets.get(f"scan_in[{chain}]")
            length = 0
            if net is None or f"scan_out[{chain}]" not in port_nets:
                faults.append(f"scan chain {chain} has no scan_in or scan_out port")
                lengths.append(0)
                continue
            while net is not None:
                following = readers(net)
                if len(following) != 1:
                    break
                instance = following[0]
                if instance in seen:
                    faults.append(f"scan chain {chain} loops at {instance}")
                    break
                seen.add(instance)
                length += 1
                net = driven.get((instance, "Q"))
            if not ends_at(net, port_nets.get(f"scan_out[{chain}]")):
                faults.append(f"scan chain {chain} does not end at scan_out[{chain}]")
            lengths.append(length)
        print(f"scan_chain_lengths {' '.join(str(length) for length in lengths)}")
        if len(seen) != len(scan):
            faults.append(f"{len(scan) - len(seen)} scan flip-flops lie on no chain")

    # Macro orientation: each pair faces its channel, R90 to the west and R270 to the east
    macros = sorted((component["location"][0], name, DEF_ORIENTATIONS.get(component["orientation"], component["orientation"]))
                    for name, component in design["components"].items()
                    if cells[component["master"]]["class"] == "BLOCK" and component["location"])
    if len(macros) % 2:
        faults.append(f"{len(macros)} macros cannot stand in facing pairs")
    for index in range(0, len(macros) - 1, 2):
        for (x, name, orientation), wanted in zip(macros[index:index + 2], ("R90", "R270")):
            if orientation != wanted:
                faults.append(f"macro {name} is {orientation}, not {wanted}")
    print(f"macros {len(macros)}")

    for fault in faults:
        print(f"FAULT {fault}")
    print("FLOORPLAN " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ParseError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"FAULT cannot check: {error!r}")
        print("FLOORPLAN FAIL")
        sys.exit(2)
