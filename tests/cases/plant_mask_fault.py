import os
import re
import sys
from pathlib import Path

import klayout.db as db

# Deliberate test changes on copies of a routed GDS: base.gds has one logic cell shifted east by one site, which
# moves its diffusion, gate and implant shapes, and metal.gds has one M3 wire of the routing shifted east by one
# track, which a metal-only ECO may do.
source, folder = Path(sys.argv[1]), Path(sys.argv[2])
site_width = 0.054
m3_pitch = 0.036

layout = db.Layout()
layout.read(str(source))
top = layout.top_cell()

# the lowest, then westmost, logic cell of the kit
logic = re.compile(r"^(?!FILLER|TAPCELL|DECAP).*_ASAP7_75t_(R|L|SL)$")
candidates = [instance for instance in top.each_inst() if logic.match(instance.cell.name)]
if not candidates:
    sys.exit(f"plant_mask_fault: no logic cell in {source}")
cell = min(candidates, key=lambda instance: (instance.trans.disp.y, instance.trans.disp.x))
place = cell.dbbox().p1
shift = db.Trans(db.Vector(round(site_width / layout.dbu), 0))
cell.transform(shift)
folder.mkdir(parents=True, exist_ok=True)
layout.write(str(folder / "base.gds"))
print(f"plant_mask_fault: {folder / 'base.gds'} has {cell.cell.name} at {place} shifted by one site")
cell.transform(shift.inverted())

# M3's GDS number from the DEF reader's map of the kit
technology = Path(os.environ["FLOW_HOME"], "platforms", "asap7", "KLayout", "asap7.lyt").read_text()
m3 = re.search(r"'M3 : (\d+)/(\d+)'", technology)
m3_shapes = top.shapes(layout.find_layer(int(m3.group(1)), int(m3.group(2))))
wire = min((shape for shape in m3_shapes.each() if shape.is_box()), default=None,
           key=lambda shape: (shape.box.bottom, shape.box.left, shape.box.top, shape.box.right))
if wire is None:
    sys.exit(f"plant_mask_fault: no M3 wire in the top cell of {source}")
place = wire.dbox.p1
wire.box = wire.box.moved(round(m3_pitch / layout.dbu), 0)
layout.write(str(folder / "metal.gds"))
print(f"plant_mask_fault: {folder / 'metal.gds'} has the M3 wire at {place} shifted by one track")
