#!/usr/bin/env python3
"""README of the hand-off views"""

import argparse
import json
import re
import sys

TITLE = "dbf_slice hand-off views"
CORNERS = ["slow", "typ", "fast"]


def table(header, rows):
    """A reStructuredText simple table."""
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def heading(text, mark="-"):
    return [text, mark * len(text), ""]


def constraint_values(path):
    """Port budgets of a constraint file: the -max delay of each port pattern, with the file's own variables."""
    with open(path) as handle:
        text = handle.read()
    values = {}
    for name, value in re.findall(r"^set\s+(\w+)\s+([-0-9.]+)\s*$", text, re.M):
        values[name] = float(value)
    for name, formula in re.findall(r"^set\s+(\w+)\s+\[expr\s+\{([^}]*)\}\]", text, re.M):
        formula = re.sub(r"\$(\w+)", lambda match: repr(values[match.group(1)]), formula)
        if not re.fullmatch(r"[-0-9.+*/() e]+", formula):
            raise ValueError(f"{path}: cannot work out {name}")
        values[name] = eval(formula)
    budgets = []
    for line in text.splitlines():
        delay = re.match(r"\s*set_(input|output)_delay\s+\{\*\}\$\w+\s+-max\s+(\$\w+|[-0-9.]+)\s+"
                         r"\[get_ports\s+(?:\{([^}]*)\}|(\S+?))\]", line)
        if delay:
            value = delay.group(2)
            value = values[value[1:]] if value.startswith("$") else float(value)
            for pattern in (delay.group(3) or delay.group(4)).split():
                budgets.append((pattern, value))
    return budgets


def budget_of(base, budgets):
    for pattern, value in budgets:
        expression = "".join(".*" if char == "*" else re.escape(char) for char in pattern) + "$"
        if re.match(expression, base) or re.match(expression, base + "[0]"):
            return value
    return None


def release_notes(path):
    """Paragraphs of a release's notes without their title, each on one line. Tables and lists keep their lines,
    and comments are left out."""
    with open(path) as handle:
        lines = handle.read().strip().splitlines()
    if len(lines) > 1 and re.fullmatch(r"=+", lines[1]):
        lines = lines[2:]
    paragraphs = re.split(r"\n\s*\n", "\n".join(lines).strip())
    if not paragraphs[0]:
        raise ValueError(f"{path}: no notes below the title")
    out = []
    for paragraph in paragraphs:
        if paragraph.startswith(".. "):
            continue
        if re.match(r"=+( +=+)*$", paragraph.splitlines()[0]) or paragraph.startswith("- "):
            out += paragraph.splitlines() + [""]
        else:
            out += [" ".join(paragraph.split()), ""]
    return out


def eco_changes(path):
    """Cells and nets that an ECO changed, by action and by the corner of its session. A report whose lines
    begin with the action, as that of a metal-only ECO, has no corner, and its counts stand under the corner ''."""
    counts = {}
    kinds = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] in CORNERS:
                if len(words) < 3:
                    raise ValueError(f"{path}:{number}: not a change")
                corner, action = words[0], words[1]
            else:
                if len(words) < 2:
                    raise ValueError(f"{path}:{number}: not a change")
                corner, action = "", words[0]
            kinds.add(bool(corner))
            counts.setdefault(action, {}).setdefault(corner, 0)
            counts[action][corner] += 1
    if not counts:
        raise ValueError(f"{path}: no change")
    if len(kinds) > 1:
        raise ValueError(f"{path}: some lines name a corner and some do not")
    return counts


