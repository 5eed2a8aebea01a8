# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The ring is the block's supply pin, where the chip joins it. Rails on met1,
# met4 straps upright in the channels, met5 straps across rows and macros.
define_pdn_grid -name core -voltage_domains CORE -pins {met4 met5}
add_pdn_ring -grid core -layers {met4 met5} -widths 4.0 -spacings 2.0 -core_offsets 2.0
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch $::env(MET4_STRAP_PITCH) \
  -offset [expr {$::env(MET4_STRAP_PITCH) / 2}] -extend_to_core_ring
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6 -extend_to_core_ring
# The via stacks from the rails up to the met4 straps take one cut each,
# on the tracks, so that they block as few met2 and met3 tracks as they can.
add_pdn_connect -grid core -layers {met1 met4} -max_columns 1 -ongrid {met2 met3}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM GRID
# The SRAM has its supplies on met4 bars along its two short sides only.
# The core grid's met5 straps run on across it and drop vias onto both bars.
lassign $::env(MACRO_HALO) halo_x halo_y
define_pdn_grid -name sram -macro -cells sky130_sram_2kbyte_1rw1r_32x512_8 \
  -voltage_domains CORE -halo [list $halo_x $halo_y $halo_x $halo_y] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
