# sources from make eco-source
design = "build/eco/source/design.json"
name = "horcajo_em-eco"

[files]
synth = "$build/synth/horcajo_em.v"
def = "$build/final.def"
gds = "$build/final.gds"

# What the requirements freeze, against the base's routed database: pins and their order, the outline, the clock
# tree, the place of every cell of the base, and the grid's own layers.
[frozen]
start = "$base/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["M8", "V8", "M9"]
# Excepted: the two flops of the shared counter, which the ECO removes, and the twelve pointer flops, which join
# existing leaves of the clock tree as new sinks; and the cells of the frozen base that drive nothing once the
# selects are rewired (the counter's and the old selects' gates, with the buffers that repair put behind them),
# which the ECO removes as dead logic. The names are those of the frozen base's database.
except = [
    "u_engine.victim_counter*", "u_engine.victim_pointer*", "_35734_", "_35735_", "_35736_", "_35737_", "_35738_",
    "_39263_", "_39265_", "_39266_", "_39267_", "_39268_", "_39269_", "_39270_", "_39271_", "_39272_", "_39274_",
    "_39275_", "_39276_", "_39277_", "_39278_", "_39279_", "_39280_", "_39281_", "_39283_", "_39284_",
    "rebuffer4954", "rebuffer4955", "remap6867", "remap6868",
]
reason = "the ECO replaces the shared victim counter by per-way pointers: its flops and the logic that only they and the old selects used are removed, and the new flops are added sinks of existing clock leaves"

# the layout change that the frozen database allows
[[goal]]
figure = "cells_changed"
value = "cells_added + cells_moved"
max = 300
