#!/usr/bin/env python3
"""Supply feed points where the chip's TopMetal2 straps land on the slice's TopMetal1 straps"""

import argparse
import re
import sys


def read_straps(path, layer):
    """Vertical straps of each supply net on one layer, as (x centre, y low, y high)."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    body = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END\s+SPECIALNETS", text, re.M | re.S)
    if not units or not body:
        raise ValueError(f"{path}: no UNITS or SPECIALNETS")
    scale = float(units.group(1))
    straps = {}
    for statement in body.group(1).split(";"):
        net = re.match(r"\s*-\s+(\S+)", statement)
        if not net:
            continue
        found = []
        for width, x0, y0, x1, y1 in re.findall(
                rf"(?:ROUTED|NEW)\s+{layer}\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*\)",
                statement):
            x1 = x0 if x1 == "*" else x1
            if x0 == x1:
                found.append((int(x0) / scale, min(int(y0), int(y1)) / scale, max(int(y0), int(y1)) / scale,
                              int(width) / scale))
        if found:
            straps[net.group(1)] = sorted(found)
    return straps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--layer", default="TopMetal1")
    parser.add_argument("--pitch", type=float, required=True, help="pitch of the chip's straps of one net, um")
    parser.add_argument("--offset", type=float, nargs=2, metavar=("VDD", "VSS"), required=True,
                        help="height of the first VDD and VSS strap of the chip above the slice's origin, um")
    args = parser.parse_args()

    print(f"power_sources: reading {args.def_file}")
    straps = read_straps(args.def_file, args.layer)
    lines = []
    for net, offset in zip(("VDD", "VSS"), args.offset):
        points = []
        for x, low, high, _ in straps.get(net, []):
            y = offset
            while y <= high:
                if y >= low:
                    points.append(f'["{args.layer}", {x:.3f}, {y:.3f}]')
                y += args.pitch
        if not points:
            raise ValueError(f"no {args.layer} strap of {net} meets the chip's straps")
        print(f"power_sources: {len(points)} feed points on {len(straps[net])} straps of {net}")
        lines.append(f"sources.{net} = [\n    " + ",\n    ".join(points) + ",\n]")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"power_sources: wrote {args.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"power_sources: {error}")
        sys.exit(1)
