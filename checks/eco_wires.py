#!/usr/bin/env python3
# ============================================================================
# eco_wires.py
# Wiring of nets the ECO left alone
# ============================================================================

import argparse
import os
import re
import sys
import time
from collections import Counter

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CELL_LEF  = f"{FLOW_HOME}/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"

# A wire on the pin layers this close to a new or changed cell, or to a
# moved port's pin, may have to make way for its pins: one routing pitch,
# half a wire and its extension
PIN_LAYERS = ("Metal1", "Metal2")
MARGIN     = 600
BUCKET     = 10000


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# ----------------------------------------------------------------------------
# DEF sections
# ----------------------------------------------------------------------------

def statements(lines):
    """Yields each '- NAME ... ;' entry of a section as one string."""
    entry = []
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("END "):
            break
        if not entry and not stripped.startswith("-"):
            continue
        entry.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(entry)
            entry = []


def read_components(lines):
    components = {}
    for entry in statements(lines):
        words = entry.split()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|LOCKED|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", entry)
        components[unescape(words[1])] = (words[2], place.groups()[1:] if place else None)
    return components


def read_pins(lines):
    return {unescape(entry.split()[1]): " ".join(entry.split()[2:]) for entry in statements(lines)}


def path_elements(tokens):
    """Splits one routed path into its segments, vias and rectangles."""
    elements = []
    layer = tokens[0]
    last = None
    index = 1
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = last[0] if values[0] == "*" and last else values[0]
            y = last[1] if values[1] == "*" and last else values[1]
            point = (x, y, values[2] if len(values) > 2 else "")
            if last is not None and elements and elements[-1][0] == "open":
                elements.pop()
                ends = sorted([last, point])
                elements.append(("segment", layer, *ends[0], *ends[1]))
            elements.append(("open",))
            last = point
            index = close + 1
        elif token == "RECT":
            close = tokens.index(")", index)
            offsets = tokens[index + 2:close]
            elements.append(("rect", layer, last[0], last[1], *offsets))
            index = close + 1
        elif token == "VIRTUAL":
            close = tokens.index(")", index)
            elements.append(("virtual", layer, *tokens[index + 2:close]))
            index = close + 1
        elif token in ("TAPER", "MASK", "STYLE", "TAPERRULE"):
            index += 1 if token == "TAPER" else 2
        else:
            # A via at the last point; the path goes on in the via's other layer
            elements.append(("via", token, last[0], last[1]))
            layer = f"{layer}>{token}"
            index += 1
    return [element for element in elements if element[0] != "open"]


def read_nets(lines):
    nets = {}
    for entry in statements(lines):
        entry = entry.rstrip(";")
        head, _, rest = entry.partition("+")
        words = head.split()
        name = unescape(words[1])
        pins = frozenset(tuple(unescape(word) for word in pair.split())
                         for pair in re.findall(r"\(\s*([^()]*?)\s*\)", head))
        wiring = Counter()
        for part in re.split(r"\+\s+(?=[A-Z])", "+" + rest)[1:]:
            words = part.split()
            if not words or words[0] not in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                continue
            body = " ".join(words[1:]).replace("(", " ( ").replace(")", " ) ")
            for path in re.split(r"\bNEW\b", body):
                tokens = path.split()
                if tokens:
                    wiring.update(path_elements(tokens))
        nets[name] = (pins, wiring)
    return nets


def read_def(path):
    sections = {}
    readers = {"COMPONENTS": read_components, "PINS": read_pins, "NETS": read_nets}
    with open(path) as stream:
        for line in stream:
            word = line.split(" ", 1)[0]
            if word in readers:
                sections[word] = readers[word](stream)
            elif line.startswith("UNITS DISTANCE MICRONS"):
                sections["UNITS"] = int(line.split()[3])
    missing = [name for name in list(readers) + ["UNITS"] if name not in sections]
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)} section")
    return sections


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def touched_nets(base, eco):
    """Nets that gained, lost or moved a pin, or that are new to the ECO."""
    changed_cells = {name for name, entry in eco["COMPONENTS"].items()
                     if base["COMPONENTS"].get(name) != entry}
    changed_cells |= set(base["COMPONENTS"]) - set(eco["COMPONENTS"])
    changed_ports = {name for name, entry in eco["PINS"].items() if base["PINS"].get(name) != entry}
    touched = set()
    for name, (pins, _) in eco["NETS"].items():
        if name not in base["NETS"] or base["NETS"][name][0] != pins:
            touched.add(name)
            continue
        for pin in pins:
            if (pin[0] == "PIN" and pin[1] in changed_ports) or pin[0] in changed_cells:
                touched.add(name)
                break
    return touched, changed_cells, changed_ports


