#!/usr/bin/env python3
"""Hand-off views of the slice and its tile"""

import argparse
import datetime
import json
import os
import re
import shutil
import subprocess
import sys

CORNERS = ("slow", "typ", "fast")


def run_record():
    """Commit, branch and uncommitted files of the checkout that the views come from."""
    def git(*words):
        return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.strip()
    changed = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    return {"commit": git("rev-parse", "--short=7", "HEAD"), "branch": git("rev-parse", "--abbrev-ref", "HEAD"),
            "changed": len(changed), "built": datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")}


def describe_run(run):
    text = f"commit {run['commit']} (branch {run['branch']})"
    if run["changed"]:
        text += f" with {run['changed']} uncommitted changes"
    return text


def join_words(items):
    return items[0] if len(items) == 1 else ", ".join(items[:-1]) + " and " + items[-1]


def copy_with_header(source, target, header, marker):
    """Copy a text view with a comment block in front, in the comment syntax of its format."""
    if not os.path.isfile(source):
        raise ValueError(f"{source} is missing")
    with open(target, "w") as out, open(source) as handle:
        if marker == "/*":
            out.write("/*\n" + "".join(f" * {line}\n" for line in header) + " */\n")
        else:
            out.write("".join(f"{marker} {line}".rstrip() + "\n" for line in header))
        shutil.copyfileobj(handle, out)
    print(f"handoff: wrote {target}")


def copy_binary(source, target):
    if not os.path.isfile(source):
        raise ValueError(f"{source} is missing")
    shutil.copyfile(source, target)
    print(f"handoff: wrote {target}")


def read_references(path):
    """Reference register of each clock, with its arrival and the mean arrival at each corner."""
    references = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["reference"]:
                references[words[1]] = {"pin": words[2], "corners": {}}
            elif words[:1] == ["arrival"]:
                values = dict(zip(words[3::2], (float(value) for value in words[4::2])))
                references[words[1]]["corners"][words[2]] = values
    if not references:
        raise ValueError(f"{path}: no reference register")
    return references


def escape_pattern(name):
    """A pin name as a literal pattern of get_pins, with its brackets and wildcards escaped."""
    return re.sub(r"([\[\]*?\\])", r"\\\1", name)


def defines_budget_procedures(path):
    if not os.path.isfile(path):
        return False
    with open(path) as handle:
        return re.search(r"^proc at_mean_arrival\b", handle.read(), re.M) is not None


def inline_constraints(path, references, sources, depth=0):
    """Lines of a constraint file with the project's sourced files in place and the budget references resolved."""
    if depth > 4:
        raise ValueError(f"{path}: constraint files source each other too deeply")
    sources.append(path)
    lines = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            where = f"{path}:{number}"
            source = re.fullmatch(r"source\s+(\S+)", text)
            reference = re.fullmatch(r"set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]", text)
            if source and source.group(1).startswith("constraints/"):
                lines.append(f"# Begin {source.group(1)}\n")
                lines += inline_constraints(source.group(1), references, sources, depth + 1)
                lines.append(f"# End {source.group(1)}\n")
            elif source and defines_budget_procedures(source.group(1)):
                lines.append("# Budget references: each clock's register, chosen on the routed slice (see the header)\n")
            elif source:
                raise ValueError(f"{where}: sources {source.group(1)}, which the hand-off cannot carry")
            elif reference:
                variable, clock = reference.groups()
                if clock not in references:
                    raise ValueError(f"{where}: no reference register was found for {clock}")
                pin = escape_pattern(references[clock]["pin"])
                lines.append(f"set {variable} [list -clock {clock} -reference_pin [get_pins {{{pin}}}]]\n")
            elif not text.startswith("#") and re.search(r"\b(at_mean_arrival|mean_clock_arrival)\b", text):
                raise ValueError(f"{where}: a budget reference that the hand-off cannot resolve")
            else:
                lines.append(line if line.endswith("\n") else line + "\n")
    return lines


def write_constraints(level, mode, source, references, target, run, release, wires):
    sources = []
    body = inline_constraints(source, references, sources)
    header = [f"{level} constraints, {mode} mode",
              "",
              f"Generated by make handoff (scripts/handoff_views.py) at {describe_run(run)},",
              f"from {join_words(sources)}. Do not edit.",
              *release,
              "",
              "Port budgets count from the clock arrival at one register of the routed slice, the one nearest",
              f"the mean arrival of its clock at every corner. Its arrival, against the mean, on {wires}:"]
    for clock, entry in references.items():
        header.append(f"  {clock}: {entry['pin']}")
        header.append("    " + ", ".join(f"{corner} {values['reference']:.3f} ns (mean {values['mean']:.3f})"
                                         for corner, values in entry["corners"].items()))
    header.append("Object names are those of the slice, as in the netlist of this folder.")
    with open(target, "w") as out:
        out.write("".join(f"# {line}".rstrip() + "\n" for line in header))
        out.write("\n")
        out.writelines(body)
    print(f"handoff: wrote {target} from {len(sources)} constraint files")
    return sources


def liberty_corner(path):
    """Voltage and temperature of a Liberty file, from its nominal operating point."""
    with open(path) as handle:
        head = handle.read(20000)
    voltage = re.search(r"nom_voltage\s*:\s*([-0-9.]+)", head)
    temperature = re.search(r"nom_temperature\s*:\s*([-0-9.]+)", head)
    if not voltage or not temperature:
        raise ValueError(f"{path}: no nominal voltage or temperature")
    return f"{float(voltage.group(1)):.2f} V, {float(temperature.group(1)):.0f} C"


def corner_wires(corner):
    return f"the wires are extracted by the flow at the {corner} corner's sign-off values, not by sign-off itself"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice", required=True, help="build folder of the slice")
    parser.add_argument("--tile", required=True, help="build folder of the tile")
    parser.add_argument("--out", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--references", required=True, help="folder of the budget references, one file a mode")
    parser.add_argument("--feed-points", required=True)
    parser.add_argument("--strap-pitch", required=True)
    parser.add_argument("--strap-offsets", nargs=2, required=True)
    parser.add_argument("--manifest", required=True)
    parser.add_argument("--release", help="release that the views belong to, named in every header")
    parser.add_argument("--constraints-prefix", default="dbf_slice",
                        help="constraints/PREFIX_MODE.sdc is each mode's constraint file")
    parser.add_argument("--corner-spef", action="store_true",
                        help="take BUILD/final_CORNER.spef at each corner instead of the nominal BUILD/final.spef")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    run = run_record()
    made = f"Generated by make handoff (scripts/handoff_views.py) at {describe_run(run)}."
    release = [f"Part of the release {args.release} hand-off of dbf_slice."] if args.release else []
    files = []

    def record(name, contents, source, estimate=""):
        files.append({"name": name, "contents": contents, "source": source, "estimate": estimate})

    # Layouts and abstracts of both levels
    levels = {"dbf_slice": args.slice, "dbf_tile": args.tile}
    for level, build in levels.items():
        copy_binary(f"{build}/final.gds", f"{args.out}/{level}.gds")
        merged = "the tiles, the SRAMs and the cells merged in" if level == "dbf_slice" else "its cells merged in"
        record(f"{level}.gds", f"layout of ``{level}``, with {merged}", f"{build}/final.gds")

        copy_with_header(f"{build}/{level}.lef", f"{args.out}/{level}.lef",
                         [f"{level} abstract, from the routed layout", made, *release], "#")
        record(f"{level}.lef", f"abstract of ``{level}``: signal and supply pins, obstructions", f"{build}/{level}.lef")

        copy_with_header(f"{build}/final.v", f"{args.out}/{level}.v",
                         [f"{level} routed netlist, without fill", made, *release], "//")
        inside = ", with the tiles and SRAMs as instances" if level == "dbf_slice" else ""
        record(f"{level}.v", f"routed netlist of ``{level}``{inside}", f"{build}/final.v")

    # Timing views, one a corner
    estimate_lib = ("the wires are the nominal extraction at every corner, so the slow and fast arcs leave out "
                    "the RC spread of those corners")
    for level, build in levels.items():
        for corner in CORNERS:
            source = f"{build}/{level}_{corner}.lib"
            name = f"{level}_{corner}.lib"
            point = liberty_corner(source)
            if args.corner_spef:
                note = corner_wires(corner)
            else:
                note = estimate_lib if corner != "typ" else ""
            header = [f"{level} timing view, {corner} corner ({point}), functional mode", made, *release]
            if note:
                header.append(f"Estimate: {note}.")
            copy_with_header(source, f"{args.out}/{name}", header, "/*")
            record(name, f"timing view of ``{level}`` at the {corner} corner ({point}), functional mode", source, note)

    # Parasitics: each corner's own extraction, or one nominal extraction written under each corner's name
    if args.corner_spef:
        for level, build in levels.items():
            for corner in CORNERS:
                source = f"{build}/final_{corner}.spef"
                name = f"{level}_{corner}.spef"
                note = corner_wires(corner)
                header = [f"{level} parasitics at the {corner} corner", made, *release, f"Estimate: {note}."]
                copy_with_header(source, f"{args.out}/{name}", header, "//")
                record(name, f"parasitics of ``{level}`` at the {corner} corner", source, note)
    else:
        estimate_spef = "nominal extraction; the platform has one set of rules, so every corner has the same wires"
        for level, build in levels.items():
            source = f"{build}/final.spef"
            for corner in CORNERS:
                name = f"{level}_{corner}.spef"
                header = [f"{level} parasitics under the name of the {corner} corner", made, *release,
                          "The kit's platform has one set of extraction rules, the nominal one, so this file holds the",
                          "same wires as the other corners' files."]
                if corner != "typ":
                    header.append(f"Estimate: {estimate_spef}.")
                copy_with_header(source, f"{args.out}/{name}", header, "//")
                record(name, f"parasitics of ``{level}`` for the {corner} corner", source,
                       estimate_spef if corner != "typ" else "")

    # Constraints of each mode, made self-contained
    references = {}
    for mode in args.modes:
        references[mode] = read_references(f"{args.references}/reference_{mode}.txt")
        name = f"dbf_slice_{mode}.sdc"
        wires = "each corner's own wires" if args.corner_spef else "the nominal wires"
        sources = write_constraints("dbf_slice", mode, f"constraints/{args.constraints_prefix}_{mode}.sdc",
                                    references[mode], f"{args.out}/{name}", run, release, wires)
        record(name, f"constraints of ``dbf_slice`` in {mode} mode, self-contained", " ".join(sources))

    # Pin order and feed points
    record("dbf_slice_pin_order.rst", "pin order of ``dbf_slice``: edge, layer and place of every signal pin",
           f"{args.slice}/final.def")
    if not os.path.isfile(f"{args.out}/dbf_slice_pin_order.rst"):
        raise ValueError(f"{args.out}/dbf_slice_pin_order.rst is missing")
    assumption = (f"assumed chip straps of each net every {args.strap_pitch} um, the first VDD and VSS strap "
                  f"{args.strap_offsets[0]} and {args.strap_offsets[1]} um above the slice's origin")
    copy_with_header(args.feed_points, f"{args.out}/dbf_slice_feed_points.toml",
                     ["dbf_slice supply feed points: where the chip's TopMetal2 straps would land on its TopMetal1 straps",
                      made, *release, f"Estimate: {assumption}."], "#")
    record("dbf_slice_feed_points.toml", "supply feed points on TopMetal1 that the IR-drop analysis took as sources",
           args.feed_points, assumption)

    manifest = {"run": run, "files": files, "references": references,
                "strap_pitch": args.strap_pitch, "strap_offsets": args.strap_offsets}
    if args.release:
        manifest["release"] = args.release
    if args.corner_spef:
        manifest["parasitics"] = "corner"
    with open(args.manifest, "w") as handle:
        json.dump(manifest, handle, indent=1)
    print(f"handoff: {len(files)} files in {args.out}, manifest {args.manifest}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, subprocess.CalledProcessError) as error:
        print(f"handoff: {error}")
        sys.exit(1)
