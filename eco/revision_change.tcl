# REVISION REGISTER ON SPARE CELLS
# The metal revision's change of the production revision: ring address 0x09
# reads STEPPING in bits 3:0 (eco/revision.patch). The ring node reads its
# register file straight from the address byte at the pin and loads the
# word into read_value on the edge that samples byte 1. At 0x09 every term
# of the read mux is inactive and its bits 3:0 read 0; for each bit, a
# spare gate takes one term of the bit's last gate low at 0x09 when STEPPING
# sets the bit, so that the bit reads 1.
#
# The last gates of bits 3:0 (a nand4_1, an o2111ai_1 and two nand3_1) are
# too small to drive the 100 um or more to any spare cluster within the
# production revision's 1.0 ns (run revision, attempts B and C), and so are
# the a221oi_1 gates that form the terms of bits 1 to 3 beside cluster 25.
# Each bit's gate therefore takes a term where a buffer or an inverter
# drives it: bit 1 between its term and the term's buffer, bits 2 and 3 at
# the buffers' outputs and bit 0 at an inverter's, and every gate whose
# output runs back to the read mux ends in an inverter, a mux or a buffer.
# The address decode stands in cluster 26, 240 um east, on the address
# bits' own buffered nets, which run past it from the ring pins, and its
# buffer drives the inverted decode to cluster 25. The two clusters used leave every cell
# within the metal revision's reach (the Hawaiite-DEC floorplan, Spare
# cells).
#
# NAMES
# Cells are named by synthesis (u_ring.u_node._399_) or by the production
# layout's repair (load_slew5336), and nets by synthesis or by that repair
# (net2415); all of these hold for the final layout G. New nets take the
# name of the pin that drives them.
#
# STEPPING
# Each bit's value is set by the one pin marked STEPPING below: on the low
# net (spare_25_low, the LO output of cluster 25's tie cell) the bit reads
# 1, on the high net (spare_25_high, its HI output) it reads 0. The next
# stepping moves only those pins.

# ADDRESS 0x09, INVERTED (cluster 26)
# decode_n = !(in_data[5:0] == 001001), from the address bits' buffered
# nets: net4222 = in_data[0], net297 = in_data[1], net6192 = !in_data[2]
# (a buf_8; the ring node's own in_data[2], net400, comes from an inv_2
# that the extra wire took to 0.97 ns), net299 = !in_data[3], net478 =
# in_data[4] and net406 = in_data[5].
# c = !(in_data[4] | in_data[5]): an a22oi with each input pair on one bit
disconnect spare_26_aoi_0 A1
connect spare_26_aoi_0 A1 net478
disconnect spare_26_aoi_0 A2
connect spare_26_aoi_0 A2 net478
disconnect spare_26_aoi_0 B1
connect spare_26_aoi_0 B1 net406
disconnect spare_26_aoi_0 B2
connect spare_26_aoi_0 B2 net406
connect spare_26_aoi_0 Y spare_26_aoi_0_Y
# b = !in_data[1] & !in_data[2]: the mux passes net6192, or its low input
disconnect spare_26_mux_0 S
connect spare_26_mux_0 S net297
disconnect spare_26_mux_0 A0
connect spare_26_mux_0 A0 net6192
connect spare_26_mux_0 X spare_26_mux_0_X
# in_data[3] from net299 by the XOR with its other input on the high tie.
# The HI pin of the tie lies under three met1 wires of the stream input's
# logic, which leave no way onto it (DRT-0073, run revision); those nets
# are routed again.
connect spare_26_tie_0 HI spare_26_high
reroute u_stream_in._0314_
reroute u_stream_in._0317_
reroute u_stream_in._0318_
disconnect spare_26_xor_0 A
connect spare_26_xor_0 A net299
disconnect spare_26_xor_0 B
connect spare_26_xor_0 B spare_26_high
connect spare_26_xor_0 X spare_26_xor_0_X
# a_n = !(in_data[0] & in_data[3])
disconnect spare_26_nand2_0 A
connect spare_26_nand2_0 A net4222
disconnect spare_26_nand2_0 B
connect spare_26_nand2_0 B spare_26_xor_0_X
connect spare_26_nand2_0 Y spare_26_nand2_0_Y
# bc_n = !(b & c): an o21ai with A1 and A2 on b
disconnect spare_26_oai_0 A1
connect spare_26_oai_0 A1 spare_26_mux_0_X
disconnect spare_26_oai_0 A2
connect spare_26_oai_0 A2 spare_26_mux_0_X
disconnect spare_26_oai_0 B1
connect spare_26_oai_0 B1 spare_26_aoi_0_Y
connect spare_26_oai_0 Y spare_26_oai_0_Y
# decode = !(a_n | bc_n), decode_n by the inverter, and the buffer to
# cluster 25
disconnect spare_26_nor2_0 A
connect spare_26_nor2_0 A spare_26_nand2_0_Y
disconnect spare_26_nor2_0 B
connect spare_26_nor2_0 B spare_26_oai_0_Y
connect spare_26_nor2_0 Y spare_26_nor2_0_Y
disconnect spare_26_inv_0 A
connect spare_26_inv_0 A spare_26_nor2_0_Y
connect spare_26_inv_0 Y spare_26_inv_0_Y
disconnect spare_26_buf_0 A
connect spare_26_buf_0 A spare_26_inv_0_Y
connect spare_26_buf_0 X spare_26_buf_0_X

