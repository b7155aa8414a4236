#!/usr/bin/env python3
# ============================================================================
# revision2_patch.py : revision 2 as connections of spare cells
# ============================================================================
"""Write the metal-only patch of revision 2 for one routed database.

    revision2_patch.py NETLIST DEF --lib LIB ... -o EDITS.tcl [--table TABLE.rst]

The nets that the patch joins are found by their function in the netlist
(simulated with random register states) or, for the three next-state nets,
by the cell that drives the register's data pin. Spares are taken by
position, from the clusters nearest to the logic that they join.
"""

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from eco_nets import MASK, Simulation  # noqa: E402

# Repeaters on the long DROP_UNMATCHED net: an INVx1 drives at most this far
REPEATER_REACH_UM = 60.0


def read_placement(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nCOMPONENTS")
    end = text.index("END COMPONENTS", start)
    places = {}
    for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|LOCKED) \( (-?\d+) (-?\d+) \)", text[start:end]):
        name = match.group(1).replace("\\", "")
        places[name] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
    return places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("def_file")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--table", help="write the patch as a reStructuredText table")
    options = parser.parse_args()

    # Address bits above 2 are mostly 0, so that the register decodes are
    # true often enough to be told apart.
    simulation = Simulation(options.netlist, options.lib,
                            ["u_core_regs.word_sample[=0.2", "scan_mode=0.1"], seed=1)
    places = read_placement(options.def_file)

    cells = {name: (cell, pins) for cell, name, pins in simulation.instances}
    drivers = {}
    loads = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin in ("Y", "QN", "Q", "H", "L", "GCLK"):
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    port_nets = {net for direction, net in simulation.ports}

    def fail(message):
        sys.exit(f"revision2_patch: {message}")

    def place_of(name):
        if name not in places:
            fail(f"no placement for {name}")
        return places[name][1:]

    def register(prefix):
        hits = [name for name in cells if name == prefix or name.startswith(prefix + "$")]
        if len(hits) != 1:
            fail(f"register {prefix} matches {hits[:4]}")
        return hits[0]

    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    def centroid(names):
        points = [place_of(name) for name in names]
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    # ---------------------------------------------------------------- nets by function
    word = lambda k: f'reg("u_core_regs.word_sample[{k}]")'
    core = lambda n: f'reg("u_core_regs.{n}")'
    config_hit = "~(" + "|".join(word(k) for k in range(3, 10)) + ")"
    pm_done = 'reg("u_session_stage.pm_done")'
    core_reset = '((port("scan_mode")&port("rst_n"))|(~port("scan_mode")&reg("u_core_reset_sync.stages[2]")))'
    take = f'({core("request_sample")}&~{core("request_previous")})'
    register_write = f'({take}&{core("write_sample")}&{config_hit}&{core("clear_done")})'
    functions = {
        "config_hit": config_hit,
        "not_pm_done": f"~{pm_done}",
        "not_core_reset": f"~{core_reset}",
        "register_write": register_write,
        "not_word2": f"~{word(2)}",
        "word1_not_word0": f"({word(1)}&~{word(0)})",
        "data1": core("data_sample[1]"),
        "select_id": f"(~{pm_done}&{config_hit}&~{word(2)}&~{word(1)}&~{word(0)})",
    }

    core_registers = [register(f"u_core_regs.bus_read_data[{k}]") for k in (0, 1)] + \
                     [register(f"u_core_regs.word_sample[{k}]") for k in (0, 1, 2)] + \
                     [register("u_core_regs.data_sample[1]")]
    core_anchor = centroid(core_registers)

    nets = {}
    for label, expression in functions.items():
        same, _ = simulation.nets_equal(simulation.evaluate(expression))
        same = [net for net in same if net in drivers and net not in port_nets]
        # Random vectors nominate; only a net proved equal over its full truth
        # table is joined (a net that differed only on writes to one register
        # address once passed the vectors).
        same = [net for net in same if simulation.prove(net, expression)]
        if not same:
            fail(f"no net is proved to compute {label}")
        nets[label] = min(same, key=lambda net: distance(place_of(drivers[net][0]), core_anchor))

    # ---------------------------------------------------------------- next-state nets by structure
    def data_driver(register_name, kind):
        net = cells[register_name][1]["D"]
        name, pin = drivers[net]
        if not re.match(kind, cells[name][0]):
            fail(f"{register_name}/D is driven by {cells[name][0]} {name}, expected {kind}")
        return name, cells[name][1]

    read1 = register("u_core_regs.bus_read_data[1]")
    read1_mux, read1_pins = data_driver(read1, r"AO32x")
    if read1_pins["A2"] != read1_pins["A3"]:
        fail(f"{read1_mux} has different nets on A2 and A3")
    read0 = register("u_core_regs.bus_read_data[0]")
    read0_mux, read0_pins = data_driver(read0, r"AO21x")
    active22 = register("u_rewriter.active[22]")
    discard_mux, discard_pins = data_driver(active22, r"AO32x")
    active13 = register("u_rewriter.active[13]")
    unmatched_mux, unmatched_pins = data_driver(active13, r"AO32x")
    for pins in (discard_pins, unmatched_pins):
        if pins["A2"] != pins["A3"]:
            fail("an active-entry multiplexer has different nets on A2 and A3")
    if discard_pins["A1"] != unmatched_pins["A1"]:
        fail("the discard and unmatched bits of the active entry load on different enables")

    # Revision 1 reads 0 in bit 1 and 1 in bit 0 wherever revision 2 differs.
    value = simulation.value
    select_id = value[nets["select_id"]]
    enable1 = value[read1_pins["A1"]]
    if enable1 & value[read1_pins["A2"]] & select_id:
        fail("bit 1 of the identifier read is not 0 in the netlist")
    if ~value[read0_pins["B"]] & MASK & enable1 & select_id:
        fail("bit 0 of the identifier read is not 1 in the netlist")

    # ---------------------------------------------------------------- spares
    spares = {}
    for name, (cell, pins) in cells.items():
        if not name.startswith("spare"):
            continue
        ties = [net for pin, net in pins.items() if pin in ("A", "B", "A1", "A2", "B1", "B2", "D")]
        unused = all(net in drivers and cells[drivers[net][0]][0].startswith("TIELO") for net in ties)
        if unused:
            spares[name] = (cell, place_of(name))
    if not spares:
        fail("no unused spare cells in the netlist")

    taken = []

    def take_spare(kind, anchor):
        candidates = [name for name, (cell, where) in spares.items() if cell.startswith(kind) and name not in taken]
        if not candidates:
            fail(f"no spare {kind} left")
        name = min(candidates, key=lambda n: (distance(spares[n][1], anchor), n))
        taken.append(name)
        return name

    edits = []
    rows = []

    def connect(name, pin, net, purpose):
        old = cells[name][1].get(pin, "")
        edits.append((name, pin, net, old))
        rows.append((name, cells[name][0], pin, net, purpose))

    def gate(kind, anchor, inputs, output, purpose):
        name = take_spare(kind, anchor)
        for pin, net in inputs.items():
            connect(name, pin, net, purpose)
        connect(name, "Y", output, purpose)
        return name

    # DROP_UNMATCHED register: D = reset ? 0 : (write to CONTROL ? data[1] : held)
    flop = take_spare("SDFH", core_anchor)
    drop_n = cells[flop][1]["QN"]
    new = lambda label: f"eco_rev2_{label}"
    gate("NAND2", core_anchor, {"A": nets["not_word2"], "B": nets["word1_not_word0"]}, new("not_word2_decode"), "CONTROL address")
    gate("INV", core_anchor, {"A": nets["register_write"]}, new("not_register_write"), "CONTROL write")
    gate("NOR2", core_anchor, {"A": new("not_register_write"), "B": new("not_word2_decode")}, new("control_write"), "CONTROL write")
    gate("NOR2", core_anchor, {"A": new("control_write"), "B": drop_n}, new("drop_held"), "DROP_UNMATCHED hold")
    gate("AOI21", core_anchor, {"A1": new("control_write"), "A2": nets["data1"], "B": new("drop_held")},
         new("not_drop_next"), "DROP_UNMATCHED next state")
    gate("NOR2", core_anchor, {"A": nets["not_core_reset"], "B": new("not_drop_next")}, new("drop_next"), "DROP_UNMATCHED reset")
    connect(flop, "D", new("drop_next"), "DROP_UNMATCHED register")

    # Read data bit 1: the identifier's 1 and CONTROL's DROP_UNMATCHED. The
    # read multiplexer is the late input, so these gates stand by the register.
    read1_anchor = place_of(read1)
    gate("NAND2", read1_anchor, {"A": nets["not_pm_done"], "B": nets["config_hit"]}, new("not_config_read"), "CONTROL read")
    gate("NOR2", read1_anchor, {"A": new("not_config_read"), "B": new("not_word2_decode")}, new("control_read"), "CONTROL read")
    gate("INV", read1_anchor, {"A": new("control_read")}, new("not_control_read"), "CONTROL read")
    gate("NOR2", read1_anchor, {"A": read1_pins["A2"], "B": nets["select_id"]}, new("not_read1"), "read data bit 1")
    gate("OAI21", read1_anchor, {"A1": drop_n, "A2": new("not_control_read"), "B": new("not_read1")},
         new("read1"), "read data bit 1")
    connect(read1_mux, "A2", new("read1"), "read data bit 1")
    connect(read1_mux, "A3", new("read1"), "read data bit 1")

    # Read data bit 0: the identifier's 0. The register's multiplexer is
    # replaced by one that also clears the bit, so that the late read data
    # passes two gates where it passed one.
    read0_anchor = place_of(read0)
    gate("INV", read0_anchor, {"A": nets["select_id"]}, new("not_select_id"), "read data bit 0")
    gate("AOI22", read0_anchor, {"A1": read0_pins["A1"], "A2": read0_pins["A2"], "B1": read0_pins["B"],
                                 "B2": new("not_select_id")}, new("not_read0_next"), "read data bit 0")
    gate("INV", read0_anchor, {"A": new("not_read0_next")}, new("read0_next"), "read data bit 0")
    connect(read0, "D", new("read0_next"), "read data bit 0")

    # DROP_UNMATCHED to the rewriter, repeated where the wire is long
    rewriter_anchor = place_of(active22)
    start = spares_place = place_of(flop)
    length = distance(start, rewriter_anchor)
    stages = int(math.ceil(length / REPEATER_REACH_UM)) - 1
    if stages % 2:
        stages += 1
    signal = drop_n
    for index in range(stages):
        fraction = (index + 1) / (stages + 1)
        point = (start[0] + fraction * (rewriter_anchor[0] - start[0]), start[1] + fraction * (rewriter_anchor[1] - start[1]))
        output = new(f"drop_repeated_{index}")
        gate("INV", point, {"A": signal}, output, "DROP_UNMATCHED repeater")
        signal = output
    gate("INV", rewriter_anchor, {"A": signal}, new("drop_at_rewriter"), "DROP_UNMATCHED at the rewriter")

    # Active entry: discard = discard | unmatched & DROP_UNMATCHED as it loads
    gate("AOI21", rewriter_anchor, {"A1": unmatched_pins["A2"], "A2": new("drop_at_rewriter"), "B": discard_pins["A2"]},
         new("not_starting_discard"), "active entry discard")
    gate("INV", rewriter_anchor, {"A": new("not_starting_discard")}, new("starting_discard"), "active entry discard")
    connect(discard_mux, "A2", new("starting_discard"), "active entry discard")
    connect(discard_mux, "A3", new("starting_discard"), "active entry discard")

    # ---------------------------------------------------------------- output
    with open(options.output, "w") as out:
        out.write("# " + "=" * 76 + "\n")
        out.write("# revision2_netlist.tcl : revision 2 connections, written by revision2_patch.py\n")
        out.write("# " + "=" * 76 + "\n\n")
        out.write("# Generated from the kit-update ECO's final netlist and DEF; each entry is\n")
        out.write("# instance, pin, new net and the net that the pin leaves.\n")
        out.write("set a1_edits {\n")
        for name, pin, net, old in edits:
            out.write(f"  {{{name} {pin} {net} {old or '-'}}}\n")
        out.write("}\n")
    print(f"revision2_patch: {len(edits)} connections, {len(taken)} spares, {stages} repeaters, "
          f"DROP_UNMATCHED wire {length:.1f} um from {flop}")
    for label, net in nets.items():
        print(f"  {label:18s} {net}")
    if options.table:
        with open(options.table, "w") as out:
            out.write(".. table:: Connections of the revision 2 patch\n\n")
            widths = [max(len(str(row[i])) for row in rows + [("Instance", "Cell", "Pin", "Net", "Purpose")]) for i in range(5)]
            rule = "   " + "  ".join("=" * w for w in widths)
            out.write(rule + "\n")
            out.write("   " + "  ".join(str(v).ljust(w) for v, w in zip(("Instance", "Cell", "Pin", "Net", "Purpose"), widths)).rstrip() + "\n")
            out.write(rule + "\n")
            for row in rows:
                out.write("   " + "  ".join(str(v).ljust(w) for v, w in zip(row, widths)).rstrip() + "\n")
            out.write(rule + "\n")


if __name__ == "__main__":
    main()
