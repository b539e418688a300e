# Layout picture of a level's GDS, drawn by KLayout
#
# Run as: $PYTHON_EXE scripts/gds_image.py GDS PICTURE [WIDTH]
#
# Shows the routing layers M2 to M7 and the cell outlines, with KLayout's own
# colors, for the pictures in runs/.

import sys

import klayout.lay as lay


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: gds_image.py GDS PICTURE [WIDTH]")
    gds, picture = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 800
    view = lay.LayoutView()
    view.load_layout(gds, True)
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-text-transform", "false")
    view.set_config("cell-box-visible", "false")
    # ASAP7 GDS numbers of M2 to M7, then the cell boundary layer
    shown = {(15, 0), (20, 0), (30, 0), (40, 0), (50, 0), (60, 0), (235, 0)}
    layer = view.begin_layers()
    while not layer.at_end():
        props = layer.current()
        props.visible = (props.source_layer, props.source_datatype) in shown
        view.set_layer_properties(layer, props)
        layer.next()
    box = view.active_cellview().cell.dbbox()
    height = int(width * box.height() / box.width())
    view.resize(width, height)
    view.zoom_box(box)
    view.save_image(picture, width, height)
    print(f"gds image: wrote {picture} ({width} x {height})")


main()
