# sources from make eco-source, as for the eco revision
design = "build/eco/source/design.json"
name = "horcajo_em-lp-eco"

[files]
synth = "$build/synth/horcajo_em.v"
def = "$build/final.def"
gds = "$build/final.gds"

# What the requirements freeze, against the lp revision's routed database: pins and their order, the outline, the
# clock tree, the place of every cell of the lp layout, and the grid's own layers.
[frozen]
start = "$base/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["M8", "V8", "M9"]
# Excepted: the two flops of the shared counter, which the ECO removes, and the twelve pointer flops, which join
# existing leaves of the clock tree as new sinks; the cells of the lp layout that drive nothing once the selects are
# rewired, which the ECO removes as dead logic; and value_way[5], which the routed repair sized up from x1 to x4,
# so that it moved in its row. The names are those of the lp revision's database, as the ECO's cell report
# (reports/eco_cells.txt of the lp_eco build) lists them.
except = [
    "u_engine.victim_counter*", "u_engine.victim_pointer*", "u_engine.value_way*5*",
    "_33467_", "_33487_", "_33491_", "_33492_", "_33493_", "_36607_", "_36609_", "_36610_", "_36611_", "_36612_",
    "_36613_", "_36614_", "_36615_", "_36616_", "_36617_", "_36618_", "_36619_", "_36620_", "_36621_",
]
reason = "the ECO replaces the shared victim counter by per-way pointers: its flops and the logic that only they and the old selects used are removed, the new flops are added sinks of existing clock leaves, and one register that the new logic loads was sized up by the routed repair"

# the layout change that the frozen database allows
[[goal]]
figure = "cells_changed"
value = "cells_added + cells_moved"
max = 300
