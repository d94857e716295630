#!/usr/bin/env python3
# ============================================================================
# held_nets.py
# Held nets as special wiring, and the splice back
# ============================================================================

import argparse
import fnmatch
import re
import sys

WIRE_KEYS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")


# Routing layers in order, for guides drawn along a net's own wiring
GUIDE_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]

def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# ----------------------------------------------------------------------------
# DEF text
# ----------------------------------------------------------------------------

class Def:
    """A DEF as its lines, with the entries of one section split out."""

    def __init__(self, path, section):
        with open(path) as stream:
            lines = stream.read().split("\n")
        start = next((index for index, line in enumerate(lines) if line.startswith(section + " ")), None)
        end = next((index for index, line in enumerate(lines) if line.startswith("END " + section)), None)
        if start is None or end is None:
            raise ValueError(f"{path}: no {section} section")
        self.head = lines[:start]
        self.tail = lines[end:]
        self.section = section
        self.entries = []
        entry = []
        for line in lines[start + 1:end]:
            if not entry and not line.strip().startswith("-"):
                continue
            entry.append(line)
            if line.rstrip().endswith(";"):
                self.entries.append("\n".join(entry))
                entry = []


def entry_name(entry):
    return unescape(entry.split()[1])


def section_lines(path, section):
    with open(path) as stream:
        text = stream.read()
    found = re.search(rf"^{section} \d+ ;\n(.*?)^END {section}\n", text, re.M | re.S)
    if not found:
        raise ValueError(f"{path}: no {section} section")
    return found.group(0)


def read_widths(lef):
    widths = {}
    layer = None
    with open(lef) as stream:
        for line in stream:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER" and words[-1] != ";":
                layer = words[1]
            elif layer and len(words) == 3 and words[0] == "WIDTH" and layer not in widths:
                widths[layer] = float(words[1])
            elif layer and words[:2] == ["END", layer]:
                layer = None
    return widths


# ----------------------------------------------------------------------------
# Regular wiring as special wiring
# ----------------------------------------------------------------------------

def special_paths(wiring, widths, dbu, boxes):
    """Rewrites each regular path as flush special paths of the same metal."""
    paths = []
    body = wiring.replace("(", " ( ").replace(")", " ) ")
    for path in re.split(r"\bNEW\b", body):
        tokens = path.split()
        if not tokens:
            continue
        layer = tokens[0]
        width = round(widths[layer] * dbu)
        last = None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                x = int(last[0]) if values[0] == "*" else int(values[0])
                y = int(last[1]) if values[1] == "*" else int(values[1])
                ext = int(values[2]) if len(values) > 2 else width // 2
                if last is not None:
                    paths.append(segment(layer, width, last, (x, y, ext), boxes))
                last = (x, y, ext)
                index = close + 1
            elif token == "RECT":
                close = tokens.index(")", index)
                dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:close])
                paths.append(rectangle(layer, last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2, boxes))
                index = close + 1
            elif token == "VIRTUAL":
                index = tokens.index(")", index) + 1
            elif token in ("TAPER", "MASK", "STYLE", "TAPERRULE"):
                index += 1 if token == "TAPER" else 2
            else:
                paths.append(f"{layer} 0 ( {last[0]} {last[1]} ) {token}")
                boxes.append((layer, last[0], last[1], last[0], last[1]))
                index += 1
    return paths


