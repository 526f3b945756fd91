#!/usr/bin/env python3
"""DEF without its nets

Copies a DEF without its NETS and SPECIALNETS sections, so that its die, rows, cells and pins can be read against
macro views whose pins have changed. With --drop-master the components of those masters go too, for a start whose
macros are not all among the views. Either section missing, or left open, a component that cannot be read and a
master that no component has stop the script.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--drop-master", action="append", default=[], help="drop the components of this master")
    args = parser.parse_args()
    try:
        with open(args.source) as handle:
            lines = handle.readlines()
    except OSError as error:
        raise SystemExit(f"def_without_nets: cannot read {args.source}: {error.strerror}")

    kept = []
    dropped = {}
    section = None
    components = None
    component = []
    masters = dict.fromkeys(args.drop_master, 0)
    for number, line in enumerate(lines, 1):
        # Components of a dropped master, each up to its semicolon, and the section's count put right at its end
        if components is not None:
            if re.match(r"^END COMPONENTS\b", line):
                if component:
                    raise SystemExit(f"def_without_nets: {args.source}:{number}: a component ends without its semicolon")
                kept[components] = f"COMPONENTS {int(kept[components].split()[1]) - sum(masters.values())} ;\n"
                components = None
                kept.append(line)
                continue
            component.append(line)
            if not line.rstrip().endswith(";"):
                continue
            words = "".join(component).split()
            if len(words) < 3 or words[0] != "-":
                raise SystemExit(f"def_without_nets: {args.source}:{number}: cannot read the component")
            if words[2] in masters:
                masters[words[2]] += 1
            else:
                kept.extend(component)
            component = []
            continue
        if masters and re.match(r"^COMPONENTS \d+ ;", line):
            components = len(kept)
            kept.append(line)
            continue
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
    if components is not None:
        raise SystemExit(f"def_without_nets: {args.source} ends inside its COMPONENTS section")
    for master, count in masters.items():
        if not count:
            raise SystemExit(f"def_without_nets: {args.source} has no component of {master}")

    with open(args.target, "w") as handle:
        handle.writelines(kept)
    print(f"def_without_nets: wrote {args.target} without {dropped['NETS']} lines of nets and "
          f"{dropped['SPECIALNETS']} of special nets"
          + "".join(f", without {count} components of {master}" for master, count in masters.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
