# ECO (a) from the decoder's spare cells, connections only

# u_ingress.mirror_q is spare_decoder_sdfhx1_0, on clock leaf 151 beside u_ingress.type_q[0]. Its D is
# rst_n & ing_mirror, the synchronous reset of the ingress registers taken from _11473_, the net that
# feeds the reset term of every u_ingress register.
rewire spare_decoder_ao22x1_0 A1 _11473_
rewire spare_decoder_ao22x1_0 A2 eco_a_mirror_late
rewire spare_decoder_ao22x1_0 Y eco_a_mirror_d
rewire spare_decoder_sdfhx1_0 D eco_a_mirror_d
rewire spare_decoder_sdfhx1_0 QN eco_a_mirror_qn

# ing_mirror meets a spare inverter pair first, as every input port meets a buffer, and reaches the flop
# through both spare XOR gates, each a buffer with its B input tied low, for the hold time that the other
# ingress inputs get from their hold buffers
rewire spare_decoder_invx1_0 A ing_mirror
rewire spare_decoder_invx1_0 Y eco_a_mirror_inverted
rewire spare_decoder_invx1_1 A eco_a_mirror_inverted
rewire spare_decoder_invx1_1 Y eco_a_mirror_in
rewire spare_decoder_xor2x1_0 A eco_a_mirror_in
rewire spare_decoder_xor2x1_0 Y eco_a_mirror_early
rewire spare_decoder_xor2x1_1 A eco_a_mirror_early
rewire spare_decoder_xor2x1_1 Y eco_a_mirror_late

# The S1 op code's bit 0 is AO32 _52936_, (~sketch & clearing_q) | (sketch & type_q[0]). Its B1 input
# type_q[0] becomes type_q[0] | mirror_q, the NAND of the two flops' QN outputs, so that bit 0 reads
# OP_QUERY for a mirrored update and is unchanged otherwise. The inverter _52935_ that drove B1 stays in
# place, unloaded.
rewire spare_decoder_nand2x1_0 A _08291_
rewire spare_decoder_nand2x1_0 B eco_a_mirror_qn
rewire spare_decoder_nand2x1_0 Y eco_a_op0_term
rewire _52936_ B1 eco_a_op0_term
