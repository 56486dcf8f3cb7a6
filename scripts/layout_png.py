"""Draws a placed DEF with its LEFs into a small PNG (klayout -zz -r this -rd def=... -rd lefs=... -rd out=...)."""
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()

# the supply mesh above the signal layers would cover the whole picture
hidden = set(globals().get("hide", "").split())
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source_name if hasattr(properties, "source_name") else ""
    if not name:
        name = properties.source.split("@")[0].split("(")[0].strip()
    if name.split(".")[0] in hidden:
        properties.visible = False
        view.set_layer_properties(layer, properties)
    layer.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(out, int(width), int(height))
