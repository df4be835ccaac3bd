# tex_l15 change order limits, on top of the base revision's

# Hold uncertainty of 10 ps on both clocks in both modes
# The transition limit of 90 ps stands in the change order's constraints,
# since a second slew limit can't be given beside the base revision's.
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.9434
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.060]
