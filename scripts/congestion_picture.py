# Congestion picture of a layout

import os
import re
import sys

import pya


def fail(message):
    print(f"flow: {message}")
    sys.exit(1)


def text_of(path, what):
    if not os.path.isfile(path):
        fail(f"no {what} at {path}")
    with open(path) as stream:
        return stream.read()


# Inputs given with -rd
settings = {}
for name in ("def_file", "report", "lefs", "png"):
    value = globals().get(name, "").strip()
    if not value:
        fail(f"give -rd {name}=...")
    settings[name] = value
width = int(globals().get("width", 1600))

# Macro sizes and classes from the LEFs
masters = {}
for path in settings["lefs"].split():
    text = text_of(path, "LEF")
    known = len(masters)
    for match in re.finditer(r"^[ \t]*MACRO[ \t]+(\S+)[ \t]*$(.*?)^[ \t]*END[ \t]+\1[ \t]*$", text, re.S | re.M):
        name, body = match.groups()
        size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body)
        kind = re.search(r"\bCLASS\s+(\w+)", body)
        if not size or not kind:
            fail(f"{path}: macro {name} has no SIZE or CLASS")
        masters[name] = (float(size.group(1)), float(size.group(2)), kind.group(1))
    print(f"flow: read {path}, {len(masters) - known} macros")

# Die and components from the DEF
text = text_of(settings["def_file"], "DEF")
units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
section = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
if not units or not die or not section:
    fail(f"{settings['def_file']}: no UNITS, rectangular DIEAREA or COMPONENTS section")
scale = int(units.group(1))
die_box = pya.DBox(*(int(value) / scale for value in die.groups()))

