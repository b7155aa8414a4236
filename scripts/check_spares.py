#!/usr/bin/env python3
# ============================================================================
# check_spares.py : spare cell clusters of a placed layout
# ============================================================================

import argparse
import gzip
import math
import re
import sys
from collections import defaultdict

# ---------------------------------------------------------------- cluster content
CLUSTER_CELLS = {
    "NAND2x1": 2,
    "NOR2x1": 2,
    "INVx1": 2,
    "AOI21x1": 1,
    "OAI21x1": 1,
    "AOI22x1": 1,
    "XOR2x1": 1,
    "SDFHx1": 2,
    "TIELOx1": 1,
    "TIEHIx1": 1,
}
SPARE_NAME = re.compile(r"^spare_(\d+)_")
STANDARD_CELL = re.compile(r"^(?P<base>\w+?)_ASAP7_75t_(?P<vt>R|L|SL|SRAM)$")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}

# The kit update bans LVT and SLVT XOR and XNOR cells and SLVT storage cells.
BANNED_XOR = re.compile(r"^(XOR|XNOR)[23]")
BANNED_STORAGE = re.compile(r"^(DFF|SDF|DHL|DLL)")

# Flip-flop pins that the chains and the clock tree own
FLOP = re.compile(r"^SDF")
FLOP_UNTIED_PINS = {"CLK", "SE", "SI"}
TIE = re.compile(r"^TIE(LO|HI)")


class Unparsed(Exception):
    pass


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt", encoding="utf-8", errors="replace") as handle:
            return handle.read()
    except OSError as error:
        raise Unparsed(f"{path}: {error.strerror}")


# ---------------------------------------------------------------- LEF
def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        site = macro = pin = None
        for line in read_text(path).splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "SITE" and macro is None and len(words) == 2:
                site = words[1]
            elif keyword == "MACRO" and len(words) == 2:
                macro = {"width": None, "height": None, "block": False, "pins": {}}
                masters[words[1]] = macro
            elif keyword == "PIN" and macro is not None and len(words) == 2:
                pin = [words[1], "INPUT", "SIGNAL"]
            elif keyword == "END" and len(words) == 2:
                if pin is not None and words[1] == pin[0]:
                    macro["pins"][pin[0]] = (pin[1], pin[2])
                    pin = None
                elif site is not None and words[1] == site:
                    site = None
                elif macro is not None and pin is None and words[1] in masters and masters[words[1]] is macro:
                    macro = None
            elif keyword == "SIZE" and len(words) >= 4 and words[2] == "BY":
                size = (float(words[1]), float(words[3]))
                if site is not None:
                    sites[site] = size
                elif macro is not None and pin is None:
                    macro["width"], macro["height"] = size
            elif keyword == "CLASS" and macro is not None and pin is None and len(words) >= 2:
                macro["block"] = words[1] == "BLOCK"
            elif keyword == "DIRECTION" and pin is not None:
                pin[1] = words[1]
            elif keyword == "USE" and pin is not None:
                pin[2] = words[1]
    if not masters:
        raise Unparsed("no MACRO read from the LEF files")
    sizeless = sorted(name for name, macro in masters.items() if macro["width"] is None)
    if sizeless:
        raise Unparsed(f"LEF macros without SIZE: {' '.join(sizeless[:8])}")
    return masters, sites


# ---------------------------------------------------------------- DEF
def section(text, name, path):
    match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.S | re.M)
    if not match:
        raise Unparsed(f"{path}: no {name} section")
    return match.group(1)


