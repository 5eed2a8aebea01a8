# CHANNEL MOUTH BLOCKAGES
# The partial blockages only steer global placement. Legalization would
# count the taps under them as misplaced, so they go before it.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# TIE CELL PADDING
# A conb_1 abutting some cells breaks npc.2, so it keeps a site free on
# each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
