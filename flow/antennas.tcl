# ANTENNAS
# Diodes are placed on the global routes, with a margin below the allowed
# ratios, so that detailed routing rarely has to bridge.
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_placement -verbose
