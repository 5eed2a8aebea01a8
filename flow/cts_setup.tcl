# TIE CELL PADDING
# As before legalization: a conb_1 keeps a site free on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# CLOCK NET SLEW
# The tree's own aim holds only the register pins. This bounds every net
# of the tree, with room for the detours that routing adds, below the
# 0.9 ns that the clock pins may see at the slow corner.
set_max_transition 0.5 -clock_path [all_clocks]
