# tex_l15 limits, from the specification's base revision

kind = "block"
kit = "asap7"

# planned size for the size check of the synthesized netlist, twice the
# estimate of about 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 3

[timing]
max_slew_ns = 0.12

# functional clocks
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.9434
uncertainty_ns = [0.005, 0.028]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.005, 0.060]

# scan shift at 100 MHz on both clock ports
[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.028]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.060]

# port budgets in the functional mode
[[timing.port]]
name = ["l1_*"]
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

[[timing.port]]
name = ["inv_*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = ["l2_*"]
modes = ["func"]
input_ns = [0.0, 0.51]
output_ns = [0.0, 0.51]
load_ff = 10

[[timing.port]]
name = ["ahb_*", "hresetn"]
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]

# drivers and loads of every port in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power from the specification
[power]
macro_mw.fakeram7_256x256 = 6.0
macro_mw.fakeregfile_64x64 = 1.5
macro_mw.fakeram7_64x28 = 0.8

# four sectors a cycle with the four ports on four banks
[[goal]]
figure = "bench_sectors_per_cycle"
min = 3.98

[[goal]]
figure = "bench_hit_latency_cycles"
max = 9

# outline at 46% utilization, frozen with the RTL
[[goal]]
figure = "die_area_um2"
max = 86895

# power at the workload at the typical corner, 12% below the 195.0 mW of release 1.0
[[goal]]
figure = "power_mw"
max = 170
