"""Draw a small PNG of the block from a DEF or GDS with KLayout (klayout -zz -r)."""
# Run as: klayout -zz -rd layout=FILE -rd picture=OUT.png -r scripts/layout_picture.py
# A DEF also needs -rd lefs="tech.lef cells.lef ..." (space separated).
import klayout.db as db
import klayout.lay as lay

layout_file = layout  # noqa: F821  (set by -rd)
picture_file = picture  # noqa: F821
lef_files = globals().get("lefs", "").split()

options = db.LoadLayoutOptions()
if lef_files:
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.read_lef_with_def = False

view = lay.LayoutView()
view.load_layout(layout_file, options, True)
view.max_hier()

# grid straps on the upper layers hide the cells, so only M1 to M4, pins and outlines are shown
hidden = ("M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8")
layer_iter = view.begin_layers()
while not layer_iter.at_end():
    node = layer_iter.current()
    if node.source_layer >= 0:
        info = view.cellview(node.source_cellview).layout().get_info(node.layer_index())
        if info.name.split(".")[0] in hidden or info.name in hidden:
            node.visible = False
    layer_iter.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(picture_file, 600, 900)
print(f"layout_picture: wrote {picture_file}")
