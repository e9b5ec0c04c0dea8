# ---------------------------------------------------------------------------
# layout_picture.py   Small PNG of a level's GDS for the README
# ---------------------------------------------------------------------------
# Run as: klayout -zz -r scripts/layout_picture.py -rd gds=FILE -rd png=FILE -rd width=PIXELS
import pya

gds_file = gds
png_file = png
pixels = int(width)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
# The DAC macro is an empty cell in the merged GDS, and the viewer labels an
# empty cell with its name in parentheses. Hide those labels, or the macro's
# name is drawn half outside the picture.
view.set_config("ghost-cells-visible", "false")

view.load_layout(gds_file, True)
view.max_hier()
view.zoom_fit()

# ---- layers shown ----------------------------------------------------------
# Metal1 to Metal5 in a few solid colours; the supply layers above and
# everything else are hidden, so the cells and macros stay visible.
colours = {
    (8, 0): 0x3050c0,
    (10, 0): 0x30a030,
    (30, 0): 0xc03030,
    (50, 0): 0xa030a0,
    (67, 0): 0x30a0a0,
}
layout = view.cellview(0).layout()
it = view.begin_layers()
while not it.at_end():
    props = it.current().dup()
    key = (props.source_layer, props.source_datatype)
    props.visible = key in colours
    if key in colours:
        props.fill_color = colours[key]
        props.frame_color = colours[key]
        props.dither_pattern = 0
    view.set_layer_properties(it, props)
    it.next()

box = layout.top_cell().dbbox()
height = int(pixels * box.height() / box.width())
view.save_image(png_file, pixels, height)
