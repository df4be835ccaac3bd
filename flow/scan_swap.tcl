# Scan flop swap

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap each flop for its scan twin
# DFFHQNxN and SDFHxN share D, CLK and QN, so the function is unchanged.
# SI stays open until the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive flavour]} {
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $inst_name]
  foreach pin {D CLK QN} {
    set net [dict get $nets $pin]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "Scan: $swapped flops swapped to SDFH"

# Stop on flops without a scan twin
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $name]} {
    error "[$inst getName] is a $name, which has no scan twin"
  }
}

# Hold scan_en for its own tree
# Timing repair in global placement would buffer it with inverter pairs, so it
# is left alone until the tree is built by location after placement.
$scan_enable setDoNotTouch 1
