# GDS merge of fext
#
# Run as: klayout -zz -r flow/gds.py -rd def_file=F.def -rd gds_file=F.gds [-rd picture=F.png]

import fnmatch
import glob
import os
import sys

import pya

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
flavours = ["R", "L", "SL"]
macros = ["fakeram_32x46", "fakeregfile_32x46", "fakeregfile_64x64"]
# The kit ships no layout for the fake memories: they stay empty, as black boxes.
allow_empty = ["fake*"]
metal_layers = {"M%d" % index: (number, 0) for index, number in
                zip(range(1, 10), (19, 20, 30, 40, 50, 60, 70, 80, 90))}
pin_datatype = 251


def step(text):
    print(text, flush=True)


# Read the routed design with the platform's layer map and the LEFs it was made with
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + \
    [os.path.join(platform, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % flavour) for flavour in flavours] + \
    [os.path.join(platform, "lef", macro + ".lef") for macro in macros]
options.lefdef_config = config
layout = pya.Layout()
step("Reading %s" % def_file)
layout.read(def_file, options)
top = layout.top_cell()
step("Top cell %s with %d placed cells" % (top.name, top.child_instances()))

# Empty the cells drawn from LEF, so that only the kit's layout fills them
# Vias that the DEF reader made stay as they are.
libraries = [os.path.join(platform, "gds", "asap7sc7p5t_28_%s_220121a.gds" % flavour) for flavour in flavours]
kit_cells = set()
for gds in libraries:
    library = pya.Layout()
    library.read(gds)
    kit_cells |= {cell.name for cell in library.each_cell()}
for cell in layout.each_cell():
    if cell.name in kit_cells or any(fnmatch.fnmatch(cell.name, pattern) for pattern in allow_empty):
        cell.clear_shapes()
        cell.clear_insts()

# Read the cells' layout into the emptied cells
for gds in libraries:
    step("Merging %s" % gds)
    layout.read(gds)

# Drop what the libraries brought that the design does not use
used = set(top.called_cells()) | {top.cell_index()}
for cell in list(layout.each_cell()):
    if cell.cell_index() not in used and cell.is_top():
        cell.prune_cell()

# Stop on a used cell with no layout, unless it is a known black box
missing = []
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.is_empty() and not cell.name.startswith("VIA_"):
        if not any(fnmatch.fnmatch(cell.name, pattern) for pattern in allow_empty):
            missing.append(cell.name)
        else:
            step("Left empty: %s" % cell.name)
if missing:
    step("No layout for: %s" % " ".join(sorted(missing)))
    sys.exit(1)

# Copy the ports' pin shapes onto the drawn layers
# The DEF reader puts a port's shape on the pin datatype alone, so the wire that ends at it
# would stop short of any drawn metal.
copied = 0
for name, (number, datatype) in metal_layers.items():
    pin_layer = layout.find_layer(number, pin_datatype)
    if pin_layer is None:
        continue
    drawn_layer = layout.layer(number, datatype)
    shapes = top.shapes(pin_layer)
    top.shapes(drawn_layer).insert(shapes)
    copied += shapes.size()
step("Pin shapes copied to the drawn layers: %d" % copied)

# Write the GDS
step("Writing %s" % gds_file)
layout.write(gds_file, technology.save_layout_options)

# Draw a picture of the upper metal
if "picture" in globals() and picture:
    view = pya.LayoutView()
    view.load_layout(gds_file, technology.name, False)
    view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
    shown = {(number, 0) for number in (40, 50, 60, 70)}
    for layer in view.each_layer():
        layer.visible = (layer.source_layer, layer.source_datatype) in shown
    view.max_hier()
    view.zoom_fit()
    view.save_image(picture, 1200, 1920)
    step("Picture %s" % picture)