macros = []
cells = []
placement = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s*(?:PLACED|FIXED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", re.S)
for statement in section.group(1).split(";"):
    if not statement.strip():
        continue
    match = placement.search(statement)
    if not match:
        if "UNPLACED" in statement or "COVER" in statement:
            continue
        fail(f"{settings['def_file']}: cannot read component '{' '.join(statement.split())}'")
    instance, master, x, y, orientation = match.groups()
    if master not in masters:
        fail(f"{settings['def_file']}: {instance} is a {master}, which no LEF describes")
    size_x, size_y, kind = masters[master]
    if orientation in ("E", "W", "FE", "FW"):
        size_x, size_y = size_y, size_x
    box = pya.DBox(int(x) / scale, int(y) / scale, int(x) / scale + size_x, int(y) / scale + size_y)
    if kind == "BLOCK":
        macros.append((instance.replace("\\", ""), master, box))
    else:
        cells.append(box)
print(f"flow: read {settings['def_file']}, die {die_box.width():.1f} x {die_box.height():.1f} um, "
      f"{len(macros)} macros, {len(cells)} cells")

# Congested gcells from the report
entries = []
entry = None
report_lines = text_of(settings["report"], "congestion report").splitlines()
for number, line in enumerate(report_lines, 1):
    where = f"{settings['report']}:{number}"
    stripped = line.strip()
    if not stripped or stripped.startswith("srcs:"):
        continue
    if stripped.startswith("violation type:"):
        if entry is not None and not ("congestion" in entry and "box" in entry):
            fail(f"{where}: the entry above ends without its comment or bbox line")
        match = re.fullmatch(r"violation type:\s*(Horizontal|Vertical) congestion", stripped)
        if not match:
            fail(f"{where}: cannot read '{stripped}'")
        entry = {"direction": match.group(1)}
        entries.append(entry)
        continue
    if entry is None:
        fail(f"{where}: '{stripped}' comes before any violation type line")
    if stripped.startswith("comment:"):
        match = re.fullmatch(r"comment:\s*capacity:(\d+)\s+usage:(\d+)\s+congestion:(\d+)", stripped)
        if not match or "congestion" in entry:
            fail(f"{where}: cannot read '{stripped}'")
        entry["capacity"], entry["usage"], entry["congestion"] = (int(value) for value in match.groups())
        continue
    if stripped.startswith("bbox"):
        number_pattern = r"(-?\d+(?:\.\d+)?)"
        match = re.fullmatch(rf"bbox = \(\s*{number_pattern},\s*{number_pattern}\s*\) - "
                             rf"\(\s*{number_pattern},\s*{number_pattern}\s*\)(?: on Layer .*)?", stripped)
        if not match or "box" in entry:
            fail(f"{where}: cannot read '{stripped}'")
        box = pya.DBox(*(float(value) for value in match.groups()))
        if box.empty() or box.width() == 0 or box.height() == 0:
            fail(f"{where}: empty bbox '{stripped}'")
        entry["box"] = box
        continue
    fail(f"{where}: cannot read '{stripped}'")
if entry is not None and not ("congestion" in entry and "box" in entry):
    fail(f"{settings['report']}: the last entry ends without its comment or bbox line")
horizontal = sum(1 for item in entries if item["direction"] == "Horizontal")
vertical = len(entries) - horizontal
print(f"flow: read {settings['report']}, {horizontal} horizontal and {vertical} vertical congested gcells")

# Layers and colours
levels = [("1", 1, 1, "#e0c000"), ("2-3", 2, 3, "#ff8000"), ("4+", 4, None, "#e00000")]
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell(design.group(1) if design else "design")
style = {}


def add_layer(key, number, fill, frame, pattern, description):
    style[key] = (layout.layer(number, 0, description), fill, frame, pattern)


add_layer("die", 1, "#000000", "#000000", 1, "die")
add_layer("cells", 2, "#dce6f2", "#dce6f2", 0, "standard cells")
add_layer("macro", 3, "#d0d0d0", "#404040", 0, "macros")
add_layer("label", 4, "#000000", "#000000", 1, "labels")
for direction, number in (("Horizontal", 10), ("Vertical", 20)):
    for offset, (name, low, high, colour) in enumerate(levels):
        add_layer((direction, name), number + offset, colour, colour, direction, f"{direction.lower()} {name}")


def level_of(congestion):
    for name, low, high, colour in levels:
        if congestion >= low and (high is None or congestion <= high):
            return name
    return levels[0][0]


def shapes(key):
    return top.shapes(style[key][0])


def label(string, x, y, horizontal, vertical):
    text = pya.DText(string, x, y)
    text.halign = horizontal
    text.valign = vertical
    shapes("label").insert(text)


# Die, cells and macros
shapes("die").insert(die_box)
area = pya.Region()
for box in cells:
    area.insert(box.to_itype(layout.dbu))
area.merge()
shapes("cells").insert(area)
for instance, master, box in macros:
    shapes("macro").insert(box)
    label(instance, box.left + 4.0, box.top - 4.0, pya.Text.HAlignLeft, pya.Text.VAlignTop)

# Congested gcells, merged so that a cluster shows its stripes and one outline
clusters = {}
for item in entries:
    key = (item["direction"], level_of(item["congestion"]))
    clusters.setdefault(key, pya.Region()).insert(item["box"].to_itype(layout.dbu))
for key, region in clusters.items():
    shapes(key).insert(region.merged())

# Legend below the die
step = die_box.width() / 8
legend_y = die_box.bottom - die_box.height() * 0.06
swatch = die_box.height() * 0.025
legend = [("macro", "macro"), ("cells", "standard cells")]
legend += [((direction, name), f"{direction.lower()} {name}") for direction in ("Horizontal", "Vertical")
           for name, low, high, colour in levels]
for index, (key, caption) in enumerate(legend):
    column, row = index % 8, index // 8
    x = die_box.left + column * step
    y = legend_y - row * swatch * 2
    shapes(key).insert(pya.DBox(x, y, x + swatch * 1.5, y + swatch))
    label(caption, x + swatch * 2, y + swatch / 2, pya.Text.HAlignLeft, pya.Text.VAlignCenter)
title = f"{top.name}: {len(entries)} congested gcells in {os.path.basename(settings['report'])}"
label(title, die_box.left, die_box.top + die_box.height() * 0.03, pya.Text.HAlignLeft, pya.Text.VAlignBottom)

# View with one entry per layer, the gcells on top
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-color", "#000000")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
# Draw the gcells with stripes along their direction, so both directions show where they overlap
stipples = {
    "Horizontal": view.add_stipple("horizontal", ["*" * 8, "*" * 8, "." * 8]),
    "Vertical": view.add_stipple("vertical", ["**." * 3] * 3),
}
for key in ["die", "cells", "macro", "label"] + [(direction, name) for direction in ("Horizontal", "Vertical")
                                                for name, low, high, colour in levels]:
    layer, fill, frame, pattern = style[key]
    info = layout.get_info(layer)
    properties = pya.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.name = info.name
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = stipples.get(pattern, pattern)
    properties.width = 2 if key == "die" else 1
    view.insert_layer(view.end_layers(), properties)

# Leave room above the die for the title, whose height the bounding box does not include
extent = top.dbbox()
margin = extent.width() * 0.01
extent = pya.DBox(extent.left - margin, extent.bottom - margin, extent.right + margin, extent.top + 3 * margin)
view.zoom_box(extent)
height = round(width * extent.height() / extent.width())
view.save_image(settings["png"], width, height)
if not os.path.isfile(settings["png"]) or os.path.getsize(settings["png"]) == 0:
    fail(f"no picture written at {settings['png']}")

# Summary line
if entries:
    worst = max(entries, key=lambda item: item["congestion"])
    center = worst["box"].center()
    where = f"worst congestion {worst['congestion']} at ({center.x:.1f}, {center.y:.1f})"
else:
    where = "worst congestion 0"
print(f"flow: wrote {settings['png']}, {len(entries)} congested gcells ({horizontal} horizontal, {vertical} vertical), "
      f"{where}")

# Columns of macros that share their x range, west to east
columns = []
for instance, master, box in sorted(macros, key=lambda item: item[2].left):
    if columns and box.left < columns[-1]["right"]:
        columns[-1]["right"] = max(columns[-1]["right"], box.right)
        columns[-1]["boxes"].append(box)
        columns[-1]["masters"].add(master)
    else:
        columns.append({"left": box.left, "right": box.right, "boxes": [box], "masters": {master}})
if not columns:
    print("flow: no macros, so no table by region")
    sys.exit(0)
# Name the kit's SRAMs, whose masters begin with RM_, by their kind
for number, column in enumerate(columns, 1):
    kinds = {"SRAM" if master.startswith("RM_") else master for master in column["masters"]}
    column["name"] = f"{'/'.join(sorted(kinds))} column {number}"
south = min(box.bottom for column in columns for box in column["boxes"])
north = max(box.top for column in columns for box in column["boxes"])

# Region of one gcell by its centre
regions = [("south strip", f"below y = {south:.1f}"), ("north strip", f"above y = {north:.1f}"),
           ("west of the macros", f"x < {columns[0]['left']:.1f}")]
for index, column in enumerate(columns):
    regions.append((f"over {column['name']}", f"x {column['left']:.1f} to {column['right']:.1f}"))
    regions.append((f"channels of {column['name']}", "between its macros"))
    if index + 1 < len(columns):
        regions.append((f"between columns {index + 1} and {index + 2}",
                        f"x {column['right']:.1f} to {columns[index + 1]['left']:.1f}"))
regions.append(("east of the macros", f"x > {columns[-1]['right']:.1f}"))


def region_of(point):
    if point.y < south:
        return "south strip"
    if point.y > north:
        return "north strip"
    if point.x < columns[0]["left"]:
        return "west of the macros"
    for index, column in enumerate(columns):
        if point.x <= column["right"]:
            if point.x >= column["left"]:
                inside = any(box.contains(point) for box in column["boxes"])
                return f"{'over' if inside else 'channels of'} {column['name']}"
            return f"between columns {index} and {index + 1}"
    return "east of the macros"


counts = {name: {"Horizontal": 0, "Vertical": 0, "worst": 0} for name, extent_text in regions}
for item in entries:
    count = counts[region_of(item["box"].center())]
    count[item["direction"]] += 1
    count["worst"] = max(count["worst"], item["congestion"])
print("flow: congested gcells by region")
print(f"  {'region':<34} {'extent':<24} {'horizontal':>10} {'vertical':>9} {'worst':>6}")
for name, extent_text in regions:
    count = counts[name]
    print(f"  {name:<34} {extent_text:<24} {count['Horizontal']:>10} {count['Vertical']:>9} {count['worst']:>6}")
