#!/usr/bin/env python3
# ============================================================================
# cut_cones.py
# Netlist with the changed registers cut out
# ============================================================================

import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cones", required=True, help="cones.json of the patch")
    parser.add_argument("--side", choices=("golden", "candidate"), required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Each changed cone is cut at its root: the root's pin is taken to an input
    # of the top, under the same name in both designs, so that its cone is
    # not compared. Registers that the patch added are taken out, and the
    # nets on their outputs become inputs of the top too.
    with open(args.cones) as stream:
        patch = json.load(stream)
    roots = {}
    for index, root in enumerate(sorted(patch["changed_roots"], key=lambda r: (r["inst"], r["pin"]))):
        roots.setdefault(root["inst"], {})[root["pin"]] = f"eco_cut_{index}"
    added = {cell["name"] for cell in patch["new_cells"] if cell["register"]}

    with open(args.netlist) as stream:
        text = stream.read()
    header = re.search(r"\bmodule\s+abalone_tra\s*\(([^;]*)\)\s*;", text)
    if not header:
        print("FAIL no module abalone_tra")
        return 1

    inputs = [name for pins in roots.values() for name in pins.values()]
    declared = []
    seen = set()
    pieces = []
    position = header.end()
    for found in re.finditer(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);[ \t]*$", text[header.end():], re.M | re.S):
        name = found.group(2)
        name = name[1:] if name.startswith("\\") else name
        if name not in roots and name not in added:
            continue
        start = header.end() + found.start()
        end = header.end() + found.end()
        pieces.append(text[position:start])
        position = end
        seen.add(name)
        if name in added:
            output = re.search(r"\.Q\(\s*(\\\S+\s|[^()\s]+)\s*\)", found.group(3))
            if output:
                declared.append(output.group(1).strip())
            continue
        statement = found.group(0)
        for pin, port in roots[name].items():
            statement, count = re.subn(rf"\.{pin}\(\s*(\\\S+\s|[^()\s]+)\s*\)", f".{pin}({port})", statement)
            if count != 1:
                print(f"FAIL pin {pin} of {name} not found")
                return 1
        pieces.append(statement)
    pieces.append(text[position:])
    body = "".join(pieces)
    missing = sorted((set(roots) | added) - seen)
    if args.side == "candidate" and missing:
        print(f"FAIL {len(missing)} cells to cut are not in {args.netlist}, first {missing[0]}")
        return 1
    if args.side == "golden" and sorted(set(roots) - seen):
        print(f"FAIL {len(set(roots) - seen)} roots are not in {args.netlist}")
        return 1

    # Outputs of removed registers turn from wires into inputs of the top. The
    # golden has no such registers and takes the same inputs, unread.
    unread = []
    if args.side == "golden":
        for cell in patch["new_cells"]:
            if cell["register"] and "Q" in cell["pins"]:
                unread.append(cell["pins"]["Q"]["new"])
    for net in declared:
        escaped = re.escape(net)
        body, count = re.subn(rf"^(\s*)wire(\s+{escaped}\s*;)", r"\1input\2", body, count=1, flags=re.M)
        if count != 1:
            print(f"FAIL no wire declaration of {net}")
            return 1
    body = "".join(f"\n  input {name};" for name in inputs) + "".join(f"\n  input \\{name} ;" for name in unread) + body
    ports = header.group(1).rstrip()
    ports += "".join(f",\n    {net} " for net in declared) + "".join(f",\n    \\{name} " for name in unread)
    ports += "".join(f",\n    {name}" for name in inputs)
    text = text[:header.start()] + f"module abalone_tra({ports});" + body
    with open(args.out, "w") as stream:
        stream.write(text)
    print(f"PASS {len(inputs)} root pins cut, {len(declared)} added registers taken out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
