#!/usr/bin/env python3
# ============================================================================
# antenna_strict.py
# Strict antenna deck on the final GDS
# ============================================================================

import argparse
import bisect
import os
import re
import subprocess
import sys
import time

# The report hands back its shapes as db types
import klayout.db
import klayout.rdb as rdb

PDK_ROOT  = os.environ.get("PDK_ROOT", "/opt/pdk")
KIT_DECKS = f"{PDK_ROOT}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
SRAM_LEFS = f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/lef"
CELL_LEF  = f"{FLOW_HOME}/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"

# A marker stands up to this share over its rule's limit: 220 against 200
MARGIN = 1.10

# Cumulative value behind each rule of the deck, by the rule's layer
METAL_SUMS = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4", "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
}
VIA_SUMS = {
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3",
    "Via4": "sum_v1_v4", "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}


def fail(message):
    print(f"FAIL antenna_strict: {message}")
    return 1


# ----------------------------------------------------------------------------
# Strict copy of the kit's deck
# ----------------------------------------------------------------------------

# A diode counts on a layer only once that layer or one below joins it to
# the gate, so a driver that only a higher metal reaches protects nothing.
# The kit's deck counts any diode on the net on every layer.
EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0", 1),
    (r"\{ var =>", '{ "d" => diode, var =>', 1),
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : \g<0>", 1),
]


def strict_deck(path):
    with open(f"{KIT_DECKS}/antenna.drc") as file:
        text = file.read()
    for pattern, replacement, count in EDITS:
        text, made = re.subn(pattern, replacement, text)
        if made != count:
            raise RuntimeError(f"kit deck changed: '{pattern}' matched {made} times, expected {count}")
    text, made = re.subn(r"(?m)^ *script_dir = .*$", f"  script_dir = '{KIT_DECKS}'", text)
    if made != 1:
        raise RuntimeError(f"kit deck changed: script_dir set {made} times, expected 1")
    with open(path, "w") as file:
        file.write(text)


# ----------------------------------------------------------------------------
# Instances and nets of the layout
# ----------------------------------------------------------------------------

def read_lef(path, sizes, directions, blocks):
    macro = None
    pin = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "CLASS" and macro and words[1] == "BLOCK":
                blocks.add(macro)
            elif words[0] == "SIZE" and macro and pin is None:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                directions[(macro, pin)] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None


def read_def(path, sizes):
    units = 1000.0
    places = []
    pins = {}
    section = None
    net = None
    collecting = False
    placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    joined = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    with open(path) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS"):
                section = "nets"
            elif line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
            elif section == "components":
                match = placed.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    width, height = sizes.get(master, (0.0, 0.0))
                    if orient in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    x0, y0 = int(x) / units, int(y) / units
                    places.append((x0, y0, x0 + width, y0 + height, name.replace("\\", ""), master))
            elif section == "nets":
                stripped = line.strip()
                if stripped.startswith("- "):
                    net = stripped.split()[1].replace("\\", "")
                    collecting = True
                    stripped = stripped[2 + len(stripped.split()[1]):]
                if collecting:
                    head = stripped.split("+")[0].split(";")[0]
                    for inst, pin in joined.findall(head):
                        pins.setdefault(inst.replace("\\", ""), []).append((pin, net))
                    if "+" in stripped or ";" in stripped:
                        collecting = False
    return places, pins


class Layout:
    def __init__(self, def_path):
        self.sizes = {}
        self.directions = {}
        self.blocks = set()
        lefs = [CELL_LEF] + [f"{SRAM_LEFS}/{name}" for name in sorted(os.listdir(SRAM_LEFS)) if name.endswith(".lef")]
        for lef in lefs:
            read_lef(lef, self.sizes, self.directions, self.blocks)
        self.places, self.pins = read_def(def_path, self.sizes)
        self.masters = {place[4]: place[5] for place in self.places}
        self.macros = [place for place in self.places if place[5] in self.blocks]
        self.cells = sorted((place for place in self.places if place[5] not in self.blocks), key=lambda p: p[0])
        self.starts = [place[0] for place in self.cells]
        self.widest = max((place[2] - place[0] for place in self.cells), default=0.0)

        # Nets that a macro output drives
        self.macro_driven = set()
        for place in self.macros:
            for pin, net in self.pins.get(place[4], []):
                if self.directions.get((place[5], pin)) == "OUTPUT":
                    self.macro_driven.add(net)

    def at(self, x, y):
        for x0, y0, x1, y1, name, master in self.macros:
            if x0 <= x <= x1 and y0 <= y <= y1:
                return name, master
        first = bisect.bisect_left(self.starts, x - self.widest)
        last = bisect.bisect_right(self.starts, x)
        for x0, y0, x1, y1, name, master in self.cells[first:last]:
            if x0 <= x <= x1 and y0 <= y <= y1 and not master.startswith("sg13g2_fill"):
                return name, master
        return None, None

    def kind(self, x, y):
        name, master = self.at(x, y)
        if name is None:
            return "other", "no instance"
        if master in self.blocks:
            return "macro input", name
        driven = [net for pin, net in self.pins.get(name, [])
                  if self.directions.get((master, pin)) == "INPUT" and net in self.macro_driven]
        if driven:
            return "gate driven by a macro", driven[0]
        return "other", f"{name} ({master})"


