"""Draw a placed DEF as a PNG picture (macros, cells, flops, soft blockages and pins), a GDS with the kit's layer
colours, or a routing congestion map from OpenROAD's heat map (CSV of tiles and their usage in percent)."""
import argparse
import csv
import json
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


# a layer number that the kit does not use
SPARE_LAYER = 1000
TAKEN_LAYER = 1001

# usage bins of the congestion map, in percent, with their colours
USAGE = [(50, 0xFFFFFF), (70, 0xB8D8F0), (85, 0x70B070), (100, 0xF0C040), (None, 0xD02020)]


def save(view, box, png_file, width):
    view.zoom_box(box)
    view.save_image(png_file, width, max(1, round(width * box.height() / box.width())))


def draw_gds(args):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(args.layout_file, False)
    view.load_layer_props(args.layer_properties)
    box = view.active_cellview().cell.dbbox()
    if args.spares:
        # spare clusters as red boxes over the layout
        layout = view.cellview(index).layout()
        layer = layout.layer(SPARE_LAYER, 0)
        clusters = json.loads(pathlib.Path(args.spares).read_text())["clusters"]
        if not clusters:
            sys.exit(f"no spare clusters in {args.spares}")
        for cluster in clusters:
            x1, y1, x2, y2 = cluster["box"]
            view.active_cellview().cell.shapes(layer).insert(db.DBox(x1 - 6, y1 - 6, x2 + 6, y2 + 6))
        properties = lay.LayerPropertiesNode()
        properties.source = f"{SPARE_LAYER}/0@{index + 1}"
        properties.frame_color = 0xE00000
        properties.fill_color = 0xE00000
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    if args.taken:
        # spare cells that a change list takes, as large blue boxes
        cells = {cell["name"]: cell for cluster in clusters for cell in cluster["cells"]}
        taken = sorted({word.split("/")[0] for line in pathlib.Path(args.taken).read_text().splitlines()
                        for word in line.split()[1:2] if line.startswith("connect ")})
        if not taken:
            sys.exit(f"no spare cell is taken in {args.taken}")
        layout = view.cellview(index).layout()
        layer = layout.layer(TAKEN_LAYER, 0)
        for name in taken:
            if name not in cells:
                sys.exit(f"{args.taken} takes {name}, which {args.spares} lacks")
            x, y = cells[name]["x"], cells[name]["y"]
            view.active_cellview().cell.shapes(layer).insert(db.DBox(x - 20, y - 20, x + 25, y + 24))
        properties = lay.LayerPropertiesNode()
        properties.source = f"{TAKEN_LAYER}/0@{index + 1}"
        properties.frame_color = 0x0030E0
        properties.fill_color = 0x0030E0
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    save(view, box, args.png_file, args.width)


def draw_congestion(args):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("congestion")
    layers = [layout.layer(number, 0) for number in range(1, len(USAGE) + 1)]
    with open(args.layout_file) as stream:
        for row in csv.DictReader(stream):
            usage = float(row["value (%)"])
            index = next(index for index, (limit, colour) in enumerate(USAGE) if limit is None or usage < limit)
            box = db.DBox(*(float(row[key]) for key in ("x0", "y0", "x1", "y1")))
            top.shapes(layers[index]).insert(box)
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    for number, (limit, colour) in enumerate(USAGE, start=1):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@{index + 1}"
        properties.frame_color = colour
        properties.fill_color = colour
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    save(view, top.dbbox(), args.png_file, args.width)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout_file", help="placed DEF, GDS, or congestion CSV")
    parser.add_argument("png_file")
    parser.add_argument("--lef-dir", help="folder of the LEF views, for a DEF")
    parser.add_argument("--layer-properties", help="the kit's KLayout layer properties, for a GDS")
    parser.add_argument("--spares", help="the spare cell record, whose clusters are marked on a GDS")
    parser.add_argument("--taken", help="a change list, whose spare cells are marked as well (needs --spares)")
    parser.add_argument("--width", type=int, default=1500)
    args = parser.parse_args()
    if args.taken and not args.spares:
        parser.error("--taken needs --spares")

    if args.layout_file.endswith(".csv"):
        draw_congestion(args)
        return
    if args.layout_file.endswith(".gds"):
        if not args.layer_properties:
            parser.error("a GDS needs --layer-properties")
        draw_gds(args)
        return
    if not args.lef_dir:
        parser.error("a DEF needs --lef-dir")

    masters = read_lef_masters(args.lef_dir)
    placed = Layout(args.layout_file, masters)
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
    save(view, db.DBox(*placed.die), args.png_file, args.width)


if __name__ == "__main__":
    main()
