#!/usr/bin/env python3
# ============================================================================
# check_dropin.py : a layout and its views against A0's
# ============================================================================

import argparse
import glob
import os
import re
import sys
from decimal import Decimal, InvalidOperation

CORNERS = ("ss", "tt", "ff")
CLOCKS = ("clk", "axil_clk")
STRAP_NETS = ("VDD", "VSS")
STRAP_LAYERS = ("M8", "M9")
SHOWN = 4


class Unreadable(Exception):
    pass


# ---------------------------------------------------------------- DEF
def statements(tokens):
    statement = []
    for token in tokens:
        if token == ";":
            if statement:
                yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        yield statement


def tokenize(text):
    return re.sub(r"([;()])", r" \1 ", text).split()


def read_def(path):
    layout = {"path": path, "units": None, "die": None, "pins": None, "special": None}
    sections = {"PINS": [], "SPECIALNETS": []}
    section = None
    ended = False
    try:
        with open(path, encoding="utf-8") as handle:
            for line in handle:
                if section is not None:
                    if line.strip() == "END " + section:
                        section = None
                    else:
                        sections[section].append(line)
                    continue
                words = line.split()
                if not words:
                    continue
                if words[:2] == ["END", "DESIGN"]:
                    ended = True
                elif words[0] in sections:
                    section = words[0]
                elif words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    layout["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    layout["die"] = tokenize(line)[1:-1]
    except (OSError, UnicodeDecodeError, ValueError, IndexError) as error:
        raise Unreadable(f"{path} does not read ({error})")
    if not ended:
        raise Unreadable(f"{path} ends before END DESIGN")
    if layout["units"] is None or not layout["die"]:
        raise Unreadable(f"{path} has no UNITS or DIEAREA")
    if not sections["PINS"]:
        raise Unreadable(f"{path} has no PINS")
    layout["pins"] = {}
    for statement in statements(tokenize("".join(sections["PINS"]))):
        if statement[0] != "-" or len(statement) < 2:
            raise Unreadable(f"{path}: pin statement '{' '.join(statement[:6])}' does not parse")
        try:
            layout["pins"][statement[1]] = def_pin(statement, path)
        except (ValueError, IndexError):
            raise Unreadable(f"{path}: pin {statement[1]} does not parse")
    layout["special"] = {}
    for statement in statements(tokenize("".join(sections["SPECIALNETS"]))):
        if statement[0] == "-" and len(statement) > 1:
            layout["special"][statement[1]] = statement
    return layout


def clauses(statement):
    clause = []
    for token in statement[2:]:
        if token == "+":
            if clause:
                yield clause
            clause = []
        else:
            clause.append(token)
    if clause:
        yield clause


def def_pin(statement, path):
    pin = {"direction": None, "use": None, "ports": []}
    port = None
    for clause in clauses(statement):
        keyword = clause[0]
        if keyword in ("DIRECTION", "USE") and len(clause) > 1:
            pin[keyword.lower()] = clause[1]
        elif keyword == "PORT":
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
        elif keyword in ("LAYER", "POLYGON", "VIA"):
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            port["shapes"].append(tuple(clause))
        elif keyword in ("FIXED", "PLACED", "COVER"):
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            if len(clause) < 5 or clause[1] != "(" or clause[4] != ")":
                raise Unreadable(f"{path}: placement of pin {statement[1]} does not parse")
            port["place"] = (int(clause[2]), int(clause[3]), clause[5] if len(clause) > 5 else "N")
    pin["ports"] = sorted((tuple(sorted(port["shapes"])), port["place"]) for port in pin["ports"])
    return pin


def def_point_text(place, units):
    return f"({microns(place[0], units)}, {microns(place[1], units)}) {place[2]}"


def def_pin_difference(name, candidate, reference, units):
    for field in ("direction", "use"):
        if candidate[field] != reference[field]:
            return f"{name} {field} {candidate[field]} against {reference[field]}"
    if len(candidate["ports"]) != len(reference["ports"]):
        return f"{name} has {len(candidate['ports'])} ports against {len(reference['ports'])}"
    for (shapes, place), (reference_shapes, reference_place) in zip(candidate["ports"], reference["ports"]):
        layers = sorted({shape[1] for shape in shapes})
        reference_layers = sorted({shape[1] for shape in reference_shapes})
        if layers != reference_layers:
            return f"{name} on {'/'.join(layers)} against {'/'.join(reference_layers)}"
        if shapes != reference_shapes:
            return f"{name} shape {' '.join(shapes[0])} against {' '.join(reference_shapes[0])}"
        if place != reference_place:
            placed = def_point_text(place, units) if place else "unplaced"
            reference_placed = def_point_text(reference_place, units) if reference_place else "unplaced"
            return f"{name} at {placed} against {reference_placed}"
    return f"{name} differs"


# ---------------------------------------------------------------- LEF
def read_lef(views):
    paths = glob.glob(os.path.join(views, "*.lef"))
    if len(paths) != 1:
        raise Unreadable(f"{views} holds {len(paths)} LEF files, not one")
    path = paths[0]
    try:
        with open(path, encoding="utf-8") as handle:
            text = "".join(line.split("#", 1)[0] for line in handle)
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"{path} does not read ({error})")
    tokens = tokenize(text)
    macros = [index for index, token in enumerate(tokens) if token == "MACRO"]
    if len(macros) != 1:
        raise Unreadable(f"{path} holds {len(macros)} macros, not one")
    try:
        return lef_macro(tokens, macros[0] + 1, path)
    except (IndexError, ValueError, InvalidOperation):
        raise Unreadable(f"{path} ends inside its macro or holds a statement that does not parse")


