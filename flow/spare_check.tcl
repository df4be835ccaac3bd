# Spare cell check

set block [ord::get_db_block]
set spare_failures {}

# Read the record from detailed placement
if {![file readable $::env(SPARE_RECORD)]} {
  error "spare check: no record $::env(SPARE_RECORD)"
}
set recorded [dict create]
set record [open $::env(SPARE_RECORD)]
while {[gets $record line] >= 0} {
  lassign $line name master x y orient clock
  dict set recorded $name [list $master $x $y $orient $clock]
}
close $record
if {[dict size $recorded] == 0} {
  error "spare check: $::env(SPARE_RECORD) lists no spare cells"
}

# Read the metal-only change's mapping table
# Each spare that the change takes is held to the connections that the
# table gives, in place of its tie, open output and dont_touch.
set mapped [dict create]
if {[info exists ::env(MECO_SPARE_TABLE)] && $::env(MECO_SPARE_TABLE) ne ""} {
  if {![file readable $::env(MECO_SPARE_TABLE)]} {
    error "spare check: no mapping table $::env(MECO_SPARE_TABLE)"
  }
  set table [open $::env(MECO_SPARE_TABLE)]
  gets $table header
  while {[gets $table line] >= 0} {
    set fields [split $line "\t"]
    set connections [dict create]
    foreach pair [split [lindex $fields end] " "] {
      set split_at [string first "=" $pair]
      dict set connections [string range $pair 0 [expr {$split_at - 1}]] [string range $pair [expr {$split_at + 1}] end]
    }
    dict set mapped [lindex $fields 2] $connections
  }
  close $table
  if {[dict size $mapped] == 0} {
    error "spare check: $::env(MECO_SPARE_TABLE) maps no spare"
  }
}

# Check a mapped spare's pins against the table
proc check_mapped {inst connections} {
  set faults {}
  set seen {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
    lappend seen $pin
    if {![dict exists $connections $pin]} {
      lappend faults "[$inst getName] $pin is missing from the mapping table"
    } elseif {[dict get $connections $pin] ne $net_name} {
      lappend faults "[$inst getName] $pin is on $net_name, mapped to [dict get $connections $pin]"
    }
    if {[$iterm isOutputSignal] && ($net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2)} {
      lappend faults "[$inst getName] $pin drives nothing"
    }
  }
  foreach pin [dict keys $connections] {
    if {$pin ni $seen} {
      lappend faults "[$inst getName] has no pin $pin"
    }
  }
  return $faults
}

# Follow a net back through buffers and inverters to its port
# Returns the port, or the master that ends the walk, and the inversions.
proc spare_source {net} {
  set inverted 0
  if {$net eq "NULL"} {
    return [list unconnected 0]
  }
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [list [[lindex $ports 0] getName] $inverted]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [list undriven $inverted]
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(INV|CKINV)} $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {^(BUF|HB)} $master]} {
      return [list $master $inverted]
    }
    set net [[$driver findITerm A] getNet]
  }
  return [list unknown $inverted]
}

# Compare every spare with the record
set found [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name]} {
    dict set found $name $inst
  }
}
dict for {name entry} $recorded {
  lassign $entry master x y orient
  if {![dict exists $found $name]} {
    lappend spare_failures "$name is missing"
    continue
  }
  set inst [dict get $found $name]
  if {[[$inst getMaster] getName] ne $master} {
    lappend spare_failures "$name is [[$inst getMaster] getName], recorded as $master"
  }
  if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
    lappend spare_failures "$name stands at [$inst getLocation] [$inst getOrient], recorded at $x $y $orient"
  }
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
    lappend spare_failures "$name is [$inst getPlacementStatus], not FIRM"
  }
}
dict for {name inst} $found {
  if {![dict exists $recorded $name]} {
    lappend spare_failures "$name is not in the record"
  }
}
foreach name [dict keys $mapped] {
  if {![dict exists $found $name] || ![dict exists $recorded $name]} {
    lappend spare_failures "$name is in the mapping table but is no recorded spare"
  }
}

