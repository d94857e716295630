#!/usr/bin/env python3
# ============================================================================
# gds_picture.py
# Picture of the merged GDS
# ============================================================================

import argparse
import os
import sys

import klayout.lay as lay

FLOW_HOME     = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
FLOW_RESULTS  = os.environ.get("FLOW_RESULTS", "build/flow")
LAYER_COLOURS = f"{FLOW_HOME}/platforms/ihp-sg13g2/sg13g2.lyp"


def main():
    parser = argparse.ArgumentParser(description="Draw the merged GDS with the platform's layer colours.")
    parser.add_argument("--gds", default=f"{FLOW_RESULTS}/final.gds")
    parser.add_argument("--png", default=f"{FLOW_RESULTS}/reports/final_gds.png")
    parser.add_argument("--width", type=int, default=1000)
    args = parser.parse_args()

    for path in (args.gds, LAYER_COLOURS):
        if not os.path.isfile(path):
            print(f"FAIL gds_picture: missing input {path}", file=sys.stderr)
            return 1

    view = lay.LayoutView()
    view.set_config("drawing-workers", "4")
    view.set_config("background-color", "#ffffff")
    view.set_config("text-visible", "false")
    view.set_config("grid-visible", "false")
    view.load_layout(args.gds, False)
    view.load_layer_props(LAYER_COLOURS)
    view.max_hier()

    box = view.active_cellview().layout().top_cell().dbbox()
    height = round(args.width * box.height() / box.width())
    view.resize(args.width, height)
    view.zoom_box(box)
    os.makedirs(os.path.dirname(os.path.abspath(args.png)), exist_ok=True)
    view.save_image(args.png, args.width, height)
    if not os.path.getsize(args.png):
        print(f"FAIL gds_picture: {args.png} is empty", file=sys.stderr)
        return 1
    print(f"PASS gds_picture {args.png} {args.width} x {height}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
