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
        "control_read": f"(~{pm_done}&{config_hit}&~{word(2)}&{word(1)}&~{word(0)})",
    }

    core_registers = [register(f"u_core_regs.bus_read_data[{k}]") for k in (0, 1)] + \
                     [register(f"u_core_regs.word_sample[{k}]") for k in (0, 1, 2)] + \
                     [register("u_core_regs.data_sample[1]")]
    core_anchor = centroid(core_registers)

    # The two read selects need no net of their own: the patch builds what it
    # needs from the access terms, and the values serve the checks below.
    built = {"select_id", "control_read"}
    nets = {}
    for label, expression in functions.items():
        same, _ = simulation.nets_equal(simulation.evaluate(expression))
        same = [net for net in same if net in drivers and net not in port_nets]
        # Random vectors nominate; only a net proved equal over its full truth
        # table is joined (a net that differed only on writes to one register
        # address once passed the vectors).
        same = [net for net in same if simulation.prove(net, expression)]
        if not same:
            if label in built:
                continue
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
    active22 = register("u_rewriter.active[22]")
    active13 = register("u_rewriter.active[13]")

    # A register group's load enable: a net in the fan-in of one member's data
    # pin such that, in every vector where it is low, each member's data pin
    # equals its output. Equivalence of the final netlist proves the use.
    def load_of(prefix, member):
        group = [name for name in cells
                 if name.startswith(prefix) and "$" in name and re.match(r"(SDF|DFF)", cells[name][0])]
        if len(group) < 8:
            fail(f"register group {prefix} has {len(group)} members")
        cone = set()
        level = [cells[member][1]["D"]]
        for _ in range(4):
            following = []
            for net in level:
                if net in cone or net not in drivers:
                    continue
                cone.add(net)
                name, _pin = drivers[net]
                if not re.match(r"(SDF|DFF)", cells[name][0]):
                    following += [n for p, n in cells[name][1].items() if p not in ("Y", "QN", "Q")]
                else:
                    cone.discard(net)
            level = following
        # A net that covers the loads and more passes as well, so the one
        # that loads in the fewest vectors is the enable itself.
        found = []
        for net in sorted(cone):
            for inverted in (False, True):
                hold = simulation.value[net] if inverted else ~simulation.value[net] & MASK
                if hold in (0, MASK):
                    continue
                if all(hold & (simulation.value[cells[name][1]["D"]] ^ simulation.registers[name]) == 0 for name in group):
                    found.append((bin(~hold & MASK).count("1"), inverted, net))
        if not found:
            fail(f"no load enable found for {prefix}")
        return min(found)[1:]

    read0_load_inverted, read0_load = load_of("u_core_regs.bus_read_data[", read0)
    active_load_inverted, active_load = load_of("u_rewriter.active[", active22)
    read0_data = cells[read0][1]["D"]
    discard_data = cells[active22][1]["D"]
    unmatched_data = cells[active13][1]["D"]

    # Revision 1 reads 0 in bit 1 and 1 in bit 0 wherever revision 2 differs.
    value = simulation.value
    select_id = value[nets["select_id"]] if "select_id" in nets else simulation.evaluate(functions["select_id"])
    enable1 = value[read1_pins["A1"]]
    if enable1 & value[read1_pins["A2"]] & select_id:
        fail("bit 1 of the identifier read is not 0 in the netlist")
    read0_loads = ~value[read0_load] & MASK if read0_load_inverted else value[read0_load]
    if ~value[read0_data] & MASK & read0_loads & select_id:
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

    def gate(kind, anchor, inputs, output, purpose, name=None):
        name = name or take_spare(kind, anchor)
        for pin, net in inputs.items():
            connect(name, pin, net, purpose)
        connect(name, "Y", output, purpose)
        return name

    # The gate that joins the late read data of bit 0 takes the nearest
    # spare before any other gate of the patch.
    read0_last = take_spare("NOR2", place_of(read0))
    read0_last_nand = take_spare("NAND2", place_of(read0))

    new = lambda label: f"eco_rev2_{label}"

    # DROP_UNMATCHED register: D = reset ? 0 : (write to CONTROL ? data[1] : held)
    flop = take_spare("SDFH", core_anchor)
    drop_n = cells[flop][1]["QN"]
    registers_map = os.path.join(os.path.dirname(os.path.abspath(__file__)), "revision2_registers.txt")
    mapped = [line.split() for line in open(registers_map) if line.startswith("u_core_regs.drop_unmatched")]
    if not mapped or mapped[0][1] != flop:
        fail(f"DROP_UNMATCHED goes to {flop}, which {registers_map} must name for equivalence")
    gate("NAND2", core_anchor, {"A": nets["not_word2"], "B": nets["word1_not_word0"]}, new("not_word2_decode"), "CONTROL address")
    gate("INV", core_anchor, {"A": nets["register_write"]}, new("not_register_write"), "CONTROL write")
    gate("NOR2", core_anchor, {"A": new("not_register_write"), "B": new("not_word2_decode")}, new("control_write"), "CONTROL write")
    gate("NOR2", core_anchor, {"A": new("control_write"), "B": drop_n}, new("drop_held"), "DROP_UNMATCHED hold")
    gate("AOI21", core_anchor, {"A1": new("control_write"), "A2": nets["data1"], "B": new("drop_held")},
         new("not_drop_next"), "DROP_UNMATCHED next state")
    gate("NOR2", core_anchor, {"A": nets["not_core_reset"], "B": new("not_drop_next")}, new("drop_next"), "DROP_UNMATCHED reset")
    connect(flop, "D", new("drop_next"), "DROP_UNMATCHED register")

    # Address words 0, 1 and 2 from the word registers' outputs
    def word_output(k):
        output = cells[register(f"u_core_regs.word_sample[{k}]")][1].get("QN")
        if output is None:
            fail(f"u_core_regs.word_sample[{k}] has no QN output")
        return output

    # Read data bit 1: the identifier's 1 and CONTROL's DROP_UNMATCHED. The
    # read data and the session access term are the late inputs, so the new
    # terms join the multiplexer's hold term and the access term passes one
    # gate: D = load & data | hold & output | load & access & ~w0 & ~w2 &
    # (~w1 | DROP_UNMATCHED), the identifier at word 0 and CONTROL at word 2.
    # One gate each loads the word registers' outputs, since the read data
    # of every bit starts from them.
    gate("NAND2", core_anchor, {"A": word_output(0), "B": word_output(2)}, new("word0_or_word2"), "read address")
    gate("INV", core_anchor, {"A": word_output(1)}, new("word1"), "read address")

    read1_anchor = place_of(read1)
    gate("NAND2", read1_anchor, {"A": new("word1"), "B": drop_n}, new("id_or_drop"), "read data bit 1")
    gate("NAND2", read1_anchor, {"A": read1_pins["A1"], "B": new("id_or_drop")}, new("not_load_id_or_drop"),
         "read data bit 1")
    gate("NOR2", read1_anchor, {"A": new("not_load_id_or_drop"), "B": new("word0_or_word2")}, new("read1_set_early"),
         "read data bit 1")
    gate("INV", read1_anchor, {"A": new("read1_set_early")}, new("not_read1_set_early"), "read data bit 1")
    gate("NAND2", read1_anchor, {"A": read1_pins["B1"], "B": read1_pins["B2"]}, new("not_read1_hold"), "read data bit 1")
    gate("NAND2", read1_anchor, {"A": nets["not_pm_done"], "B": nets["config_hit"]}, new("not_access_b1"),
         "read data bit 1")
    gate("OAI21", read1_anchor, {"A1": new("not_access_b1"), "A2": new("not_read1_set_early"), "B": new("not_read1_hold")},
         new("read1_other"), "read data bit 1")
    connect(read1_mux, "B1", new("read1_other"), "read data bit 1")
    connect(read1_mux, "B2", new("read1_other"), "read data bit 1")

    # Read data bit 0: the identifier's 0, cleared as the register loads at
    # word 0. The access term is late, so it passes few gates.
    read0_anchor = place_of(read0)
    gate("NOR2", read0_anchor, {"A": new("word0_or_word2"), "B": new("word1")}, new("words_clear"), "read data bit 0")
    gate("NAND2", read0_anchor, {"A": nets["not_pm_done"], "B": nets["config_hit"]}, new("not_access_b0"),
         "read data bit 0")
    gate("INV", read0_anchor, {"A": new("not_access_b0")}, new("access_b0"), "read data bit 0")
    # Where the data pin's inverter is fed by an OR-AND gate whose hold term
    # reaches two of its OR groups and whose other groups are true on a load,
    # the identifier select joins the hold term instead, and the late read
    # data passes no new stage. Otherwise a NOR2 takes the inverter's place.
    read0_driver = drivers[read0_data][0]
    forced = False
    if cells[read0_driver][0].startswith("INV"):
        not_read0_data = cells[read0_driver][1]["A"]
        mux, _pin = drivers.get(not_read0_data, (None, None))
        if mux and re.match(r"OA\d+x", cells[mux][0]):
            groups = {}
            for pin, net in cells[mux][1].items():
                if pin != "Y":
                    groups.setdefault(pin[0], []).append((pin, net))
            counts = {}
            for members in groups.values():
                for net in {net for _pin, net in members}:
                    counts[net] = counts.get(net, 0) + 1
            shared = [net for net, count in counts.items() if count >= 2]
            loads = ~value[read0_load] & MASK if read0_load_inverted else value[read0_load]
            def true_on_load(members):
                total = 0
                for _pin, net in members:
                    total |= value[net]
                return loads & ~total & MASK == 0
            if len(shared) == 1 and all(true_on_load(members) for members in groups.values()
                                        if shared[0] not in {net for _pin, net in members}):
                hold_net = shared[0]
                gate("NAND2", read0_anchor, {"A": new("access_b0"), "B": new("words_clear")}, new("not_id_select_hold"),
                     "read data bit 0")
                gate("INV", read0_anchor, {"A": hold_net}, new("not_read0_hold"), "read data bit 0")
                gate("NAND2", read0_anchor, {"A": new("not_read0_hold"), "B": new("not_id_select_hold")},
                     new("read0_hold_or_id"), "read data bit 0", name=read0_last_nand)
                for members in groups.values():
                    for pin, net in members:
                        if net == hold_net:
                            connect(mux, pin, new("read0_hold_or_id"), "read data bit 0")
                forced = True
    else:
        not_read0_data = new("not_read0_data")
        gate("INV", read0_anchor, {"A": read0_data}, not_read0_data, "read data bit 0")
    if not forced:
        load_driver = drivers[read0_load][0]
        if read0_load_inverted:
            not_read0_load = read0_load
        elif cells[load_driver][0].startswith("INV"):
            not_read0_load = cells[load_driver][1]["A"]
        else:
            not_read0_load = new("not_read0_load")
            gate("INV", read0_anchor, {"A": read0_load}, not_read0_load, "read data bit 0")
        gate("NAND2", read0_anchor, {"A": new("access_b0"), "B": new("words_clear")}, new("not_id_select"),
             "read data bit 0")
        gate("NOR2", read0_anchor, {"A": not_read0_load, "B": new("not_id_select")}, new("id_load"), "read data bit 0")
        gate("NOR2", read0_anchor, {"A": not_read0_data, "B": new("id_load")}, new("read0_next"), "read data bit 0",
             name=read0_last)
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
    if active_load_inverted:
        gate("NOR2", rewriter_anchor, {"A": active_load, "B": new("not_unmatched_data")}, new("unmatched_loads"),
             "active entry discard")
        gate("INV", rewriter_anchor, {"A": unmatched_data}, new("not_unmatched_data"), "active entry discard")
    else:
        gate("NAND2", rewriter_anchor, {"A": active_load, "B": unmatched_data}, new("not_unmatched_loads"),
             "active entry discard")
        gate("INV", rewriter_anchor, {"A": new("not_unmatched_loads")}, new("unmatched_loads"), "active entry discard")
    gate("NAND2", rewriter_anchor, {"A": new("unmatched_loads"), "B": new("drop_at_rewriter")}, new("not_dropping"),
         "active entry discard")
    discard_driver = drivers[discard_data][0]
    if cells[discard_driver][0].startswith("INV"):
        not_discard_data = cells[discard_driver][1]["A"]
    else:
        not_discard_data = new("not_discard_data")
        gate("INV", rewriter_anchor, {"A": discard_data}, not_discard_data, "active entry discard")
    gate("NAND2", rewriter_anchor, {"A": not_discard_data, "B": new("not_dropping")}, new("starting_discard"),
         "active entry discard")
    connect(active22, "D", new("starting_discard"), "active entry discard")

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
