#!/usr/bin/env python3
"""Masks and spares of a metal-only release"""

import argparse
import collections
import hashlib
import json
import os
import re
import sys
import textwrap
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan  # noqa: E402

BEGIN = ".. Generated from the layout and the sign-off configuration by scripts/metal_only_notes.py: begin"
END = ".. Generated part: end"
STATEMENT_BEGIN = ".. Sign-off statement: begin"
STATEMENT_END = ".. Sign-off statement: end"


def table(header, rows):
    """A reStructuredText simple table."""
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def paragraph(text):
    return textwrap.wrap(text, 76, break_on_hyphens=False) + [""]


def join_words(items):
    items = list(items)
    return items[0] if len(items) == 1 else ", ".join(items[:-1]) + " and " + items[-1]


def mask_layers(paths):
    """Routing and cut layers of the technology LEF, from the first routing layer up."""
    layers = []
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1", text, re.M | re.S):
            kind = re.search(r"TYPE\s+(\w+)", match.group(2))
            if kind and kind.group(1) in ("ROUTING", "CUT"):
                layers.append((match.group(1), kind.group(1)))
    routing = [index for index, (_, kind) in enumerate(layers) if kind == "ROUTING"]
    if not routing:
        raise ValueError("no routing layer in the LEF files")
    return [name for name, _ in layers[routing[0]:]]


def masks(config_path, lefs):
    """Masks held and masks that may change, from the frozen table of a sign-off configuration."""
    with open(config_path, "rb") as handle:
        config = tomllib.load(handle)
    frozen = config.get("frozen")
    if not frozen or "layers" not in frozen:
        raise ValueError(f"{config_path} has no [frozen] table with held layers")
    layers = mask_layers(lefs)
    held = list(frozen["layers"])
    unknown = [layer for layer in held if layer not in layers]
    if unknown:
        raise ValueError(f"{config_path} holds layers that the LEF lacks: {', '.join(unknown)}")
    return frozen, [layer for layer in layers if layer not in held], [layer for layer in layers if layer in held]


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def statement(report_path, def_path, level, changing, held, start_release):
    """Sign-off's frozen check on this layout, or the place where its statement goes."""
    missing = paragraph(f"Sign-off of ``{level}`` has not run on this layout, so the frozen check's own statement "
                        f"is not given here. It goes here once a sign-off run of ``{level}`` has written "
                        f"``{report_path}``, and ``make cancel-release-notes`` then writes it in.")
    if not report_path or not os.path.isfile(report_path):
        return missing, "no report"
    with open(report_path) as handle:
        report = json.load(handle)
    recorded = report.get("inputs", {}).get(os.path.normpath(def_path))
    if recorded != file_hash(def_path):
        return missing, "report of another layout"
    check = report.get("checks", {}).get("frozen")
    if not check or not check.get("items"):
        raise ValueError(f"{report_path} holds no items of the frozen check")
    lines = paragraph(f"Sign-off's frozen check of ``{level}`` on this layout gives {check['status'].upper()} on "
                      f"{len(check['items'])} items, and the run's verdict is {report.get('verdict', 'not given')}:")
    lines += table(["Item", "Result", "Statement"],
                   [[item["name"], item["status"].upper(), item.get("text", "")] for item in check["items"]])
    # Masks that the check itself finds unchanged
    passed = {item["name"] for item in check["items"] if item["status"] == "pass"}
    unchanged = [layer for layer in held if f"layer/{layer}" in passed]
    if unchanged == held and "base_layers" in passed:
        lines += paragraph(f"The check finds no change on the held masks or the base layers, so the masks that "
                           f"changed against release {start_release} lie within {join_words(changing)}.")
    else:
        lines += paragraph(f"The check does not find every held mask unchanged, so the masks that changed against "
                           f"release {start_release} are not limited to {join_words(changing)}.")
    figures = check.get("figures", {})
    if figures:
        lines += paragraph("Its change counts: " + ", ".join(f"{name.replace('_', ' ')} {entry['value']}"
                                                            for name, entry in figures.items()) + ".")
    return lines, "report"


def spares(def_path, settings_path, lefs):
    """Used and unused spares of each group, with the group's anchor and the masters left."""
    settings = check_floorplan.read_settings(settings_path)
    if "spare_settings" in settings:
        settings.update(check_floorplan.read_settings(settings["spare_settings"]))
    if "spare_prefix" not in settings:
        raise ValueError(f"{settings_path} gives no spare_prefix")
    cells, sites, _, _ = check_floorplan.read_lefs(lefs)
    design = check_floorplan.read_def(def_path, sites)
    groups, faults = check_floorplan.spare_use(design, cells, settings)
    if faults:
        raise ValueError(f"the spares of {def_path} break their rules: {'; '.join(faults)}")
    if None in groups:
        raise ValueError(f"spares of {def_path} carry no group number")
    anchors = check_floorplan.settings_list(settings.get("spare_groups", []))
    masters = {name: design["components"][name]["master"] for entry in groups.values()
               for kind in ("used", "unused") for name in entry[kind]}
    return groups, anchors, masters, settings


