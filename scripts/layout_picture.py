"""Picture of a database for runs/: each unit's cells in their own colour, macros outlined, spare groups in black.

Reads the boxes that scripts/layout_boxes.tcl writes.
"""

import argparse
import re

import klayout.db as db
import klayout.lay as lay

UNITS = [
    ("u_front_end", "#e6194b"),
    ("u_histogram", "#3cb44b"),
    ("u_builder", "#4363d8"),
    ("u_crossbar", "#f58231"),
    ("lane[0]", "#911eb4"),
    ("lane[1]", "#42d4f4"),
    ("lane[2]", "#f032e6"),
    ("lane[3]", "#bfef45"),
    ("u_packer", "#ffe119"),
    ("other", "#a9a9a9"),
]


def unit_of(name):
    plain = name.replace("\\", "")
    for unit, _ in UNITS[:-1]:
        if plain.startswith(unit) or re.match(re.escape(unit).replace(r"\[", r"\.?\[?"), plain):
            return unit
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("boxes")
    parser.add_argument("png_file")
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("placement")
    layers = {unit: layout.layer(index + 1, 0) for index, (unit, _) in enumerate(UNITS)}
    macro_layer = layout.layer(100, 0)
    die_layer = layout.layer(101, 0)
    spare_layer = layout.layer(102, 0)

    die = None
    with open(args.boxes) as boxes:
        for line in boxes:
            unit, kind, *corners = line.rstrip("\n").split("\t")
            box = db.DBox(*map(float, corners))
            if kind == "die":
                die = box
                for edge in (db.DBox(box.left, box.bottom, box.right, box.bottom + 0.3),
                             db.DBox(box.left, box.top - 0.3, box.right, box.top),
                             db.DBox(box.left, box.bottom, box.left + 0.3, box.top),
                             db.DBox(box.right - 0.3, box.bottom, box.right, box.top)):
                    top.shapes(die_layer).insert(edge)
            elif kind == "macro":
                top.shapes(macro_layer).insert(box)
            elif kind == "cell" and unit.startswith("spare_"):
                # Spares are drawn a little larger, so that a group shows at the picture's scale
                top.shapes(spare_layer).insert(box.enlarged(0.3, 0.3))
            elif kind == "cell":
                top.shapes(layers[unit_of(unit)]).insert(box)

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    for unit, colour in UNITS:
        node = lay.LayerPropertiesNode()
        node.source = f"{UNITS.index((unit, colour)) + 1}/0"
        node.fill_color = node.frame_color = int(colour[1:], 16)
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    for source, fill in (("100/0", 0xd0d0d0), ("101/0", 0x000000), ("102/0", 0x000000)):
        node = lay.LayerPropertiesNode()
        node.source = source
        node.fill_color = fill
        node.frame_color = 0x000000
        node.dither_pattern = 0
        node.width = 2
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_box(die.enlarged(2, 2))
    height = int(args.width * (die.height() + 4) / (die.width() + 4))
    view.save_image(args.png_file, args.width, height)


if __name__ == "__main__":
    main()