# Check each cluster's connections
# Gate inputs and the flop's D stay on the cluster's tie, gate outputs stay
# open, and the flop stays on its clock's ungated tree, scan_en and its chain.
set clusters [dict create]
dict for {name inst} $found {
  if {[regexp {^spare_(\d+)_(\w+)$} $name -> cluster cell]} {
    dict set clusters $cluster $cell $inst
  }
}
set counts [dict create gates 0 flops 0 ties 0 hclk 0 mapped 0]
set spread_limit [ord::microns_to_dbu 15]
dict for {cluster cells} $clusters {
  # Keep each cluster together
  # A cluster whose cells legalized apart leaves a long tie net and a flop far
  # from the gates that a change would join it to.
  set xs {}
  set ys {}
  dict for {cell inst} $cells {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set spread [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  if {$spread > $spread_limit} {
    lappend spare_failures [format "spare_%s cells spread over %.1f um, more than 15 um" $cluster [ord::dbu_to_microns $spread]]
  }

  set tie_net NULL
  if {[dict exists $cells tie]} {
    set tie [dict get $cells tie]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        set tie_net [$iterm getNet]
      }
    }
    if {$tie_net eq "NULL" || ![$tie_net isDoNotTouch] || ![$tie isDoNotTouch]} {
      lappend spare_failures "spare_${cluster}_tie or its net is missing or not dont_touch"
    }
    dict incr counts ties
  }
  dict for {cell inst} $cells {
    set name [$inst getName]
    if {$cell eq "tie" || ![dict exists $recorded $name]} {
      continue
    }
    if {[dict exists $mapped $name]} {
      dict incr counts mapped
      lappend spare_failures {*}[check_mapped $inst [dict get $mapped $name]]
    }
    if {$cell eq "flop"} {
      dict incr counts flops
      if {[$inst isDoNotTouch]} {
        lappend spare_failures "$name is dont_touch, which stops the tree builder"
      }
      if {![dict exists $mapped $name] && [[$inst findITerm D] getNet] ne $tie_net} {
        lappend spare_failures "$name D is off its tie"
      }
      set clock [lindex [dict get $recorded $name] 4]
      if {$clock eq "hclk"} {
        dict incr counts hclk
      }
      set source [spare_source [[$inst findITerm CLK] getNet]]
      if {$source ne [list $clock 0]} {
        lappend spare_failures "$name CLK comes from $source, not from $clock through buffers"
      }
      set enable [spare_source [[$inst findITerm SE] getNet]]
      if {$enable ne {scan_en 0}} {
        lappend spare_failures "$name SE comes from $enable, not from scan_en through buffers"
      }
      set scan_in [[$inst findITerm SI] getNet]
      set scan_out [[$inst findITerm QN] getNet]
      if {$scan_in eq "NULL" || $scan_out eq "NULL" || [llength [$scan_out getITerms]] + [llength [$scan_out getBTerms]] < 2} {
        lappend spare_failures "$name is off the scan chains"
      }
      continue
    }
    dict incr counts gates
    if {[dict exists $mapped $name]} {
      continue
    }
    if {![$inst isDoNotTouch]} {
      lappend spare_failures "$name is not dont_touch"
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && [$iterm getNet] ne $tie_net} {
        lappend spare_failures "$name $pin is off its tie"
      }
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend spare_failures "$name $pin drives [[$iterm getNet] getName]"
      }
    }
  }
}

# Check the filter test nets that a metal-only change cuts
# Each bank keeps its lookup's and its sweep's filter test as one net with one
# driver, which synthesis keeps by name.
set hook_count 0
for {set bank 0} {$bank < 4} {incr bank} {
  foreach test {filter_positive test_positive} {
    set net [$block findNet "g_bank\[$bank\].u_bank.$test"]
    if {$net eq "NULL"} {
      lappend spare_failures "net g_bank\[$bank\].u_bank.$test is missing"
      continue
    }
    set drivers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        incr drivers
      }
    }
    if {$drivers != 1 || [llength [$net getITerms]] < 2} {
      lappend spare_failures "net [$net getName] has $drivers drivers and [llength [$net getITerms]] pins"
      continue
    }
    incr hook_count
  }
}

# Report and stop on failures
foreach failure [lrange $spare_failures 0 19] {
  puts "Spare check failed: $failure"
}
if {[llength $spare_failures] > 0} {
  error "spare check: [llength $spare_failures] faults in [dict size $recorded] recorded spare cells"
}
puts [format "Spare check: %d clusters, %d cells (%d gates, %d flops of which %d on hclk, %d ties) keep their masters, places and ties" \
  [dict size $clusters] [dict size $found] [dict get $counts gates] [dict get $counts flops] [dict get $counts hclk] \
  [dict get $counts ties]]
puts "Spare check: $hook_count filter test nets found, one driver each"
if {[dict size $mapped] > 0} {
  puts "Spare check: [dict get $counts mapped] spares of the change connected as $::env(MECO_SPARE_TABLE) gives"
}
