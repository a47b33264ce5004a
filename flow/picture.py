# Layout picture from a cell dump

import sys

import klayout.db as db
import klayout.lay as lay

STYLE = {"die": 0x000000, "band": 0xd8d8d8, "macro": 0x808080, "logic": 0x3060c0,
         "buffer": 0x30a050, "flop": 0xd03020}


def main():
    dump_file, png_file, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

    # Read the boxes into one layer per class
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("TOP")
    layers = {name: layout.layer(index, 0) for index, name in enumerate(STYLE)}
    for line in open(dump_file):
        name, *numbers = line.split()
        top.shapes(layers[name]).insert(db.Box(*map(int, numbers)))

    # Draw the classes, the die as an outline
    view = lay.LayoutView()
    view.create_layout(True)
    view.active_cellview().layout().assign(layout)
    view.active_cellview().cell_name = "TOP"
    for index, (name, color) in enumerate(STYLE.items()):
        node = lay.LayerPropertiesNode()
        node.source = f"{index}/0"
        node.fill_color = color
        node.frame_color = color
        node.dither_pattern = 1 if name == "die" else 0
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()
    view.zoom_fit()
    box = top.dbbox()
    view.save_image(png_file, width, int(width * box.height() / box.width()))
    print(f"picture: wrote {png_file}")


if __name__ == "__main__":
    main()
