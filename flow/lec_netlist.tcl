read_db $::env(PLACED_DB)
set block [ord::get_db_block]

# The scan outputs are tied low in the RTL and driven by the chains here, so
# they leave this copy of the netlist, as they leave the reference.
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells [list $::env(TAP_CELL_NAME)] $::env(LEC_NETLIST)
