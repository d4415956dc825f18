# sources from make wide-eco-source
design = "build/wide_eco/source/design.json"
name = "horcajo_em_wide-eco"

# The synthesized netlist names each victim pointer as the spare flip-flop that holds it (flow/synth_names.py),
# since a metal-only change renames no placed cell. Paired by their RTL names, the old counter's flip-flops, which
# stay in the layout under the engine's names, were taken for way 5's pointers.
[files]
synth = "$build/synth/horcajo_em_named.v"
def = "$build/final.def"
gds = "$build/final.gds"

# A change after the base-layer masks, against the wide revision's routed database: pins and their order, the
# outline, the clock tree, every cell and filler in its place, and the grid's own layers.
[frozen]
start = "$base/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["M8", "V8", "M9"]
reason = "the victim-choice change is made on the wide revision's base layers by rewiring its placed spare cells in the metal and via layers only"

# no cell added, removed, moved or resized, fill included
[[goal]]
figure = "cells_changed"
value = "cells_added + cells_removed + cells_moved + cells_resized"
max = 0

