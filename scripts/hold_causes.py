#!/usr/bin/env python3
# ============================================================================
# hold_causes.py : hold buffers of a layout grouped by the pin they serve
# ============================================================================
"""Counts the hold buffers of a DEF by their final load and first driver."""

import argparse
import collections
import re


def read_def(path):
    masters = {}
    nets = {}
    section = None
    text = open(path).read()
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[-2:-1] in (["COMPONENTS"], ["NETS"], ["SPECIALNETS"]) and words[-1].isdigit():
            section = words[-2].lower()
            continue
        if words[0] != "-":
            continue
        if section == "components":
            masters[words[1]] = words[2]
        elif section == "nets":
            name = words[1]
            connections = statement.split("+", 1)[0]
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)
            nets[name] = pins
    return masters, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--prefix", default="hold")
    args = parser.parse_args()

    masters, nets = read_def(args.def_file)
    is_hold = lambda inst: inst.startswith(args.prefix) and inst in masters
    driven_by = {}
    loads_of = {}
    for name, pins in nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                continue
            if pin in ("Y", "QN", "Q", "rd_out", "GCLK") or pin.startswith("rd_out"):
                driven_by.setdefault(name, (inst, pin))
        loads_of[name] = [(inst, pin) for inst, pin in pins if not (inst, pin) == driven_by.get(name)]
    input_net = {}
    output_net = {}
    for name, pins in nets.items():
        for inst, pin in pins:
            if is_hold(inst):
                if pin == "A":
                    input_net[inst] = name
                elif pin == "Y":
                    output_net[inst] = name

    def classify_load(inst, pin):
        master = masters.get(inst, "PORT" if inst == "PIN" else "?")
        if inst == "PIN":
            return "output port"
        if master.startswith("fakeram"):
            return "SRAM input"
        if master.startswith("SDF"):
            return "scan input (SI)" if pin == "SI" else "flip-flop data (D)" if pin == "D" else "flip-flop " + pin
        if master.startswith("ICG"):
            return "clock gate enable"
        if master.startswith("DLL") or master.startswith("DHL"):
            return "latch"
        return "logic " + pin

    by_load = collections.Counter()
    for inst in masters:
        if not is_hold(inst) or inst not in output_net:
            continue
        for load_inst, load_pin in nets[output_net[inst]]:
            if (load_inst, load_pin) == (inst, "Y") or is_hold(load_inst):
                continue
            by_load[classify_load(load_inst, load_pin)] += 1

    # Every buffer is charged to the loads at the end of its chain.
    charged = collections.Counter()
    for inst in masters:
        if not is_hold(inst) or inst not in output_net:
            continue
        causes = set()
        frontier = [inst]
        seen = set()
        while frontier:
            buffer = frontier.pop()
            if buffer in seen or buffer not in output_net:
                continue
            seen.add(buffer)
            for load_inst, load_pin in nets[output_net[buffer]]:
                if load_inst == buffer:
                    continue
                if is_hold(load_inst):
                    frontier.append(load_inst)
                else:
                    causes.add(classify_load(load_inst, load_pin))
        for cause in causes:
            charged[cause] += 1.0 / len(causes)

    total = sum(1 for inst in masters if is_hold(inst))
    print(f"hold buffers {total}")
    print(f"  {'load':28s} {'last buffers':>12s} {'all buffers':>12s}")
    for cause, count in by_load.most_common():
        print(f"  {cause:28s} {count:12d} {charged[cause]:12.0f}")


if __name__ == "__main__":
    main()
