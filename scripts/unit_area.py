#!/usr/bin/env python3
# ============================================================================
# unit_area.py : standard-cell area of each unit of a netlist
# ============================================================================
"""Sum the placed area of the standard cells under each instance of the top
module of a hierarchical Verilog netlist, with cell sizes from the kit's LEF.
Macros are counted apart. Cells directly in the top module count as "top".

Exit status: 0 on a report, 2 when an input can't be read, a cell has no
size or the netlist has no top module.
"""

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

MODULE    = re.compile(r"^\s*module\s+(\S+?)\s*[(;#]", re.M)
INSTANCE  = re.compile(r"^\s*(\\?\S+)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", re.M)
LEF_MACRO = re.compile(r"^MACRO\s+(\S+)(.*?)^END\s+\1", re.M | re.S)
LEF_SIZE  = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", re.M)
LEF_CLASS = re.compile(r"^\s*CLASS\s+(\S+)", re.M)

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}


def lef_sizes(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        text = open(path).read()
        for name, body in LEF_MACRO.findall(text):
            size = LEF_SIZE.search(body)
            if not size:
                continue
            sizes[name] = float(size.group(1)) * float(size.group(2))
            kind = LEF_CLASS.search(body)
            if kind and kind.group(1) == "BLOCK":
                blocks.add(name)
    return sizes, blocks


def modules_of(text):
    """Each module's body, split at module and endmodule."""
    bodies = {}
    for chunk in text.split("endmodule"):
        found = MODULE.search(chunk)
        if found:
            bodies[found.group(1).lstrip("\\")] = chunk[found.end():]
    return bodies


def instances_of(body):
    for master, name in INSTANCE.findall(body):
        master = master.lstrip("\\")
        if master in KEYWORDS:
            continue
        yield master, name.lstrip("\\")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--top", default="sctp_demux")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files or patterns")
    args = parser.parse_args()

    paths = [path for pattern in args.lef for path in glob.glob(pattern)]
    if not paths:
        sys.exit("unit_area: no LEF file matches " + " ".join(args.lef))
    sizes, blocks = lef_sizes(paths)
    try:
        bodies = modules_of(open(args.netlist).read())
    except OSError as error:
        print(f"unit_area: {error}", file=sys.stderr)
        return 2
    if args.top not in bodies:
        print(f"unit_area: no module {args.top} in {args.netlist}", file=sys.stderr)
        return 2

    # Own cells and child instances of each module
    cells = {}
    children = {}
    for module, body in bodies.items():
        area = 0.0
        count = 0
        macro = 0.0
        kids = []
        for master, name in instances_of(body):
            if master in bodies:
                kids.append(master)
            elif master in sizes:
                if master in blocks:
                    macro += sizes[master]
                else:
                    area += sizes[master]
                    count += 1
            else:
                print(f"unit_area: {master} ({name} in {module}) has no size", file=sys.stderr)
                return 2
        cells[module] = (area, count, macro)
        children[module] = kids

    def total(module):
        area, count, macro = cells[module]
        for kid in children[module]:
            kid_area, kid_count, kid_macro = total(kid)
            area += kid_area
            count += kid_count
            macro += kid_macro
        return area, count, macro

    # Units are the top module's instances
    units = defaultdict(lambda: [0.0, 0, 0.0])
    for master, name in instances_of(bodies[args.top]):
        if master not in bodies:
            continue
        area, count, macro = total(master)
        units[name][0] += area
        units[name][1] += count
        units[name][2] += macro
    top_area, top_count, top_macro = cells[args.top]
    units["top"] = [top_area, top_count, top_macro]

    print(f"{'unit':<22} {'cells':>8} {'cell um2':>10} {'macro um2':>10}")
    sums = [0.0, 0, 0.0]
    for name in sorted(units, key=lambda unit: -units[unit][0]):
        area, count, macro = units[name]
        sums = [sums[0] + area, sums[1] + count, sums[2] + macro]
        print(f"{name:<22} {count:>8} {area:>10.1f} {macro:>10.1f}")
    print(f"{'all':<22} {sums[1]:>8} {sums[0]:>10.1f} {sums[2]:>10.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
