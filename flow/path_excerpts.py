#!/usr/bin/env python3
# ============================================================================
# path_excerpts.py
# Worst setup and hold paths of a sign-off run
# ============================================================================
"""Usage: path_excerpts.py RUN_DIR [--lines N]

Prints, for each mode of a sign-off run folder, the worst setup path at the
slow corner and the worst hold path at the fast corner, taken from the
timing reports (timing/MODE/CORNER/setup.rpt and hold.rpt). Recovery and
removal checks are left out. A path is cut to its first and last N lines of
the data arrival, with the slack. Fails when a report is missing or holds
no path of the kind.
"""

import argparse
import pathlib
import re
import sys


def paths(report):
    text = report.read_text()
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        slack = re.search(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if slack:
            yield float(slack.group(1)), block


def excerpt(block, lines):
    head, _, rest = block.partition("-" * 85)
    arrival, _, required = rest.partition("data arrival time")
    rows = [row for row in arrival.strip("\n").split("\n") if row.strip()]
    # Launch clock rows end at the start register's clock pin
    start = next((index for index, row in enumerate(rows) if "/CLK " in row or "/CLK (" in row), 0)
    data = rows[start:]
    if len(data) > 2 * lines:
        data = data[:lines] + [f"     ... {len(data) - 2 * lines} more rows ..."] + data[-lines:]
    slack = re.search(r"^.*slack \((MET|VIOLATED)\)", block, re.M).group(0)
    kept = [row for row in head.strip("\n").split("\n") if not row.startswith("Path Group")]
    return "\n".join(kept + ["-" * 85] + data + ["...", slack])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run")
    parser.add_argument("--lines", type=int, default=6)
    args = parser.parse_args()
    run = pathlib.Path(args.run) / "timing"
    modes = sorted(path.name for path in run.iterdir() if path.is_dir())
    if not modes:
        sys.exit(f"path_excerpts: no modes under {run}")
    for mode in modes:
        for kind, corner_prefix in (("setup", "slow"), ("hold", "fast")):
            corners = [path for path in (run / mode).iterdir() if path.name.startswith(corner_prefix)]
            if len(corners) != 1:
                sys.exit(f"path_excerpts: no single {corner_prefix} corner under {run / mode}")
            report = corners[0] / f"{kind}.rpt"
            if not report.exists():
                sys.exit(f"path_excerpts: missing {report}")
            found = [(slack, block) for slack, block in paths(report)
                     if not re.search(r"\((recovery|removal) check", block)]
            if not found:
                sys.exit(f"path_excerpts: no {kind} path in {report}")
            slack, block = min(found, key=lambda item: item[0])
            print(f"{mode}, {kind}, {corners[0].name}: worst slack {slack:.3f} ns")
            print()
            print(excerpt(block, args.lines))
            print()


if __name__ == "__main__":
    main()
