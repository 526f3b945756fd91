#!/usr/bin/env python3
"""DEF without its nets

Copies a DEF without its NETS and SPECIALNETS sections, so that its die, rows, cells and pins can be read against
macro views whose pins have changed. Either section missing, or left open, stops the script.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()
    try:
        with open(args.source) as handle:
            lines = handle.readlines()
    except OSError as error:
        raise SystemExit(f"def_without_nets: cannot read {args.source}: {error.strerror}")

    kept = []
    dropped = {}
    section = None
    for number, line in enumerate(lines, 1):
        if section:
            if re.match(rf"^END {section}\b", line):
                section = None
            else:
                dropped[section] += 1
            continue
        start = re.match(r"^(NETS|SPECIALNETS) (\d+) ;", line)
        if start:
            section = start.group(1)
            if section in dropped:
                raise SystemExit(f"def_without_nets: {args.source}:{number}: a second {section} section")
            dropped[section] = 0
            continue
        kept.append(line)
    if section:
        raise SystemExit(f"def_without_nets: {args.source} ends inside its {section} section")
    for name in ("NETS", "SPECIALNETS"):
        if name not in dropped:
            raise SystemExit(f"def_without_nets: {args.source} has no {name} section")

    with open(args.target, "w") as handle:
        handle.writelines(kept)
    print(f"def_without_nets: wrote {args.target} without {dropped['NETS']} lines of nets and "
          f"{dropped['SPECIALNETS']} of special nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
