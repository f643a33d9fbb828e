import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(source, options, True)
view.max_hier()

# LAYERS
wanted = set(layers.split()) if "layers" in globals() else None
palette = ["#1f77b4", "#d62728", "#2ca02c", "#9467bd", "#ff7f0e", "#8c564b", "#e377c2", "#17becf"]
properties = view.begin_layers()
count = 0
while not properties.at_end():
    node = properties.current()
    name = node.source.split("@")[0].split(" ")[0]
    if wanted is not None and not any(name.startswith(layer) for layer in wanted) and "OUTLINE" not in node.source.upper():
        node.visible = False
    else:
        colour = int(palette[count % len(palette)][1:], 16)
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 5
        count += 1
    properties.next()

view.zoom_fit()
width = int(globals().get("width", 1400))
height = int(globals().get("height", 1600))
view.save_image(png, width, height)