def read_sizes(path):
    sizes, macro = {}, None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def near_cells(base, eco, cells, ports, sizes, dbu):
    """Untouched nets with base wiring on the pin layers near a changed cell
    or a moved port's pin."""
    wired = {pin[0] for pins, _ in eco["NETS"].values() for pin in pins}
    buckets = {}
    for name in ports:
        entry = eco["PINS"][name]
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if not place:
            continue
        x, y = int(place.group(1)), int(place.group(2))
        for layer, *shape in re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
            if not layer.startswith(PIN_LAYERS):
                continue
            reach = max(abs(int(value)) for value in shape)
            box = (x - reach - MARGIN, y - reach - MARGIN, x + reach + MARGIN, y + reach + MARGIN)
            for column in range(box[0] // BUCKET, box[2] // BUCKET + 1):
                for row in range(box[1] // BUCKET, box[3] // BUCKET + 1):
                    buckets.setdefault((column, row), []).append(box)
    for name in cells & wired:
        master, place = eco["COMPONENTS"][name]
        width, height = (round(value * dbu) for value in sizes[master])
        if place[2] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(place[0]), int(place[1])
        box = (x - MARGIN, y - MARGIN, x + width + MARGIN, y + height + MARGIN)
        for column in range(box[0] // BUCKET, box[2] // BUCKET + 1):
            for row in range(box[1] // BUCKET, box[3] // BUCKET + 1):
                buckets.setdefault((column, row), []).append(box)
    near = set()
    for name, (_, wiring) in base["NETS"].items():
        for element in wiring:
            if element[0] == "via":
                layer, points = element[1], [element[2:4]]
            else:
                layer, points = element[1], [element[2:4], element[5:7]] if element[0] == "segment" else [element[2:4]]
            if not layer.startswith(PIN_LAYERS) and not layer.startswith("Via1"):
                continue
            xs = [int(point[0]) for point in points]
            ys = [int(point[1]) for point in points]
            x1, y1, x2, y2 = min(xs), min(ys), max(xs), max(ys)
            if element[0] == "rect":
                x1, y1 = x1 + int(element[4]), y1 + int(element[5])
                x2, y2 = x2 + int(element[6]), y2 + int(element[7])
            hit = any(x1 <= bx2 and bx1 <= x2 and y1 <= by2 and by1 <= y2
                      for column in range(x1 // BUCKET, x2 // BUCKET + 1)
                      for row in range(y1 // BUCKET, y2 // BUCKET + 1)
                      for bx1, by1, bx2, by2 in buckets.get((column, row), []))
            if hit:
                near.add(name)
                break
    return near


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="DEF of the frozen base")
    parser.add_argument("--eco", required=True, help="DEF after the ECO")
    parser.add_argument("--report", help="list of untouched nets whose wiring changed")
    parser.add_argument("--touched", help="list of touched nets")
    parser.add_argument("--cell-lef", default=CELL_LEF, help="cell LEF for the outlines")
    args = parser.parse_args()

    start = time.time()
    try:
        base = read_def(args.base)
        eco = read_def(args.eco)
    except (OSError, ValueError) as error:
        print(f"FAIL eco_wires: {error}")
        return 1
    if not base["NETS"] or not eco["NETS"]:
        print("FAIL eco_wires: a DEF holds no nets")
        return 1

    touched, changed_cells, changed_ports = touched_nets(base, eco)
    try:
        sizes = read_sizes(args.cell_lef)
        near = {name for name in near_cells(base, eco, changed_cells, changed_ports, sizes, eco["UNITS"]) - touched
                if name in eco["NETS"]}
    except (OSError, KeyError) as error:
        print(f"FAIL eco_wires: cell outlines: {error}")
        return 1
    kept = [name for name in eco["NETS"] if name not in touched and name not in near]
    rewired = sorted(name for name in kept if eco["NETS"][name][1] != base["NETS"][name][1])
    rewired_touched = sum(1 for name in touched
                          if name in base["NETS"] and eco["NETS"][name][1] != base["NETS"][name][1])
    rewired_near = sum(1 for name in near if eco["NETS"][name][1] != base["NETS"][name][1])
    unrouted = sum(1 for name in kept if not base["NETS"][name][1] and not eco["NETS"][name][1])
    lost = sorted(set(base["NETS"]) - set(eco["NETS"]))

    print(f"cells changed        {len(changed_cells):>8}")
    print(f"ports moved          {len(changed_ports):>8}")
    print(f"nets, base           {len(base['NETS']):>8}")
    print(f"nets, ECO            {len(eco['NETS']):>8}")
    print(f"nets touched         {len(touched):>8}")
    print(f"touched, rewired     {rewired_touched:>8}")
    print(f"near changed cells   {len(near):>8}")
    print(f"near, rewired        {rewired_near:>8}")
    print(f"untouched            {len(kept):>8}")
    print(f"untouched, no wires  {unrouted:>8}")
    print(f"untouched, rewired   {len(rewired):>8}")
    print(f"nets removed         {len(lost):>8}")
    print(f"run time             {time.time() - start:>8.0f} s")

    if args.report:
        with open(args.report, "w") as stream:
            for name in rewired:
                before, after = base["NETS"][name][1], eco["NETS"][name][1]
                removed = sum((before - after).values())
                added = sum((after - before).values())
                stream.write(f"{name} -{removed} +{added}\n")
    if args.touched:
        with open(args.touched, "w") as stream:
            stream.write("\n".join(sorted(touched)) + "\n")

    if rewired:
        print(f"FAIL eco_wires: {len(rewired)} untouched nets rewired, first {rewired[0]}")
        return 1
    if not touched:
        print("FAIL eco_wires: no touched net found, so the DEFs are not base and ECO")
        return 1
    print(f"PASS eco_wires: {len(kept)} untouched nets keep their wiring")
    return 0


if __name__ == "__main__":
    sys.exit(main())
