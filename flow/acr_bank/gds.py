# acr_bank GDS stream

import os
import re
import sys
import klayout.db as db

definition = os.path.abspath(os.environ["GDS_DEF"])
output = os.environ["GDS_OUT"]
top_name = os.environ.get("GDS_TOP", "acr_bank")
kit = os.path.abspath(os.environ.get("KIT_DIR", "build/kit"))
platform = os.environ["FLOW_HOME"] + "/platforms/sky130hd"
pdk = os.environ["PDK_ROOT"] + "/sky130A/libs.ref"
work = os.path.abspath(os.environ.get("GDS_WORK", os.path.dirname(output) + "/klayout"))
os.makedirs(work, exist_ok=True)

# Collect the views of the layout
srams = sorted(name[:-4] for name in os.listdir(kit + "/sram") if name.endswith(".lef"))
lefs = [platform + "/lef/sky130_fd_sc_hd.tlef", platform + "/lef/sky130_fd_sc_hd_merged.lef"]
lefs += [kit + "/sram/" + name + ".lef" for name in srams]
streams = [pdk + "/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds"]
streams += [pdk + "/sky130_sram_macros/gds/" + name + ".gds" for name in srams]
for path in lefs + streams:
    if not os.path.isfile(path):
        sys.exit("gds: missing " + path)

# Write a run-time copy of the platform technology
# KLayout looks for the LEFs from the DEF's folder, and a LEF it cannot find costs every
# via with no more than a warning. DEF pins go on the pin purpose (datatype 16), which the
# deck counts as metal, and fill on the kit's fill layers. Placement blockages and regions are
# left out, since they would land on layers of KLayout's own numbering.
technology = open(platform + "/sky130hd.lyt").read()
relative = [os.path.relpath(path, os.path.dirname(definition)) for path in lefs]
technology = re.sub(r"(\s*<lef-files>.*?</lef-files>)+",
                    "".join("\n   <lef-files>%s</lef-files>" % path for path in relative), technology, count=1)
technology = technology.replace("<base-path>./platforms/sky130hd/</base-path>", "<base-path>%s</base-path>" % work)
for option in ("read-lef-with-def", "produce-placement-blockages", "produce-regions"):
    technology = technology.replace("<%s>true</%s>" % (option, option), "<%s>false</%s>" % (option, option))
technology = technology.replace(
    "<produce-pins>true</produce-pins>",
    "<produce-pins>true</produce-pins>\n   <pins-suffix-string>.pin</pins-suffix-string>\n"
    "   <pins-datatype-string>16</pins-datatype-string>")
fill = {"met1": 36, "met2": 41, "met3": 34, "met4": 51, "met5": 59}
technology = technology.replace(
    "'via.pin : 68/58')",
    "'via.pin : 68/58';" + ";".join("'%s.FILL : %d/28'" % (layer, number) for layer, number in fill.items()) + ")")
technology_file = work + "/sky130hd.lyt"
open(technology_file, "w").write(technology)
open(work + "/sky130hd.lyp", "w").write(open(platform + "/sky130hd.lyp").read())
print("gds: technology copy " + technology_file)

# Read the DEF with the LEF views
tech = db.Technology()
tech.load(technology_file)
options = tech.load_layout_options
layout = db.Layout()
layout.read(definition, options)
top = layout.cell(top_name)
if top is None:
    sys.exit("gds: no cell %s in %s" % (top_name, definition))
print("gds: read %s" % definition)

# Empty the LEF views, keeping vias and fill, and stream in the kit's layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_") and not cell.name.endswith("_DEF_FILL"):
        cell.clear()
for path in streams:
    layout.read(path)
    print("gds: merged " + path)

# Copy the design alone into the output, leaving the libraries' unused cells behind
result = db.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top_name)
result_top.copy_tree(top)

# Stop on a cell without layout, an orphan cell, or a layout without vias or pins
errors = 0
for cell in result.each_cell():
    if cell.is_empty():
        print("gds: error: cell %s has no layout" % cell.name)
        errors += 1
    elif cell.cell_index() != result_top.cell_index() and cell.parent_cells() == 0:
        print("gds: error: orphan cell %s" % cell.name)
        errors += 1
vias = sum(1 for instance in result_top.each_inst() if instance.cell.name.startswith("VIA_"))
pins = 0
for number in (68, 69, 70, 71, 72):
    index = result.find_layer(number, 16)
    if index is not None:
        pins += result_top.shapes(index).size()
print("gds: %d via instances and %d pin shapes in %s" % (vias, pins, top_name))
if vias == 0 or pins == 0:
    print("gds: error: vias or pins are missing")
    errors += 1
if errors:
    sys.exit("gds: %d errors, no output written" % errors)

result.write(output)
print("gds: wrote %s (%.1f MB)" % (output, os.path.getsize(output) / 1e6))
