# Power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Define the block grid
# The parent's bumps land on the M9 pins. Every layer from M5 up carries
# straps, and each via joins two adjacent layers only, because a stack from
# M5 straight to M8 leaves M6 and M7 pads wider than the kit allows.
define_pdn_grid -name block -voltage_domains CORE -pins {M9}

# Add rails
add_pdn_stripe -grid block -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid block -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Add straps on the signal layers
# M6 and M7 straps are as sparse as the drop allows, since both layers also
# carry the return buses. Strap widths on M6 and M7 are odd multiples of the
# layers' minimum width, as the kit requires.
add_pdn_stripe -grid block -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid block -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid block -layer M7 -width 0.544 -spacing 0.352 -pitch 21.6 -offset 10.8

# Feed the pockets between each bank's tag RAM 0 and filter RAM
# The M7 straps miss the pockets of banks 0 and 3, whose M6 straps then reach
# the mesh only through the rails, and a clock buffer there dropped VSS by 4%.
# One more pair in each bank column crosses every pocket.
add_pdn_stripe -grid block -layer M7 -width 0.544 -spacing 0.352 -pitch 101.952 -offset 41.58

# Add the mesh
# M8 and M9 carry no signals, so the mesh covers 59% of each layer. The
# 1.0 um spacing is what the kit asks between wires over 1 um wide.
add_pdn_stripe -grid block -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 0.5
add_pdn_stripe -grid block -layer M9 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 0.5

# Connect the layers
# Cut pitches from M6 up keep the vias of an array far enough apart.
add_pdn_connect -grid block -layers {M1 M2}
add_pdn_connect -grid block -layers {M2 M5}
add_pdn_connect -grid block -layers {M5 M6}
add_pdn_connect -grid block -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid block -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid block -layers {M8 M9} -cut_pitch {0.114 0.114}

# Reach the data RAM pins
# Each SRAM has VDD and VSS bars across it on M4. M5 straps over it take
# them up to the block's M6 straps.
set halo $::env(MACRO_HALO_UM)
set halo_box [list $halo $halo $halo $halo]
define_pdn_grid -name data_rams -voltage_domains CORE -macro -cells fakeram7_256x256 -halo $halo_box
add_pdn_stripe -grid data_rams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_connect -grid data_rams -layers {M4 M5}
add_pdn_connect -grid data_rams -layers {M5 M6}

# Reach the tag and filter RAM pins
# A tag RAM draws nearly a data RAM's current through an eighth of its
# width, and no block M7 strap need cross it. Its own M5, M6 and M7 straps
# take the current to the mesh within a few microns.
define_pdn_grid -name small_rams -voltage_domains CORE -macro -cells {fakeregfile_64x64 fakeram7_64x28} -halo $halo_box
add_pdn_stripe -grid small_rams -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.54
add_pdn_stripe -grid small_rams -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.54
add_pdn_stripe -grid small_rams -layer M7 -width 0.544 -spacing 0.352 -pitch 5.4 -offset 0.54
add_pdn_connect -grid small_rams -layers {M4 M5}
add_pdn_connect -grid small_rams -layers {M5 M6}
add_pdn_connect -grid small_rams -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid small_rams -layers {M7 M8} -cut_pitch {0.078 0.078}
