# NAMES
# Cells are named by their RTL register, by synthesis (_03408_) or by the
# production layout's repair (rebuffer2182); all of these are the same in
# every layout built from one placement. The only net names are those of
# RTL registers and synthesis (u_setpart.u_finder.target_none_q, _00209_,
# _0825_) and new nets, which take the name of the pin that drives them.
# Two nets are named by the production layout's repair and clock tree and
# hold for the final layout G (commit 2c3d031) and its candidate E alike:
# the raw reset net5043 and the clock leaf clknet_leaf_163_clk.

# ROW LOAD OF THE GROUP FINDER
# The row register, row_q and from_column_q load only while a flagged row
# is left. The mux of cluster 18, 110 um west of the finder's control,
# passes the load enable while target_none_q is low and its tie-low input
# while it is high. It drives the row_q flops and the first buffer of the
# enable's tree (rebuffer2182), which serves the row register and the
# column clear (_03413_). The search logic that also reads the enable
# (_03540_, _03661_) keeps the ungated net.
disconnect spare_18_mux_0 A0
connect spare_18_mux_0 A0 u_setpart.u_finder._00209_
disconnect spare_18_mux_0 S
connect spare_18_mux_0 S u_setpart.u_finder.target_none_q
connect spare_18_mux_0 X spare_18_mux_0_X

disconnect rebuffer2182 A
connect rebuffer2182 A spare_18_mux_0_X
disconnect u_setpart.u_finder.row_q\[0\]$_DFFE_PP_ DE
connect u_setpart.u_finder.row_q\[0\]$_DFFE_PP_ DE spare_18_mux_0_X
disconnect u_setpart.u_finder.row_q\[1\]$_DFFE_PP_ DE
connect u_setpart.u_finder.row_q\[1\]$_DFFE_PP_ DE spare_18_mux_0_X
disconnect u_setpart.u_finder.row_q\[2\]$_DFFE_PP_ DE
connect u_setpart.u_finder.row_q\[2\]$_DFFE_PP_ DE spare_18_mux_0_X
disconnect u_setpart.u_finder.row_q\[3\]$_DFFE_PP_ DE
connect u_setpart.u_finder.row_q\[3\]$_DFFE_PP_ DE spare_18_mux_0_X
disconnect u_setpart.u_finder.row_q\[4\]$_DFFE_PP_ DE
connect u_setpart.u_finder.row_q\[4\]$_DFFE_PP_ DE spare_18_mux_0_X

# THIRD STAGE OF THE CORE RESET SYNCHRONIZER
# The flop of cluster 26 follows stage 2 and takes over its functional
# load, the test-mode reset mux. It is reset by the raw reset, as stage 2
# is. It is clocked by the nearest leaf of the clk tree, whose clkbuf_4
# stands 16 um away: on the leaf of stages 1 and 2, 60 um off, its own
# wire took that leaf's slew at the typical corner to 179 ps, over the
# sign-off command's 150 ps (run metal-change). Stage 2 keeps its
# scan-chain load, so the chains are unchanged, and the new stage's scan
# pins stay on the cluster's tie net.
disconnect spare_26_dff_0 CLK
connect spare_26_dff_0 CLK clknet_leaf_163_clk
disconnect spare_26_dff_0 RESET_B
connect spare_26_dff_0 RESET_B net5043
disconnect spare_26_dff_0 D
connect spare_26_dff_0 D _0825_
connect spare_26_dff_0 Q spare_26_dff_0_Q
disconnect _2144_ A0
connect _2144_ A0 spare_26_dff_0_Q