def generated_part(args):
    print(f"notes: reading the spares of {args.def_file}")
    groups, anchors, masters, settings = spares(args.def_file, args.settings, args.lefs)
    frozen, changing, held = masks(args.config, args.lefs)
    level = os.path.splitext(os.path.basename(args.config))[0]

    # Masks from the frozen table
    kept = [word.replace("_", " ") for word in frozen.get("keep", [])]
    lines = paragraph(f"The sign-off configuration of ``{level}`` compares the layout with release "
                      f"{args.start_release}'s routed slice (``{frozen.get('start', 'not named')}``). Its frozen "
                      f"table holds the masks below and keeps the {join_words(kept)}.")
    lines += table([f"Against release {args.start_release}", "Masks"],
                   [["May change", ", ".join(changing)],
                    ["Held", ", ".join(held)],
                    ["Held with the base layers", "every layer below " + changing[0]
                     if "base_layers" in frozen.get("keep", []) else "not held by the frozen table"]])

    # Sign-off's own statement
    found, source = statement(args.report, args.def_file, level, changing, held, args.start_release)
    lines += [STATEMENT_BEGIN, ""] + found + [STATEMENT_END, ""]

    # Spares left in each group
    used = [(group, entry["used"]) for group, entry in sorted(groups.items()) if entry["used"]]
    lines += paragraph("A spare counts as used when its output drives a net. The tie cells of each group are not "
                       "counted. " + " ".join(f"Group {group} gave {len(names)} spares to the fix: "
                                              f"{join_words(f'``{name}``' for name in names)}."
                                              for group, names in used))
    rows = []
    for group, entry in sorted(groups.items()):
        anchor = anchors[group] if group < len(anchors) else "not set"
        left = collections.Counter(masters[name] for name in entry["unused"])
        clock = settings.get("spare_clock_cell")
        described = [f"{count} {master}" + (" (clock cell)" if master == clock else "")
                     for master, count in sorted(left.items(), key=lambda item: (item[0] == clock, item[0]))]
        rows.append([group, ", ".join(anchor.split()), len(entry["used"]), len(entry["unused"]),
                     ", ".join(described) or "none"])
    lines += table(["Group", "Anchor (um)", "Used", "Left", "Spares left"], rows)
    for group, entry in sorted(groups.items()):
        print(f"notes: group {group} used {len(entry['used'])} left {len(entry['unused'])}")
    print(f"notes: masks that may change {' '.join(changing)}; held {' '.join(held)}")
    print(f"notes: sign-off statement from {source}")
    return lines


def without_statement(lines):
    """The generated lines without sign-off's statement, which depends on a run rather than on the layout."""
    out = []
    inside = False
    for line in lines:
        if line == STATEMENT_BEGIN:
            inside = True
        elif line == STATEMENT_END:
            inside = False
        elif not inside:
            out.append(line)
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True, help="layout settings that name the spare settings")
    parser.add_argument("--config", required=True, help="sign-off configuration with the [frozen] table")
    parser.add_argument("--report", help="sign-off's report.json of the level, if it has run")
    parser.add_argument("--start-release", required=True, help="release that the frozen table starts from")
    parser.add_argument("--notes", required=True, help="release notes with a generated part")
    parser.add_argument("--out", required=True, help="notes with the generated part written anew")
    parser.add_argument("--current", action="store_true",
                        help="fail when the notes' generated part, sign-off's statement aside, differs from this build")
    parser.add_argument("lefs", nargs="+")
    args = parser.parse_args()

    with open(args.notes) as handle:
        text = handle.read().splitlines()
    if text.count(BEGIN) != 1 or text.count(END) != 1 or text.index(BEGIN) > text.index(END):
        raise ValueError(f"{args.notes} has no generated part between '{BEGIN}' and '{END}'")
    start, end = text.index(BEGIN), text.index(END)
    fresh = [""] + generated_part(args)
    if args.current:
        if without_statement(text[start + 1:end]) != without_statement(fresh):
            print(f"notes: the masks or spares in {args.notes} differ from this build; "
                  "make cancel-release-notes writes them anew")
            return 1
        print(f"notes: the masks and spares in {args.notes} match this build")
    with open(args.out, "w") as handle:
        handle.write("\n".join(text[:start + 1] + fresh + text[end:]) + "\n")
    print(f"notes: wrote {args.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, tomllib.TOMLDecodeError, check_floorplan.ParseError) as error:
        print(f"notes: {error}")
        sys.exit(1)
