#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import collections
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
            source = re.match(r"^source\s+(\S+\.tcl)\s*$", line)
            if source:
                settings.update(read_settings(source.group(1)))
                continue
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
    """Cell sizes, classes and pins, sites, routing layers in order and the manufacturing grid."""
    cells = {}
    sites = {}
    layers = []
    grid = None
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        found = re.search(r"^\s*MANUFACTURINGGRID\s+([\d.]+)", text, re.M)
        if found:
            grid = float(found.group(1))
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
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                rects = [[float(value) for value in rect.split()]
                         for rect in re.findall(r"RECT\s+([-\d.\s]+?)\s*;", pin.group(2))]
                pins[pin.group(1)] = {"direction": direction.group(1) if direction else "INOUT",
                                      "use": use.group(1) if use else "SIGNAL", "rects": rects}
            cells[match.group(1)] = {"width": float(size.group(1)), "height": float(size.group(2)),
                                     "class": kind.group(1), "subclass": kind.group(2) or "", "pins": pins}
    if not layers or not cells or not sites:
        raise ParseError("no routing layers, sites or cells found in the LEF files")
    return cells, sites, layers, grid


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
        design["row_site"] = match.group(1)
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

    blockages = []
    count, body = def_section(text, "BLOCKAGES")
    for statement in body.split(";"):
        match = re.match(r"\s*-\s+PLACEMENT(.*?)RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                         statement, re.S)
        if match:
            soft = bool(re.search(r"\+\s+(SOFT|PARTIAL)", match.group(1)))
            blockages.append((soft, *(int(value) / scale for value in match.groups()[1:])))
    design["blockages"] = blockages
    return design


def edge_of(location, die):
    x, y = location
    distances = {"west": abs(x - die[0]), "south": abs(y - die[1]), "east": abs(die[2] - x), "north": abs(die[3] - y)}
    edge = min(distances, key=distances.get)
    return edge if distances[edge] <= 2.0 else None


def overlap(box, other):
    """Area that two boxes (x0, y0, x1, y1) share."""
    width = min(box[2], other[2]) - max(box[0], other[0])
    height = min(box[3], other[3]) - max(box[1], other[1])
    return width * height if width > 0 and height > 0 else 0.0


def placed_box(component, cell):
    """Outline of a placed component."""
    x, y = component["location"]
    turned = DEF_ORIENTATIONS.get(component["orientation"], component["orientation"]) in ("R90", "R270", "MXR90", "MYR90")
    width, height = (cell["height"], cell["width"]) if turned else (cell["width"], cell["height"])
    return (x, y, x + width, y + height)


def place_point(point, component, cell):
    """Where a point of a master lands once the component is placed, by the DEF rules."""
    x, y = point
    orientation = DEF_ORIENTATIONS.get(component["orientation"], component["orientation"])
    moved = {"R0": (x, y), "R90": (-y, x), "R180": (-x, -y), "R270": (y, -x),
             "MY": (-x, y), "MX": (x, -y), "MXR90": (y, x), "MYR90": (-y, -x)}[orientation]
    corners = [{"R0": (a, b), "R90": (-b, a), "R180": (-a, -b), "R270": (b, -a),
                "MY": (-a, b), "MX": (a, -b), "MXR90": (b, a), "MYR90": (-b, -a)}[orientation]
               for a, b in ((0, 0), (cell["width"], cell["height"]))]
    low_x = min(corner[0] for corner in corners)
    low_y = min(corner[1] for corner in corners)
    return (component["location"][0] + moved[0] - low_x, component["location"][1] + moved[1] - low_y)


def settings_list(value):
    return [value] if isinstance(value, str) else list(value)


def spare_use(design, cells, settings):
    """Spares of each group, used or unused, and the faults of their ties.

    A spare is used when its output drives a net with a load. An unused spare keeps every signal input on a tie
    net of its own group, tied high for the pins that the settings name and low for the others. A used spare's
    inputs are free, but its output must not drive a tie net."""
    prefix = settings["spare_prefix"]
    tie_masters = {settings.get("spare_tie_low"): "low", settings.get("spare_tie_high"): "high"}
    tie_masters.pop(None, None)
    high_pins = set(settings_list(settings.get("spare_high_pins", [])))
    components = design["components"]

    def group_of(name):
        match = re.match(rf"{re.escape(prefix)}(\d+)_", name)
        return int(match.group(1)) if match else None

    # Find the tie nets by their driver
    tie_nets = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            component = components.get(instance)
            if component and instance.startswith(prefix) and component["master"] in tie_masters \
                    and cells[component["master"]]["pins"].get(pin, {}).get("direction") == "OUTPUT":
                tie_nets[net] = (group_of(instance), tie_masters[component["master"]])
    connected = collections.defaultdict(list)
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance.startswith(prefix):
                connected[instance].append((pin, net))

    groups = {}
    faults = []
    untied = []
    for name in sorted(components):
        component = components[name]
        if not name.startswith(prefix) or component["master"] in tie_masters:
            continue
        group = group_of(name)
        entry = groups.setdefault(group, {"used": [], "unused": []})
        pins = cells[component["master"]]["pins"]
        nets = dict(connected[name])
        driven = [nets[pin] for pin, shape in pins.items() if shape["direction"] == "OUTPUT" and pin in nets
                  and len(design["nets"][nets[pin]]) > 1]
        if driven:
            entry["used"].append(name)
            faults += [f"used spare {name} drives the tie net {net}" for net in driven if net in tie_nets]
            continue
        entry["unused"].append(name)
        for pin, shape in pins.items():
            if shape["direction"] != "INPUT" or shape["use"] not in ("SIGNAL", "CLOCK"):
                continue
            wanted = (group, "high" if pin in high_pins else "low")
            if tie_nets.get(nets.get(pin)) != wanted:
                untied.append(f"{name}/{pin}")
    if untied:
        faults.append(f"{len(untied)} inputs of unused spares are not on a tie net of their group, such as {untied[0]}")
    return groups, faults


def channel_of(srams, pair, box):
    """The channel of a pair of the column arrangement, from the top of its lower SRAM to the foot of its upper one"""
    members = [entry[0] for entry in srams if re.search(rf"g_channel\[{pair}\]", entry[1])]
    if len(members) != 2:
        return None
    lower, upper = sorted(members, key=lambda member: member[1])
    return lower[3], upper[1]


def check_sram_columns(srams, master, pin_centre, settings, faults):
    """Two columns of rows of facing pairs: SRAM 2p mirrored (MX) below with its pins north, SRAM 2p+1 unturned (R0)
    above with its pins south, pair 2n in the west column and pair 2n+1 in the east one, both in row n"""
    rows = int(settings["rows_of_pairs"])
    pairs = {}
    for box, name, component in srams:
        found = re.search(r"g_channel\[(\d+)\]\.u_channel\.u_ram_(west|east)", name)
        if not found:
            faults.append(f"SRAM {name} has no pair and side in its name")
            continue
        pairs.setdefault(int(found.group(1)), {})[found.group(2)] = (box, name, component)
    print(f"srams {len(srams)} in {len(pairs)} pairs")
    if len(srams) != 4 * rows or sorted(pairs) != list(range(2 * rows)) or any(len(sides) != 2 for sides in pairs.values()):
        faults.append(f"{len(srams)} SRAMs do not stand in {2 * rows} pairs")
        return
    widths = []
    for pair, sides in sorted(pairs.items()):
        for side, wanted, edge in (("west", "MX", "north"), ("east", "R0", "south")):
            box, name, component = sides[side]
            orientation = DEF_ORIENTATIONS.get(component["orientation"], component["orientation"])
            _, y = place_point(pin_centre, component, master)
            facing = "north" if abs(y - box[3]) < 1.0 else "south" if abs(y - box[1]) < 1.0 else "neither edge"
            if orientation != wanted or facing != edge:
                faults.append(f"SRAM {name} is {orientation} with its pins {facing}, not {wanted} with its pins {edge}")
        lower, upper = sides["west"][0], sides["east"][0]
        if abs(lower[0] - upper[0]) > 0.001 or upper[1] <= lower[3]:
            faults.append(f"pair {pair} does not stand with SRAM {2 * pair + 1} straight above SRAM {2 * pair}")
        widths.append(upper[1] - lower[3])
    print(f"sram_channels_um {' '.join(f'{width:.2f}' for width in widths)}")
    if any(abs(width - float(settings["sram_channel"])) > 0.01 for width in widths):
        faults.append(f"SRAM channels are not {settings['sram_channel']} um wide")
    west = {round(pairs[pair]["west"][0][0], 3) for pair in range(0, 2 * rows, 2)}
    east = {round(pairs[pair]["west"][0][0], 3) for pair in range(1, 2 * rows, 2)}
    if len(west) != 1 or len(east) != 1 or min(east) <= min(west):
        faults.append("pairs 2n and 2n+1 do not stand in a west and an east column")
        return
    spine = min(east) - max(box[2] for box, _, _ in srams if round(box[0], 3) in west)
    print(f"spine_um {spine:.2f}")
    if not float(settings["spine"]) - 0.01 <= spine <= float(settings["spine"]) + float(settings["track_pitch_x"]):
        faults.append(f"the spine is {spine:.2f} um, planned {float(settings['spine']):.2f} um")
    for row in range(rows):
        feet = {round(pairs[pair]["west"][0][1], 3) for pair in (2 * row, 2 * row + 1)}
        if len(feet) != 1:
            faults.append(f"the pairs of row {row} do not stand side by side")
    feet = [pairs[2 * row]["west"][0][1] for row in range(rows)]
    if any(upper <= lower for lower, upper in zip(feet, feet[1:])):
        faults.append("the rows of pairs do not stand in order from the south")


def check_tile_row(srams, master, pin_centre, macros, cells, design, die, sites, settings, faults):
    """Tiles in one row above the south strip and the SRAMs above them in two columns of facing pairs: tile n's
    pair holds SRAM 2n mirrored (MX) below with its pins north and SRAM 2n+1 unturned (R0) above with its pins
    south, in the column and at the level that pair_of_tile gives"""
    channels = {}
    for box, name, component in srams:
        found = re.search(r"g_channel\[(\d+)\]\.u_channel\.u_ram\.", name)
        if not found:
            faults.append(f"SRAM {name} has no channel in its name")
            continue
        channels[int(found.group(1))] = (box, name, component)
    places = [tcl_words(entry) for entry in settings["pair_of_tile"]]
    print(f"srams {len(srams)} in {len(channels) // 2} pairs")
    if sorted(channels) != list(range(2 * len(places))):
        faults.append(f"{len(srams)} SRAMs do not make {len(places)} pairs")
        return

    # Each pair: SRAM 2n+1 straight above SRAM 2n across a channel, both pin edges facing it
    pairs = []
    for number in range(len(places)):
        for channel, wanted, edge in ((2 * number, "MX", "north"), (2 * number + 1, "R0", "south")):
            box, name, component = channels[channel]
            orientation = DEF_ORIENTATIONS.get(component["orientation"], component["orientation"])
            _, y = place_point(pin_centre, component, master)
            facing = "north" if abs(y - box[3]) < 1.0 else "south" if abs(y - box[1]) < 1.0 else "neither edge"
            if orientation != wanted or facing != edge:
                faults.append(f"SRAM {name} is {orientation} with its pins {facing}, not {wanted} with its pins {edge}")
        lower, upper = channels[2 * number][0], channels[2 * number + 1][0]
        if abs(lower[0] - upper[0]) > 0.001 or upper[1] <= lower[3]:
            faults.append(f"tile {number}'s pair does not stand with SRAM {2 * number + 1} straight above SRAM {2 * number}")
        pairs.append((lower, upper))
    widths = [upper[1] - lower[3] for lower, upper in pairs]
    print(f"sram_channels_um {' '.join(f'{width:.2f}' for width in widths)}")
    if any(abs(width - float(settings["sram_channel"])) > 0.01 for width in widths):
        faults.append(f"SRAM channels are not {settings['sram_channel']} um wide")

    # Pairs in their columns and at their levels
    column_x = {}
    level_y = {}
    for (lower, _), (column, level) in zip(pairs, places):
        column_x.setdefault(column, set()).add(round(lower[0], 3))
        level_y.setdefault(level, set()).add(round(lower[1], 3))
    if sorted(column_x) != ["east", "west"] or sorted(level_y) != ["lower", "upper"] or \
            any(len(values) != 1 for values in list(column_x.values()) + list(level_y.values())):
        faults.append("the pairs do not stand in two columns of two levels as pair_of_tile gives")
        return
    west_x, east_x = min(column_x["west"]), min(column_x["east"])
    lower_y, upper_y = min(level_y["lower"]), min(level_y["upper"])
    if east_x <= west_x or upper_y <= lower_y:
        faults.append("the east column does not stand east of the west one, or the upper level above the lower one")
        return
    block = (min(box[0] for box, _, _ in srams), min(box[1] for box, _, _ in srams),
             max(box[2] for box, _, _ in srams), max(box[3] for box, _, _ in srams))
    spine = east_x - max(box[2] for box, _, _ in srams if round(box[0], 3) == west_x)
    print(f"spine_um {spine:.2f}")
    if not float(settings["spine"]) - 0.01 <= spine <= float(settings["spine"]) + float(settings["track_pitch_x"]):
        faults.append(f"the spine is {spine:.2f} um, planned {float(settings['spine']):.2f} um")

    # Tiles: R0, one row under the SRAM block, tile 0 at the west end, channels no wider than planned
    tile_master = settings["tile_master"]
    tiles = []
    for name, component in macros.items():
        if component["master"] == tile_master:
            number = re.search(r"(\d+)$", name)
            tiles.append((int(number.group(1)) if number else -1, placed_box(component, cells[tile_master]), name, component))
    tiles.sort()
    print(f"tiles {len(tiles)}")
    if [number for number, _, _, _ in tiles] != list(range(len(places))):
        faults.append(f"{len(tiles)} tiles do not match the {len(places)} pairs")
        return
    for number, box, name, component in tiles:
        if DEF_ORIENTATIONS.get(component["orientation"]) != "R0":
            faults.append(f"tile {name} is not R0")
        if box[3] > block[1]:
            faults.append(f"tile {name} does not stand below the SRAM block")
    if any(abs(box[1] - tiles[0][1][1]) > 0.001 for _, box, _, _ in tiles):
        faults.append("the tiles do not stand in one row")
    if any(east[1][0] <= west[1][0] for west, east in zip(tiles, tiles[1:])):
        faults.append("the tiles do not stand in order from the west")
    gaps = [east[1][0] - west[1][2] for west, east in zip(tiles, tiles[1:])]
    print(f"tile_channels_um {' '.join(f'{gap:.2f}' for gap in gaps)}")
    if any(gap > float(settings["tile_channel_max"]) + 0.005 for gap in gaps):
        faults.append(f"channels between tiles are wider than {settings['tile_channel_max']} um")

    # Each tile under the column of its pair
    for (number, box, name, _), (column, _) in zip(tiles, places):
        middle = (box[0] + box[2]) / 2
        columns = {"west": (block[0], west_x + (block[2] - block[0] - spine) / 2),
                   "east": (east_x, block[2])}
        if not columns[column][0] <= middle <= columns[column][1]:
            faults.append(f"tile {name} does not stand under the {column} column of its pair")

    # Channels beside the block, the channel over the tiles and the strips
    core = (min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
            max(row[2] for row in design["rows"]), max(row[3] for row in design["rows"]))
    row_height = sites[design["row_site"]]
    tile_top = max(box[3] for _, box, _, _ in tiles)
    sizes = {"west_channel": block[0] - core[0], "east_channel": core[2] - block[2],
             "over_tile_channel": block[1] - tile_top, "north_strip": core[3] - block[3],
             "south_strip": tiles[0][1][1] - core[1]}
    wanted = {"west_channel": float(settings["west_channel"]), "east_channel": float(settings["east_channel"]),
              "over_tile_channel": float(settings["over_tile_channel"]), "north_strip": float(settings["north_strip"]),
              "south_strip": int(settings["south_strip_rows"]) * row_height}
    # Widths round up to the tracks, and heights to whole rows or the manufacturing grid
    for key, value in sizes.items():
        print(f"{key}_um {value:.2f}")
        if value < wanted[key] - 0.01 or value > wanted[key] + row_height:
            faults.append(f"{key.replace('_', ' ')} is {value:.2f} um, planned {wanted[key]:.2f} um")
    west = [pin["location"][1] for name, pin in design["pins"].items()
            if not pin["supply"] and pin["location"] and edge_of(pin["location"], die) == "west"]
    strip_top = tiles[0][1][1] - float(settings["macro_halo_y"])
    if west:
        print(f"west_pins_um {min(west):.2f} to {max(west):.2f}")
        if max(west) > strip_top:
            faults.append(f"west pins reach {max(west):.2f} um, above the south strip at {strip_top:.2f} um")


def parse_listing(text):
    """One listed miss, utilization:STAGE:BOUND:FIGURE, as (stage, bound, figure) in the printed forms"""
    match = re.fullmatch(r"utilization:(placed|routed):(\d+):(\d+\.\d)", text)
    if not match:
        raise ParseError(f"listed miss {text!r} is not utilization:STAGE:BOUND:FIGURE, such as utilization:routed:61:56.5")
    return match.groups()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--stage", choices=["placed", "routed"], default="placed")
    parser.add_argument("--spare-use", action="store_true",
                        help="count the spares of each group as used or unused, for a release that connects some")
    parser.add_argument("--listed-miss", action="append", default=[], metavar="utilization:STAGE:BOUND:FIGURE",
                        help="the utilization at STAGE lies beyond its bound BOUND (%%) at the recorded FIGURE (%%, "
                        "as printed): that one miss is reported as listed and does not fail the check; any other "
                        "utilization fault fails, and so does a listed miss that does not occur")
    parser.add_argument("lefs", nargs="+")
    args = parser.parse_args()
    listings = [parse_listing(text) for text in args.listed_miss]
    for listing in listings:
        if listing[0] != args.stage:
            raise ParseError(f"listed miss {listing} names the {listing[0]} stage, and this check is of the "
                             f"{args.stage} stage")

    print(f"check_floorplan: reading {args.def_file}")
    settings = read_settings(args.settings)
    if "spare_settings" in settings:
        settings.update(read_settings(settings["spare_settings"]))
    cells, sites, layers, grid = read_lefs(args.lefs)
    design = read_def(args.def_file, sites)
    components = design["components"]
    faults = []
    for name, component in components.items():
        if component["master"] not in cells:
            raise ParseError(f"{name} is a {component['master']}, which no LEF describes")

    # Every instance placed
    unplaced = [name for name, component in components.items() if component["location"] is None]
    if unplaced:
        faults.append(f"{len(unplaced)} instances are not placed, such as {unplaced[0]}")
    placed = {name: component for name, component in components.items() if component["location"] is not None}
    macros = {name: component for name, component in placed.items() if cells[component["master"]]["class"] == "BLOCK"}
    die = design["die"]
    print(f"die_um {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f}")
    print(f"aspect_ratio {(die[2] - die[0]) / (die[3] - die[1]):.2f}")

    # Utilization: the level's own cells over the rows that macros and hard blockages leave free,
    # fill, decap and taps aside; rows are cut around macros, so their area is the free core
    row_area = sum((row[2] - row[0]) * (row[3] - row[1]) for row in design["rows"])
    blocked = sum(overlap(row, blockage[1:]) for row in design["rows"]
                  for blockage in design["blockages"] if not blockage[0])
    free_area = row_area - blocked
    cell_area = 0.0
    for name, component in components.items():
        cell = cells[component["master"]]
        if cell["class"] == "BLOCK" or cell["subclass"] in ("SPACER", "WELLTAP") \
                or re.match(r"sg13g2_(fill|decap)", component["master"]):
            continue
        cell_area += cell["width"] * cell["height"]
    utilization = cell_area / free_area
    band = [float(value) for value in settings[f"{args.stage}_utilization"]]
    print(f"cell_area_um2 {cell_area:.0f}")
    print(f"free_core_um2 {free_area:.0f}")
    print(f"utilization_pct {100 * utilization:.1f}")
    listed = []
    figure = f"{100 * utilization:.1f}"
    if not band[0] <= utilization <= band[1]:
        fault = f"utilization {figure}% lies outside {100 * band[0]:.0f} to {100 * band[1]:.0f}%"
        bound = f"{100 * (band[0] if utilization < band[0] else band[1]):.0f}"
        if (args.stage, bound, figure) in listings:
            listed.append(fault)
            listings.remove((args.stage, bound, figure))
        else:
            faults.append(fault)
    for stage, bound, recorded in listings:
        faults.append(f"listed miss of the {stage} utilization beyond {bound}% at {recorded}% does not occur: the "
                      f"utilization is {figure}% against {100 * band[0]:.0f} to {100 * band[1]:.0f}%")

    # Keep-outs: no cell within the halo of a macro
    if macros and "macro_halo_x" in settings:
        halo_x = float(settings["macro_halo_x"])
        halo_y = float(settings["macro_halo_y"])
        keep_outs = []
        for component in macros.values():
            box = placed_box(component, cells[component["master"]])
            keep_outs.append((box[0] - halo_x + 0.001, box[1] - halo_y + 0.001, box[2] + halo_x - 0.001, box[3] + halo_y - 0.001))
        inside = [name for name, component in placed.items() if name not in macros
                  and any(overlap(placed_box(component, cells[component["master"]]), box) for box in keep_outs)]
        print(f"cells_in_keep_outs {len(inside)}")
        if inside:
            faults.append(f"{len(inside)} cells stand within a macro's keep-out, such as {inside[0]}")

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
        edge = edge_of(pin["location"], die)
        if edge != wanted[0]:
            wrong += 1
            if wrong <= 5:
                faults.append(f"pin {name} lies on the {edge or 'inside'} edge, not {wanted[0]}")
    print(f"pins_on_wrong_side {wrong}")

    # South edge order: each group of pins lies wholly west of the next
    groups = settings.get("south_order", [])
    spans = []
    for pattern in groups:
        xs = [pin["location"][0] for name, pin in design["pins"].items()
              if pin["location"] and fnmatch.fnmatchcase(name, pattern)]
        if not xs:
            faults.append(f"no pin matches {pattern} on the south edge")
            continue
        spans.append((pattern, min(xs), max(xs)))
    for (west, _, west_end), (east, east_start, _) in zip(spans, spans[1:]):
        if west_end >= east_start:
            faults.append(f"pins {west} reach east of the first of {east}")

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
    plain = [name for name, component in components.items() if component["master"] in twins]
    scan = {name for name, component in components.items() if component["master"] in scan_masters}
    print(f"scan_flops {len(scan)}")
    print(f"plain_flops {len(plain)}")
    if plain:
        faults.append(f"{len(plain)} flip-flops have no scan, such as {plain[0]}")

    # Spare cells: count them by their name prefix
    spare_prefix = settings.get("spare_prefix")
    spares = set()
    if spare_prefix:
        spares = {name for name in components if name.startswith(spare_prefix)}
        flop_masters = scan_masters | set(twins)
        spare_flops = [name for name in spares if components[name]["master"] in flop_masters]
        print(f"spare_cells {len(spares)}")
        print(f"spare_flops {len(spare_flops)}")
        if not spares:
            faults.append(f"no cell carries the spare prefix {spare_prefix}")

    # Used and unused spares of each group
    if args.spare_use:
        if not spare_prefix:
            raise ParseError(f"{args.settings} gives no spare_prefix, so no spare can be counted")
        groups, spare_faults = spare_use(design, cells, settings)
        faults += spare_faults
        for group in sorted(groups, key=lambda group: (group is None, group or 0)):
            entry = groups[group]
            print(f"spare_group {group} used {len(entry['used'])} unused {len(entry['unused'])}")
            for kind in ("used", "unused"):
                print(f"spare_group {group} {kind}_cells {' '.join(entry[kind]) or 'none'}")
    chains = int(settings.get("scan_chains", 0))
    if chains and scan:
        net_of = {}
        for net, connections in design["nets"].items():
            for instance, pin in connections:
                net_of[(instance, pin)] = net
        for name, pin in design["pins"].items():
            net_of[("PIN", name)] = pin["net"]
        # Buffers, inverters and delay cells that repair puts on a chain, with their input and their output net
        repeaters = {}
        for name, component in components.items():
            kind = re.match(r"sg13g2_(buf|inv|dlygate)", component["master"])
            if not kind:
                continue
            pins = cells[component["master"]]["pins"]
            inputs = [pin for pin, shape in pins.items() if shape["direction"] == "INPUT" and shape["use"] == "SIGNAL"]
            outputs = [pin for pin, shape in pins.items() if shape["direction"] == "OUTPUT" and shape["use"] == "SIGNAL"]
            if len(inputs) == 1 and len(outputs) == 1 and (name, outputs[0]) in net_of:
                repeaters[name] = (inputs[0], net_of[(name, outputs[0])], kind.group(1) == "inv")

        # Gates that hold a tile's scan input low outside scan shift, in any drive strength, taken from A to X
        # where B hangs on the scan enable's tree
        gate_kind = re.sub(r"_\d+$", "", settings.get("tile_scan_gate", ""))
        if gate_kind and "scan_en" in design["pins"]:
            enable_nets = set()
            pending = [design["pins"]["scan_en"]["net"]]
            while pending:
                net = pending.pop()
                if net not in enable_nets:
                    enable_nets.add(net)
                    pending += [repeaters[instance][1] for instance, pin in design["nets"].get(net, [])
                                if instance in repeaters and pin == repeaters[instance][0]]
            for name, component in components.items():
                if re.sub(r"_\d+$", "", component["master"]) == gate_kind and net_of.get((name, "B")) in enable_nets \
                        and (name, "X") in net_of:
                    repeaters[name] = ("A", net_of[(name, "X")], False)
        tile_master = settings.get("tile_master")
        tiles = {name for name, component in components.items() if component["master"] == tile_master}
        tile_length = int(settings.get("tile_chain_length", 0))

        # Find the scan inputs that a net reaches, also behind repeaters, with the inversions on the way; a
        # tile's scan input leads on to its scan output of the same number
        def readers(net):
            found = []
            pending = [(net, 0)]
            while pending:
                current, inversions = pending.pop()
                for instance, pin in design["nets"].get(current, []):
                    if pin == "SCD" and instance in scan:
                        found.append((instance, net_of.get((instance, "Q")), 1, inversions))
                    elif instance in tiles and pin.startswith("scan_in["):
                        found.append((instance, net_of.get((instance, pin.replace("scan_in", "scan_out"))), tile_length,
                                      inversions))
                    elif instance in repeaters and pin == repeaters[instance][0]:
                        pending.append((repeaters[instance][1], inversions + repeaters[instance][2]))
            return found

        port_nets = {name: pin["net"] for name, pin in design["pins"].items()}

        # Follow repeaters from the last flip-flop to the port; the inversions on the way, or None if it is not reached
        def ends_at(net, port_net):
            pending = [(net, 0)]
            while pending:
                current, inversions = pending.pop()
                if current == port_net:
                    return inversions
                pending += [(repeaters[instance][1], inversions + repeaters[instance][2])
                            for instance, pin in design["nets"].get(current, [])
                            if instance in repeaters and pin == repeaters[instance][0]]
            return None

        # Find the clock port behind a clock pin, through buffers and clock gates
        def clock_port(net):
            for _ in range(64):
                driver = None
                for instance, pin in design["nets"].get(net, []):
                    if instance == "PIN":
                        return pin
                    master = cells[components[instance]["master"]]
                    if master["pins"].get(pin, {}).get("direction") == "OUTPUT":
                        driver = (instance, master)
                if driver is None:
                    return None
                instance, master = driver
                inputs = [pin for pin in ("CLK", "A") if pin in master["pins"]]
                if not inputs:
                    return None
                net = net_of.get((instance, inputs[0]))
            return None

        first_stages = settings.get("synchronizer_first_stages", [])
        if isinstance(first_stages, str):
            first_stages = [first_stages]
        control_chain = int(settings.get("control_chain", -1))
        seen = set()
        tile_visits = collections.Counter()
        lengths = []
        inverting = []
        for chain in range(chains):
            net = port_nets.get(f"scan_in[{chain}]")
            length = 0
            inversions = 0
            last = None
            if net is None or f"scan_out[{chain}]" not in port_nets:
                faults.append(f"scan chain {chain} has no scan_in or scan_out port")
                lengths.append(0)
                continue
            while net is not None:
                following = readers(net)
                if len(following) != 1:
                    break
                instance, net, count, on_the_way = following[0]
                inversions += on_the_way
                if instance in seen and instance not in tiles:
                    faults.append(f"scan chain {chain} loops at {instance}")
                    break
                seen.add(instance)
                tile_visits[instance] += instance in tiles
                length += count
                last = instance
                if instance in scan and chain == control_chain and "control_clock" in settings:
                    clock = clock_port(net_of.get((instance, "CLK")))
                    if clock != settings["control_clock"]:
                        faults.append(f"control chain {chain} holds {instance}, clocked by {clock}")
                elif instance in scan and "core_clock" in settings:
                    clock = clock_port(net_of.get((instance, "CLK")))
                    if clock != settings["core_clock"]:
                        faults.append(f"core chain {chain} holds {instance}, clocked by {clock}")
            to_port = ends_at(net, port_nets.get(f"scan_out[{chain}]"))
            if to_port is None:
                faults.append(f"scan chain {chain} does not end at scan_out[{chain}]")
            elif (inversions + to_port) % 2:
                inverting.append(chain)
            if last and any(fnmatch.fnmatchcase(last, pattern) for pattern in first_stages):
                faults.append(f"scan chain {chain} ends on the synchronizer stage {last}")
            lengths.append(length)
        print(f"scan_chain_lengths {' '.join(str(length) for length in lengths)}")

        # An inverting chain still shifts, and the scan shift bench finds its polarity, so it is reported only.
        # A tile's own chains count as non-inverting here, since its abstract does not show them.
        print(f"scan_chains_inverting {' '.join(str(chain) for chain in inverting) or 'none'}")
        core_lengths = [length for chain, length in enumerate(lengths) if chain != control_chain]
        spread = int(settings.get("scan_chain_spread", max(core_lengths)))
        if max(core_lengths) - min(core_lengths) > spread:
            faults.append(f"core chains differ by {max(core_lengths) - min(core_lengths)} flip-flops, more than {spread}")
        # Spare flip-flops are exempt. They are tied off and stand on no chain, so that the chain lengths and the
        # clock tree stay as released; a later metal fix that uses one joins it to a clock leaf through the
        # spare clock cell of its group.
        off_chain = scan - seen - spares
        if off_chain:
            faults.append(f"{len(off_chain)} scan flip-flops lie on no chain")
        for tile in sorted(tiles):
            if tile_visits[tile] != int(settings.get("tile_chains", 0)):
                faults.append(f"{tile_visits[tile]} chains pass through tile {tile}, not {settings.get('tile_chains')}")

    # Macros on the manufacturing grid
    if grid:
        off_grid = [name for name, component in macros.items()
                    if any(abs(value / grid - round(value / grid)) > 1e-6 for value in component["location"])]
        if off_grid:
            faults.append(f"macros off the {grid} um grid: {', '.join(off_grid)}")

    sram_master = settings.get("sram_master")
    if sram_master:
        # SRAMs: a block of rows of facing pairs, pins toward the pair's channel, channels lined up through the rows
        master = cells[sram_master]
        signal = [rect for pin in master["pins"].values() if pin["use"] not in ("POWER", "GROUND") for rect in pin["rects"]]
        pin_centre = (sum((rect[0] + rect[2]) / 2 for rect in signal) / len(signal),
                      sum((rect[1] + rect[3]) / 2 for rect in signal) / len(signal))
        srams = sorted(((placed_box(component, cells[component["master"]]), name, component)
                        for name, component in macros.items() if component["master"] == sram_master),
                       key=lambda entry: (round(entry[0][1], 3), entry[0][0]))
        if settings.get("sram_arrangement", "rows") == "tile_row":
            check_tile_row(srams, master, pin_centre, macros, cells, design, die, sites, settings, faults)
        else:
            if settings.get("sram_arrangement", "rows") == "columns":
                check_sram_columns(srams, master, pin_centre, settings, faults)
            else:
                per_row = 2 * int(settings["pairs_per_row"])
                row_ys = sorted({round(box[1], 3) for box, _, _ in srams})
                print(f"srams {len(srams)} in {len(row_ys)} rows")
                if not srams or len(srams) % per_row or len(row_ys) != len(srams) // per_row:
                    faults.append(f"{len(srams)} SRAMs do not stand in rows of {per_row}")
                channels = []
                for index in range(0, len(srams) - 1, 2):
                    for (box, name, component), side, wanted in zip(srams[index:index + 2], ("east", "west"), ("R90", "R270")):
                        orientation = DEF_ORIENTATIONS.get(component["orientation"], component["orientation"])
                        x, _ = place_point(pin_centre, component, master)
                        facing = "east" if abs(x - box[2]) < 1.0 else "west" if abs(x - box[0]) < 1.0 else "neither side"
                        if orientation != wanted or facing != side:
                            faults.append(f"SRAM {name} is {orientation} with its pins {facing}, not {wanted} with its pins {side}")
                    channels.append((round(srams[index][0][1], 3), srams[index][0][2], srams[index + 1][0][0]))
                widths = [x1 - x0 for _, x0, x1 in channels]
                print(f"sram_channels_um {' '.join(f'{width:.2f}' for width in widths)}")
                if any(abs(width - float(settings["sram_channel"])) > 0.01 for width in widths):
                    faults.append(f"SRAM channels are not {settings['sram_channel']} um wide")
                rows = [sorted((x0, x1) for y, x0, x1 in channels if y == row_y) for row_y in row_ys]
                if any(len(row) != len(rows[0]) or any(abs(a[0] - b[0]) > 0.01 for a, b in zip(row, rows[0])) for row in rows):
                    faults.append("the pair channels do not line up through the rows")

            block = (min(box[0] for box, _, _ in srams), min(box[1] for box, _, _ in srams),
                     max(box[2] for box, _, _ in srams), max(box[3] for box, _, _ in srams)) if srams else None

            # Tiles: R0, one column east of the SRAM block, tile 0 at the south, channels no wider than planned
            tile_master = settings.get("tile_master")
            tiles = []
            for name, component in macros.items():
                if component["master"] == tile_master:
                    number = re.search(r"(\d+)$", name)
                    tiles.append((int(number.group(1)) if number else -1, placed_box(component, cells[tile_master]), name, component))
            tiles.sort()
            print(f"tiles {len(tiles)}")
            for number, box, name, component in tiles:
                if DEF_ORIENTATIONS.get(component["orientation"]) != "R0":
                    faults.append(f"tile {name} is not R0")
                if block and box[0] < block[2]:
                    faults.append(f"tile {name} does not stand east of the SRAM block")
            if tiles and any(abs(box[0] - tiles[0][1][0]) > 0.001 for _, box, _, _ in tiles):
                faults.append("the tiles do not stand in one column")
            if any(upper[1][1] <= lower[1][1] for lower, upper in zip(tiles, tiles[1:])):
                faults.append("the tiles do not stand in order from the south")
            gaps = [upper[1][1] - lower[1][3] for lower, upper in zip(tiles, tiles[1:])]
            print(f"tile_channels_um {' '.join(f'{gap:.2f}' for gap in gaps)}")
            if any(gap > float(settings["tile_channel_max"]) + 0.005 for gap in gaps):
                faults.append(f"channels between tiles are wider than {settings['tile_channel_max']} um")

            # Each pair in the row beside the tile that it feeds: pair p feeds tile p/2
            for box, name, _ in srams:
                pair = re.search(r"g_channel\[(\d+)\]", name)
                if not pair or not tiles:
                    faults.append(f"SRAM {name} has no pair number, or there is no tile")
                    continue
                tile_box = {number: box for number, box, _, _ in tiles}.get(int(pair.group(1)) // 2)
                if settings.get("sram_arrangement", "rows") == "columns":
                    beside = tile_box is not None and channel_of(srams, int(pair.group(1)), box) is not None and \
                        channel_of(srams, int(pair.group(1)), box)[0] <= (tile_box[1] + tile_box[3]) / 2 <= channel_of(srams, int(pair.group(1)), box)[1]
                else:
                    beside = tile_box is not None and box[1] <= (tile_box[1] + tile_box[3]) / 2 <= box[3]
                if not beside:
                    faults.append(f"SRAM {name} does not stand in the row beside the tile that it feeds")

            # Channels beside the column, the strips above it and along the south edge, and the west pins
            core = (min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
                    max(row[2] for row in design["rows"]), max(row[3] for row in design["rows"]))
            if block and tiles:
                sizes = {"west_channel": tiles[0][1][0] - block[2], "east_channel": core[2] - tiles[0][1][2],
                         "north_strip": core[3] - tiles[-1][1][3], "south_strip": min(block[1], tiles[0][1][1]) - core[1]}
                for key, value in sizes.items():
                    print(f"{key}_um {value:.2f}")
                wanted = {"west_channel": float(settings["west_channel"]), "east_channel": float(settings["east_channel"]),
                          "north_strip": float(settings["north_strip"]),
                          "south_strip": int(settings["south_strip_rows"]) * sites[design["row_site"]]}
                # Widths round up to the tracks, and heights to whole rows
                row_height = sites[design["row_site"]]
                for key, value in sizes.items():
                    if value < wanted[key] - 0.01 or value > wanted[key] + row_height:
                        faults.append(f"{key.replace('_', ' ')} is {value:.2f} um, planned {wanted[key]:.2f} um")
                west = [pin["location"][1] for name, pin in design["pins"].items()
                        if not pin["supply"] and pin["location"] and edge_of(pin["location"], die) == "west"]
                strip_top = min(block[1], tiles[0][1][1]) - float(settings["macro_halo_y"])
                if west:
                    print(f"west_pins_um {min(west):.2f} to {max(west):.2f}")
                    if max(west) > strip_top:
                        faults.append(f"west pins reach {max(west):.2f} um, above the south strip at {strip_top:.2f} um")
        aspect_band = [float(value) for value in settings["aspect_ratio"]]
        aspect = (die[2] - die[0]) / (die[3] - die[1])
        if not aspect_band[0] <= aspect <= aspect_band[1]:
            faults.append(f"aspect ratio {aspect:.2f} lies outside {aspect_band[0]:.2f} to {aspect_band[1]:.2f}")
    else:
        # Any other level: macros stand in facing pairs, R90 to the west and R270 to the east
        pairs = sorted((component["location"][0], name, DEF_ORIENTATIONS.get(component["orientation"], component["orientation"]))
                       for name, component in macros.items())
        if len(pairs) % 2:
            faults.append(f"{len(pairs)} macros cannot stand in facing pairs")
        for index in range(0, len(pairs) - 1, 2):
            for (x, name, orientation), wanted in zip(pairs[index:index + 2], ("R90", "R270")):
                if orientation != wanted:
                    faults.append(f"macro {name} is {orientation}, not {wanted}")
    print(f"macros {len(macros)}")

    for fault in faults:
        print(f"FAULT {fault}")
    for fault in listed:
        print(f"LISTED MISS {fault}")
    if faults:
        print("FLOORPLAN FAIL")
    elif listed:
        print(f"FLOORPLAN PASS but for {len(listed)} listed miss{'es' if len(listed) > 1 else ''}: {'; '.join(listed)}")
    else:
        print("FLOORPLAN PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ParseError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"FAULT cannot check: {error!r}")
        print("FLOORPLAN FAIL")
        sys.exit(2)
