include = ["signoff/horcajo_em_wide.limits.toml", "signoff/horcajo_em_common.toml"]
# sources from make wide-source
design = "build/wide/source/design.json"

# the flow's build folder, as make's BUILD, and the base's routed database that the wide revision replaces at the
# chip
[vars]
build = "build/wide"
base = "build/horcajo_em"

[[macro]]
name = "fakeram7_256x256"
model = ["rtl/sim/fakeram7_256x256.sv"]

# The base's routed database, which the [frozen] table starts from, places the 256 x 128 SRAM. Its views are
# loaded only to read that database.
[[macro]]
name = "fakeram_256x128"
model = ["rtl/sim/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/horcajo_em_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/horcajo_em_shift.sdc"]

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
