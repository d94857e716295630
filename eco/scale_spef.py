#!/usr/bin/env python3
# ============================================================================
# scale_spef.py
# A copy of an extracted SPEF with every wire capacitance scaled
# ============================================================================
"""Writes a copy of a SPEF file whose capacitances, ground and coupling, and
net totals are multiplied by one factor. The sign-off's slow corner reads
12% more wire capacitance than the extraction rules, and the ECO's closing
stage times that corner on such a copy. Resistances are left as they are.

Fails on a file with no *D_NET, and on a capacitance line that it cannot
read."""

import argparse
import sys


def scale_value(text, factor):
    """The number in TEXT times FACTOR, written with six significant digits."""
    return f"{float(text) * factor:.6g}"


def scale(source, target, factor):
    """Copies SOURCE to TARGET with capacitances scaled; returns the counts of
    nets and capacitance lines."""
    nets = 0
    caps = 0
    section = None
    for number, line in enumerate(source, 1):
        stripped = line.strip()
        if stripped.startswith("*D_NET"):
            fields = stripped.split()
            if len(fields) != 3:
                raise ValueError(f"line {number}: unreadable *D_NET: {stripped}")
            line = f"*D_NET {fields[1]} {scale_value(fields[2], factor)}\n"
            nets += 1
            section = None
        elif stripped.startswith("*"):
            keyword = stripped.split()[0]
            section = "cap" if keyword == "*CAP" else None
        elif section == "cap" and stripped:
            fields = stripped.split()
            if len(fields) not in (3, 4):
                raise ValueError(f"line {number}: unreadable capacitance: {stripped}")
            fields[-1] = scale_value(fields[-1], factor)
            line = " ".join(fields) + "\n"
            caps += 1
        target.write(line)
    return nets, caps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spef", required=True, help="extracted SPEF")
    parser.add_argument("--factor", type=float, required=True, help="capacitance factor")
    parser.add_argument("--out", required=True, help="scaled copy")
    args = parser.parse_args()
    try:
        with open(args.spef) as source, open(args.out, "w") as target:
            nets, caps = scale(source, target, args.factor)
    except (OSError, ValueError) as error:
        print(f"FAIL scale_spef: {error}")
        return 1
    if nets == 0:
        print(f"FAIL scale_spef: no *D_NET in {args.spef}")
        return 1
    print(f"scale_spef: {nets} nets, {caps} capacitances times {args.factor} in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
