#!/usr/bin/env python3
"""SRAM enable duty in the workload window"""

import argparse
import re
import sys

TIMESCALES = {"1fs": 1e-6, "1ps": 1e-3, "10ps": 1e-2, "100ps": 1e-1, "1ns": 1.0, "10ns": 10.0}
FIGURE = re.compile(r"^FIGURE (steady_start_ns|steady_end_ns) (\d+(\.\d+)?)$")
PINS = ("CLK", "MEN", "REN", "WEN")


def fail(message):
    raise SystemExit(f"sram_duty: {message}")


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


class Span:
    def __init__(self, name, start, end):
        self.name = name
        self.start = start
        self.end = end
        self.high = dict.fromkeys(("MEN", "REN", "read", "WEN", "write"), 0.0)
        self.cycles = 0
        self.reads = 0
        self.writes = 0

    def add_time(self, begin, finish, men, ren, wen):
        length = min(finish, self.end) - max(begin, self.start)
        if length <= 0:
            return
        self.high["MEN"] += length * men
        self.high["REN"] += length * ren
        self.high["read"] += length * (men and ren and not wen)
        self.high["WEN"] += length * wen
        self.high["write"] += length * (men and wen)

    def add_edge(self, time, read, write):
        if self.start < time <= self.end:
            self.cycles += 1
            self.reads += read
            self.writes += write


class Sram:
    def __init__(self, name, codes, start, end):
        self.name = name
        self.codes = codes
        self.spans = [Span("window", start, end), Span("run", 0.0, float("inf"))]


def read_header(handle, path, scope, instance, port):
    scale = None
    stack = []
    pins = {}
    for number, line in enumerate(handle, 1):
        tokens = line.split()
        while "$end" not in tokens:
            more = handle.readline()
            if not more:
                fail(f"{path} ends inside its header")
            tokens += more.split()
        keyword, body = tokens[0], tokens[1:tokens.index("$end")]
        if keyword == "$timescale":
            unit = "".join(body)
            if unit not in TIMESCALES:
                fail(f"{path} line {number}: timescale '{unit}' is not known")
            scale = TIMESCALES[unit]
        elif keyword == "$scope":
            if len(body) != 2:
                fail(f"{path} line {number}: cannot read the scope")
            stack.append(body[1])
        elif keyword == "$upscope":
            if not stack:
                fail(f"{path} line {number}: $upscope outside any scope")
            stack.pop()
        elif keyword == "$var":
            if len(body) < 4 or not body[1].isdigit():
                fail(f"{path} line {number}: cannot read the variable")
            path_name = ".".join(stack)
            pin = body[3]
            # Only the instance's own port pins, not those of the model inside it
            if (stack and stack[-1] == instance and path_name.startswith(scope + ".")
                    and pin.startswith(port + "_") and pin[len(port) + 1:] in PINS and body[1] == "1"):
                pins.setdefault(path_name[len(scope) + 1:], {})[pin[len(port) + 1:]] = body[2]
        elif keyword == "$enddefinitions":
            if scale is None:
                fail(f"{path} has no timescale")
            return scale, pins, number
        elif keyword in ("$date", "$version", "$comment"):
            pass
        else:
            fail(f"{path} line {number}: unknown keyword {keyword}")
    fail(f"{path} ends inside its header")