def segment(layer, width, start, end, boxes):
    (x1, y1, e1), (x2, y2, e2) = sorted([start, end])
    if y1 == y2:
        return rectangle(layer, x1 - e1, y1 - width // 2, x2 + e2, y2 + width // 2, boxes)
    return rectangle(layer, x1 - width // 2, y1 - e1, x2 + width // 2, y2 + e2, boxes)


# Special wires must be of even width, so an odd box grows by 1 dbu
def rectangle(layer, x1, y1, x2, y2, boxes):
    """A flush special path that covers the box."""
    boxes.append((layer, x1, y1, x2, y2))
    if x2 - x1 >= y2 - y1:
        width = y2 - y1 + (y2 - y1) % 2
        y = y1 + width // 2
        return f"{layer} {width} ( {x1} {y} ) ( {x2} {y} )"
    width = x2 - x1 + (x2 - x1) % 2
    x = x1 + width // 2
    return f"{layer} {width} ( {x} {y1} ) ( {x} {y2} )"


# ----------------------------------------------------------------------------
# Pins of changed cells
# ----------------------------------------------------------------------------

# A held wire on or next to a signal pin of a new or changed cell can shut
# that pin in, so such nets are released to the router with the touched
# ones. The margin is one routing pitch.
PIN_LAYERS = {"Metal1", "Metal2"}
PIN_MARGIN = 480
BUCKET = 10000


def read_cells(lef, dbu):
    """Size and signal pin boxes of each cell, in dbu."""
    cells = {}
    macro = pin = layer = None
    with open(lef) as stream:
        for line in stream:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                cells[macro] = [None, []]
            elif macro and words[0] == "SIZE":
                cells[macro][0] = (round(float(words[1]) * dbu), round(float(words[3]) * dbu))
            elif macro and words[0] == "PIN":
                pin, layer = words[1], None
            elif pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                pin = None
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and layer in PIN_LAYERS and words[0] == "RECT":
                box = [round(float(value) * dbu) for value in words[1:5]]
                cells[macro][1].append((layer, *box))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
    return cells


def place(box, x, y, orient, size):
    layer, x1, y1, x2, y2 = box
    width, height = size
    if orient in ("FN", "S"):
        x1, x2 = width - x2, width - x1
    if orient in ("FS", "S"):
        y1, y2 = height - y2, height - y1
    return (layer, x + x1, y + y1, x + x2, y + y2)


def pin_buckets(path, names, cells):
    """Signal pin boxes of the named cells, grown by the margin, by bucket."""
    buckets = {}
    for entry in Def(path, "COMPONENTS").entries:
        words = entry.split()
        if unescape(words[1]) not in names:
            continue
        found = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        x, y, orient = int(found.group(1)), int(found.group(2)), found.group(3)
        if orient not in ("N", "S", "FN", "FS"):
            raise ValueError(f"{words[1]}: orientation {orient} not handled")
        size, boxes = cells[words[2]]
        for box in boxes:
            _, x1, y1, x2, y2 = place(box, x, y, orient, size)
            grown = (x1 - PIN_MARGIN, y1 - PIN_MARGIN, x2 + PIN_MARGIN, y2 + PIN_MARGIN)
            for column in range(grown[0] // BUCKET, grown[2] // BUCKET + 1):
                for row in range(grown[1] // BUCKET, grown[3] // BUCKET + 1):
                    buckets.setdefault((column, row), []).append(grown)
    return buckets


def port_buckets(path, patterns, buckets):
    """Pin boxes of the ports that the ECO moves, grown by the margin."""
    for entry in Def(path, "PINS").entries:
        name = unescape(entry.split()[1])
        if not any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            continue
        found = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        x, y, orient = int(found.group(1)), int(found.group(2)), found.group(3)
        for layer, *box in re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
            if layer not in PIN_LAYERS:
                continue
            x1, y1, x2, y2 = (int(value) for value in box)

            # A turned pin is taken as the square that holds it in any turn
            if orient != "N":
                reach = max(abs(x1), abs(y1), abs(x2), abs(y2))
                x1, y1, x2, y2 = -reach, -reach, reach, reach
            grown = (x + x1 - PIN_MARGIN, y + y1 - PIN_MARGIN, x + x2 + PIN_MARGIN, y + y2 + PIN_MARGIN)
            for column in range(grown[0] // BUCKET, grown[2] // BUCKET + 1):
                for row in range(grown[1] // BUCKET, grown[3] // BUCKET + 1):
                    buckets.setdefault((column, row), []).append(grown)


def near_pins(boxes, buckets):
    for layer, x1, y1, x2, y2 in boxes:
        if layer.split(">")[0] not in PIN_LAYERS:
            continue
        for column in range(x1 // BUCKET, x2 // BUCKET + 1):
            for row in range(y1 // BUCKET, y2 // BUCKET + 1):
                for px1, py1, px2, py2 in buckets.get((column, row), []):
                    if x1 <= px2 and px1 <= x2 and y1 <= py2 and py1 <= y2:
                        return True
    return False


# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

def hold(args):
    touched = {unescape(name) for name in open(args.touched).read().split()}
    cells = set()
    for path in args.cells:
        cells |= {unescape(name) for name in open(path).read().split()}
    widths = read_widths(args.lef)

    # Held clock wires stand wider in the router's view, so that new wires
    # keep off their neighbouring tracks. The splice keeps their own wiring.
    clock_widths = dict(widths)
    for guard in args.clock_guard:
        layer, extra = guard.split(":")
        clock_widths[layer] = widths[layer] + float(extra)
    nets = Def(args.defin, "NETS")
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", "\n".join(nets.head)).group(1))
    buckets = pin_buckets(args.defin, cells, read_cells(args.cell_lef, dbu))
    if args.ports:
        port_buckets(args.defin, args.ports, buckets)
    kept, held, released = [], [], []
    wiring = {}
    ruled = 0
    for entry in nets.entries:
        name = entry_name(entry)
        if name in touched:
            kept.append(entry)
            continue

        # Nets with a non-default rule are held too. Special wiring carries no
        # non-default spacing, so new wires keep only the minimum spacing to
        # them, but left regular, the router rerouted a clock root net that
        # no change touched. The rule's widths are the layers' own.
        if "NONDEFAULTRULE" in entry:
            ruled += 1
        text = " ".join(entry.split()).rstrip(";").strip()
        head, _, rest = text.partition(" + ")
        paths, boxes, options = [], [], []
        net_widths = clock_widths if re.search(r"\+\s+USE\s+CLOCK\b", entry) else widths
        for part in re.split(r"\s\+\s(?=[A-Z])", " + " + rest)[1:]:
            words = part.split()
            if words and words[0] in WIRE_KEYS:
                paths += special_paths(" ".join(words[1:]), net_widths, dbu, boxes)
            elif words and words[0] == "USE":
                options.append(part)
        if near_pins(boxes, buckets):
            kept.append(entry)
            released.append(name)
            wiring[name] = (entry.split()[1], boxes)
            continue
        lines = [f"    {head}" + "".join(f" + {option}" for option in options)]
        if paths:
            lines.append("      + ROUTED " + "\n      NEW ".join(paths))
        held.append("\n".join(lines) + " ;")
    if not held:
        raise ValueError("no net to hold")

    # Held nets join the supplies in the special section
    text = open(args.defin).read()
    start = text.index("\nSPECIALNETS ")
    end = text.index("\nEND SPECIALNETS")
    count = int(text[start:].split(None, 2)[1])
    supplies = text[start + 1:end + 1].split("\n", 1)[1]
    section = f"SPECIALNETS {count + len(held)} ;\n{supplies}" + "\n".join(held) + "\n"
    text = text[:start + 1] + section + text[end + 1:]
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS")
    text = text[:start + 1] + f"NETS {len(kept)} ;\n" + "\n".join(kept) + text[end:]
    with open(args.out, "w") as stream:
        stream.write(text)
    with open(args.released, "w") as stream:
        stream.write("".join(f"{name}\n" for name in sorted(released)))
    routed = {entry_name(entry) for entry in kept}
    guides = 0
    guided = set()
    with open(args.guides) as source, open(args.guides_out, "w") as stream:
        keep = False
        for line in source:
            word = line.strip()
            if word and word not in "()" and " " not in word:
                keep = unescape(word) in routed
                guides += keep
                if keep:
                    guided.add(unescape(word))
            if keep:
                stream.write(line)

        # A released net that the start's global route never saw (the
        # timing ECO's database has none) is guided along its own wiring
        gcell = int(re.search(r"GCELLGRID X \S+ DO \S+ STEP (\d+)", open(args.defin).read()).group(1))
        for name in sorted(set(wiring) - guided):
            written, boxes = wiring[name]
            stream.write(f"{written}\n(\n")
            for layer, x1, y1, x2, y2 in boxes:
                metal = layer.split(">")[0]
                if metal not in GUIDE_LAYERS:
                    continue
                index = GUIDE_LAYERS.index(metal)
                box = (x1 // gcell * gcell, y1 // gcell * gcell,
                       (x2 // gcell + 1) * gcell, (y2 // gcell + 1) * gcell)
                for near in GUIDE_LAYERS[max(index - 1, 0):index + 2]:
                    stream.write(f"{box[0]} {box[1]} {box[2]} {box[3]} {near}\n")
            stream.write(")\n")
            guides += 1
    if guides != len(kept):
        raise ValueError(f"{args.guides}: guides for {guides} of {len(kept)} nets to route")
    print(f"held {len(held)} nets, released {len(released)} at pins of changed cells and moved ports, "
          f"{ruled} held with a non-default rule, {len(kept)} regular in all")


# ----------------------------------------------------------------------------
# Splice
# ----------------------------------------------------------------------------

def splice(args):
    original = Def(args.defin, "NETS")
    routed = Def(args.routed, "NETS")
    held = {entry_name(entry): entry for entry in original.entries}
    entries = []
    for entry in routed.entries:
        held.pop(entry_name(entry), None)
        entries.append(entry)
    entries += held.values()

    # Ports and supplies as in the original, and the routed design's cells
    # and nets. Ports of held nets were written as special.
    text = open(args.routed).read()
    for section in ("PINS", "SPECIALNETS"):
        start = text.index(f"\n{section} ")
        end = text.index(f"\nEND {section}\n") + len(f"\nEND {section}\n")
        text = text[:start + 1] + section_lines(args.defin, section) + text[end:]
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS\n")
    text = text[:start + 1] + f"NETS {len(entries)} ;\n" + "\n".join(entries) + text[end:]
    with open(args.out, "w") as stream:
        stream.write(text)
    print(f"spliced {len(routed.entries)} routed nets and {len(held)} held nets")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    hold_command = commands.add_parser("hold")
    hold_command.add_argument("--def", dest="defin", required=True)
    hold_command.add_argument("--touched", required=True)
    hold_command.add_argument("--lef", required=True, help="technology LEF")
    hold_command.add_argument("--cell-lef", required=True, help="cell LEF")
    hold_command.add_argument("--cells", nargs="+", required=True, help="lists of changed cells")
    hold_command.add_argument("--ports", nargs="*", default=[], help="patterns of the moved ports")
    hold_command.add_argument("--clock-guard", nargs="*", default=[], help="LAYER:UM added to held clock wires")
    hold_command.add_argument("--released", required=True, help="list of released nets")
    hold_command.add_argument("--guides", required=True, help="routing guides of the repair stage")
    hold_command.add_argument("--guides-out", required=True, help="guides of the nets to route")
    hold_command.add_argument("--out", required=True)
    splice_command = commands.add_parser("splice")
    splice_command.add_argument("--def", dest="defin", required=True)
    splice_command.add_argument("--routed", required=True)
    splice_command.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        hold(args) if args.command == "hold" else splice(args)
    except (OSError, ValueError, KeyError) as error:
        print(f"held_nets: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
