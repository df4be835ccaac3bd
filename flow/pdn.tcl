# Power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Define the block grid
# M8 and M9 carry the mesh and its pins, where the parent's straps land. M5
# straps take the M2 rails up to it, and no supply wire is drawn on M6 or M7,
# which stay free for signals.
define_pdn_grid -name block -voltage_domains CORE -pins {M9}

# Add rails
add_pdn_stripe -grid block -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid block -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Add straps
add_pdn_stripe -grid block -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7

# Centre an M8 pair on the filter RAMs
# A filter RAM is 6 um tall, so with no M8 pair right over it its straps would
# reach no mesh. The taller SRAMs meet a pair at any offset.
set core_y [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] yMin]]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x28"} {
    set box [$inst getBBox]
    set filter_y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set pair_height [expr {2 * 1.6 + 0.8}]
set mesh_offset [expr {fmod($filter_y - $pair_height / 2 - $core_y, 21.6)}]
add_pdn_stripe -grid block -layer M8 -width 1.6 -spacing 0.8 -pitch 21.6 -offset $mesh_offset
add_pdn_stripe -grid block -layer M9 -width 1.6 -spacing 0.8 -pitch 21.6 -offset 5.4

# Connect the layers
# The via arrays from M5 to M8 and from M8 to M9 need wider cut pitches than
# the defaults, which break the kit's via spacing rules.
add_pdn_connect -grid block -layers {M1 M2}
add_pdn_connect -grid block -layers {M2 M5}
add_pdn_connect -grid block -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid block -layers {M8 M9} -cut_pitch {0.114 0.114}

# Reach the SRAM pins
# Each SRAM has VDD and VSS bars across it on M4. Straps over it take them up
# to the mesh.
set halo $::env(MACRO_HALO_UM)
define_pdn_grid -name srams -voltage_domains CORE -macro -cells $::env(MACRO_NAMES) -halo [list $halo $halo $halo $halo]
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.35
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M8} -cut_pitch {0.078 0.078}