def lef_statement(tokens, index):
    end = tokens.index(";", index)
    return tokens[index:end], end + 1


def lef_macro(tokens, index, path):
    name = tokens[index]
    macro = {"path": path, "name": name, "size": None, "pins": {}}
    index += 1
    while not (tokens[index] == "END" and tokens[index + 1] == name):
        keyword = tokens[index]
        if keyword == "PIN":
            pin_name = tokens[index + 1]
            macro["pins"][pin_name], index = lef_pin(tokens, index + 2, pin_name)
        elif keyword == "OBS":
            index = tokens.index("END", index) + 1
        else:
            statement, index = lef_statement(tokens, index)
            if keyword == "SIZE" and len(statement) == 4 and statement[2] == "BY":
                macro["size"] = (Decimal(statement[1]), Decimal(statement[3]))
    if macro["size"] is None:
        raise Unreadable(f"{path}: macro {name} has no SIZE")
    if not macro["pins"]:
        raise Unreadable(f"{path}: macro {name} has no pins")
    return macro


def lef_pin(tokens, index, name):
    pin = {"direction": None, "use": None, "ports": []}
    while not (tokens[index] == "END" and tokens[index + 1] == name):
        keyword = tokens[index]
        if keyword == "PORT":
            shapes = []
            layer = None
            index += 1
            while tokens[index] != "END":
                statement, index = lef_statement(tokens, index)
                if statement[0] == "LAYER":
                    layer = statement[1]
                elif statement[0] in ("RECT", "POLYGON", "VIA"):
                    values = tuple(Decimal(token) if re.fullmatch(r"-?[0-9.]+", token) else token
                                   for token in statement[1:])
                    shapes.append((layer, statement[0]) + values)
            index += 1
            pin["ports"].append(tuple(sorted(shapes, key=str)))
        else:
            statement, index = lef_statement(tokens, index)
            if keyword in ("DIRECTION", "USE") and len(statement) > 1:
                pin[keyword.lower()] = statement[1]
    pin["ports"] = sorted(pin["ports"], key=str)
    return pin, index + 2


def lef_shape_text(shape):
    return " ".join(str(value) for value in shape)


def lef_pin_difference(name, candidate, reference):
    for field in ("direction", "use"):
        if candidate[field] != reference[field]:
            return f"{name} {field} {candidate[field]} against {reference[field]}"
    if len(candidate["ports"]) != len(reference["ports"]):
        return f"{name} has {len(candidate['ports'])} ports against {len(reference['ports'])}"
    for shapes, reference_shapes in zip(candidate["ports"], reference["ports"]):
        layers = sorted({str(shape[0]) for shape in shapes})
        reference_layers = sorted({str(shape[0]) for shape in reference_shapes})
        if layers != reference_layers:
            return f"{name} on {'/'.join(layers)} against {'/'.join(reference_layers)}"
        for shape, reference_shape in zip(shapes, reference_shapes):
            if shape != reference_shape:
                return f"{name} {lef_shape_text(shape)} against {lef_shape_text(reference_shape)}"
        if len(shapes) != len(reference_shapes):
            return f"{name} has {len(shapes)} shapes against {len(reference_shapes)}"
    return f"{name} differs"


