# tex_l15 scan shift mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -hold 5 [get_clocks clk_core]

# Fabric clock
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 5 [get_clocks hclk]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold scan enable high while the chains shift
# The scan flop's checks on its data input don't depend on the enable, so the
# functional paths are still timed here, at the shift period.
set_case_analysis 1 [get_ports scan_en]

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

# Core clock ports
set core_outside [at_mean_arrival clk_core]
set core_inputs [get_ports {l1_* inv_* l2_*} -filter "direction == input"]
set core_outputs [get_ports {l1_* inv_* l2_*} -filter "direction == output"]
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -min 0 $core_inputs
set_input_delay {*}$core_outside -max 2000 $core_inputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_output_delay {*}$core_outside -max 2000 $core_outputs

# Fabric clock ports
set fabric_outside [at_mean_arrival hclk]
set fabric_inputs [get_ports {ahb_* hresetn scan_in[15]} -filter "direction == input"]
set fabric_outputs [get_ports {ahb_* scan_out[15]} -filter "direction == output"]
set_input_delay {*}$fabric_outside -min 0 $fabric_inputs
set_input_delay {*}$fabric_outside -max 2000 $fabric_inputs
set_output_delay {*}$fabric_outside -min 0 $fabric_outputs
set_output_delay {*}$fabric_outside -max 2000 $fabric_outputs

# Core reset
# rst_core_n is asynchronous and enters only the reset synchronizer. Its wire keeps the functional bound
# of one clk_core period, and it has no hold check, because its release is resolved by the synchronizer.
set_max_delay -ignore_clock_latency -from [get_ports rst_core_n] 943.4
set_false_path -hold -from [get_ports rst_core_n]

# Clock domain crossings
# clk_core and hclk are asynchronous, and no scan chain joins them. Functional paths between them keep
# the bound of the functional mode and have no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core] 943.4
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk] 943.4
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
