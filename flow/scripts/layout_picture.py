# ------------------------------------------------------------------------------
# layout_picture.py : picture of cells, banks and pins by path
# ------------------------------------------------------------------------------

"""Draw the boxes written by picture_boxes.tcl into a PNG with KLayout, with
the global router's overflowing cells on top when a congestion report is
given."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

COLOURS = {
    "shared": 0x9e9e9e,
    "path0":  0x2e7dd1,
    "path1":  0x2aa35a,
    "bank":   0xd9822b,
    "pin":    0xd42020,
    "die":    0x000000,
    "overflow": 0xe000e0,
    "spare":  0xe000e0,
    "wire":   0x000000,
    "spare_used": 0x00b8b8,
}

OVERFLOW = re.compile(r"comment: capacity:\d+ usage:\d+ congestion:(\d+)\s*\n\s*bbox = "
                      r"\(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")

# Pins and spare cells are a fraction of a micron, so they are drawn larger
# to be seen
PIN_GROWTH_UM = 1.2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("boxes", help="box list from picture_boxes.tcl")
    parser.add_argument("png", help="picture to write")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--height", type=int, default=830)
    parser.add_argument("--congestion", help="congestion report of the global router")
    parser.add_argument("--wires", help="wire boxes of a metal-only change, drawn on top")
    arguments = parser.parse_args()

    layout = db.Layout()
    top = layout.create_cell("pomelo_psa")
    layers = {kind: layout.layer(index, 0) for index, kind in enumerate(COLOURS, 1)}

    with open(arguments.boxes) as handle:
        for line in handle:
            kind, *values = line.split()
            if kind == "dbu":
                layout.dbu = 1.0 / int(values[0])
                continue
            x0, y0, x1, y1 = (int(value) for value in values)
            if kind == "die":
                corners = [db.Point(x0, y0), db.Point(x1, y0), db.Point(x1, y1), db.Point(x0, y1), db.Point(x0, y0)]
                top.shapes(layers[kind]).insert(db.Path(corners, round(0.3 / layout.dbu)))
                continue
            box = db.Box(x0, y0, x1, y1)
            if kind in ("pin", "spare", "spare_used"):
                growth = round(PIN_GROWTH_UM / layout.dbu)
                box = box.enlarged(growth, growth)
            top.shapes(layers[kind]).insert(box)

    # A change's wires are tens of nanometres wide, so they are drawn 0.6 um wide
    if arguments.wires:
        count = 0
        with open(arguments.wires) as handle:
            for line in handle:
                kind, *values = line.split()
                if kind != "wire":
                    sys.exit(f"layout_picture.py: line not understood in {arguments.wires}: {line.strip()}")
                box = db.Box(*(int(value) for value in values))
                top.shapes(layers["wire"]).insert(box.enlarged(round(0.3 / layout.dbu), round(0.3 / layout.dbu)))
                count += 1
        print(f"layout_picture.py: {count} wire segments of the change")

    if arguments.congestion:
        with open(arguments.congestion) as handle:
            cells = OVERFLOW.findall(handle.read())
        if not cells and "violation type" in open(arguments.congestion).read():
            sys.exit(f"layout_picture.py: no cell of {arguments.congestion} could be read")
        for _, *corners in cells:
            x0, y0, x1, y1 = (round(float(value) / layout.dbu) for value in corners)
            top.shapes(layers["overflow"]).insert(db.Box(x0, y0, x1, y1))
        print(f"layout_picture.py: {len(cells)} overflowing cells, "
              f"{sum(int(cell[0]) for cell in cells)} tracks over")

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    for index, (kind, colour) in enumerate(COLOURS.items(), 1):
        props = lay.LayerPropertiesNode()
        props.source = f"{index}/0@1"
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 0
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    view.save_image_with_options(arguments.png, arguments.width, arguments.height, 0, 0, 0, db.DBox(), False)


if __name__ == "__main__":
    main()