# ---------------------------------------------------------------- supply straps
def stripes(statement, layer):
    found = []
    segment = None
    index = 2

    def close():
        if (segment and segment["layer"] == layer and segment["shape"] == "STRIPE" and not segment["other"]
                and len(segment["points"]) == 2 and segment["width"] > 0):
            (x1, y1), (x2, y2) = segment["points"]
            if y1 == y2:
                found.append(("horizontal", segment["width"], y1, min(x1, x2), max(x1, x2)))
            elif x1 == x2:
                found.append(("vertical", segment["width"], x1, min(y1, y2), max(y1, y2)))

    while index < len(statement):
        token = statement[index]
        following = statement[index + 1] if index + 1 < len(statement) else ""
        if token == "+" and following in ("ROUTED", "FIXED", "COVER", "SHIELD") or token == "NEW":
            close()
            start = index + (1 if token == "NEW" else 2) + (1 if following == "SHIELD" else 0)
            segment = {"layer": statement[start], "width": int(statement[start + 1]), "shape": None,
                       "points": [], "other": False}
            index = start + 2
            continue
        if token == "+" and segment is not None:
            if following == "SHAPE":
                segment["shape"] = statement[index + 2]
                index += 3
                continue
            if following in ("STYLE", "MASK"):
                index += 3
                continue
            close()
            segment = None
        elif token == "(" and segment is not None:
            end = statement.index(")", index)
            values = statement[index + 1:end]
            previous = segment["points"][-1] if segment["points"] else (None, None)
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            segment["points"].append((x, y))
            index = end + 1
            continue
        elif segment is not None:
            segment["other"] = True
        index += 1
    close()
    return sorted(found)


def stripe_summary(found, units):
    positions = [stripe[2] for stripe in found]
    pitches = sorted({second - first for first, second in zip(positions, positions[1:])})
    directions = sorted({stripe[0] for stripe in found})
    widths = sorted({stripe[1] for stripe in found})
    extents = sorted({(stripe[3], stripe[4]) for stripe in found})
    return (f"{len(found)} {'/'.join(directions)}, width {'/'.join(microns(width, units) for width in widths)} um, "
            f"pitch {'/'.join(microns(pitch, units) for pitch in pitches) or '-'} um, "
            f"offset {microns(positions[0], units)} um, extent "
            + "/".join(f"{microns(start, units)} to {microns(end, units)}" for start, end in extents) + " um")


# ---------------------------------------------------------------- reports from the views
def read_arrivals(views):
    path = os.path.join(views, "clock_arrivals.txt")
    means = {}
    try:
        with open(path, encoding="utf-8") as handle:
            lines = [line.split() for line in handle if line.strip() and not line.startswith("#")]
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"{path} does not read ({error})")
    if not lines or lines[0][0] != "corner":
        raise Unreadable(f"{path} has no header")
    for fields in lines[1:]:
        try:
            corner, clock, sinks, pins = fields[:4]
            mean = float(fields[4])
            int(pins)
        except (ValueError, IndexError):
            raise Unreadable(f"{path}: line '{' '.join(fields)}' does not parse")
        if len(fields) != 7:
            raise Unreadable(f"{path}: line '{' '.join(fields)}' does not parse")
        means[(corner, clock, sinks)] = mean
    if not means:
        raise Unreadable(f"{path} holds no arrivals")
    return means


def read_holds(views):
    path = os.path.join(views, "port_holds.txt")
    holds = {}
    try:
        with open(path, encoding="utf-8") as handle:
            lines = [line.rstrip() for line in handle if line.strip() and not line.startswith("#")]
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"{path} does not read ({error})")
    if not lines or not lines[0].startswith("ports"):
        raise Unreadable(f"{path} has no header")
    for line in lines[1:]:
        match = re.fullmatch(r"(.*\S)\s+(-?\d+(?:\.\d+)?)", line)
        if not match:
            raise Unreadable(f"{path}: line '{line}' does not parse")
        holds[match.group(1)] = float(match.group(2))
    if not holds:
        raise Unreadable(f"{path} holds no margins")
    return holds


def microns(value, units):
    return format((Decimal(value) / Decimal(units)).normalize(), "f")