def scan(handle, path, first_line, scale, srams, end):
    tracked = {}
    for sram in srams:
        for pin, code in sram.codes.items():
            tracked.setdefault(code, []).append((sram, pin))
    clocks = {sram.codes["CLK"] for sram in srams}
    state = dict.fromkeys(tracked, "x")
    before = {}
    time = 0.0
    last = 0.0
    report_step = end / 4
    next_report = report_step

    def close_step():
        # Sample each enable as it was before this step's changes: the clock edge reads that value
        for code in clocks:
            if before.get(code, state[code]) == "0" and state[code] == "1":
                for sram, _ in tracked[code]:
                    men, ren, wen = (before.get(sram.codes[pin], state[sram.codes[pin]]) == "1"
                                     for pin in ("MEN", "REN", "WEN"))
                    for span in sram.spans:
                        span.add_edge(time, men and ren and not wen, men and wen)
        before.clear()

    def add_time(finish):
        for sram in srams:
            men, ren, wen = (state[sram.codes[pin]] == "1" for pin in ("MEN", "REN", "WEN"))
            for span in sram.spans:
                span.add_time(last, finish, men, ren, wen)

    for number, line in enumerate(handle, first_line + 1):
        head = line[:1]
        if head == "#":
            text = line[1:].strip()
            if not text.isdigit():
                fail(f"{path} line {number}: cannot read the time")
            close_step()
            time = int(text) * scale
            add_time(time)
            last = time
            if time >= next_report:
                print(f"sram_duty: read to {time:.0f} ns")
                next_report += report_step
            continue
        if head in "01xzXZ":
            value, code = head.lower(), line[1:].strip()
        elif head in "bB":
            parts = line[1:].split()
            if len(parts) != 2:
                fail(f"{path} line {number}: cannot read the vector")
            value, code = parts[0][-1:].lower(), parts[1]
        elif head in "rR$" or not line.strip():
            continue
        else:
            fail(f"{path} line {number}: cannot read '{line.strip()[:40]}'")
        if code in tracked:
            before.setdefault(code, state[code])
            state[code] = value
    close_step()
    if time < end:
        fail(f"{path} ends at {time:.0f} ns, before the window's end at {end:.0f} ns")
    for sram in srams:
        sram.spans[1].end = time
    return time


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("vcd")
    parser.add_argument("log", help="the bench run's log, which gives the window")
    parser.add_argument("--scope", required=True, help="the dotted scope of the design")
    parser.add_argument("--instance", default="u_sram", help="the SRAM instances' own name")
    parser.add_argument("--port", default="A")
    parser.add_argument("--out", required=True)
    parser.add_argument("--writes", action="store_true", help="add the write enable's duty and the writes per cycle")
    args = parser.parse_args()

    start, end = read_window(args.log)
    print(f"sram_duty: window {start:.0f} to {end:.0f} ns from {args.log}")
    try:
        handle = open(args.vcd)
    except OSError as error:
        fail(f"cannot read {args.vcd}: {error.strerror}")
    with handle:
        scale, pins, header_lines = read_header(handle, args.vcd, args.scope, args.instance, args.port)
        if not pins:
            fail(f"{args.vcd} has no {args.instance} with port {args.port} under {args.scope}")
        srams = []
        for name, codes in sorted(pins.items()):
            missing = [args.port + "_" + pin for pin in PINS if pin not in codes]
            if missing:
                fail(f"{name} has no {', '.join(missing)} in {args.vcd}")
            srams.append(Sram(name, codes, start, end))
        print(f"sram_duty: {len(srams)} SRAMs under {args.scope}, port {args.port}")
        finish = scan(handle, args.vcd, header_lines, scale, srams, end)

    # Write each SRAM and span
    rows = []
    for sram in srams:
        for span in sram.spans:
            length = span.end - span.start
            if span.cycles == 0:
                fail(f"{sram.name} sees no clock edge in the {span.name}")
            men, ren, read = (span.high[key] / length for key in ("MEN", "REN", "read"))
            row = (span.name, sram.name, men, ren, read, span.reads / span.cycles, men * ren, span.cycles)
            if args.writes:
                row += (span.high["WEN"] / length, span.high["write"] / length, span.writes / span.cycles)
            rows.append(row)
    with open(args.out, "w") as table:
        table.write("span\tsram\tmen_duty\tren_duty\tread_duty\treads_per_cycle\tproduct\tcycles"
                    + ("\twen_duty\twrite_duty\twrites_per_cycle" if args.writes else "") + "\n")
        for row in rows:
            table.write("%s\t%s\t%.6f\t%.6f\t%.6f\t%.6f\t%.6f\t%d" % row[:8]
                        + "".join("\t%.6f" % value for value in row[8:]) + "\n")

    # Summarize each span over all SRAMs
    for name, start_ns, end_ns in (("window", start, end), ("run", 0.0, finish)):
        chosen = [row for row in rows if row[0] == name]
        mean = [sum(row[column] for row in chosen) / len(chosen) for column in range(2, 7)]
        print(f"sram_duty: {name} {start_ns:.0f} to {end_ns:.0f} ns: {args.port}_MEN {mean[0]:.4f}, "
              f"{args.port}_REN {mean[1]:.4f}, both {mean[2]:.4f}, reads per cycle {mean[3]:.4f}, "
              f"product of the two {mean[4]:.4f}")
        if args.writes:
            writes = [sum(row[column] for row in chosen) / len(chosen) for column in range(8, 11)]
            print(f"sram_duty: {name}: {args.port}_WEN {writes[0]:.4f}, {args.port}_MEN with {args.port}_WEN "
                  f"{writes[1]:.4f}, writes per cycle {writes[2]:.6f}")
    print(f"sram_duty: wrote {args.out}")


if __name__ == "__main__":
    main()
