# Pictures of the placed and routed layout

import os
import pya

flow_home = os.environ["FLOW_HOME"]
build = os.path.abspath(os.environ.get("BUILD_DIR", "build"))
def_path = os.environ.get("LAYOUT_DEF", f"{build}/place/csc_reduction.def")
image_path = os.environ.get("LAYOUT_IMAGE", "doc/layout_placed.png")

# Read the placed DEF with the kit's and the SRAMs' LEF
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.lef_files = [
    f"{flow_home}/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef",
    f"{flow_home}/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef",
    f"{build}/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef",
    f"{build}/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef",
]
lefdef.read_lef_with_def = False

# Draw cell and macro outlines and the keep-out, without the grid
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
lefdef.produce_placement_blockages = True
lefdef.placement_blockage_layer = "PLACEMENT_BLK"
lefdef.produce_regions = True
lefdef.region_layer = "REGIONS"
# Add the signal wires for the routed picture
routed = os.environ.get("LAYOUT_KIND", "placed") == "routed"
for kind in ("routing", "special_routing", "pins", "obstructions", "via_geometry", "lef_pins", "labels"):
    setattr(lefdef, f"produce_{kind}", routed and kind == "routing")
options.lefdef_config = lefdef

view = pya.LayoutView(True)
view.load_layout(def_path, options, True)
# Leave out the tap and fill cells, whose outlines would cover the picture
layout = view.cellview(0).layout()
top = view.cellview(0).cell
hidden = set()
for cell in layout.each_cell():
    if cell.name.startswith(("sky130_fd_sc_hd__tapvpwrvgnd", "sky130_fd_sc_hd__fill")):
        hidden.add(cell.cell_index())
for instance in list(top.each_inst()):
    if instance.cell_index in hidden:
        instance.delete()
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(image_path, 1400, 1170)
print(f"layout_image: wrote {image_path}")
