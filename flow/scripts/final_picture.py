# Layout picture of the final GDS, small enough for the README
# klayout -zz -r flow/scripts/final_picture.py -rd gds=GDS -rd out=PNG
import re
import pya

layers = "/opt/orfs/flow/platforms/asap7/KLayout/asap7.lyp"

view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(layers)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# The cell layers wash out to grey at this size, so only the drawn metal from M2 up is shown.
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    node.visible = re.search(r"\bM[2-9] drawing", node.name) is not None
    iterator.next()

view.zoom_fit()
view.save_image(out, 500, 750)
