#!/usr/bin/env python3
# ============================================================================
# cell_growth.py
# Cells that the flow adds after synthesis, by kind, and the share of the
# crossbar's read buses
# ============================================================================
"""Counts the cells of a routed DEF by kind against the synthesized netlist:
cells kept from synthesis, repair buffers and inverters, hold and delay
cells, the clock tree, tie cells, antenna diodes, and the physical cells
(fill, decap, tap). Each repair cell is traced back through other repair
cells to the synthesized cell or port that drives its chain, and the
chains are grouped by the unit of that root. The crossbar's read buses are
the chains rooted at a track buffer's capture registers (read data into the
crossbar) or at the read crossbar itself (read data to the engines, and
addresses and enables to the track buffers).

Fails when the DEF has no components or nets, or the netlist no cells."""

import argparse
import collections
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "Z"}
PHYSICAL = ("sg13g2_fill_", "sg13g2_decap_", "sg13g2_antennanp")
REPAIR_MASTERS = re.compile(r"^sg13g2_(buf|inv|dlygate)")
SEQUENTIAL = re.compile(r"^(sg13g2_(s?df|dl|slgcp|lgcp)|RM_)")


def def_name(text):
    """A DEF name without its escapes."""
    return text.replace("\\", "")


def read_def(path):
    """Components (name -> master) and nets (name -> list of (inst, pin))."""
    components = {}
    nets = {}
    section = None
    pending = []
    with open(path) as source:
        for line in source:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("NETS "):
                section = "nets"
                continue
            if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                section = None
                continue
            if section is None:
                continue
            pending.append(stripped)
            if not stripped.endswith(";"):
                continue
            statement = " ".join(pending)
            pending = []
            if section == "components":
                fields = statement.split()
                if len(fields) >= 3 and fields[0] == "-":
                    components[def_name(fields[1])] = fields[2]
            else:
                head = statement.split(None, 2)
                if len(head) < 2 or head[0] != "-":
                    continue
                name = def_name(head[1])
                body = statement.split("+", 1)[0]
                nets[name] = [(def_name(inst), pin) for inst, pin in
                              re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)]
    return components, nets


def read_synth_names(path):
    """Instance names of a flat synthesized netlist."""
    names = set()
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
    with open(path) as source:
        for line in source:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                name = match.group(2)
                names.add(name[1:] if name.startswith("\\") else name)
    return names


def kind_of(name, master, synthesized):
    """The kind of one placed cell."""
    if master.startswith(PHYSICAL[0]):
        return "fill"
    if master.startswith(PHYSICAL[1]):
        return "decap"
    if master.startswith(PHYSICAL[2]):
        return "antenna diode"
    if "TAP" in name.upper() and master.startswith("sg13g2_") and "tap" in name.lower():
        return "tap"
    if name in synthesized:
        return "kept from synthesis"
    if name.startswith("clkbuf_") or name.startswith("clkload") or "_clk_" in name and master.startswith("sg13g2_buf"):
        return "clock tree"
    if master.startswith("sg13g2_tie"):
        return "tie cell"
    if name.startswith("hold") or master.startswith("sg13g2_dlygate"):
        return "hold and delay"
    if REPAIR_MASTERS.match(master):
        return "repair buffer or inverter"
    return "other added logic"


