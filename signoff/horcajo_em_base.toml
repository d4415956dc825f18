design = "design.json"

[files]
synth = "$build/synth/horcajo_em.v"
def = "$build/final.def"
gds = "$build/final.gds"
