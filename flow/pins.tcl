# Pin placement

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set margin_x [ord::dbu_to_microns [expr {[$core xMin] - [$die xMin]}]]
set margin_y [ord::dbu_to_microns [expr {[$core yMin] - [$die yMin]}]]

# Index ports by bus name
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set bit 0
  regexp {^(.*)\[(\d+)\]$} $name -> name bit
  dict lappend ports $name [list $bit [$bterm getName]]
}

# Read the committed order
set pins_north {}
set pins_west {}
set order_file [open $::env(PIN_ORDER_FILE)]
while {[gets $order_file line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  set edge [lindex $line 0]
  foreach bus [lrange $line 1 end] {
    if {![dict exists $ports $bus]} {
      error "pin order names $bus, which is no port of $::env(DESIGN_NAME)"
    }
    foreach bit [lsort -integer -index 0 [dict get $ports $bus]] {
      lappend pins_$edge [lindex $bit 1]
    }
    dict unset ports $bus
  }
}
close $order_file
if {[dict size $ports] > 0} {
  error "pin order leaves out [dict keys $ports]"
}

# Find the top of the south band
# The west pins must clear the tallest macro, which blocks M4 beside it.
set band_top 0.0
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "BLOCK"} {
      set band_top [expr {max($band_top, [ord::dbu_to_microns [$master getHeight]])}]
    }
  }
}
set band_top [expr {$margin_y + $band_top + $::env(MACRO_HALO_UM) + 1.0}]

# Place the north edge on M5 tracks
set pitch 0.048
set offset 0.012
set start [expr {$margin_x + 2.0}]
set span [expr {$die_width - 2 * $start}]
set step [expr {$span / [llength $pins_north]}]
puts "Pins: [llength $pins_north] north at [format %.3f $step] um"
set index 0
foreach pin $pins_north {
  set x [expr {$start + ($index + 0.5) * $step}]
  set x [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
  place_pin -pin_name $pin -layer M5 -location [list $x $die_height] -pin_size {0.024 0.384} -force_to_die_boundary
  incr index
}

# Place the west edge on M4 tracks above the south band
set start $band_top
set span [expr {$die_height - $margin_y - 2.0 - $start}]
set step [expr {$span / [llength $pins_west]}]
puts "Pins: [llength $pins_west] west at [format %.3f $step] um from y [format %.2f $start]"
set index 0
foreach pin $pins_west {
  set y [expr {$start + ($index + 0.5) * $step}]
  set y [expr {$offset + round(($y - $offset) / $pitch) * $pitch}]
  place_pin -pin_name $pin -layer M4 -location [list 0 $y] -pin_size {0.384 0.024} -force_to_die_boundary
  incr index
}