# ---------------------------------------------------------------- checks
class Check:
    def __init__(self, arguments):
        self.arguments = arguments
        self.loaded = {}
        self.results = []

    def load(self, key, reader, source):
        if key not in self.loaded:
            try:
                self.loaded[key] = reader(source)
            except Unreadable as error:
                self.loaded[key] = error
        if isinstance(self.loaded[key], Unreadable):
            raise self.loaded[key]
        return self.loaded[key]

    def inputs(self, reader, reference, candidate):
        return (self.load((reader.__name__, "reference"), reader, reference),
                self.load((reader.__name__, "candidate"), reader, candidate))

    def report(self, item, passed, detail):
        self.results.append("pass" if passed else "FAIL")
        print(f"{'pass' if passed else 'FAIL':<5} {item:<46} {detail}")

    def run(self, item, measure):
        try:
            measure(item)
        except (Unreadable, ValueError, IndexError) as error:
            self.results.append("unreadable")
            print(f"{'FAIL':<5} {item:<46} cannot run: {error}")

    # Outline
    def outline(self, item):
        reference, candidate = self.inputs(read_def, self.arguments.reference_def, self.arguments.candidate_def)
        reference_macro, candidate_macro = self.inputs(read_lef, self.arguments.reference_views,
                                                       self.arguments.candidate_views)

        def die_text(layout):
            numbers = [int(token) for token in layout["die"] if token not in ("(", ")")]
            xs, ys = numbers[0::2], numbers[1::2]
            return (f"{microns(max(xs) - min(xs), layout['units'])} x "
                    f"{microns(max(ys) - min(ys), layout['units'])} um")

        def size_text(macro):
            return f"{macro['size'][0].normalize():f} x {macro['size'][1].normalize():f} um"

        die_equal = (candidate["die"] == reference["die"] and candidate["units"] == reference["units"])
        size_equal = candidate_macro["size"] == reference_macro["size"]
        die = die_text(candidate) + ("" if die_equal else f" against {die_text(reference)}")
        size = size_text(candidate_macro) + ("" if size_equal else f" against {size_text(reference_macro)}")
        self.report(item, die_equal and size_equal, f"DEF die {die}, LEF size {size}")

    # Pins of the DEF and of the abstract
    def pin_sets(self, item, candidate_pins, reference_pins, difference):
        missing = sorted(set(reference_pins) - set(candidate_pins))
        extra = sorted(set(candidate_pins) - set(reference_pins))
        differ = [name for name in sorted(reference_pins)
                  if name in candidate_pins and candidate_pins[name] != reference_pins[name]]
        notes = ([f"{name} missing" for name in missing] + [f"{name} extra" for name in extra]
                 + [difference(name) for name in differ])
        detail = (f"{len(reference_pins)} compared, {len(missing)} missing, {len(extra)} extra, "
                  f"{len(differ)} differ")
        if notes:
            detail += ": " + "; ".join(notes[:SHOWN]) + ("; ..." if len(notes) > SHOWN else "")
        self.report(item, not notes, detail)

    def def_pins(self, item):
        reference, candidate = self.inputs(read_def, self.arguments.reference_def, self.arguments.candidate_def)
        self.pin_sets(item, candidate["pins"], reference["pins"],
                      lambda name: def_pin_difference(name, candidate["pins"][name], reference["pins"][name],
                                                      reference["units"]))

    def lef_pins(self, item):
        reference, candidate = self.inputs(read_lef, self.arguments.reference_views, self.arguments.candidate_views)
        self.pin_sets(item, candidate["pins"], reference["pins"],
                      lambda name: lef_pin_difference(name, candidate["pins"][name], reference["pins"][name]))

    # Supply straps
    def straps(self, item, net, layer):
        reference, candidate = self.inputs(read_def, self.arguments.reference_def, self.arguments.candidate_def)
        if net not in reference["special"]:
            raise Unreadable(f"{reference['path']} has no special net {net}")
        reference_stripes = stripes(reference["special"][net], layer)
        if not reference_stripes:
            raise Unreadable(f"{reference['path']} has no {layer} stripes of {net}")
        candidate_stripes = stripes(candidate["special"].get(net, ["-", net]), layer)
        if candidate["units"] != reference["units"]:
            raise Unreadable(f"{candidate['path']} has DEF units {candidate['units']}, "
                             f"the reference {reference['units']}")
        summary = stripe_summary(candidate_stripes, candidate["units"]) if candidate_stripes else "no stripes"
        reference_summary = stripe_summary(reference_stripes, reference["units"])
        if candidate_stripes == reference_stripes:
            self.report(item, True, summary)
        elif summary == reference_summary:
            moved = len(set(candidate_stripes) ^ set(reference_stripes))
            self.report(item, False, f"{summary}, {moved} stripes differ in place")
        else:
            self.report(item, False, f"{summary} against {reference_summary}")

    # Clock insertion delay
    def insertion(self, item, corner, clock):
        reference, candidate = self.inputs(read_arrivals, self.arguments.reference_views,
                                           self.arguments.candidate_views)
        key = (corner, clock, "registers")
        for means, views in ((reference, self.arguments.reference_views),
                             (candidate, self.arguments.candidate_views)):
            if key not in means:
                raise Unreadable(f"{views}/clock_arrivals.txt has no {clock} register row at {corner}")
        change = candidate[key] - reference[key]
        limit = self.arguments.limit_ps
        self.report(item, abs(change) <= limit,
                    f"{candidate[key]:.1f} ps against {reference[key]:.1f} ps, {change:+.1f} ps, "
                    f"limit {limit:.1f} ps")

    # Hold margins at the ports
    def holds(self, item, name):
        reference, candidate = self.inputs(read_holds, self.arguments.reference_views,
                                           self.arguments.candidate_views)
        for margins, views in ((reference, self.arguments.reference_views),
                               (candidate, self.arguments.candidate_views)):
            if name not in margins:
                raise Unreadable(f"{views}/port_holds.txt has no row '{name}'")
        self.report(item, candidate[name] >= reference[name],
                    f"{candidate[name]:.1f} ps against {reference[name]:.1f} ps")

    # The top was closed to A0's insertion delay, so a later tree takes its
    # shift off an input's hold margin and adds it to an output's.
    def top_holds(self, item, name):
        reference, candidate = self.inputs(read_holds, self.arguments.reference_views,
                                           self.arguments.candidate_views)
        reference_means, candidate_means = self.inputs(read_arrivals, self.arguments.reference_views,
                                                       self.arguments.candidate_views)
        if name not in TOP_CLOCKS:
            raise Unreadable(f"no clock is known for the ports '{name}'")
        direction, clocks = TOP_CLOCKS[name]
        for margins, views in ((reference, self.arguments.reference_views),
                               (candidate, self.arguments.candidate_views)):
            if name not in margins:
                raise Unreadable(f"{views}/port_holds.txt has no row '{name}'")
        shifts = []
        for clock in clocks:
            key = ("ff", clock, "registers")
            for means, views in ((reference_means, self.arguments.reference_views),
                                 (candidate_means, self.arguments.candidate_views)):
                if key not in means:
                    raise Unreadable(f"{views}/clock_arrivals.txt has no {clock} register row at ff")
            shifts.append(candidate_means[key] - reference_means[key])
        shift = max(shifts) if direction == "in" else min(shifts)
        seen = candidate[name] - shift if direction == "in" else candidate[name] + shift
        self.report(item, seen >= reference[name],
                    f"{seen:.1f} ps against {reference[name]:.1f} ps ({candidate[name]:.1f} ps, "
                    f"clock {shift:+.1f} ps)")


