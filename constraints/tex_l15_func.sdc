# tex_l15 functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk_core -period 943.4 [get_ports clk_core]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -hold 5 [get_clocks clk_core]

# Fabric clock
create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 5 [get_clocks hclk]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold scan enable low in functional operation
# The scan flop's checks on its scan input don't depend on the enable, so the
# scan links are still timed here, at the functional period.
# The layout flow sets SCAN_EN_FREE to leave it free, so that timing repair also covers the shift paths.
if {![info exists ::env(SCAN_EN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate typical-only macros
# The RAM macros have only a typical view, so their delays take 10% each way.
foreach macro {fakeram7_256x256 fakeregfile_64x64 fakeram7_64x28} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Limit slew
set_max_transition 120 [current_design]

# Drive and load every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports l2_* -filter "direction == output"]

# L1 ports
set core_outside [at_mean_arrival clk_core]
set l1_inputs [get_ports l1_* -filter "direction == input"]
set l1_outputs [get_ports l1_* -filter "direction == output"]
set_input_delay {*}$core_outside -min 0 $l1_inputs
set_input_delay {*}$core_outside -max 380 $l1_inputs
set_output_delay {*}$core_outside -min 0 $l1_outputs
set_output_delay {*}$core_outside -max 380 $l1_outputs

# Invalidation port
set inv_inputs [get_ports inv_* -filter "direction == input"]
set inv_outputs [get_ports inv_* -filter "direction == output"]
set_input_delay {*}$core_outside -min 0 $inv_inputs
set_input_delay {*}$core_outside -max 470 $inv_inputs
set_output_delay {*}$core_outside -min 0 $inv_outputs
set_output_delay {*}$core_outside -max 470 $inv_outputs

# L2 port
set l2_inputs [get_ports l2_* -filter "direction == input"]
set l2_outputs [get_ports l2_* -filter "direction == output"]
set_input_delay {*}$core_outside -min 0 $l2_inputs
set_input_delay {*}$core_outside -max 510 $l2_inputs
set_output_delay {*}$core_outside -min 0 $l2_outputs
set_output_delay {*}$core_outside -max 510 $l2_outputs

# AHB-Lite port and its reset
set fabric_outside [at_mean_arrival hclk]
set ahb_inputs [get_ports {ahb_* hresetn} -filter "direction == input"]
set ahb_outputs [get_ports ahb_* -filter "direction == output"]
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_input_delay {*}$fabric_outside -max 900 $ahb_inputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs
set_output_delay {*}$fabric_outside -max 900 $ahb_outputs

# Scan chains 0 to 14 on the core clock
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_input_delay {*}$core_outside -max 470 $core_scan_inputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_output_delay {*}$core_outside -max 470 $core_scan_outputs

# Scan chain 15 on the fabric clock
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[15]}]
set_input_delay {*}$fabric_outside -max 470 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric_outside -max 470 [get_ports {scan_out[15]}]

# Scan enable, where the layout flow leaves it free
if {[info exists ::env(SCAN_EN_FREE)]} {
  set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
  set_input_delay {*}$core_outside -max 470 [get_ports scan_en]
  set_input_delay {*}$fabric_outside -min 0 -add_delay [get_ports scan_en]
  set_input_delay {*}$fabric_outside -max 470 -add_delay [get_ports scan_en]
}

# Core reset
# rst_core_n is asynchronous and enters only the reset synchronizer. Its wire is bounded to one clk_core
# period instead of cut, and it has no hold check, because its release is resolved by the synchronizer.
set_max_delay -ignore_clock_latency -from [get_ports rst_core_n] 943.4
set_false_path -hold -from [get_ports rst_core_n]

# Clock domain crossings
# clk_core and hclk are asynchronous. Every path between them ends at a two-flop synchronizer or at a
# payload register that a synchronized request or acknowledge qualifies, so each direction is bounded to
# one clk_core period, well inside the two-cycle synchronizer latency, and has no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core] 943.4
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk] 943.4
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
