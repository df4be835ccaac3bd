# tex_l15 change order

# Hold uncertainty of the change order
# The aging review raises hold uncertainty to 10 ps on both clocks and at
# both corners. Setup uncertainty stays as the mode's own file sets it.
set_clock_uncertainty -hold 10 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks hclk]

# Limit slew
set_max_transition 90 [current_design]
