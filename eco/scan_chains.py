#!/usr/bin/env python3
# ============================================================================
# scan_chains.py
# Scan chains of a patched layout against the frozen ones
# ============================================================================

import argparse
import re
import sys

# Cells that the chains pass through between registers; repair can also
# lay a pair of inverters on the way
PASS_CELLS = re.compile(r"^sg13g2_(buf|dlygate4sd\d)_\d+$")
INVERTERS  = re.compile(r"^sg13g2_inv_\d+$")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_def(path):
    with open(path) as stream:
        text = stream.read()
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path}: no COMPONENTS section")
    for entry in section.group(1).split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
        if found:
            components[unescape(found.group(1))] = (found.group(2), int(found.group(3)), int(found.group(4)))
    nets = {}
    pins = {}
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path}: no NETS section")
    for entry in section.group(1).split(";\n"):
        head = entry.split("+")[0]
        words = head.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = unescape(words[1])
        connections = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        nets[name] = connections
        for inst, pin in connections:
            pins[(inst, pin)] = name
    return components, nets, pins


def trace(components, nets, pins, index):
    """Registers of chain INDEX in order, from scan_in[INDEX] to scan_out[INDEX].
    From each net the search runs through buffers and delay cells to the one
    scan data pin or the scan output that the net leads to."""
    start = pins.get(("PIN", f"scan_in[{index}]"))
    order = []
    seen = set()
    while True:
        reached = []
        frontier = [(start, 0)]
        while frontier:
            net, inverted = frontier.pop()
            if net is None or (net, inverted) in seen:
                continue
            seen.add((net, inverted))
            for inst, pin in nets[net]:
                if inst == "PIN":
                    if pin == f"scan_out[{index}]" and not inverted:
                        reached.append(("PIN", pin))
                elif pin == "SCD" and not inverted:
                    reached.append((inst, pin))
                elif pin == "A" and PASS_CELLS.match(components[inst][0]):
                    frontier.append((pins.get((inst, "X")), inverted))
                elif pin == "A" and INVERTERS.match(components[inst][0]):
                    frontier.append((pins.get((inst, "Y")), 1 - inverted))
        if len(reached) != 1:
            raise ValueError(f"chain {index} leads to {len(reached)} places after {len(order)} registers")
        inst, pin = reached[0]
        if inst == "PIN":
            return order
        order.append(inst)
        start = pins.get((inst, "Q"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="DEF of the frozen layout")
    parser.add_argument("--eco", required=True, help="DEF of the patched layout")
    parser.add_argument("--base-report", required=True, help="chain report of the frozen layout")
    parser.add_argument("--out", required=True, help="chain report of the patched layout")
    args = parser.parse_args()

    clocks = {}
    with open(args.base_report) as stream:
        for line in stream:
            words = line.split()
            if words and words[0].isdigit():
                clocks[int(words[0])] = words[1]
    if len(clocks) != 16:
        print(f"FAIL {args.base_report} lists {len(clocks)} chains, not 16")
        return 1

    try:
        base = read_def(args.base)
        eco = read_def(args.eco)
        failures = []
        lines = [f"{'chain':<5} {'clock':<8} {'flops':>7} {'length um':>12}  first .. last"]
        added_total = 0
        for index in sorted(clocks):
            old = trace(*base, index)
            new = trace(*eco, index)
            kept = [name for name in new if name in base[0]]
            added = [name for name in new if name not in base[0]]
            added_total += len(added)
            if kept != old:
                failures.append(f"chain {index}: the frozen registers changed order or chain")
            length = 0.0
            for first, second in zip(new, new[1:]):
                a, b = eco[0][first], eco[0][second]
                length += (abs(a[1] - b[1]) + abs(a[2] - b[2])) / 1000.0
            lines.append(f"{index:<5d} {clocks[index]:<8} {len(new):>7d} {length:>12.0f}  {new[0]} .. {new[-1]}")
            print(f"chain {index:2d}: {len(old)} frozen registers in their order, {len(added)} added")
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL scan_chains: {error}")
        return 1

    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        return 1
    print(f"PASS 16 chains keep every frozen register in order; {added_total} registers added")
    return 0


if __name__ == "__main__":
    sys.exit(main())
