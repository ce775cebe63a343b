# Layout picture from a placed DEF

import os
import re
import klayout.db as db
import klayout.lay as lay

definition = os.environ["PICTURE_DEF"]
picture = os.environ["PICTURE_PNG"]
kit = os.environ.get("KIT_DIR", "build/kit")
lefs = [os.environ["FLOW_HOME"] + "/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef"]
lefs += [kit + "/sram/" + name for name in sorted(os.listdir(kit + "/sram")) if name.endswith(".lef")]

# Read the size of every master
sizes = {}
for path in lefs:
    text = open(path).read()
    for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
        sizes[name] = (float(width), float(height))

# Read the die and the placed components
text = open(definition).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
components = re.search(r"COMPONENTS \d+ ;(.*?)END COMPONENTS", text, re.S).group(1)
placed = re.findall(r"- \S+ (\S+)\s.*?\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)", components)

# Draw registers, other cells and macros on their own layers, leaving out taps
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
die_layer = layout.layer(1, 0)
cell_layer = layout.layer(2, 0)
register_layer = layout.layer(3, 0)
macro_layer = layout.layer(4, 0)
top.shapes(die_layer).insert(db.DBox(die[0], die[1], die[2], die[3]))
for master, x, y, orient in placed:
    if "tapvpwrvgnd" in master or master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x = float(x) / units
    y = float(y) / units
    if master.startswith("sky130_sram_"):
        layer = macro_layer
    elif re.search(r"__(s?df|s?edf|dl)", master):
        layer = register_layer
    else:
        layer = cell_layer
    top.shapes(layer).insert(db.DBox(x, y, x + width, y + height))

# Render through a temporary layout file
drawing = picture + ".oas"
layout.write(drawing)
view = lay.LayoutView()
view.load_layout(drawing, False)
view.clear_layers()
for layer, fill, frame in ((die_layer, 0xffffff, 0x000000), (cell_layer, 0x6080d0, 0x6080d0),
                           (register_layer, 0xd04030, 0xd04030), (macro_layer, 0xc8c8c8, 0x404040)):
    properties = lay.LayerPropertiesNode()
    properties.source = str(layout.get_info(layer))
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1500, 1000)
os.remove(drawing)
print("picture: wrote " + picture)
