set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] sram_slots.tcl]
set slots [sram_slots]

# Returns the placed box of the SRAM of a unit and side, in um.
proc macro_box {slots unit side} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [[dict get $slots [list $unit $side]] getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }]
}

proc port_names {patterns} {
  lmap port [get_ports $patterns] { get_full_name $port }
}

# Pins stand back this far from the macro edges at a channel mouth.
set inset 10.0

# COMPRESSED STREAM
# West, at the mouth of the channel between the list row and quadrant 1.
lassign [macro_box $slots u_lists west] - list_bottom - -
lassign [macro_box $slots u_bank1 west] - - - bank1_top
set_io_pin_constraint -group -order \
  -region [format "left:%.2f-%.2f" [expr {$bank1_top + $inset}] [expr {$list_bottom - $inset}]] \
  -pin_names [port_names {s_axis_tvalid s_axis_tlast s_axis_tready s_axis_tdata*}]

# PIXEL STREAM
# East, at the mouth of the channel between quadrants 1 and 2.
lassign [macro_box $slots u_bank1 east] - bank1_bottom - -
lassign [macro_box $slots u_bank2 east] - - - bank2_top
set_io_pin_constraint -group -order \
  -region [format "right:%.2f-%.2f" [expr {$bank2_top + $inset}] [expr {$bank1_bottom - $inset}]] \
  -pin_names [port_names {m_axis_tvalid m_axis_tlast m_axis_tready m_axis_tdata*}]

# CENTRAL CHANNEL
lassign [macro_box $slots u_bank0 west] - - west_edge -
lassign [macro_box $slots u_bank0 east] east_edge - - -
set channel [format "%.2f-%.2f" [expr {$west_edge + $inset}] [expr {$east_edge - $inset}]]

# REGISTER RING
# North, above the central channel.
set_io_pin_constraint -group -order -region "top:$channel" \
  -pin_names [port_names {ring_clk ring_rst_n ring_in_valid ring_in_data* ring_out_valid ring_out_data*}]

# CLOCK, RESET AND TEST
# South, below the central channel, with clk at the middle of the edge.
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
place_pin -pin_name clk -layer $::env(IO_PLACER_V) -location [list $middle 0] \
  -pin_size {0.28 2.0} -force_to_die_boundary
set_io_pin_constraint -region "bottom:$channel" \
  -pin_names [port_names {rst_n scan_en test_mode scan_in* scan_out*}]
