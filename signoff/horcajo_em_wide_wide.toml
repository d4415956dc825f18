# sources from make wide-source
design = "build/wide/source/design.json"

[files]
synth = "$build/synth/horcajo_em.v"
def = "$build/final.def"
gds = "$build/final.gds"

# A drop-in for the base at the chip: the same ports, pin shapes and order, outline, and M8 and M9 straps, against
# the base's routed database. Its SRAMs, rows and lower straps are its own.
[frozen]
start = "$base/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]
reason = "the wide revision replaces the base in the chip's floorplan, whose pins, bumps and straps stay where the base has them"
