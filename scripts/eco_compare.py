#!/usr/bin/env python3
# ============================================================================
# eco_compare.py : ECO layout against its frozen start, from DEF
# ============================================================================

import argparse
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL|fakeram)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path):
    layout = {"cells": {}, "pins": [], "die": None, "nets": {}}
    section = None
    net = None
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("DIEAREA"):
                layout["die"] = line.strip()
            elif re.match(r"^(COMPONENTS|PINS|NETS)\b", line):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS" and line.lstrip().startswith("-"):
                match = COMPONENT.match(line)
                if not match:
                    raise ValueError(f"{path}:{number}: unparsed component")
                name, master, x, y, orient = match.groups()
                if not PHYSICAL.match(master):
                    layout["cells"][name] = (master, (int(x), int(y)), orient)
            elif section == "PINS":
                layout["pins"].append(line.rstrip())
            elif section == "NETS":
                stripped = line.strip()
                if stripped.startswith("-"):
                    net = stripped.split()[1]
                    layout["nets"][net] = set()
                    stripped = stripped.split(None, 2)[2] if len(stripped.split()) > 2 else ""
                if net is not None and not stripped.startswith("+"):
                    layout["nets"][net].update(CONNECTION.findall(stripped.split("+")[0]))
                if "+" in stripped or stripped.endswith(";"):
                    net = None
    for key in ("die",):
        if layout[key] is None:
            raise ValueError(f"{path}: no DIEAREA")
    if not layout["cells"] or not layout["pins"] or not layout["nets"]:
        raise ValueError(f"{path}: no components, pins or nets")
    return layout


def main():
    parser = argparse.ArgumentParser(description="Compare an ECO layout with its frozen start.")
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--limit", type=int, required=True, help="most standard cells that may change")
    parser.add_argument("--rewired", help="file of the nets that a metal fix rewires; any other rewired net fails")
    arguments = parser.parse_args()

    try:
        start = read_def(arguments.start)
        final = read_def(arguments.final)
    except (OSError, ValueError) as error:
        print(f"eco_compare: {error}")
        return 2

    # Change count, standard cells only
    added = [name for name in final["cells"] if name not in start["cells"]]
    removed = [name for name in start["cells"] if name not in final["cells"]]
    resized = [name for name in final["cells"] if name in start["cells"] and final["cells"][name][0] != start["cells"][name][0]]
    moved = [name for name in final["cells"] if name in start["cells"] and name not in resized
             and final["cells"][name][1:] != start["cells"][name][1:]]
    changed = len(added) + len(removed) + len(resized) + len(moved)
    print(f"frozen standard cells  {len(start['cells']):8d}")
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        print(f"cells {label:<16} {len(names):8d}  {' '.join(sorted(names)[:5])}")
    print(f"cells changed          {changed:8d}  limit {arguments.limit}")

    # Outline, pins and connections
    faults = []
    if changed > arguments.limit:
        faults.append(f"{changed} cells changed, over {arguments.limit}")
    if start["die"] != final["die"]:
        faults.append(f"outline changed: {start['die']} -> {final['die']}")
    if start["pins"] != final["pins"]:
        faults.append("pins changed in name, order, layer or shape")
    touched = set(added) | set(removed) | set(resized)
    rewired = [net for net in start["nets"]
               if start["nets"][net] != final["nets"].get(net)
               and not any(inst in touched for inst, _ in start["nets"][net] | final["nets"].get(net, set()))]
    if arguments.rewired:
        allowed = set(open(arguments.rewired).read().split())
        print(f"nets rewired           {len(rewired):8d}  of {len(allowed)} that the fix changes")
        rewired = [net for net in rewired if net not in allowed]
        missing = sorted(net for net in allowed if net in start["nets"] and start["nets"][net] == final["nets"].get(net))
        if missing:
            faults.append(f"{len(missing)} nets of the fix unchanged, such as {missing[0]}")
    if rewired:
        faults.append(f"{len(rewired)} nets rewired away from any changed cell, such as {sorted(rewired)[0]}")

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        return 1
    print("pass: outline, pins and untouched connections as at the start")
    return 0


if __name__ == "__main__":
    sys.exit(main())
