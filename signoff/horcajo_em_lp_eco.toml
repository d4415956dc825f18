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
# rewired, which the ECO removes as dead logic. Cells that the routed repair resized in their places keep their
# place and need no entry. The names are those of the lp revision's database, as the ECO's cell report
# (reports/eco_cells.txt of the lp_eco build) lists them.
except = [
    "u_engine.victim_counter*", "u_engine.victim_pointer*", "_33608_",
    "_33623_", "_33624_", "_33625_", "_33626_", "_36707_", "_36709_", "_36710_", "_36711_", "_36712_", "_36713_",
    "_36714_", "_36715_", "_36716_", "_36717_", "_36718_", "_36719_", "_36720_", "_36721_", "rebuffer7876",
    "rebuffer7877", "rebuffer8975", "rebuffer8976", "rebuffer8977", "rebuffer8978", "rebuffer9273", "rebuffer9274",
]
reason = "the ECO replaces the shared victim counter by per-way pointers: its flops and the logic that only they and the old selects used are removed, the new flops are added sinks of existing clock leaves"

# the layout change that the frozen database allows
[[goal]]
figure = "cells_changed"
value = "cells_added + cells_moved"
max = 300
