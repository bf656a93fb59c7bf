# ----------------------------------------------------------------------------
# layout_image.py  Small PNG of a placed block
# ----------------------------------------------------------------------------

import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay

# Cells, banks and grid from the DEF and its LEF views; routing layers only,
# so that placement, the bank column and the straps stay readable.
SHOWN = ("Metal1", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
HEIGHT = 900


def main():
    def_file, png = sys.argv[1], sys.argv[2]
    lefs = sys.argv[3:]

    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.macro_resolution_mode = 1

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(def_file, options, True)
    view.max_hier()

    layer = view.begin_layers()
    while not layer.at_end():
        node = layer.current()
        node.visible = any(node.source.startswith(name) for name in SHOWN) or "OUTLINE" in node.source
        layer.next()

    box = view.active_cellview().cell.dbbox()
    width = int(HEIGHT * box.width() / box.height())
    view.zoom_box(box)
    view.save_image(png, width, HEIGHT)
    if os.path.getsize(png) > 200_000:
        sys.exit(f"layout_image.py: {png} is over 200 kB")


if __name__ == "__main__":
    main()
