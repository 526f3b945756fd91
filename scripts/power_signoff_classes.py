#!/usr/bin/env python3
"""Sign-off power by class and unit"""

import argparse
import collections
import math
import re
import sys

SIGNOFF_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ROUTER_COLUMNS = ["instance", "master", "unit", "class", "area_um2", "total_w", "clock_pin_w", "net_um"]
ROUTER_CLASSES = {"clock_tree", "register", "logic", "long_net", "macro"}
CLASSES = ["clock_tree", "register_clock", "register_data", "logic", "long_net", "macro", "partition", "antenna"]

# The router's table leaves out fill, decap and antenna cells
FILLER = re.compile(r"^sg13g2_(fill|decap|tap)")
DIODE = re.compile(r"^sg13g2_antenna")


def fail(message):
    raise SystemExit(f"power_signoff_classes: {message}")


def read_tsv(path, columns, numeric):
    rows = []
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with handle:
        first = handle.readline()
        if not first:
            fail(f"{path} is empty")
        header = first.rstrip("\n").split("\t")
        if header != columns:
            fail(f"{path} has columns {header}, expected {columns}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(columns):
                fail(f"{path} line {number} has {len(fields)} fields, expected {len(columns)}")
            row = dict(zip(columns, fields))
            for name in numeric:
                try:
                    row[name] = float(row[name])
                except ValueError:
                    fail(f"{path} line {number}: {name} is '{row[name]}', not a number")
                if not math.isfinite(row[name]):
                    fail(f"{path} line {number}: {name} is {row[name]}")
            rows.append(row)
    if not rows:
        fail(f"{path} holds no instance")
    return rows


def parse_partitions(items):
    partitions = {}
    for item in items:
        master, _, value = item.partition("=")
        try:
            partitions[master] = float(value)
        except ValueError:
            fail(f"--partition takes MASTER=MW, not '{item}'")
    return partitions


def render(headers, rows, style):
    """A table as reStructuredText (simple) or markdown"""
    if style == "markdown":
        lines = ["| " + " | ".join(headers) + " |", "|" + "---|" * len(headers)]
        lines += ["| " + " | ".join(row) + " |" for row in rows]
        return "\n".join(lines)
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    body = ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    header = "  ".join(name.ljust(width) for name, width in zip(headers, widths)).rstrip()
    return "\n".join([rule, header, rule, *body, rule])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_table", help="power/instances.tsv of a sign-off power run")
    parser.add_argument("router_table", help="the table of scripts/power_classes.tcl on the same database and activity")
    parser.add_argument("--reference-mw", type=float, help="the total that the table must reach")
    parser.add_argument("--tolerance-mw", type=float, default=0.01)
    parser.add_argument("--partition", action="append", default=[], metavar="MASTER=MW",
                        help="a hardened block that this run counts at zero, with its power from its own run")
    parser.add_argument("--format", choices=["rst", "markdown"], default="rst")
    parser.add_argument("--title", default="")
    args = parser.parse_args()
    partitions = parse_partitions(args.partition)

    # Read both tables
    signoff = read_tsv(args.signoff_table, SIGNOFF_COLUMNS, ["internal_w", "switching_w", "leakage_w", "total_w"])
    router_rows = read_tsv(args.router_table, ROUTER_COLUMNS, ["area_um2", "total_w", "clock_pin_w", "net_um"])
    title = f"{args.title}: " if args.title else ""
    print(f"power_signoff_classes: {title}{len(signoff)} instances from sign-off, {len(router_rows)} from the router")

    # Key the router's rows by the sign-off spelling of the name
    router = {}
    for row in router_rows:
        name = row["instance"].replace("\\", "")
        if name in router:
            fail(f"{args.router_table} names {name} twice")
        if row["class"] not in ROUTER_CLASSES:
            fail(f"{args.router_table}: {name} has the unknown class '{row['class']}'")
        router[name] = row

    # Join, splitting each register's sign-off power by the router's clock-pin share
    power = collections.Counter()
    router_power = collections.Counter()
    area = collections.Counter()
    count = collections.Counter()
    by_unit = collections.defaultdict(collections.Counter)
    fillers = 0
    joined = 0
    seen = set()
    partitions_seen = set()
    for row in signoff:
        name = row["instance"]
        total = row["total_w"] * 1e3
        if name in seen:
            fail(f"{args.signoff_table} names {name} twice")
        seen.add(name)
        match = router.get(name)
        if match is None:
            if FILLER.match(row["cell"]) and total == 0.0:
                fillers += 1
                continue
            if DIODE.match(row["cell"]):
                power["antenna"] += total
                count["antenna"] += 1
                by_unit["antenna"]["antenna"] += total
                continue
            fail(f"{name} ({row['cell']}, {total * 1e3:.3g} uW in sign-off) is not in {args.router_table}")
        if match["master"] != row["cell"]:
            fail(f"{name} is {row['cell']} in sign-off and {match['master']} in the router's table")
        kind = match["class"]
        shares = {kind: total}
        if kind == "register" and match["total_w"] > 0:
            clock_share = min(max(match["clock_pin_w"] / match["total_w"], 0.0), 1.0)
            shares = {"register_clock": total * clock_share, "register_data": total * (1.0 - clock_share)}
        elif kind == "register":
            shares = {"register_data": total}
        elif kind == "macro" and row["cell"] in partitions:
            if total != 0.0:
                fail(f"{name} ({row['cell']}) has {total:.3f} mW in sign-off, so its own figure would count it twice")
            kind = "partition"
            partitions_seen.add(row["cell"])
            shares = {kind: partitions[row["cell"]]}
        joined += 1
        for class_name, value in shares.items():
            power[class_name] += value
            by_unit[match["unit"]][class_name] += value
        if kind == "register":
            router_clock = min(match["clock_pin_w"], match["total_w"]) * 1e3
            router_power["register_clock"] += router_clock
            router_power["register_data"] += match["total_w"] * 1e3 - router_clock
        else:
            router_power[kind] += match["total_w"] * 1e3
        area["register_clock" if kind == "register" else kind] += match["area_um2"]
        count["register_clock" if kind == "register" else kind] += 1
    for master in set(partitions) - partitions_seen:
        fail(f"--partition names {master}, but no macro of the router's table is one")
    missing = set(router) - seen
    if missing:
        fail(f"{len(missing)} instances of {args.router_table} are not in sign-off's table, such as {sorted(missing)[0]}")
    if not joined:
        fail("no instance joined")
    total = sum(power.values())
    print(f"power_signoff_classes: {joined} joined, {fillers} fill cells at 0 W left out, "
          f"{count['antenna']} antenna diodes at {power['antenna']:.6f} mW")
    print(f"power_signoff_classes: total {total:.3f} mW, the router reads the same cells at "
          f"{sum(router_power.values()):.3f} mW")
    if args.reference_mw is not None:
        difference = total - args.reference_mw
        print(f"power_signoff_classes: reference {args.reference_mw:.3f} mW, difference {difference:+.3f} mW")
        if abs(difference) > args.tolerance_mw:
            fail(f"the table's {total:.3f} mW differs from the reference {args.reference_mw:.3f} mW "
                 f"by more than {args.tolerance_mw} mW")

    # Print the class table
    present = [name for name in CLASSES if power[name] or count[name]]
    rows = []
    for name in present:
        router_text = f"{router_power[name]:.3f}" if name != "antenna" else "not read"
        if name == "register_data":
            cells = area_text = "with clock"
        else:
            cells = f"{count[name]}"
            area_text = f"{area[name]:,.0f}" if name != "antenna" else "not read"
        rows.append([name, f"{power[name]:.3f}", f"{100 * power[name] / total:.1f}%", router_text, cells, area_text])
    rows.append(["total", f"{total:.3f}", "100%", f"{sum(router_power.values()):.3f}", f"{sum(count.values())}",
                 f"{sum(area.values()):,.0f}"])
    print()
    print(render(["Class", "mW", "Share", "Router mW", "Cells", "Area (um2)"], rows, args.format))

    # Print the unit table
    rows = []
    for unit, counts in sorted(by_unit.items(), key=lambda item: -sum(item[1].values())):
        rows.append([unit, *(f"{counts[name]:.3f}" for name in present), f"{sum(counts.values()):.3f}"])
    print()
    print(render(["Unit", *present, "Total"], rows, args.format))
    return 0


if __name__ == "__main__":
    sys.exit(main())