# Port groups of port_holds.txt, with the clocks that capture or launch them
TOP_CLOCKS = {
    "s_axil_* inputs": ("in", ("axil_clk",)),
    "s_axis_* inputs and m_axis_tready": ("in", ("clk",)),
    "every output": ("out", ("clk", "axil_clk")),
}


def main():
    parser = argparse.ArgumentParser(description="Check that a layout and its views drop into A0's place.")
    parser.add_argument("--reference-def", required=True)
    parser.add_argument("--reference-views", required=True)
    parser.add_argument("--def", dest="candidate_def", required=True)
    parser.add_argument("--views", dest="candidate_views", required=True)
    parser.add_argument("--limit-ps", type=float, default=10.0)
    arguments = parser.parse_args()

    check = Check(arguments)
    check.run("outline", check.outline)
    check.run("DEF pins", check.def_pins)
    check.run("abstract pins", check.lef_pins)
    for net in STRAP_NETS:
        for layer in STRAP_LAYERS:
            check.run(f"straps {net} {layer}", lambda item, net=net, layer=layer: check.straps(item, net, layer))
    for corner in CORNERS:
        for clock in CLOCKS:
            check.run(f"insertion delay {clock} {corner}",
                      lambda item, corner=corner, clock=clock: check.insertion(item, corner, clock))
    names = []
    for side, views in (("reference", arguments.reference_views), ("candidate", arguments.candidate_views)):
        try:
            names += [name for name in check.load(("read_holds", side), read_holds, views) if name not in names]
        except Unreadable as error:
            if not names:
                check.results.append("unreadable")
                print(f"{'FAIL':<5} {'hold at FF':<46} cannot run: {error}")
                break
    for name in names:
        check.run(f"hold at FF, {name}", lambda item, name=name: check.holds(item, name))
    for name in names:
        check.run(f"hold at FF from A0's clock, {name}", lambda item, name=name: check.top_holds(item, name))

    unreadable = check.results.count("unreadable")
    failed = check.results.count("FAIL")
    total = len(check.results)
    if unreadable:
        print(f"check_dropin: FAIL, {unreadable} of {total} items could not run and {failed} missed")
        return 2
    if failed:
        print(f"check_dropin: FAIL, {failed} of {total} items missed")
        return 1
    print(f"check_dropin: pass, {total} items")
    return 0


if __name__ == "__main__":
    sys.exit(main())
