# Placed layout picture

# Read the views
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeregfile_64x64 fakeram7_64x28} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(PLACED_DEF)

# Drop the supply wires from the view
# Without a window the viewer draws every layer, and the grid would hide the cells.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
    }
  }
}

# Save the picture
save_image -width 2400 $::env(PLACED_IMAGE)
puts "Image: $::env(PLACED_IMAGE)"
