# ----------------------------------------------------------------------------
# gds.py - GDS of the final layout with the cells' drawn views
# ----------------------------------------------------------------------------

import glob
import os

import pya

repo_dir = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
build_dir = os.path.join(repo_dir, os.environ.get("FLOW_BUILD", "build/flow"))
pdk_dir = os.path.join(os.environ["PDK_ROOT"], "sky130A")
platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd")

final_def = os.path.join(build_dir, "final", "final.def")
final_gds = os.path.join(build_dir, "final", "final.gds")

# ----------------------------------------------------------------------------
# Reader settings
# ----------------------------------------------------------------------------
# The platform's technology file maps the DEF layers. Its LEF paths count
# from the DEF's folder, so every LEF is named here in full: without them
# the signal vias are lost with only a warning.
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "sky130hd.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [
    os.path.join(platform_dir, "lef", "sky130_fd_sc_hd.tlef"),
    os.path.join(platform_dir, "lef", "sky130_fd_sc_hd_merged.lef"),
] + sorted(glob.glob(os.path.join(build_dir, "kit", "*.lef")))
config.read_lef_with_def = False

# Placement blockages and regions are no masks, so they stay out of the GDS.
config.produce_placement_blockages = False
config.produce_regions = False

# Drawn views of the cells and SRAMs take the place of their abstracts.
sram_masters = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]
config.macro_layout_files = [
    os.path.join(pdk_dir, "libs.ref", "sky130_fd_sc_hd", "gds", "sky130_fd_sc_hd.gds"),
] + [os.path.join(pdk_dir, "libs.ref", "sky130_sram_macros", "gds", master + ".gds") for master in sram_masters]
config.macro_resolution_mode = 2
options.lefdef_config = config

layout = pya.Layout()
layout.read(final_def, options)
top = layout.top_cells()[0]

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Every placed cell must have come from a drawn view, so none may be empty.
empty = [cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index()
         and cell.is_empty() and not cell.name.startswith("VIA")]
if empty:
    raise SystemExit("gds: %d cells have no drawn view, such as %s" % (len(empty), ", ".join(empty[:5])))

# ----------------------------------------------------------------------------
# Pin shapes
# ----------------------------------------------------------------------------
# The DEF's pins land on datatype 16. They are copied to the drawing
# datatype 20 too, so that wires that reach the block's pins from above meet
# metal.
copied = 0
for layer_number in (67, 68, 69, 70, 71, 72):
    pin_layer = layout.find_layer(layer_number, 16)
    if pin_layer is None:
        continue
    drawing_layer = layout.layer(layer_number, 20)
    shapes = top.shapes(pin_layer)
    copied += shapes.size()
    top.shapes(drawing_layer).insert(shapes)

# Without time stamps, two builds of one layout give the same file.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(final_gds, save_options)
print("gds: %s, top cell %s, %d cells, %d pin shapes copied to datatype 20"
      % (final_gds, top.name, layout.cells(), copied))
