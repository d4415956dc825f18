include = ["signoff/horcajo_em_wide.limits.toml", "signoff/horcajo_em_common.toml",
           "signoff/horcajo_em_wide_$variant.toml"]

# the revision (wide, or wide_eco with -D variant), the flow's build folder, as make's BUILD, and the routed
# database that the revision is judged against
[vars]
variant = "wide"
build = "build/wide"
base = "build/horcajo_em"

[[macro]]
name = "fakeram7_256x256"
model = ["rtl/sim/fakeram7_256x256.sv"]

# The base's routed database, which the wide revision's [frozen] table starts from, places the 256 x 128 SRAM. Its
# views are loaded only to read that database.
[[macro]]
name = "fakeram_256x128"
model = ["rtl/sim/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/horcajo_em_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/horcajo_em_shift.sdc"]
