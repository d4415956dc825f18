include = ["signoff/horcajo_em.limits.toml", "signoff/horcajo_em_common.toml", "signoff/horcajo_em_$variant.toml"]

# the revision (base, or eco, lp or lp_eco with -D variant) and the flow's build folder, as make's BUILD, and the
# routed database that the revision is judged against
[vars]
variant = "base"
build = "build/horcajo_em"
base = "build/horcajo_em"

[[macro]]
name = "fakeram_256x128"
model = ["rtl/sim/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/horcajo_em_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/horcajo_em_shift.sdc"]