# ----------------------------------------------------------------------------
# Markers
# ----------------------------------------------------------------------------

def limits():
    with open(f"{KIT_DECKS}/sg13g2_tech_default.json") as file:
        text = file.read()
    values = {}
    for rule in ("Ant_b", "Ant_d", "Ant_e", "Ant_f"):
        match = re.search(rf'"{rule}"\s*:\s*([0-9.]+)', text)
        if not match:
            raise RuntimeError(f"no {rule} in the kit's rule values")
        values[rule] = float(match.group(1))
    return values


def markers(report_path, rule_limits):
    database = rdb.ReportDatabase("")
    database.load(report_path)
    found = []
    for category in database.each_category():
        name = category.name()
        match = re.match(r"Ant\.([bdef])_(\w+)", name)
        tag = None
        limit = None
        if match:
            rule, layer = match.groups()
            tag = METAL_SUMS.get(layer) if rule in "be" else VIA_SUMS.get(layer)
            limit = rule_limits[f"Ant_{rule}"]
        for item in database.each_item_per_category(category.rdb_id()):
            ratio = None
            box = None
            for value in item.each_value():
                if value.is_polygon():
                    box = value.polygon().bbox()
                elif value.is_box():
                    box = value.box()
                elif value.is_edge_pair():
                    box = value.edge_pair().bbox()
                elif tag and value.tag_id and database.tag_name(value.tag_id) == tag:
                    ratio = value.float() if value.is_float() else float(value.string())
            found.append((name, ratio, limit, box))
    return found


# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Run a stricter copy of the kit's antenna deck on a GDS.")
    parser.add_argument("--gds", default="build/flow/final.gds")
    parser.add_argument("--def", dest="def_path", default="build/flow/final.def")
    parser.add_argument("--top", default="abalone_tra")
    parser.add_argument("--out", default="build/antenna_strict")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    for path in (args.gds, args.def_path, f"{KIT_DECKS}/antenna.drc"):
        if not os.path.isfile(path):
            return fail(f"missing input {path}")
    # The deck takes a relative report path from the layout's folder
    args.gds = os.path.abspath(args.gds)
    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)
    deck = f"{args.out}/antenna_strict.drc"
    report = f"{args.out}/antenna_strict.lyrdb"
    log = f"{args.out}/antenna_strict.log"
    summary = f"{args.out}/summary.txt"
    for path in (report, summary):
        if os.path.exists(path):
            os.remove(path)

    try:
        strict_deck(deck)
        rule_limits = limits()
    except RuntimeError as error:
        return fail(str(error))

    start = time.time()
    with open(log, "w") as output:
        run = subprocess.run(["klayout", "-b", "-r", deck, "-rd", f"input={args.gds}", "-rd", f"topcell={args.top}",
                              "-rd", f"report={report}", "-rd", f"threads={args.threads}"],
                             stdout=output, stderr=subprocess.STDOUT)
    seconds = time.time() - start
    if run.returncode != 0 or not os.path.isfile(report):
        return fail(f"deck did not finish (exit {run.returncode}, {seconds:.0f} s), see {log}")
    # The deck can end with exit 0 after an error, such as a report it could not write
    with open(log) as file:
        text = file.read()
    if "Executing rule Ant.i" not in text or "ERROR:" in text:
        return fail(f"deck stopped early or with an error, see {log}")

    found = markers(report, rule_limits)
    layout = Layout(args.def_path)

    header = [f"gds       {args.gds}", f"run time  {seconds:.0f} s", f"markers   {len(found)}"]
    by_rule = {}
    by_kind = {}
    above = 0
    worst = None
    rows = []
    for name, ratio, limit, box in found:
        by_rule[name] = by_rule.get(name, 0) + 1
        if box is None:
            kind, where = "other", "no shape"
        else:
            centre = box.center()
            kind, where = layout.kind(centre.x, centre.y)
        by_kind[kind] = by_kind.get(kind, 0) + 1
        stands = ratio is not None and limit is not None and ratio <= limit * MARGIN
        if not stands:
            above += 1
        if ratio is not None and (worst is None or ratio > worst[0]):
            worst = (ratio, name, where)
        shown = f"{ratio:10.1f}" if ratio is not None else f"{'none':>10}"
        rows.append(f"{name:<18} {shown} {'stands' if stands else 'above':<7} {kind:<24} {where}")

    header.append("markers by rule")
    header += [f"  {name:<22} {count:6d}" for name, count in sorted(by_rule.items())]
    header.append("markers by kind")
    header += [f"  {kind:<22} {count:6d}" for kind, count in sorted(by_kind.items())]
    if worst:
        header.append(f"worst ratio {worst[0]:.1f} ({worst[1]}, {worst[2]})")
    header.append(f"above the margin {above}")
    with open(summary, "w") as file:
        file.write("\n".join(header + [""] + sorted(rows)) + "\n")
    print("\n".join(header))

    if above:
        return fail(f"{above} of {len(found)} markers above {MARGIN:.2f} times their limit or without a ratio, see {summary}")
    print(f"PASS antenna_strict: {len(found)} markers, none above {MARGIN:.2f} times its limit, {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
