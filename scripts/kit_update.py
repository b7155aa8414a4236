#!/usr/bin/env python3
# ============================================================================
# kit_update.py : kit update applied to the installed ASAP7 kit
# ============================================================================
"""Write the updated kit under one folder: the Liberty of every corner with
the banned cells removed, the extraction rules and the layer RC with the wire
capacitance of M2 to M7 raised.

Exit status: 0 when every output is written, 1 when an input is missing or
lacks a layer or cell class that the update expects.
"""

import argparse
import gzip
import os
import re
import sys

CAP_SCALE = 1.12
SCALED_LAYERS = range(2, 8)

CORNERS = ["SS", "TT", "FF"]
FLAVOURS = ["RVT", "LVT", "SLVT"]
LIBRARY_DATES = {
    "AO": "211120",
    "INVBUF": "220122",
    "OA": "211120",
    "SEQ": "220123",
    "SIMPLE": "211120",
}

# Every class below must be found in every corner. The SLVT ban covers every
# sequential cell of that flavour, the integrated clock gates included.
BANNED_CLASSES = [
    ("LVT XOR and XNOR", "LVT", "xor"),
    ("SLVT XOR and XNOR", "SLVT", "xor"),
    ("SLVT flip-flops", "SLVT", "flip-flop"),
    ("SLVT latches", "SLVT", "latch"),
    ("SLVT clock gates", "SLVT", "clock gate"),
]
OPTIONAL_CLASSES = [
    ("SLVT other sequential", "SLVT", "other sequential"),
]

# Cells are classed by function. A name of these families with another
# function stops the update, since the kit then differs from the one read.
NAMED_KINDS = [
    (re.compile(r"X(N)?OR\d"), "xor"),
    (re.compile(r"(DFF|SDF)"), "flip-flop"),
    (re.compile(r"(DHL|DLL)"), "latch"),
    (re.compile(r"ICG"), "clock gate"),
]

WIRE_KINDS = ["OVER", "UNDER", "OVERUNDER", "DIAGUNDER"]


class KitError(Exception):
    pass


