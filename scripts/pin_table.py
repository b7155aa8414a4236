#!/usr/bin/env python3
# ============================================================================
# pin_table.py : pin order table of a final DEF
# ============================================================================

import argparse
import csv
import re
import sys

EDGES = ["south", "east", "north", "west"]

# Pin shapes are turned about their placement point as DEF orients them.
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}

NUMBER = r"(-?\d+(?:\.\d+)?)"
POINT = rf"\(\s*{NUMBER}\s+{NUMBER}\s*\)"
LAYER_SHAPE = re.compile(rf"\+\s*LAYER\s+(\S+)(?:\s+MASK\s+\d+)?(?:\s+(?:SPACING|DESIGNRULEWIDTH)\s+\d+)?\s*{POINT}\s*{POINT}")
PLACEMENT = re.compile(rf"\+\s*(?:FIXED|PLACED|COVER)\s*{POINT}\s*(\w+)")


class PinError(Exception):
    pass


def read_def(path):
    with open(path, encoding="utf-8", errors="replace") as handle:
        text = []
        units = None
        die = None
        for line in handle:
            if units is None:
                match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line)
                if match:
                    units = int(match.group(1))
            if die is None and line.lstrip().startswith("DIEAREA"):
                points = [(float(x), float(y)) for x, y in re.findall(POINT, line)]
                if len(points) < 2:
                    raise PinError(f"DIEAREA is not read: {line.strip()}")
                die = (min(p[0] for p in points), min(p[1] for p in points),
                       max(p[0] for p in points), max(p[1] for p in points))
            if re.match(r"\s*PINS\s+\d+\s*;", line) or text:
                text.append(line)
                if re.match(r"\s*END\s+PINS", line):
                    break
    if units is None:
        raise PinError("no UNITS DISTANCE MICRONS")
    if die is None:
        raise PinError("no DIEAREA")
    if not text or not re.match(r"\s*END\s+PINS", text[-1]):
        raise PinError("no complete PINS section")
    return units, die, text


def parse_pins(units, die, text):
    declared = int(re.match(r"\s*PINS\s+(\d+)", text[0]).group(1))
    body = " ".join(line.strip() for line in text[1:-1])
    statements = [item.strip() for item in body.split(";") if item.strip()]
    if len(statements) != declared:
        raise PinError(f"PINS declares {declared} pins, {len(statements)} found")

    pins = []
    supplies = []
    for statement in statements:
        head = re.match(r"-\s+(\S+)", statement)
        if not head:
            raise PinError(f"pin statement not read: {statement[:80]}")
        name = head.group(1)
        use = re.search(r"\+\s*USE\s+(\w+)", statement)
        if use and use.group(1) in ("POWER", "GROUND"):
            supplies.append(name)
            continue
        shapes = LAYER_SHAPE.findall(statement)
        places = PLACEMENT.findall(statement)
        if len(shapes) != 1 or len(places) != 1:
            raise PinError(f"pin {name} has {len(shapes)} shapes and {len(places)} placements, one of each expected")
        layer, x1, y1, x2, y2 = shapes[0]
        px, py, orient = places[0]
        if orient not in ORIENTATIONS:
            raise PinError(f"pin {name} has orientation {orient}")
        turn = ORIENTATIONS[orient]
        corners = [turn(float(x), float(y)) for x, y in ((x1, y1), (x2, y2))]
        xs = [float(px) + x for x, _ in corners]
        ys = [float(py) + y for _, y in corners]
        gaps = {
            "south": min(ys) - die[1],
            "east": die[2] - max(xs),
            "north": die[3] - max(ys),
            "west": min(xs) - die[0],
        }
        edge = min(EDGES, key=lambda side: gaps[side])
        if gaps[edge] != 0:
            raise PinError(f"pin {name} lies {gaps[edge] / units:.3f} um inside the {edge} edge")
        pins.append({
            "name": name,
            "edge": edge,
            "layer": layer,
            "x": (min(xs) + max(xs)) / 2 / units,
            "y": (min(ys) + max(ys)) / 2 / units,
        })
    return pins, supplies


def along(pin):
    return pin["x"] if pin["edge"] in ("south", "north") else pin["y"]


def write_csv(path, pins):
    with open(path, "w", newline="", encoding="utf-8") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["name", "edge", "layer", "x_um", "y_um"])
        for pin in pins:
            writer.writerow([pin["name"], pin["edge"], pin["layer"], f"{pin['x']:.3f}", f"{pin['y']:.3f}"])


def bus_runs(pins):
    runs = []
    for pin in pins:
        match = re.match(r"(.*)\[(\d+)\]$", pin["name"])
        base, bit = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        last = runs[-1] if runs else None
        if last and last["edge"] == pin["edge"] and last["base"] == base and bit is not None and last["last"] is not None:
            last["last"] = bit
            last["count"] += 1
            last["layers"].add(pin["layer"])
            last["end"] = along(pin)
        else:
            runs.append({"edge": pin["edge"], "base": base, "first": bit, "last": bit, "count": 1,
                         "layers": {pin["layer"]}, "start": along(pin), "end": along(pin)})
    return runs


def write_rst(path, pins, supplies, top, source):
    runs = bus_runs(pins)
    rows = []
    for run in runs:
        if run["first"] is None:
            name = run["base"]
        elif run["count"] == 1:
            name = f"{run['base']}[{run['first']}]"
        else:
            name = f"{run['base']}[{run['first']}] to [{run['last']}]"
        rows.append((run["edge"], name, str(run["count"]), " ".join(sorted(run["layers"])),
                     f"{run['start']:.3f}", f"{run['end']:.3f}"))
    header = ("Edge", "Pins", "Count", "Layers", "From (um)", "To (um)")
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    counts = {edge: sum(1 for pin in pins if pin["edge"] == edge) for edge in EDGES}
    title = f"{top} pin order"
    text = [
        f".. {top}_pins.rst : generated by scripts/pin_table.py from {source}",
        "",
        "=" * len(title),
        title,
        "=" * len(title),
        "",
        f"The block has {len(pins)} signal pins: "
        + " and ".join(f"{counts[edge]} on the {edge} edge" for edge in EDGES if counts[edge]) + ". "
        f"The supplies ({', '.join(supplies) if supplies else 'none'}) are strap grids given in the LEF view. "
        "The following table lists the pins of each edge in order of rising x on the south and north edges "
        "and rising y on the east and west edges. Positions are pin centers, and the full list is in the CSV file "
        "beside this one.",
        "",
        rule,
        line(header),
        rule,
    ]
    text += [line(row) for row in rows]
    text += [rule, ""]
    with open(path, "w", encoding="utf-8") as handle:
        handle.write("\n".join(text))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--rst")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    try:
        units, die, text = read_def(args.def_file)
        pins, supplies = parse_pins(units, die, text)
    except (OSError, PinError) as error:
        print(f"pin_table: FAIL, {args.def_file}: {error}")
        return 2
    if not pins:
        print(f"pin_table: FAIL, {args.def_file} has no signal pin")
        return 2

    pins.sort(key=lambda pin: (EDGES.index(pin["edge"]), along(pin), pin["name"]))
    write_csv(args.csv, pins)
    if args.rst:
        write_rst(args.rst, pins, supplies, args.top, args.def_file)
    counts = ", ".join(f"{sum(1 for pin in pins if pin['edge'] == edge)} {edge}" for edge in EDGES)
    print(f"pin_table: {len(pins)} signal pins ({counts}), {len(supplies)} supplies left out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
