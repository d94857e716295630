#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py
# Power of a sign-off run by unit and cell kind
# ============================================================================
"""Usage: power_breakdown.py INSTANCES.tsv [--title TEXT] [--groups N]

Reads the per-instance power table of a sign-off power run (instance, cell,
internal, switching, leakage and total power in watts) and prints three
reStructuredText tables: power by cell kind, power of flip-flops and clock
gates by unit, and the largest register groups. Every line of the table must
parse, else the script stops with an error.
"""

import argparse
import collections
import re
import sys

# Clock tree cells are named by the tree builder and the root insertion
CLOCK_TREE = re.compile(r"^(clkbuf_|clkload|clk_core_root|clk_ring_root|cts_)")
PHYSICAL = re.compile(r"sg13g2_(fill|decap|tie|antenna)")


def cell_kind(instance, cell):
    if cell.startswith("RM_IHPSG13"):
        return "macros"
    if "gcp" in cell:
        return "clock gates"
    if re.search(r"sg13g2_s?dfr|sg13g2_dff|sg13g2_sdf", cell):
        return "flip-flops"
    if CLOCK_TREE.match(instance):
        return "clock tree"
    if PHYSICAL.search(cell):
        return "fill, tie and antenna"
    return "other logic"


def unit_of(instance):
    first = re.split(r"\.", instance, maxsplit=1)[0]
    first = re.sub(r"\[\d+\]", "[*]", first)
    if "." not in instance:
        # Flat names keep the register name with its bit index
        first = re.sub(r"(\[\d+\])?\$.*$", "", first)
        return "top-level registers" if not first.startswith("u_") else first
    return first


def register_group(instance):
    name = re.sub(r"\$.*$", "", instance)
    name = re.sub(r"\[\d+\]", "[*]", name)
    return re.sub(r"(\[\*\])+$", "", name)


def table(header, rows, widths):
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{text:<{width}}" for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{text:<{width}}" for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances")
    parser.add_argument("--groups", type=int, default=25)
    args = parser.parse_args()

    kinds = collections.defaultdict(lambda: [0, 0.0])
    units = collections.defaultdict(lambda: [0, 0.0, 0, 0.0])
    groups = collections.defaultdict(lambda: [0, 0.0])
    total = 0.0
    with open(args.instances) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            sys.exit(f"power_breakdown: unexpected header {header}")
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"power_breakdown: line {number} has {len(fields)} fields")
            instance, cell = fields[0], fields[1]
            watts = float(fields[-1])
            total += watts
            kind = cell_kind(instance, cell)
            kinds[kind][0] += 1
            kinds[kind][1] += watts
            if kind == "flip-flops":
                unit = units[unit_of(instance)]
                unit[0] += 1
                unit[1] += watts
                group = groups[register_group(instance)]
                group[0] += 1
                group[1] += watts
            elif kind == "clock gates":
                unit = units[unit_of(instance)]
                unit[2] += 1
                unit[3] += watts

    milli = 1e3
    print(f"Total {total * milli:.2f} mW over {sum(count for count, _ in kinds.values()):,} instances.\n")

    order = sorted(kinds.items(), key=lambda item: -item[1][1])
    rows = [(kind, f"{count:,}", f"{watts * milli:.2f}", f"{100 * watts / total:.1f}")
            for kind, (count, watts) in order]
    print(table(("Kind", "Cells", "mW", "%"), rows, (22, 9, 8, 6)))
    print()

    order = sorted(units.items(), key=lambda item: -item[1][1])
    rows = [(unit, f"{flops:,}", f"{flop_watts * milli:.2f}",
             f"{1e6 * flop_watts / flops:.2f}" if flops else "-", f"{gates}")
            for unit, (flops, flop_watts, gates, _) in order]
    print(table(("Unit", "Flops", "mW", "uW/flop", "Gates"), rows, (24, 7, 8, 8, 6)))
    print()

    order = sorted(groups.items(), key=lambda item: -item[1][1])[:args.groups]
    rows = [(f"``{name}``", f"{count:,}", f"{watts * milli:.2f}", f"{1e6 * watts / count:.2f}")
            for name, (count, watts) in order]
    print(table(("Register group", "Flops", "mW", "uW/flop"), rows, (52, 7, 8, 8)))


if __name__ == "__main__":
    main()
