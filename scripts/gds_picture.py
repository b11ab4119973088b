#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
FILLER = 22


def main():
    parser = argparse.ArgumentParser(description="picture of the final GDS")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--size", type=int, default=600)
    args = parser.parse_args()

    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    view.load_layer_props(os.path.join(PLATFORM, "sg13g2.lyp"))
    view.max_hier()

    # fill hides the design at this scale
    layers = view.begin_layers()
    while not layers.at_end():
        properties = layers.current()
        if properties.source_datatype == FILLER:
            properties.visible = False
            view.set_layer_properties(layers, properties)
        layers.next()

    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.zoom_fit()
    view.save_image(args.out, args.size, args.size)
    print(f"picture: {args.out}, {args.size} px")
    return 0


if __name__ == "__main__":
    sys.exit(main())
