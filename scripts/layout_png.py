"""Draw a placed DEF as a PNG picture: macros, cells, flops, soft blockages and pins."""
import argparse
import pathlib
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from check_floorplan import Layout, read_lef_masters  # noqa: E402

# name, frame and fill colour, dither pattern (0 solid, 1 hollow, 5 hatched)
STYLE = {
    "blockage": (0xC03030, 0xC03030, 5),
    "macro": (0xB06010, 0xF0C890, 0),
    "cell": (0x6080C0, 0x6080C0, 0),
    "flop": (0x203060, 0x203060, 0),
    "pin": (0xD00000, 0xD00000, 0),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--width", type=int, default=1500)
    args = parser.parse_args()

    masters = read_lef_masters(args.lef_dir)
    placed = Layout(args.def_file, masters)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("arf")
    layers = {name: layout.layer(number, 0) for number, name in enumerate(STYLE, start=1)}

    def draw(name, x1, y1, x2, y2):
        top.shapes(layers[name]).insert(db.DBox(x1, y1, x2, y2))

    for box in placed.soft_blockages:
        draw("blockage", *box)
    for entry in placed.components.values():
        if "x" not in entry:
            continue
        kind = "macro" if entry["block"] else "flop" if "SCD" in masters[entry["master"]]["pins"] else "cell"
        draw(kind, entry["x"], entry["y"], entry["x"] + entry["width"], entry["y"] + entry["height"])
    size = 0.004 * (placed.die[2] - placed.die[0])
    for pin in placed.pins.values():
        if "x" in pin:
            draw("pin", pin["x"] - size, pin["y"] - size, pin["x"] + size, pin["y"] + size)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    for name, (frame, fill, pattern) in STYLE.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{list(STYLE).index(name) + 1}/0@{index + 1}"
        properties.frame_color = frame
        properties.fill_color = fill
        properties.dither_pattern = pattern
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    box = db.DBox(*placed.die)
    view.zoom_box(box)
    view.save_image(args.png_file, args.width, max(1, round(args.width * box.height() / box.width())))


if __name__ == "__main__":
    main()
