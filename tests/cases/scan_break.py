#!/usr/bin/env python3
"""Scan chain break in a copy of a netlist"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--flop", type=int, default=100, help="position of the scan flip-flop in the netlist")
    args = parser.parse_args()

    text = open(args.netlist).read()

    # Find the scan flip-flops in the order of the netlist
    flops = list(re.finditer(r"^\s*(sg13g2_sdfrbp\w*)\s+(\S+)\s*\((.*?)\);", text, re.M | re.S))
    if len(flops) <= args.flop:
        sys.exit(f"scan_break: {args.netlist} has {len(flops)} scan flip-flops, not more than {args.flop}")
    flop = flops[args.flop]

    # Tie its scan input low, which cuts the chain at that flip-flop
    body, count = re.subn(r"\.SCD\(([^()]*)\)", ".SCD(1'b0)", flop.group(3))
    if count != 1:
        sys.exit(f"scan_break: {flop.group(2)} has {count} SCD connections")
    net = re.search(r"\.SCD\(([^()]*)\)", flop.group(3)).group(1).strip()
    start, end = flop.span(3)
    open(args.output, "w").write(text[:start] + body + text[end:])
    print(f"scan_break: {flop.group(2)} ({flop.group(1)}) has SCD tied low, cut from {net}")


if __name__ == "__main__":
    main()
