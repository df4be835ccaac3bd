# tex_l15 metal-only change sign-off

include = ["signoff/tex_l15_eco.limits.toml", "signoff/tex_l15.limits.toml", "signoff/tex_l15.bumps.toml", "signoff/tex_l15.common.toml"]

# patched RTL and testbench
design = "eco/design.json"

# the run whose activity gives power: the workload with MODE clear, and with
# make meco-power-mode the same run with MODE bit 0 set (+mode=1)
[vars]
workload = "test=workload"

[files]
synth = "build/meco/synth/tex_l15.v"
def = "build/flow/tex_l15_meco.def"
gds = "build/flow/tex_l15_meco.gds"

# modes, with the change order's hold uncertainty and slew limit
[[mode]]
name = "func"
sdc = ["constraints/tex_l15_func.sdc", "constraints/tex_l15_eco.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tex_l15_shift.sdc", "constraints/tex_l15_eco.sdc"]

# frozen change order
[frozen]
start = "build/flow/tex_l15_eco.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
reason = "the change is made in the metal layers alone, from spare cells of the change order's layout, with the grid's top layers and the clock tree held"

# no cell added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# power at the workload named in [vars]
[power]
workload = "$workload"
