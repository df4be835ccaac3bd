# tex_l15 sign-off

include = ["signoff/tex_l15.limits.toml", "signoff/tex_l15.bumps.toml", "signoff/tex_l15.common.toml"]

design = "design.json"

[files]
synth = "build/synth/tex_l15.v"
def = "build/flow/tex_l15.def"
gds = "build/flow/tex_l15.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/tex_l15_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tex_l15_shift.sdc"]
