#!/usr/bin/env python3
"""Power tables by unit and class"""

import argparse
import collections
import sys

CLASSES = ["clock_tree", "register_clock", "register_data", "logic", "long_net", "macro"]


def read_table(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        expected = ["instance", "master", "unit", "class", "area_um2", "total_w", "clock_pin_w", "net_um"]
        if header != expected:
            raise SystemExit(f"power_table: {path} has columns {header}, expected {expected}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(expected):
                raise SystemExit(f"power_table: {path} line {number} has {len(fields)} fields")
            rows.append(dict(zip(expected, fields)))
    if not rows:
        raise SystemExit(f"power_table: {path} holds no instance")
    return rows


def split_classes(row):
    """Power of one instance by class, in mW"""
    total = float(row["total_w"]) * 1e3
    if row["class"] == "register":
        clock = min(float(row["clock_pin_w"]) * 1e3, total)
        return {"register_clock": clock, "register_data": total - clock}
    return {row["class"]: total}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("--reference-mw", type=float, help="sign-off's power_mw of the same run, to compare")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    rows = read_table(args.table)
    by_class = collections.Counter()
    area_by_class = collections.Counter()
    by_unit = collections.defaultdict(collections.Counter)
    for row in rows:
        for name, value in split_classes(row).items():
            by_class[name] += value
            by_unit[row["unit"]][name] += value
        kind = "register" if row["class"] == "register" else row["class"]
        area_by_class[kind] += float(row["area_um2"])
    total = sum(by_class.values())

    print(f"power_table: {args.title} {len(rows)} instances, {total:.3f} mW")
    if args.reference_mw is not None:
        print(f"power_table: sign-off gives {args.reference_mw:.3f} mW, the table {total - args.reference_mw:+.3f} mW")
    print()
    print("| Class | mW | Share | Cell area (um2) |")
    print("|---|---|---|---|")
    for name in CLASSES:
        area_key = "register" if name.startswith("register") else name
        area = f"{area_by_class[area_key]:.0f}" if name != "register_data" else "(with clock)"
        print(f"| {name} | {by_class[name]:.3f} | {100 * by_class[name] / total:.1f}% | {area} |")
    print()
    print("| Unit | " + " | ".join(CLASSES) + " | Total |")
    print("|---|" + "---|" * (len(CLASSES) + 1))
    for unit, counts in sorted(by_unit.items(), key=lambda item: -sum(item[1].values())):
        print(f"| {unit} | " + " | ".join(f"{counts[name]:.3f}" for name in CLASSES) + f" | {sum(counts.values()):.3f} |")
    return 0


if __name__ == "__main__":
    sys.exit(main())
