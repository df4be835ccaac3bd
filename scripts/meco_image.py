# Picture of the metal-only change
#
# Draws the cell outlines of the third revision's DEF, every spare cell
# (grey marks where unused, red where the mapping table uses it) and the
# wires of the changed nets (blue), so that a reviewer sees which clusters the
# change took and where its wires run.

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

platform = os.environ["PLATFORM_DIR"]
meco_def = os.environ["MECO_DEF"]
nets_path = os.environ["MECO_NETS"]
table_path = os.environ["MECO_TABLE"]
image = os.environ["MECO_IMAGE"]


def fail(message):
    print(f"meco_image: FAIL, {message}")
    sys.exit(1)


# Read the changed nets and the used spares
with open(nets_path) as stream:
    changed = {line.strip() for line in stream if line.strip()}
used = set()
with open(table_path) as stream:
    header = stream.readline().rstrip("\n").split("\t")
    if "spare" not in header:
        fail(f"{table_path} has no spare column")
    column = header.index("spare")
    for line in stream:
        fields = line.rstrip("\n").split("\t")
        if len(fields) > column:
            used.add(fields[column])
if not changed or not used:
    fail("no changed net or no used spare")

# Read the spares' places and the changed nets' wires from the DEF
# Names are compared without the DEF's escapes.
changed_plain = {name.replace("\\", "") for name in changed}
spares = {}
wires = []
units = None
section = None
net = None
component = re.compile(r"^\s*- (spare_\S+) \S+ \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \)")
segment = re.compile(r"(?:ROUTED|NEW) (M\d+) \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)")
with open(meco_def) as stream:
    for line in stream:
        if units is None and line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        if line.startswith("COMPONENTS"):
            section = "components"
        elif line.startswith("NETS"):
            section = "nets"
        elif line.startswith("END "):
            section = None
        elif section == "components":
            match = component.match(line)
            if match:
                spares[match.group(1)] = (int(match.group(2)), int(match.group(3)))
        elif section == "nets":
            if line.lstrip().startswith("- "):
                name = line.split()[1].replace("\\", "")
                net = name if name in changed_plain else None
            if net is not None:
                for layer, x1, y1, x2, y2 in segment.findall(line):
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    wires.append((layer, int(x1), int(y1), int(x2), int(y2)))
if units is None:
    fail("no UNITS line in the DEF")
missing = used - set(spares)
if missing:
    fail(f"{len(missing)} used spares not in the DEF, such as {sorted(missing)[0]}")
if not wires:
    fail("no wire of a changed net found in the DEF")

# Read cell outlines only
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
config.lef_files += [f"{platform}/lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("R", "L", "SL")]
config.lef_files += [f"{platform}/lef/{macro}.lef" for macro in ("fakeram7_256x256", "fakeregfile_64x64", "fakeram7_64x28")]
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (199/0)"
config.produce_routing = False
config.produce_special_routing = False
config.produce_via_geometry = False
config.produce_pins = False
config.produce_lef_pins = False
config.produce_obstructions = False
config.produce_placement_blockages = False
config.produce_regions = False
config.macro_resolution_mode = 1

view = lay.LayoutView()
view.load_layout(meco_def, options, True)
layout = view.cellview(0).layout()
top = layout.top_cell()

# Marks for the spares and the changed wires, in microns
unused_layer = layout.layer(200, 0)
used_layer = layout.layer(201, 0)
wire_layer = layout.layer(202, 0)
for name, (x, y) in spares.items():
    centre = db.DPoint(x / units, y / units)
    half = 2.0 if name in used else 1.0
    target = used_layer if name in used else unused_layer
    top.shapes(target).insert(db.DBox(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
for layer, x1, y1, x2, y2 in wires:
    path = db.DPath([db.DPoint(x1 / units, y1 / units), db.DPoint(x2 / units, y2 / units)], 0.8)
    top.shapes(wire_layer).insert(path)

# Colours: outlines grey, unused spares dark grey, used spares red, wires blue
view.clear_layers()
for source, frame, fill, dither in (("199/0", 0x9a9a9a, 0xe6e6e6, 1), ("200/0", 0x505050, 0x505050, 0),
                                    ("201/0", 0xd00000, 0xd00000, 0), ("202/0", 0x0040e0, 0x0040e0, 0)):
    node = lay.LayerPropertiesNode()
    node.source = source
    node.frame_color = frame
    node.fill_color = fill
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(image, 1200, 620)
print(f"meco_image: {len(used)} used spares of {len(spares)}, {len(wires)} wire segments on "
      f"{len({w[0] for w in wires})} layers, image {image}")
