include = ["signoff/copper_dme.limits.toml", "signoff/copper_dme_common.toml"]
design = "design.json"

[files]
synth = "build/copper_dme/synth.v"
def = "build/copper_dme/6_final.def"
gds = "build/copper_dme/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/copper_dme_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/copper_dme_shift.sdc"]

