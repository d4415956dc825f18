import glob
import os

import klayout.db as db

# build and platform come from the command line (klayout -rd)
design = "horcajo_em"
sram_master = "fakeram7_256x256" if os.environ.get("REVISION") in ("wide", "wide_eco") else "fakeram_256x128"

technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config

# Paths in the technology file count from the DEF's folder, so every LEF is named here in full.
config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + \
    sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))) + \
    [os.path.join(platform, "lef", sram_master + ".lef")]
config.read_lef_with_def = False

# kit cells from the platform's GDS
config.macro_layout_files = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
config.macro_resolution_mode = 0

layout = db.Layout()
layout.read(os.path.join(build, "final.def"), options)
top = layout.cell(design)
if top is None:
    raise RuntimeError(f"no cell {design} in the DEF")

# The SRAM's LEF names a layout that does not exist, so the reader leaves its cell empty. Its pins and labels
# are read from the LEF alone and copied in.
config.macro_resolution_mode = 1
config.macro_layout_files = []
config.lef_files = config.lef_files[:1]
abstract = db.Layout()
abstract.read(os.path.join(platform, "lef", sram_master + ".lef"), options)
sram = layout.cell(sram_master)
sram.copy_tree(abstract.cell(sram_master))

# The abstract's M4 supply rails start 24 nm beside the signal pins, closer than the 40 nm that M4 asks. The rails
# are drawn from 40 nm past the pins instead, still under every via of the grid, since the macro's own layout,
# which would hold the rule, is not available.
m4_pins = layout.find_layer(40, 251)
pin_edge = max(box.right for box in (shape.dbox for shape in sram.shapes(m4_pins).each()) if box.width() < 1.0)
rails = [shape for shape in sram.shapes(m4_pins).each() if shape.dbox.width() >= 1.0]
for rail in rails:
    box = rail.dbox
    rail.dbox = db.DBox(max(box.left, pin_edge + 0.040), box.bottom, box.right, box.top)

# every instance must have found its layout
empty = sorted({layout.cell(inst.cell_index).name for inst in top.each_inst() if layout.cell(inst.cell_index).is_empty()})
if empty:
    raise RuntimeError(f"cells without a layout: {' '.join(empty[:10])}")

layout.write(os.path.join(build, "final.gds"))
print(f"gds: {layout.cells()} cells, top {design} with {top.child_instances()} instances")
