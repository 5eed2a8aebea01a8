set corner $::env(VIEW_CORNER)

# This corner's libraries alone, so that each Liberty view holds only its
# own delays
foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ROUTED_DB)
set ::clock_tree_built 1
# The constraints come without their driving cells, which the timing model
# would otherwise count into every arc
source $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
source [file join [file dirname [info script]] cut_resistance.tcl]
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES_FILE)

set views $::env(VIEW_DIR)
write_timing_model -library_name hawaiite_dec_$corner $views/hawaiite_dec_$corner.lib
write_spef $views/hawaiite_dec_$corner.spef

# Corner-free views, written once with the slow corner
if {$corner eq "ss_100C_1v60"} {
  # Every layer in use is obstructed over the whole outline. The Makefile
  # then cuts each pin at the die edge out of its own layer's obstruction.
  file mkdir $views/uncut
  write_abstract_lef -bloat_occupied_layers $views/uncut/hawaiite_dec.lef
  write_verilog $views/hawaiite_dec.v
  write_sdc -no_timestamp $views/hawaiite_dec.sdc
}
