design = "design.json"
name = "horcajo_em-lp"

[files]
synth = "$build/synth/horcajo_em.v"
def = "$build/final.def"
gds = "$build/final.gds"

# A drop-in for the base at the chip: the same ports, pin shapes and order, outline, and M8 and M9 straps, against
# the base's routed database.
[frozen]
start = "$base/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]
reason = "the low-power layout replaces the base in the chip's floorplan, whose pins, bumps and straps stay where the base has them"

# standard-cell area of the low-power layout, against 4,842 um2 for the base
[[goal]]
figure = "cell_area_um2"
max = 4600