def slack(value):
    return "none" if value is None else f"{value:+.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True)
    parser.add_argument("--manifest", required=True)
    parser.add_argument("--read-back", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--release", help="release of the views, named in the title")
    parser.add_argument("--notes", help="what the release changed, in reStructuredText")
    parser.add_argument("--changes", help="change report of the ECO that built the release")
    parser.add_argument("--check-target", default="handoff-check", help="make target that repeats the read-back")
    args = parser.parse_args()

    with open(args.manifest) as handle:
        manifest = json.load(handle)
    with open(args.read_back) as handle:
        read_back = json.load(handle)
    if read_back["faults"]:
        raise ValueError(f"the read-back found {len(read_back['faults'])} faults, so no README is written")
    run = manifest["run"]
    figures = read_back["figures"]
    abstract = figures["lef"]["dbf_slice"]
    tile = figures["lef"]["dbf_tile"]
    timing = figures["timing"]
    title = f"{TITLE}, release {args.release}" if args.release else TITLE
    out = [title, "=" * len(title), ""]

    out += ["This folder holds the views of the beamformer slice ``dbf_slice`` and of its tile ``dbf_tile`` for "
            "chip integration. It is generated by ``make handoff`` (``scripts/handoff_views.py``, "
            "``scripts/handoff_check.py`` and ``scripts/handoff_readme.py``) from the routed layouts of both levels, "
            "so do not edit it. Peridotite-DBF integration notes explain how to use the views, and the figures "
            "below are those of this build.", ""]

    # Release
    if args.release:
        out += heading("Release")
        if args.notes:
            out += release_notes(args.notes)
        if args.changes:
            counts = eco_changes(args.changes)
            corners = sorted({corner for entry in counts.values() for corner in entry}, key=([""] + CORNERS).index)
            kinds = {"added": "Cells added", "removed": "Cells removed", "resized": "Cells resized",
                     "moved": "Cells moved", "rerouted": "Nets rerouted"}
            if corners == [""]:
                out += [f"The ECO's change report (``{args.changes}``) counts these changes:", ""]
                kinds.update({"spare": "Spares connected", "tapped": "Nets tapped", "cut": "Pins cut from a net"})
                header = ["Change", "Count"]
            else:
                out += [f"The ECO's change report (``{args.changes}``) counts these changes, by the corner of the "
                        "session that made them:", ""]
                header = ["Change"] + [f"{corner.capitalize()} corner" for corner in corners]
            rows = [[kinds.get(action, action)] + [counts[action].get(corner, 0) for corner in corners]
                    for action in kinds if action in counts]
            rows += [[action] + [counts[action].get(corner, 0) for corner in corners]
                     for action in counts if action not in kinds]
            out += table(header, rows)

    # Run
    changed = f"{run['changed']} files changed and not committed" if run["changed"] else "none"
    out += heading("Run")
    out += table(["Item", "Value"], [
        ["Commit", f"{run['commit']} (branch {run['branch']})"],
        ["Uncommitted changes", changed],
        ["Built", run["built"]],
        ["Read-back", f"{len(read_back['passes'])} checks passed, no fault (``make {args.check_target}``)"],
        ["Sign-off", "not run by this target; the repository's README gives the sign-off runs"]])
    out += ["The slack below comes from the read-back of this folder: the router's timer on the routed netlist "
            "with its parasitics and each mode's constraints.", ""]
    rows = [[mode_corner.split()[0], mode_corner.split()[1], slack(result["wns"]["setup"]), slack(result["wns"]["hold"])]
            for mode_corner, result in timing["netlist"].items()]
    out += table(["Mode", "Corner", "Setup WNS (ns)", "Hold WNS (ns)"], rows)

    # Files
    out += heading("Files")
    rows = [[f"``{entry['name']}``", entry["contents"], "estimate" if entry["estimate"] else ""]
            for entry in manifest["files"]]
    out += table(["File", "Contents", "Estimate"], rows)
    out += ["The slice's netlist and parasitics stop at the tile boundary. For timing across the hierarchy, read "
            "the slice netlist with ``dbf_tile.v`` and each tile's parasitics under its instance path.", ""]

    # Estimates
    out += heading("Estimates")
    notes = {}
    for entry in manifest["files"]:
        if entry["estimate"]:
            notes.setdefault(entry["estimate"], []).append(f"``{entry['name']}``")
    for note, names in notes.items():
        out += [f"- {', '.join(names)}: {note}."]
    if manifest.get("parasitics") == "corner":
        wires = "each corner's own wires, as the flow extracted them"
    else:
        wires = "the nominal wires at every corner"
    out += [f"- The clock arrivals below come from {wires}, like the timing views.",
            "- The slice's timing views rest on the tile's timing views for the paths that pass a tile, such as the "
            "scan chains.", ""]

    # Figures of the floorplan
    out += heading("Figures")
    width, height = abstract["size"]
    out += ["These figures follow the floorplan and change with it.", ""]
    rows = [["Slice outline", f"{width:.2f} by {height:.2f} um ({width * height / 1e6:.3f} mm2)"],
            ["Tile outline", f"{tile['size'][0]:.2f} by {tile['size'][1]:.2f} um"],
            ["Blocks in the slice", ", ".join(f"{count} ``{name}``"
                                              for name, count in figures["gds"]["dbf_slice"]["blocks"].items())],
            ["Obstructions", f"{', '.join(abstract['obstructions'])} over the whole outline"]]
    for edge, entry in abstract["edges"].items():
        rows.append([f"{edge.capitalize()} edge pins", f"{entry['pins']} on {', '.join(entry['layers'])}, "
                     f"from {entry['from']:.2f} to {entry['to']:.2f} um along the edge"])
    for name, pin in abstract["clock_pins"].items():
        rows.append([f"``{name}`` pin", f"{pin['edge']} edge, {pin['layer']}, {pin['along']:.2f} um along it"])
    for net, supply in abstract["supplies"].items():
        rows.append([f"{net} straps", f"{len(supply['straps'])} on {', '.join(supply['layers'])}"
                     + (", north to south" if supply["vertical"] else "")])
    with open(f"{args.views}/dbf_slice_feed_points.toml") as handle:
        feeds = handle.read()
    for net in ("VDD", "VSS"):
        block = re.search(rf"sources\.{net}\s*=\s*\[(.*?)\n\]", feeds, re.S)
        count = len(re.findall(r"\[\"", block.group(1))) if block else 0
        rows.append([f"{net} feed points", f"{count}, in ``dbf_slice_feed_points.toml``"])
    rows.append(["Chip straps assumed", f"each net every {manifest['strap_pitch']} um, the first VDD and VSS strap "
                 f"{manifest['strap_offsets'][0]} and {manifest['strap_offsets'][1]} um above the slice's origin"])
    out += table(["Figure", "Value"], rows)
    for net, supply in abstract["supplies"].items():
        out += [f"The {net} straps stand at x = " + ", ".join(f"{value:.2f}" for value in supply["straps"]) + " um.", ""]

    # Clocks
    out += heading("Clock arrival")
    out += ["Port budgets count from the register named in each mode's constraints, the one whose clock arrives "
            "nearest the mean arrival at the slice's registers at every corner. Both arrivals count the driving cell "
            "that the constraints put on the clock port. The timing views give the spread of the clock tree as "
            "clock tree path arcs from each clock pin, here at the smallest input slew and without that driver.", ""]
    rows = []
    trees = figures["liberty"]
    for clock, entry in manifest["references"]["func"].items():
        for corner, values in entry["corners"].items():
            tree = trees.get(corner, {}).get(clock, {}).get("tree", {})
            rows.append([f"``{clock}``", corner, f"{values['mean']:.3f}", f"{values['reference']:.3f}",
                         f"{values['early']:.3f} to {values['late']:.3f}",
                         f"{tree.get('min_clock_tree_path', 0):.3f} to {tree.get('max_clock_tree_path', 0):.3f}"])
    out += table(["Clock", "Corner", "Mean (ns)", "Reference (ns)", "Reference early to late (ns)", "Tree path (ns)"], rows)
    out += ["Reference registers: " + "; ".join(f"``{clock}`` at ``{entry['pin']}``"
                                                for clock, entry in manifest["references"]["func"].items()) + ".", ""]

    # Ports
    out += heading("Port timing")
    out += ["Each functional port group has its budget outside the slice in the functional constraints. The "
            "timing view carries the time that the slice takes inside as arcs to the clock pin: setup and hold at "
            "an input, clock to output at an output. The slack is that of the budget, at the slow corner for "
            "setup and the fast corner for hold, once on the routed netlist and once through the timing view "
            "in a wrapper, counted from the same reference register.", ""]
    budgets = constraint_values(f"{args.views}/dbf_slice_func.sdc")
    arcs = trees.get("slow", {})
    slow = timing["netlist"].get("func slow", {}).get("ports", {})
    fast = timing["netlist"].get("func fast", {}).get("ports", {})
    model_slow = timing["liberty"].get("slow", {}).get("ports", {})
    model_fast = timing["liberty"].get("fast", {}).get("ports", {})
    rows = []
    for base in sorted(arcs):
        group = arcs[base]
        kinds = sorted({arc.split()[0] for arc in group["arcs"] if not arc.startswith(("min_", "max_", "minimum"))})
        clocks = sorted({arc.split()[1] for arc in group["arcs"]
                         if len(arc.split()) > 1 and not arc.startswith(("min_", "max_"))})
        budget = budget_of(base, budgets)
        if budget is None and not kinds:
            continue
        rows.append([f"``{base}``", f"{group['direction']} {group['bits']}", ", ".join(clocks) or "none",
                     f"{budget:.3f}" if budget is not None else "none", ", ".join(kinds) or "none",
                     f"{slack(slow.get(base, {}).get('setup'))} / {slack(fast.get(base, {}).get('hold'))}",
                     f"{slack(model_slow.get(base, {}).get('setup_at_reference'))} / "
                     f"{slack(model_fast.get(base, {}).get('hold_at_reference'))}"])
    out += table(["Port", "Direction, bits", "Clock", "Budget (ns)", "Arcs in the timing view",
                  "Netlist slack (ns)", "Timing view slack (ns)"], rows)
    worst = max(result.get("worst_difference", 0) for result in timing["liberty"].values())
    out += [f"The two agree to within {worst:.3f} ns on every port with a budget. The scan ports are timed through "
            "the view only as far as the functional mode lets them, and ``scan_en`` and ``test_mode`` are held "
            "low there, so they have no arcs.", ""]

    # Read-back
    out += heading("Read-back")
    out += ["Each view was read back once in the tool that takes it:", ""]
    out += [f"- {line}" for line in read_back["ran"]] + [""]

    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"handoff: wrote {args.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"handoff: {error}")
        sys.exit(1)