def unit_of(name):
    """The unit of a flat instance name: its first one or two levels."""
    if name is None:
        return "port"
    parts = name.split(".")
    if parts[0].startswith("gen_") and len(parts) > 1:
        head = re.sub(r"\[\d+\]", "[*]", parts[0])
        return head + "." + parts[1] if parts[1].startswith("u_") else head
    return parts[0] if len(parts) > 1 else "top-level logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--out", required=True, help="report")
    args = parser.parse_args()

    components, nets = read_def(args.def_path)
    synthesized = read_synth_names(args.synth)
    if not components or not nets or not synthesized:
        print(f"FAIL cell_growth: components {len(components)}, nets {len(nets)}, synthesized cells {len(synthesized)}")
        return 1

    kinds = collections.Counter()
    kind = {}
    for name, master in components.items():
        kind[name] = kind_of(name, master, synthesized)
        kinds[kind[name]] += 1
    missing = len(synthesized - set(components))

    # Driver of each net, the input net of each repair cell, and the output
    # nets of each cell
    driver = {}
    input_net = {}
    outputs = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                if net not in driver:
                    driver[net] = None
            elif pin in OUTPUT_PINS or "DOUT" in pin:
                driver[net] = inst
                outputs[inst].append(net)
            else:
                loads[net].append(inst)
                if kind.get(inst) in ("repair buffer or inverter", "hold and delay") and pin == "A":
                    input_net[inst] = net

    def sequential(inst):
        return bool(SEQUENTIAL.match(components.get(inst, "")))

    # The unit of a net: that of the first named register or macro that it
    # reaches forward through logic; synthesis names flat logic by number
    unit_cache = {}

    def unit_of_net(start):
        stack = [(start, 0)]
        order = []
        seen = set()
        while stack:
            net, state = stack.pop()
            if net in unit_cache:
                continue
            if state == 0:
                if net in seen:
                    unit_cache[net] = None
                    continue
                seen.add(net)
                stack.append((net, 1))
                for inst in loads.get(net, ()):
                    if not sequential(inst) and inst in kind and kind[inst] not in ("fill", "decap", "antenna diode"):
                        for out in outputs.get(inst, ()):
                            if out not in unit_cache:
                                stack.append((out, 0))
            else:
                found = None
                for inst in loads.get(net, ()):
                    if sequential(inst) and "." in inst:
                        found = unit_of(inst)
                        break
                if found is None:
                    for inst in loads.get(net, ()):
                        for out in outputs.get(inst, ()):
                            if not sequential(inst) and unit_cache.get(out):
                                found = unit_cache[out]
                                break
                        if found:
                            break
                unit_cache[net] = found
        return unit_cache.get(start)

    # Nets of the crossbar's read buses: forward from the track buffers'
    # capture registers through logic and repair cells to the next register
    bus = set()
    frontier = [net for inst, nets_out in outputs.items()
                if re.match(r"gen_track_buffer\[\d+\]\.u_ram\.[ab]_capture", inst) and sequential(inst)
                for net in nets_out]
    while frontier:
        net = frontier.pop()
        if net in bus:
            continue
        bus.add(net)
        for inst in loads.get(net, ()):
            if not sequential(inst):
                frontier.extend(outputs.get(inst, ()))

    units = collections.Counter()
    crossbar = collections.Counter()
    for name, what in kind.items():
        if what not in ("repair buffer or inverter", "hold and delay"):
            continue
        net = input_net.get(name)
        unit = None
        for out in outputs.get(name, ()):
            unit = unit_of_net(out)
        units[(what, unit or "no register reached")] += 1
        if net in bus:
            crossbar[what] += 1
    bus_cells = collections.Counter()
    for name, what in kind.items():
        if any(out in bus for out in outputs.get(name, ())) and not sequential(name):
            bus_cells[what] += 1

    placed_logic = sum(count for what, count in kinds.items() if what not in ("fill", "decap", "tap"))
    added = placed_logic - kinds["kept from synthesis"]
    with open(args.out, "w") as report:
        report.write(f"Cells of {args.def_path} against {args.synth} (written by flow/cell_growth.py)\n\n")
        report.write(f"{'synthesized cells':44} {len(synthesized):>9}\n")
        report.write(f"{'synthesized cells not in the layout':44} {missing:>9}\n")
        report.write(f"{'placed cells but fill, decap and tap':44} {placed_logic:>9}\n")
        report.write(f"{'added after synthesis':44} {added:>9}\n\n")
        for what, count in kinds.most_common():
            report.write(f"{what:44} {count:>9}\n")
        report.write("\nAdded cells by the name that the step which added them gives\n")
        prefixes = collections.Counter()
        for name, what in kind.items():
            if what in ("repair buffer or inverter", "hold and delay", "other added logic", "tie cell"):
                prefix = re.sub(r"[\d_]+$", "", name) if not name.startswith("_") else "_N_"
                if what == "tie cell":
                    prefix = components[name]
                prefixes[(what, prefix)] += 1
        for (what, prefix), count in sorted(prefixes.items(), key=lambda item: -item[1])[:16]:
            report.write(f"{what:28} {prefix[:44]:44} {count:>8}\n")
        report.write("\nRepair, hold and delay cells by the unit of the first named register or macro\n"
                     "that their output reaches forward\n")
        for (what, unit), count in sorted(units.items(), key=lambda item: -item[1]):
            report.write(f"{what:28} {unit:44} {count:>8}\n")
        repair = kinds["repair buffer or inverter"] + kinds["hold and delay"]
        report.write(f"\nCrossbar read buses: {len(bus)} nets from the track buffers' capture registers\n"
                     "through the read crossbar to the next registers\n")
        total = 0
        for what, count in sorted(crossbar.items()):
            report.write(f"{what:44} {count:>8}\n")
            total += count
        share = 100.0 * total / repair if repair else 0.0
        report.write(f"{'on the read buses, of all repair, hold and delay cells':57} {total:>8} ({share:.1f}%)\n")
        report.write("\nCells that drive a net of the read buses, by kind (the registers left out)\n")
        for what, count in bus_cells.most_common():
            report.write(f"{what:44} {count:>8}\n")
        report.write(f"{'of all placed cells but fill, decap and tap':44} {sum(bus_cells.values()):>8} "
                     f"({100.0 * sum(bus_cells.values()) / placed_logic:.1f}%)\n")
    print(f"cell_growth: {len(synthesized)} synthesized, {placed_logic} placed, {added} added; "
          f"crossbar read buses {total} of {repair} repair, hold and delay cells; report {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
