read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(SRAM_LEF)
read_def $::env(ROUTED_DEF)

# The north-west corner of the final layout: the met5 straps drawn on to the
# die edge, whose ends are the supply pins, over the ring and the margin.
# Every layer below met5 is drawn as well, but no cell names.
save_image -width 900 -area $::env(IMAGE_AREA) \
  -display_option {Misc/Instances/Names false} \
  $::env(IMAGE)
