# tex_l15 change order sign-off

include = ["signoff/tex_l15_eco.limits.toml", "signoff/tex_l15.limits.toml", "signoff/tex_l15.bumps.toml", "signoff/tex_l15.common.toml"]

design = "design.json"

[files]
synth = "build/synth/tex_l15.v"
def = "build/flow/tex_l15_eco.def"
gds = "build/flow/tex_l15_eco.gds"

# modes, each with the change order's hold uncertainty and slew limit
[[mode]]
name = "func"
sdc = ["constraints/tex_l15_func.sdc", "constraints/tex_l15_eco.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tex_l15_shift.sdc", "constraints/tex_l15_eco.sdc"]

# frozen base
[frozen]
start = "build/flow/tex_l15.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "the change order keeps the RTL, pins, macro placement and clock tree of the routed base, and adds, resizes or moves only standard cells off the clock tree"

# cells touched, at most 3% of the base's 102,210 cells, its 988 spare cells aside
[[goal]]
figure = "eco_touched_cells"
value = "cells_added + cells_resized + cells_moved"
max = 3066

# hold at FF kept 5 ps beyond the 10 ps uncertainty, as the margin of the
# metal-only change that follows, which can repair nothing
[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.005

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.005