def read_def(path):
    text = read_text(path)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise Unparsed(f"{path}: no UNITS DISTANCE MICRONS")
    scale = float(units.group(1))

    rows = []
    for match in re.finditer(r"^\s*ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\w+)\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"(?:\s+STEP\s+(\d+)\s+(\d+))?\s*;", text, re.M):
        name, site, x, y, orient, count_x, count_y, step_x, _ = match.groups()
        rows.append({"name": name, "site": site, "x": int(x) / scale, "y": int(y) / scale,
                     "count": int(count_x) * int(count_y), "step": int(step_x or 0) / scale})
    if not rows:
        raise Unparsed(f"{path}: no ROW statements")

    components = {}
    for statement in section(text, "COMPONENTS", path).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = re.match(r"^-\s+(\S+)\s+(\S+)", statement)
        if not head:
            raise Unparsed(f"{path}: component statement '{statement[:60]}'")
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        components[head.group(1)] = {
            "master": head.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }
    if not components:
        raise Unparsed(f"{path}: no components")

    # Connections stand ahead of the first '+' of a net; routing follows it.
    nets = {}
    pin_net = {}
    for statement in section(text, "NETS", path).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = re.match(r"^-\s+(\S+)", statement)
        if not head:
            raise Unparsed(f"{path}: net statement '{statement[:60]}'")
        connections = re.split(r"\s\+\s", statement, maxsplit=1)[0][head.end():]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)
        nets[head.group(1)] = pins
        for inst, pin in pins:
            if inst != "PIN":
                pin_net[(inst, pin)] = head.group(1)

    blockages = []
    match = re.search(r"^\s*BLOCKAGES\s+\d+\s*;(.*?)^\s*END\s+BLOCKAGES", text, re.S | re.M)
    if match:
        for statement in match.group(1).split(";"):
            if "PLACEMENT" not in statement:
                continue
            for box in re.finditer(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
                blockages.append(tuple(int(value) / scale for value in box.groups()))

    return {"rows": rows, "components": components, "nets": nets, "pin_net": pin_net, "blockages": blockages}


# ---------------------------------------------------------------- geometry
def cell_box(component, master):
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def subtract(span, boxes, y):
    pieces = [span]
    for x_min, y_min, x_max, y_max in boxes:
        if not (y_min < y < y_max):
            continue
        kept = []
        for start, end in pieces:
            if x_max <= start or x_min >= end:
                kept.append((start, end))
                continue
            if x_min > start:
                kept.append((start, x_min))
            if x_max < end:
                kept.append((x_max, end))
        pieces = kept
    return pieces


def envelope_breaks(centres, y):
    """Points along a row at height y where the nearest centre changes.

    The squared distance to centre k is x^2 - 2 x_k x + x_k^2 + (y - y_k)^2,
    so the nearest centre follows the lower envelope of those lines in x, and
    the squared distance to it is convex between two breaks. Its largest
    value on a stretch of row is then at an end or at a break."""
    lines = sorted(((-2 * x, x * x + (y - centre_y) ** 2) for x, centre_y in centres),
                   key=lambda line: (-line[0], line[1]))
    hull = []
    for slope, offset in lines:
        if hull and hull[-1][0] == slope:
            continue
        while len(hull) >= 2:
            (slope_1, offset_1), (slope_2, offset_2) = hull[-2], hull[-1]
            if (offset - offset_1) * (slope_1 - slope_2) <= (offset_2 - offset_1) * (slope_1 - slope):
                hull.pop()
            else:
                break
        hull.append((slope, offset))
    return [(offset_2 - offset_1) / (slope_1 - slope_2)
            for (slope_1, offset_1), (slope_2, offset_2) in zip(hull, hull[1:])]


def spread(rows, sites, macro_boxes, extra_boxes, centres):
    """Largest distance from a point of a row to the nearest centre, with the
    row point that gives it."""
    worst = (0.0, None)
    breaks_at = {}
    for row in rows:
        if row["site"] not in sites:
            raise Unparsed(f"row {row['name']}: site {row['site']} not in the LEF files")
        site_width, site_height = sites[row["site"]]
        step = row["step"] or site_width
        y = row["y"] + site_height / 2
        if y not in breaks_at:
            breaks_at[y] = envelope_breaks(centres, y)
        for start, end in subtract((row["x"], row["x"] + row["count"] * step), macro_boxes + extra_boxes, y):
            for x in [start, end] + [x for x in breaks_at[y] if start < x < end]:
                distance = min((x - centre_x) ** 2 + (y - centre_y) ** 2 for centre_x, centre_y in centres)
                if distance > worst[0]:
                    worst = (distance, (x, y))
    return math.sqrt(worst[0]), worst[1]


# ---------------------------------------------------------------- checks
def main():
    parser = argparse.ArgumentParser(description="Check the spare cell clusters of a DEF layout.")
    parser.add_argument("layout", help="DEF of the layout")
    parser.add_argument("reference", nargs="?", help="DEF of the same layout before a metal fix")
    parser.add_argument("--lef", action="append", default=[], help="LEF with cell sizes and pins (repeat)")
    parser.add_argument("--min-clusters", type=int, default=1)
    parser.add_argument("--spread-limit", type=float, default=None, help="largest row distance to a cluster, um")
    parser.add_argument("--logic-spread-limit", type=float, default=None,
                        help="the same outside placement blockages, um")
    args = parser.parse_args()

    try:
        masters, sites = read_lef(args.lef)
        layout = read_def(args.layout)
        reference = read_def(args.reference) if args.reference else None
    except Unparsed as error:
        print(f"FAIL  input not read: {error}")
        return 1

    components = layout["components"]
    unknown = sorted({component["master"] for component in components.values()} - set(masters))
    if unknown:
        print(f"FAIL  input not read: masters not in the LEF files: {' '.join(unknown[:8])}")
        return 1

    failures = []

    def verdict(name, faults, detail=""):
        if faults:
            failures.append(name)
            more = f"; and {len(faults) - 8} more" if len(faults) > 8 else ""
            print(f"FAIL  {name:<28} {'; '.join(faults[:8])}{more}")
        else:
            print(f"pass  {name:<28} {detail}")

    # Clusters by name
    clusters = defaultdict(list)
    for name, component in components.items():
        match = SPARE_NAME.match(name)
        if match:
            clusters[int(match.group(1))].append(name)

    unplaced = [name for names in clusters.values() for name in names if components[name]["x"] is None]
    if unplaced:
        print(f"FAIL  input not read: spares without a place: {' '.join(sorted(unplaced)[:8])}")
        return 1

    centres = {}
    print(f"{'cluster':<8} {'x um':>9} {'y um':>9}  {'status':<7} cells")
    for number in sorted(clusters):
        names = clusters[number]
        boxes = [cell_box(components[name], masters[components[name]["master"]]) for name in names]
        centre = ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                  (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)
        centres[number] = centre
        kinds = defaultdict(int)
        for name in names:
            match = STANDARD_CELL.match(components[name]["master"])
            kinds[match.group("base") if match else components[name]["master"]] += 1
        statuses = "/".join(sorted({components[name]["status"] for name in names}))
        listing = " ".join(f"{kind}:{kinds[kind]}" for kind in sorted(kinds))
        print(f"{number:<8} {centre[0]:>9.3f} {centre[1]:>9.3f}  {statuses:<7} {listing}")
    print()

    # ---------------------------------------------------------------- count
    spare_names = sorted(name for names in clusters.values() for name in names)
    faults = []
    if len(clusters) < args.min_clusters:
        faults.append(f"{len(clusters)} clusters, at least {args.min_clusters} expected")
    verdict("cluster count", faults, f"{len(clusters)} clusters, {len(spare_names)} cells")

    # ---------------------------------------------------------------- content
    faults = []
    for number in sorted(clusters):
        kinds = defaultdict(int)
        for name in clusters[number]:
            match = STANDARD_CELL.match(components[name]["master"])
            kinds[match.group("base") if match else components[name]["master"]] += 1
        for kind, count in CLUSTER_CELLS.items():
            if kinds[kind] != count:
                faults.append(f"cluster {number}: {kinds[kind]} of {count} {kind}")
        for kind in sorted(set(kinds) - set(CLUSTER_CELLS)):
            faults.append(f"cluster {number}: {kinds[kind]} {kind}, not a spare kind")
    per_cluster = sum(CLUSTER_CELLS.values())
    verdict("cells per cluster", faults, f"{per_cluster} cells of {len(CLUSTER_CELLS)} kinds in each")

    # ---------------------------------------------------------------- Vt and banned classes
    faults = []
    banned = []
    for name in spare_names:
        master = components[name]["master"]
        match = STANDARD_CELL.match(master)
        if not match:
            faults.append(f"{name} ({master}) has no Vt")
            continue
        vt = match.group("vt")
        if vt != "R":
            faults.append(f"{name} is {VT_NAMES[vt]}")
        if (vt in ("L", "SL") and BANNED_XOR.match(match.group("base"))) or \
           (vt == "SL" and BANNED_STORAGE.match(match.group("base"))):
            banned.append(f"{name} ({master})")
    verdict("threshold voltage", faults, f"{len(spare_names)} spares, all RVT")
    verdict("banned classes", banned, "none among the spares")

    # ---------------------------------------------------------------- use
    used = set()
    if reference is not None:
        before = reference["pin_net"]
        after = layout["pin_net"]
        for name in spare_names:
            if name not in reference["components"]:
                used.add(name)
                continue
            pins = {pin for inst, pin in list(before) + list(after) if inst == name}
            if any(before.get((name, pin)) != after.get((name, pin)) for pin in pins):
                used.add(name)
        print(f"info  {'spares taken into use':<28} {len(used)}{': ' if used else ''}{' '.join(sorted(used))}")

    # ---------------------------------------------------------------- ties
    def tie_driven(net):
        for inst, pin in layout["nets"].get(net, []):
            if inst == "PIN" or inst not in components:
                continue
            master = masters[components[inst]["master"]]
            if TIE.match(components[inst]["master"]) and master["pins"].get(pin, ("", ""))[0] == "OUTPUT":
                return True
        return False

    faults = []
    checked = 0
    for name in spare_names:
        if name in used:
            continue
        master_name = components[name]["master"]
        for pin, (direction, use) in sorted(masters[master_name]["pins"].items()):
            if direction != "INPUT" or use in ("POWER", "GROUND"):
                continue
            if FLOP.match(master_name) and pin in FLOP_UNTIED_PINS:
                continue
            checked += 1
            net = layout["pin_net"].get((name, pin))
            if net is None:
                faults.append(f"{name}/{pin} open")
            elif not tie_driven(net):
                faults.append(f"{name}/{pin} on {net}, no tie cell drives it")
    verdict("spare inputs tied", faults, f"{checked} inputs of {len(spare_names) - len(used)} unused spares")

    # Spare flip-flops must be clocked, so that a fix can take them into use.
    faults = []
    for name in spare_names:
        if not FLOP.match(components[name]["master"]):
            continue
        net = layout["pin_net"].get((name, "CLK"))
        if net is None:
            faults.append(f"{name}/CLK open")
        elif tie_driven(net) or len(layout["nets"][net]) < 2:
            faults.append(f"{name}/CLK on {net}, no clock drives it")
    verdict("spare flip-flop clocks", faults, "every spare flip-flop on a clock net")

    # ---------------------------------------------------------------- spread
    macro_boxes = [cell_box(component, masters[component["master"]]) for component in components.values()
                   if masters[component["master"]]["block"] and component["x"] is not None]
    if centres:
        distance, point = spread(layout["rows"], sites, macro_boxes, [], list(centres.values()))
        logic, logic_point = spread(layout["rows"], sites, macro_boxes, layout["blockages"], list(centres.values()))
        faults = []
        if args.spread_limit is not None and distance > args.spread_limit:
            faults.append(f"{distance:.1f} um at ({point[0]:.1f}, {point[1]:.1f}), limit {args.spread_limit:.1f} um")
        if args.logic_spread_limit is not None and logic > args.logic_spread_limit:
            faults.append(f"{logic:.1f} um outside placement blockages at ({logic_point[0]:.1f}, {logic_point[1]:.1f}),"
                          f" limit {args.logic_spread_limit:.1f} um")
        verdict("row distance to a cluster", faults,
                f"{distance:.1f} um at ({point[0]:.1f}, {point[1]:.1f}), "
                f"{logic:.1f} um outside placement blockages at ({logic_point[0]:.1f}, {logic_point[1]:.1f})")
    else:
        verdict("row distance to a cluster", ["no cluster"])

    if failures:
        print(f"check_spares: FAIL in {', '.join(failures)}, {args.layout}")
        return 1
    print(f"check_spares: PASS, {len(clusters)} clusters of {per_cluster} cells, {args.layout}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