# TIE OUTPUT FOR THE STEPPING PINS ON THE HIGH NET
connect spare_25_tie_0 HI spare_25_high

# BIT 0 (cluster 25): the nand4 of bit 0 takes the address-0 term net2415
# from the inverter rebuffer2423. o21ai(decode_n, T, term) and the inverter
# give term & (decode_n | T), which drives the term back.
disconnect spare_25_oai_0 A1
connect spare_25_oai_0 A1 spare_26_buf_0_X
# spare_25_oai_0 A2 stays on spare_25_low  # STEPPING[0] = 1
disconnect spare_25_oai_0 B1
connect spare_25_oai_0 B1 net2415
connect spare_25_oai_0 Y spare_25_oai_0_Y
disconnect spare_25_inv_0 A
connect spare_25_inv_0 A spare_25_oai_0_Y
connect spare_25_inv_0 Y spare_25_inv_0_Y
disconnect u_ring.u_node._399_ D
connect u_ring.u_node._399_ D spare_25_inv_0_Y

# BIT 1 (cluster 25): the term _179_ goes to the o2111ai of bit 1 through
# the buffer load_slew5336. xor(term, nor2(decode_n, T)) gives the term, or
# its inverse at 0x09 with T low; the term is 1 there.
disconnect spare_25_nor2_0 A
connect spare_25_nor2_0 A spare_26_buf_0_X
disconnect spare_25_nor2_0 B
connect spare_25_nor2_0 B spare_25_high  # STEPPING[1] = 0
connect spare_25_nor2_0 Y spare_25_nor2_0_Y
disconnect spare_25_xor_0 A
connect spare_25_xor_0 A u_ring.u_node._179_
disconnect spare_25_xor_0 B
connect spare_25_xor_0 B spare_25_nor2_0_Y
connect spare_25_xor_0 X spare_25_xor_0_X
disconnect load_slew5336 A
connect load_slew5336 A spare_25_xor_0_X

# BIT 2 (cluster 25): the buffered term net4538 goes to the nand3 of bit 2.
# The mux passes it, or T at 0x09, and drives it on.
disconnect spare_25_mux_0 S
connect spare_25_mux_0 S spare_26_buf_0_X
disconnect spare_25_mux_0 A0
connect spare_25_mux_0 A0 spare_25_high  # STEPPING[2] = 0
disconnect spare_25_mux_0 A1
connect spare_25_mux_0 A1 net4538
connect spare_25_mux_0 X spare_25_mux_0_X
disconnect u_ring.u_node._413_ A
connect u_ring.u_node._413_ A spare_25_mux_0_X

# BIT 3 (cluster 25): the buffered term net4539 goes to the nand3 of bit 3.
# a22oi(term, decode_n, term, T), the NAND2 with both inputs on its output
# and the buffer give term & (decode_n | T) and drive it on.
disconnect spare_25_aoi_0 A1
connect spare_25_aoi_0 A1 net4539
disconnect spare_25_aoi_0 A2
connect spare_25_aoi_0 A2 spare_26_buf_0_X
disconnect spare_25_aoi_0 B1
connect spare_25_aoi_0 B1 net4539
disconnect spare_25_aoi_0 B2
connect spare_25_aoi_0 B2 spare_25_high  # STEPPING[3] = 0
connect spare_25_aoi_0 Y spare_25_aoi_0_Y
disconnect spare_25_nand2_0 A
connect spare_25_nand2_0 A spare_25_aoi_0_Y
disconnect spare_25_nand2_0 B
connect spare_25_nand2_0 B spare_25_aoi_0_Y
connect spare_25_nand2_0 Y spare_25_nand2_0_Y
disconnect spare_25_buf_0 A
connect spare_25_buf_0 A spare_25_nand2_0_Y
connect spare_25_buf_0 X spare_25_buf_0_X
disconnect u_ring.u_node._419_ A
connect u_ring.u_node._419_ A spare_25_buf_0_X
