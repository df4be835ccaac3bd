# Placement checks

set block [ord::get_db_block]
set failures {}

# Reread the constraints and count names that match nothing
# The timer only warns about such a name, so the warning is caught here.
set unmatched {}
rename ::sta::sta_warn ::sta::sta_warn_plain
proc ::sta::sta_warn {id message} {
  if {[string match "*not found*" $message]} {
    lappend ::unmatched $message
  }
  ::sta::sta_warn_plain $id $message
}
read_sdc $::env(FLOW_SDC_FILE)
rename ::sta::sta_warn {}
rename ::sta::sta_warn_plain ::sta::sta_warn
if {[llength $unmatched] > 0} {
  lappend failures "constraints: [llength $unmatched] names match nothing"
}

# Look for unconstrained endpoints and unclocked registers
# The timer lists an endpoint that only a set_max_delay bounds (the
# asynchronous reset into its synchronizer) as unconstrained, so such an
# endpoint is accepted when a path delay check reaches it.
set setup_report $::env(REPORTS_DIR)/3_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $setup_report
set report_file [open $setup_report]
set section ""
set open_items 0
while {[gets $report_file line] >= 0} {
  if {[regexp {^Warning: (.*)$} $line -> section]} {
    continue
  }
  set item [string trim $line]
  if {$item eq ""} {
    continue
  }
  if {[string match "*unconstrained endpoint*" $section] && $open_items < 1000} {
    set ends [find_timing_paths -to [get_pins -quiet $item] -path_delay max]
    if {[llength [lsearch -all -inline [lmap end $ends {$end is_path_delay}] 1]] > 0} {
      continue
    }
  }
  incr open_items
  if {$open_items <= 5} {
    puts "Placement check: $section $item"
  }
}
close $report_file
if {$open_items > 0} {
  lappend failures "constraints: check_setup finds $open_items unconstrained or unclocked items, see $setup_report"
}

# Check the macros
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set macros [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set inst
}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
    lappend failures "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width != 0 || ([$box yMin] - [$core yMin]) % $row_height != 0} {
    lappend failures "macro $name is off the placement grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set box [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set other [[lindex $macros $j] getBBox]
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# Check the supplies
# The platform gives M8 and M9 no resistance, which stops the grid check. The
# cells are not yet on rows, so only the grid and the macros are traced here.
global_connect
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "supply $net: $message"
  }
}

# Report and stop on failures
foreach failure $failures {
  puts "Placement check failed: $failure"
}
if {[llength $failures] > 0} {
  error "[llength $failures] placement checks failed"
}
puts "Placement checks: constraints, macros and supplies pass"
