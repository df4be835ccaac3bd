# Macro placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_width [ord::dbu_to_microns [$core dx]]
set site [[lindex [$block getRows] 0] getSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

# Find the SRAMs by master and bank
# The bank is the number after "bank" in the instance path, and a RAM's index
# is the number after "data" or "tag", else the last number in the path.
set macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  switch $master {
    fakeram7_256x256 { set kind data }
    fakeregfile_64x64 { set kind tag }
    fakeram7_64x28 { set kind filter }
    default { continue }
  }
  set name [$inst getName]
  if {![regexp -nocase -indices {bank\D{0,3}(\d+)} $name -> bank_span]} {
    error "no bank index in macro name $name"
  }
  set bank [string range $name {*}$bank_span]
  set rest [string range $name [lindex $bank_span 1]+1 end]
  set index 0
  if {$kind ne "filter"} {
    if {![regexp -nocase "$kind\\D{0,3}(\\d+)" $rest -> index]} {
      regexp {(\d+)\D*$} $rest -> index
    }
  }
  set key $kind$index/$bank
  if {[dict exists $macros $key]} {
    error "macros [dict get $macros $key] and $name are both $kind $index of bank $bank"
  }
  dict set macros $key $name
}
if {[dict size $macros] != 20} {
  error "expected 20 SRAMs in four banks, found [dict size $macros]: [dict keys $macros]"
}

# Place one macro on the row grid with its pins on M4 tracks
proc place_macro_on_grid {name x y orient} {
  upvar core_x core_x core_y core_y site_width site_width row_height row_height
  set inst [[ord::get_db_block] findInst $name]
  set x [expr {$core_x + round(($x - $core_x) / $site_width) * $site_width}]
  set row [expr {round(($y - $core_y) / $row_height)}]
  set pin [lindex [lmap iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set iterm
  }] 0]
  $inst setOrient $orient
  foreach shift {0 1 2 3 4 5 6 7} {
    set y [expr {$core_y + ($row + $shift) * $row_height}]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    set box [$pin getBBox]
    set pin_y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set track [expr {($pin_y - 0.012) / 0.048}]
    if {abs($track - round($track)) < 0.01} {
      break
    }
  }
  $inst setPlacementStatus FIRM
  puts [format "Macro: %-40s %-5s at %8.3f %8.3f" $name $orient $x $y]
}

# Lay out the bank columns
# Data RAM 0 turns its pins east and data RAM 1 west, so both face the
# channel, with read pins north and address pins south. The tag RAMs stand at
# the south end of the channel with their pins toward its middle, a routing gap
# behind them for the data RAMs' lower pins. The filter RAM stands a few rows
# above tag RAM 0, which leaves the pocket between the tag RAMs open to the
# north, since a neck of short rows there gets no power strap.
set column_width [expr {$core_width / 4}]
set data_master [[$block findInst [dict get $macros data0/0]] getMaster]
set tag_master [[$block findInst [dict get $macros tag0/0]] getMaster]
set data_width [ord::dbu_to_microns [$data_master getWidth]]
set tag_width [ord::dbu_to_microns [$tag_master getWidth]]
set tag_height [ord::dbu_to_microns [$tag_master getHeight]]
set bank_gap 0.54
set tag_gap [expr {2 * $::env(MACRO_HALO_UM)}]
set filter_gap [expr {$tag_gap + 3.0}]
for {set bank 0} {$bank < 4} {incr bank} {
  set west [expr {$core_x + $bank * $column_width}]
  set east [expr {$west + $column_width}]
  set channel_west [expr {$west + $bank_gap + $data_width}]
  set channel_east [expr {$east - $bank_gap - $data_width}]
  place_macro_on_grid [dict get $macros data0/$bank] [expr {$west + $bank_gap}] $core_y R180
  place_macro_on_grid [dict get $macros data1/$bank] $channel_east $core_y MX
  place_macro_on_grid [dict get $macros tag0/$bank] [expr {$channel_west + $tag_gap}] $core_y MY
  place_macro_on_grid [dict get $macros tag1/$bank] [expr {$channel_east - $tag_gap - $tag_width}] $core_y R0
  place_macro_on_grid [dict get $macros filter0/$bank] [expr {$channel_west + $tag_gap}] [expr {$core_y + $tag_height + $filter_gap}] MY
}
