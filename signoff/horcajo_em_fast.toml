include = ["signoff/horcajo_em_fast.limits.toml", "signoff/horcajo_em_common.toml"]
design = "design_fast.json"

# the flow's build folder, as make's BUILD, and the base's routed database that the fast grade replaces at the chip
[vars]
build = "build/fast"
base = "build/horcajo_em"

[[macro]]
name = "fakeram_256x128"
model = ["rtl/sim/fakeram_256x128.sv"]

# The same constraints as the base, with the core period of the fast grade.
[[mode]]
name = "func"
sdc = ["constraints/horcajo_em_func.sdc"]
vars = { CORE_PERIOD = "914.2" }

[[mode]]
name = "shift"
sdc = ["constraints/horcajo_em_shift.sdc"]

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
reason = "the fast grade replaces the base in the chip's floorplan, whose pins, bumps and straps stay where the base has them"
