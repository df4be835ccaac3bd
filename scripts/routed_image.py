# Routed layout picture

import os

import klayout.db as db
import klayout.lay as lay

platform = os.environ["PLATFORM_DIR"]
routed_def = os.environ["ROUTED_DEF"]
image = os.environ["ROUTED_IMAGE"]

# Read cell outlines and signal wires
# The supply grid covers the whole block, so it is left out.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
config.lef_files += [f"{platform}/lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("R", "L", "SL")]
config.lef_files += [f"{platform}/lef/{macro}.lef" for macro in ("fakeram7_256x256", "fakeregfile_64x64", "fakeram7_64x28")]
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (199/0)"
config.produce_routing = True
config.produce_special_routing = False
config.produce_via_geometry = False
config.produce_pins = False
config.produce_lef_pins = False
config.produce_obstructions = False
config.produce_placement_blockages = False
config.produce_regions = False
config.macro_resolution_mode = 1

# Draw the whole block
view = lay.LayoutView()
view.load_layout(routed_def, options, True)
view.max_hier()

# Hide the lower layers
# M2, M3 and the cell outlines fill most rows and would cover the buses.
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    if props.source_layer and props.source_name.split(".")[0] in ("M1", "M2", "M3", "OUTLINE"):
        props.visible = False
        view.set_layer_properties(layer, props)
    print(f"Image: layer {props.source_name or props.source}, shown {props.visible}")
    layer.next()
view.zoom_fit()
view.save_image(image, 1200, 620)
print(f"Image: {image}")
