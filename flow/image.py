# Layout picture of a placed or routed level

import os
import sys

import klayout.db as db
import klayout.lay as lay

def main():
    def_file, png_file = sys.argv[1], sys.argv[2]
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    lef = os.path.join(platform, "lef")

    # Read the DEF with the kit's LEF views
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.macro_resolution_mode = 1
    config.lef_files = [os.path.join(lef, "asap7_tech_1x_201209.lef")] + [
        os.path.join(lef, name) for name in sorted(os.listdir(lef))
        if name.startswith(("asap7sc7p5t_28_", "fakeregfile_"))
    ]
    # A top's partitions are drawn from their abstracts, given in IMAGE_LEFS
    config.lef_files = config.lef_files + [os.path.abspath(name) for name in os.environ.get("IMAGE_LEFS", "").split()]
    options.lefdef_config = config

    # Draw the whole block and save a small picture
    view = lay.LayoutView()
    view.load_layout(def_file, options, True)
    view.max_hier()
    view.zoom_fit()
    box = view.active_cellview().layout().top_cell().dbbox()
    width = int(os.environ.get("IMAGE_WIDTH", "800"))
    height = max(100, int(width * box.height() / box.width()))
    view.save_image(png_file, width, height)
    print(f"image: wrote {png_file} ({width} x {height})")

if __name__ == "__main__":
    main()