# ---------------------------------------------------------------- Liberty functions
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]\.]*|[01]|[!'*&+|^()])")


def tokenize(expression):
    tokens = []
    position = 0
    expression = expression.strip()
    while position < len(expression):
        match = FUNCTION_TOKEN.match(expression, position)
        if not match:
            raise KitError(f"function \"{expression}\" can't be parsed")
        tokens.append(match.group(1))
        position = match.end()
    return tokens


class FunctionParser:
    # Inversion binds first, then XOR, then AND, then OR.
    def __init__(self, expression):
        self.expression = expression
        self.tokens = tokenize(expression)
        self.index = 0

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.index += 1
        return token

    def parse(self):
        tree = self.parse_or()
        if self.peek() is not None:
            raise KitError(f"function \"{self.expression}\" can't be parsed")
        return tree

    def parse_or(self):
        tree = self.parse_and()
        while self.peek() in ("+", "|"):
            self.take()
            tree = ("or", tree, self.parse_and())
        return tree

    def parse_and(self):
        tree = self.parse_xor()
        while True:
            token = self.peek()
            if token in ("*", "&"):
                self.take()
            elif token is None or token in ("+", "|", ")", "^", "'"):
                return tree
            tree = ("and", tree, self.parse_xor())

    def parse_xor(self):
        tree = self.parse_unary()
        while self.peek() == "^":
            self.take()
            tree = ("xor", tree, self.parse_unary())
        return tree

    def parse_unary(self):
        if self.peek() == "!":
            self.take()
            return ("not", self.parse_unary())
        tree = self.parse_primary()
        while self.peek() == "'":
            self.take()
            tree = ("not", tree)
        return tree

    def parse_primary(self):
        token = self.take()
        if token == "(":
            tree = self.parse_or()
            if self.take() != ")":
                raise KitError(f"function \"{self.expression}\" can't be parsed")
            return tree
        if token in ("0", "1"):
            return ("const", token == "1")
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise KitError(f"function \"{self.expression}\" can't be parsed")
        return ("var", token)


def variables_of(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(variables_of(branch) for branch in tree[1:]))


def evaluate(tree, values):
    operator = tree[0]
    if operator == "var":
        return values[tree[1]]
    if operator == "const":
        return tree[1]
    if operator == "not":
        return not evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if operator == "and":
        return left and right
    if operator == "or":
        return left or right
    return left != right


def parity_kind(expression, inputs):
    """'xor' or 'xnor' when the function is the parity of all its inputs."""
    tree = FunctionParser(expression).parse()
    if not variables_of(tree) <= set(inputs):
        return None
    matches_xor = True
    matches_xnor = True
    for code in range(1 << len(inputs)):
        values = {name: bool(code >> bit & 1) for bit, name in enumerate(inputs)}
        parity = bin(code).count("1") % 2 == 1
        result = evaluate(tree, values)
        matches_xor &= result == parity
        matches_xnor &= result != parity
    if matches_xor:
        return "xor"
    if matches_xnor:
        return "xnor"
    return None


# ---------------------------------------------------------------- Liberty cells
# The group patterns start with their keyword, which lets the regular
# expression engine skip ahead fast. The character before the keyword is
# checked apart, so that pg_pin or test_cell never match.
CELL_HEADER = re.compile(r'cell\s*\(\s*"?([\w.]+)"?\s*\)\s*\{')
PIN_HEADER = re.compile(r'pin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{')
DIRECTION = re.compile(r'\bdirection\s*:\s*"?(\w+)')
FUNCTION = re.compile(r'\bfunction\s*:\s*"([^"]*)"')
FLIP_FLOP_GROUP = re.compile(r"\bff(_bank)?\s*\(")
LATCH_GROUP = re.compile(r"\blatch(_bank)?\s*\(")
CLOCK_GATE = re.compile(r"\bclock_gating_integrated_cell\s*:")
STATE_TABLE = re.compile(r"\bstatetable\s*\(")


def line_start(text, position):
    return text.rfind("\n", 0, position) + 1


def group_headers(pattern, text, line_first=False):
    headers = []
    for match in pattern.finditer(text):
        before = text[line_start(text, match.start()):match.start()]
        if line_first and before.strip():
            continue
        if before and (before[-1].isalnum() or before[-1] == "_"):
            continue
        headers.append(match)
    return headers


def cell_pins(body):
    headers = group_headers(PIN_HEADER, body)
    pins = []
    for index, header in enumerate(headers):
        end = headers[index + 1].start() if index + 1 < len(headers) else len(body)
        region = body[header.end():end]
        direction = DIRECTION.search(region)
        function = FUNCTION.search(region)
        pins.append((header.group(1),
                     direction.group(1) if direction else None,
                     function.group(1) if function else None))
    return pins


def cell_kind(body):
    """Kind of a cell, and a parity output of a multi-output cell."""
    # A plain substring test first, since the patterns are slow on the
    # tables of a large cell.
    if "clock_gating_integrated_cell" in body and CLOCK_GATE.search(body):
        return "clock gate", None
    if "ff" in body and FLIP_FLOP_GROUP.search(body):
        return "flip-flop", None
    if "latch" in body and LATCH_GROUP.search(body):
        return "latch", None
    if "statetable" in body and STATE_TABLE.search(body):
        return "other sequential", None

    pins = cell_pins(body)
    inputs = [name for name, direction, _ in pins if direction == "input"]
    outputs = [(name, function) for name, direction, function in pins
               if direction == "output"]
    if len(inputs) not in (2, 3):
        return "logic", None
    parity_outputs = [name for name, function in outputs
                      if function is not None and parity_kind(function, inputs)]
    if len(outputs) == 1 and parity_outputs:
        return "xor", None
    if parity_outputs:
        return "logic", ",".join(parity_outputs)
    return "logic", None


def split_cells(text, path):
    """Cell segments as (name, start, end), each from its header line to the
    next header line, checked to hold balanced braces."""
    headers = group_headers(CELL_HEADER, text, line_first=True)
    if not headers:
        raise KitError(f"{path}: no cell group found")
    library_close = line_start(text, text.rfind("}"))
    starts = [line_start(text, header.start()) for header in headers]
    ends = starts[1:] + [library_close]

    prefix = text[:starts[0]]
    if prefix.count("{") - prefix.count("}") != 1:
        raise KitError(f"{path}: the first cell is not at library level")
    segments = []
    for header, start, end in zip(headers, starts, ends):
        segment = text[start:end]
        if end <= start or segment.count("{") != segment.count("}"):
            raise KitError(f"{path}: cell {header.group(1)} does not close before the next one")
        segments.append((header.group(1), start, end))
    return segments


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", encoding="latin-1", newline="") as handle:
        return handle.read()


def write_text(path, text):
    with open(path, "w", encoding="latin-1", newline="") as handle:
        handle.write(text)


def update_liberty(source, target, flavour):
    text = read_text(source)
    banned_kinds = {kind for _, class_flavour, kind in BANNED_CLASSES + OPTIONAL_CLASSES
                    if class_flavour == flavour}
    removed = {}
    adders = []
    kept_pieces = []
    position = 0
    segments = split_cells(text, source)
    for name, start, end in segments:
        kind, parity_outputs = cell_kind(text[start:end])
        for pattern, named_kind in NAMED_KINDS:
            if pattern.match(name) and kind != named_kind:
                raise KitError(f"{source}: {name} is not a {named_kind} cell by its function")
        if parity_outputs:
            adders.append(f"{name} ({parity_outputs})")
        if kind not in banned_kinds:
            continue
        removed.setdefault(kind, []).append(name)
        kept_pieces.append(text[position:start])
        position = end
    kept_pieces.append(text[position:])
    updated = "".join(kept_pieces)

    # The removed names must be gone from the text, or a group outside the
    # cell still refers to them.
    for names in removed.values():
        for name in names:
            if re.search(r"\b" + re.escape(name) + r"\b", updated):
                raise KitError(f"{source}: {name} is still named after its removal")
    remaining = len(group_headers(CELL_HEADER, updated, line_first=True))
    removed_count = sum(len(names) for names in removed.values())
    if remaining != len(segments) - removed_count:
        raise KitError(f"{source}: {remaining} cells left of {len(segments)} after removing {removed_count}")

    write_text(target, updated)
    return removed, adders, len(segments)


def liberty_sources(nldm):
    """Source paths by corner, in the order that timing reads them."""
    sources = {}
    missing = []
    for corner in CORNERS:
        sources[corner] = []
        for flavour in FLAVOURS:
            for group, date in LIBRARY_DATES.items():
                base = f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_{date}.lib"
                for name in (base + ".gz", base):
                    path = os.path.join(nldm, name)
                    if os.path.isfile(path):
                        sources[corner].append((flavour, path, base))
                        break
                else:
                    missing.append(base + "[.gz]")
    if missing:
        raise KitError(f"{nldm}: Liberty missing: " + " ".join(missing))
    return sources


# ---------------------------------------------------------------- extraction rules
RULES_LINES = [
    ("title", re.compile(r"Extraction Rules for OpenRCX$")),
    ("setting", re.compile(r"(DIAGMODEL \w+|LayerCount \d+|DensityRate [\d.\s]+|DensityModel \d+|END DensityModel \d+)$")),
    ("width", re.compile(r"WIDTH Table \d+ entries:[\s\d.e+-]*$")),
    ("group", re.compile(r"Metal (\d+) (RESOVER|OVER|UNDER|OVERUNDER|DIAGUNDER)$")),
    ("table", re.compile(r"Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER) \d+$")),
    ("table", re.compile(r"Metal (\d+) OVER \d+ UNDER \d+$")),
    ("dist", re.compile(r"DIST count (\d+) width \S+( diag_width \S+ diag_dist \S+)?$")),
    ("end", re.compile(r"END DIST$")),
    ("row", re.compile(r"(\S+) (\S+) (\S+) (\S+)$")),
    ("blank", re.compile(r"$")),
]


def scaled_number(text):
    value = float(text)
    if value == 0.0:
        return text, False
    return f"{value * CAP_SCALE:.6g}", True


def update_rules(source, target):
    """Rows of the OVER, UNDER, OVERUNDER and DIAGUNDER tables hold the
    separation, the coupling capacitance, the fringe capacitance and the
    resistance. The two capacitance columns of M2 to M7 are scaled."""
    with open(source, encoding="latin-1", newline="") as handle:
        lines = handle.read().split("\n")

    counts = {(layer, kind): [0, 0] for layer in SCALED_LAYERS for kind in WIRE_KINDS}
    metal = None
    kind = None
    rows_expected = None
    rows_seen = 0
    output = []
    for number, raw in enumerate(lines, 1):
        line = raw.rstrip("\r")
        ending = raw[len(line):]
        shape = None
        for name, pattern in RULES_LINES:
            match = pattern.match(line.strip())
            if match:
                shape = name
                break
        if shape is None:
            raise KitError(f"{source}:{number}: line can't be parsed: {line}")

        if shape == "group":
            metal, kind = int(match.group(1)), match.group(2)
        elif shape == "table" and int(match.group(1)) != metal:
            raise KitError(f"{source}:{number}: table outside its Metal {metal} group")
        elif shape == "dist":
            rows_expected, rows_seen = int(match.group(1)), 0
        elif shape == "end":
            if rows_expected is None or rows_seen != rows_expected:
                raise KitError(f"{source}:{number}: table holds {rows_seen} rows, not {rows_expected}")
            rows_expected = None
        elif shape == "row":
            if rows_expected is None:
                raise KitError(f"{source}:{number}: row outside a table")
            rows_seen += 1
            fields = [match.group(index) for index in range(1, 5)]
            try:
                [float(field) for field in fields]
            except ValueError:
                raise KitError(f"{source}:{number}: line can't be parsed: {line}")
            if metal in SCALED_LAYERS and kind in WIRE_KINDS:
                tally = counts[(metal, kind)]
                tally[0] += 1
                for column in (1, 2):
                    fields[column], changed = scaled_number(fields[column])
                    tally[1] += changed
                line = " ".join(fields)
        output.append(line + ending)

    if rows_expected is not None:
        raise KitError(f"{source}: last table is not closed")
    for (layer, table_kind), (rows, values) in counts.items():
        if rows == 0 or values == 0:
            raise KitError(f"{source}: Metal {layer} has no {table_kind} wire table")

    write_text(target, "\n".join(output))
    return counts


# ---------------------------------------------------------------- layer RC
LAYER_RC = re.compile(r"^\s*set_layer_rc\s+-layer\s+(M\d+)\b.*-capacitance\s+(\S+)")
WIRE_RC = re.compile(r"^\s*set_wire_rc\s+-(signal|clock)\b.*-capacitance\s+(\S+)")


def update_layer_rc(source, target):
    with open(source, encoding="latin-1") as handle:
        lines = handle.read().splitlines()

    wanted = [f"M{layer}" for layer in SCALED_LAYERS] + ["signal", "clock"]
    changes = {}
    output = [f"# Generated by scripts/kit_update.py from {source}",
              f"# Capacitance of M2 to M7 and of the wire RC scaled by {CAP_SCALE}"]
    for line in lines:
        match = LAYER_RC.match(line) or WIRE_RC.match(line)
        if match and match.group(1) in wanted:
            name, old = match.group(1), match.group(2)
            if name in changes:
                raise KitError(f"{source}: capacitance of {name} is set twice")
            new = f"{float(old) * CAP_SCALE:.5E}"
            changes[name] = (old, new)
            line = line[:match.start(2)] + new + line[match.end(2):]
        output.append(line)

    missing = [name for name in wanted if name not in changes]
    if missing:
        raise KitError(f"{source}: no capacitance for " + " ".join(missing))
    write_text(target, "\n".join(output) + "\n")
    return [(name, *changes[name]) for name in wanted]


# ---------------------------------------------------------------- report
def report_lines(platform, removed, adders, cell_totals, rule_counts, layer_rc):
    lines = ["Kit update: banned cells removed, M2 to M7 capacitance x"
             f"{CAP_SCALE:.2f}", f"Kit: {platform}", ""]

    lines.append("Cells removed by class and corner")
    lines.append(f"  {'class':<24}" + "".join(f"{corner:>7}" for corner in CORNERS))
    optional = {label for label, _, _ in OPTIONAL_CLASSES}
    for label, _, _ in BANNED_CLASSES + OPTIONAL_CLASSES:
        counts = [len(removed[corner].get(label, [])) for corner in CORNERS]
        if label in optional and not any(counts):
            continue
        lines.append(f"  {label:<24}" + "".join(f"{count:>7}" for count in counts))
    totals = [sum(len(names) for names in removed[corner].values()) for corner in CORNERS]
    lines.append(f"  {'total':<24}" + "".join(f"{count:>7}" for count in totals))
    lines.append(f"  {'cells read':<24}" + "".join(f"{cell_totals[corner]:>7}" for corner in CORNERS))
    lines.append("")

    lines.append("Removed cells")
    for label, _, _ in BANNED_CLASSES + OPTIONAL_CLASSES:
        per_corner = [sorted(removed[corner].get(label, [])) for corner in CORNERS]
        if not any(per_corner):
            continue
        if all(names == per_corner[0] for names in per_corner):
            lines.append(f"  {label}: " + " ".join(per_corner[0]))
        else:
            for corner, names in zip(CORNERS, per_corner):
                lines.append(f"  {label} ({corner}): " + " ".join(names))
    lines.append("")
    lines.append("A flip-flop is a cell with an ff group, a latch one with a latch group,")
    lines.append("and a clock gate one with clock_gating_integrated_cell. An XOR or XNOR")
    lines.append("cell has one output whose function is the parity of its two or three")
    lines.append("inputs, or its inverse. Adders with a parity output are kept:")
    adder_names = sorted({name for corner in CORNERS for name in adders[corner]})
    lines.append("  " + (" ".join(adder_names) if adder_names else "none"))
    lines.append("")

    lines.append("Extraction rules: coupling and fringe values scaled (rows in brackets)")
    lines.append(f"  {'layer':<7}" + "".join(f"{kind:>15}" for kind in WIRE_KINDS) + f"{'total':>9}")
    for layer in SCALED_LAYERS:
        cells = []
        total = 0
        for kind in WIRE_KINDS:
            rows, values = rule_counts[(layer, kind)]
            cells.append(f"{values:>8} ({rows:>4})")
            total += values
        lines.append(f"  {'M' + str(layer):<7}" + "".join(f"{cell:>15}" for cell in cells) + f"{total:>9}")
    lines.append("")

    lines.append("Layer RC: capacitance (fF/um)")
    lines.append(f"  {'layer':<8}{'old':>14}{'new':>14}")
    for name, old, new in layer_rc:
        lines.append(f"  {name:<8}{old:>14}{new:>14}")
    return lines


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--platform", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--nldm", help="Liberty folder (default: PLATFORM/lib/NLDM)")
    parser.add_argument("--rules", help="extraction rules (default: PLATFORM/rcx_patterns.rules)")
    parser.add_argument("--layer-rc", help="layer RC (default: PLATFORM/setRC.tcl)")
    parser.add_argument("--out", required=True, help="output folder")
    arguments = parser.parse_args()

    platform = arguments.platform
    nldm = arguments.nldm or os.path.join(platform, "lib", "NLDM")
    rules = arguments.rules or os.path.join(platform, "rcx_patterns.rules")
    layer_rc = arguments.layer_rc or os.path.join(platform, "setRC.tcl")
    library_folder = os.path.join(arguments.out, "lib")
    os.makedirs(library_folder, exist_ok=True)

    # Every output goes to a temporary name first and replaces the old one
    # only when all inputs have passed, so a failed run leaves no mixed kit.
    written = []

    def temporary(path):
        written.append(path)
        return path + ".tmp"

    try:
        for path in (rules, layer_rc):
            if not os.path.isfile(path):
                raise KitError(f"{path}: missing")
        sources = liberty_sources(nldm)

        rule_counts = update_rules(rules, temporary(os.path.join(arguments.out, "rcx_patterns.rules")))
        rc_changes = update_layer_rc(layer_rc, temporary(os.path.join(arguments.out, "layer_rc.tcl")))

        removed = {}
        adders = {}
        cell_totals = {}
        for corner in CORNERS:
            removed[corner] = {}
            adders[corner] = []
            cell_totals[corner] = 0
            for flavour, path, base in sources[corner]:
                by_kind, adder_cells, cells = update_liberty(
                    path, temporary(os.path.join(library_folder, base)), flavour)
                adders[corner] += adder_cells
                cell_totals[corner] += cells
                for label, class_flavour, kind in BANNED_CLASSES + OPTIONAL_CLASSES:
                    if class_flavour == flavour and kind in by_kind:
                        removed[corner].setdefault(label, []).extend(by_kind[kind])
            missing = [label for label, _, _ in BANNED_CLASSES if not removed[corner].get(label)]
            if missing:
                raise KitError(f"{nldm}: corner {corner} has no " + ", no ".join(missing))
    except (KitError, OSError) as error:
        for path in written:
            if os.path.exists(path + ".tmp"):
                os.remove(path + ".tmp")
        print(f"kit_update: FAIL: {error}", file=sys.stderr)
        return 1

    report_path = os.path.join(arguments.out, "kit_update.txt")
    lines = report_lines(platform, removed, adders, cell_totals, rule_counts, rc_changes)
    write_text(temporary(report_path), "\n".join(lines) + "\n")
    print("\n".join(lines))
    for path in written:
        os.replace(path + ".tmp", path)
    return 0


if __name__ == "__main__":
    sys.exit(main())
