#!/usr/bin/env python3
"""Toggle rate of every signal of a value change dump inside a time window

Reads a VCD and the bench log that printed the window (FIGURE steady_start_ns and steady_end_ns), and writes one
row per signal under a scope: its toggles per bit and per clock cycle inside the window, its width and its name.
A bank of flip-flops whose rate is 0 holds one value through the whole window. Any line that cannot be read stops
the script with an error, as does a missing window, an empty window or a scope that holds no signal.
"""

import argparse
import re
import sys

TIMESCALES = {"1fs": 1e-6, "1ps": 1e-3, "10ps": 1e-2, "100ps": 1e-1, "1ns": 1.0, "10ns": 10.0}
FIGURE = re.compile(r"^FIGURE (steady_start_ns|steady_end_ns) (\d+(\.\d+)?)$")


def fail(message):
    raise SystemExit(f"vcd_toggles: {message}")


def read_window(path):
    window = {}
    try:
        with open(path) as handle:
            for line in handle:
                match = FIGURE.match(line.strip())
                if match:
                    window[match.group(1)] = float(match.group(2))
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for name in ("steady_start_ns", "steady_end_ns"):
        if name not in window:
            fail(f"{path} gives no {name}")
    if window["steady_end_ns"] <= window["steady_start_ns"]:
        fail(f"{path} gives an empty window")
    return window["steady_start_ns"], window["steady_end_ns"]


def read_header(handle, path):
    scale = None
    scope = []
    signals = {}
    tokens = []
    for number, line in enumerate(handle, 1):
        tokens += line.split()
        if "$end" not in tokens:
            continue
        keyword, body = tokens[0], tokens[1:-1]
        tokens = []
        if keyword == "$timescale":
            unit = "".join(body)
            if unit not in TIMESCALES:
                fail(f"{path} line {number}: timescale '{unit}' is not known")
            scale = TIMESCALES[unit]
        elif keyword == "$scope":
            if len(body) != 2:
                fail(f"{path} line {number}: cannot read the scope")
            scope.append(body[1])
        elif keyword == "$upscope":
            if not scope:
                fail(f"{path} line {number}: $upscope outside any scope")
            scope.pop()
        elif keyword == "$var":
            if len(body) < 4 or not body[1].isdigit():
                fail(f"{path} line {number}: cannot read the variable")
            name = ".".join(scope + [body[3]])
            signals.setdefault(body[2], []).append((name, int(body[1])))
        elif keyword == "$enddefinitions":
            if scale is None:
                fail(f"{path} has no timescale")
            return scale, signals, number
        elif keyword in ("$date", "$version", "$comment"):
            pass
        else:
            fail(f"{path} line {number}: unknown keyword {keyword}")
    fail(f"{path} ends inside its header")


def count_toggles(handle, path, first_line, scale, signals, start, end):
    last = {}
    toggles = dict.fromkeys(signals, 0)
    time = 0.0
    reached_end = False
    for number, line in enumerate(handle, first_line + 1):
        line = line.strip()
        if not line:
            continue
        head = line[0]
        if head == "#":
            if not line[1:].isdigit():
                fail(f"{path} line {number}: cannot read the time")
            time = int(line[1:]) * scale
            if time > end:
                reached_end = True
                break
            continue
        if head in "bB":
            parts = line[1:].split()
            if len(parts) != 2:
                fail(f"{path} line {number}: cannot read the vector")
            value, code = parts
        elif head in "01xzXZ":
            value, code = head, line[1:]
        elif head in "rR":
            continue
        elif line.startswith("$"):
            continue
        else:
            fail(f"{path} line {number}: cannot read '{line[:40]}'")
        if code not in toggles:
            fail(f"{path} line {number}: code {code} was not declared")
        if time >= start:
            old = last.get(code)
            if old is not None:
                width = max(len(old), len(value))
                toggles[code] += sum(a != b for a, b in zip(old.rjust(width, "0"), value.rjust(width, "0")))
        last[code] = value
    if not reached_end:
        fail(f"{path} ends at {time:.0f} ns, before the window's end at {end:.0f} ns")
    return toggles


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("vcd")
    parser.add_argument("log", help="the bench run's log, which gives the window")
    parser.add_argument("--scope", required=True, help="the dotted scope whose signals are listed")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    start, end = read_window(args.log)
    try:
        handle = open(args.vcd)
    except OSError as error:
        fail(f"cannot read {args.vcd}: {error.strerror}")
    with handle:
        scale, signals, header_lines = read_header(handle, args.vcd)
        toggles = count_toggles(handle, args.vcd, header_lines, scale, signals, start, end)

    cycles = (end - start) / args.period_ns
    rows = []
    for code, names in signals.items():
        for name, width in names:
            if name.startswith(args.scope + "."):
                rows.append((toggles[code] / cycles / width, width, name[len(args.scope) + 1:]))
    if not rows:
        fail(f"no signal lies under {args.scope}")
    with open(args.out, "w") as out:
        out.write(f"# toggles per bit and cycle from {start:.0f} to {end:.0f} ns ({cycles:.0f} cycles of {args.period_ns} ns)\n")
        out.write("rate\twidth\tsignal\n")
        for rate, width, name in sorted(rows, key=lambda row: row[2]):
            out.write(f"{rate:.5f}\t{width}\t{name}\n")
    print(f"vcd_toggles: {len(rows)} signals under {args.scope}, {cycles:.0f} cycles, written to {args.out}")


if __name__ == "__main__":
    main()
