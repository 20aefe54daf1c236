# Metal-only change of release 1.4.1, built from the spare cells of groups 0 and 1, which lie
# nearest the register slave and the sequencer's outcome registers.
#
# term rows name a function of existing registers and ports. eco/spare_map.py finds the routed
# nets that carry it (or its complement, written ~name) and takes the one whose driver lies
# nearest the cell that reads it.
#
# pin rows connect one pin. The connection is one of:
#   term:NAME, term:~NAME   an existing net with that function
#   pin:INSTANCE/PIN        the net on that pin of the frozen layout
#   new:NAME                a net that the change adds
#   keep                    the pin keeps its net
# register rows tie a used spare flop to the register of the patched synthesis that it holds.

term	take_idle	{u_axil_regs.command_req[1]} & ~{u_mbist_control.bist_ack} & ~{u_mbist_control.state[0]} & ~{u_mbist_control.state[1]} & ~{u_mbist_control.state[2]}	the sequencer takes a start from idle
term	core_reset_n	({test_mode} & {rst_core_n}) | (~{test_mode} & {u_clock_reset.u_core_sync.q})	the core reset that clears the core-domain flops, low active
term	read_accept	{s_axil_arvalid} & {u_axil_regs.read_ready}	the slave accepts a read
term	word_status	~{u_axil_regs.read_word[9]} & ~{u_axil_regs.read_word[8]} & ~{u_axil_regs.read_word[7]} & ~{u_axil_regs.read_word[6]} & ~{u_axil_regs.read_word[5]} & ~{u_axil_regs.read_word[4]} & ~{u_axil_regs.read_word[3]} & ~{u_axil_regs.read_word[2]} & {u_axil_regs.read_word[1]} & ~{u_axil_regs.read_word[0]}	the read address decodes STATUS (0x008)
term	word_bist_result	~{u_axil_regs.read_word[9]} & ~{u_axil_regs.read_word[8]} & ~{u_axil_regs.read_word[7]} & ~{u_axil_regs.read_word[6]} & ~{u_axil_regs.read_word[5]} & ~{u_axil_regs.read_word[4]} & ~{u_axil_regs.read_word[3]} & ~{u_axil_regs.read_word[2]} & {u_axil_regs.read_word[1]} & {u_axil_regs.read_word[0]}	the read address decodes BIST_RESULT (0x00C)

register	spare_1_sdfrbpq_1	u_mbist_control.bist_count[0]
register	spare_0_sdfrbpq_1	u_mbist_control.bist_count[1]

# COUNT BIT 0
pin	spare_1_sdfrbpq_1	D	new:eco_count0_next	count bit 0 toggles at a take from idle
pin	spare_1_sdfrbpq_1	RESET_B	term:core_reset_n	cleared by the core reset, from the reset net whose driver lies nearest
pin	spare_1_sdfrbpq_1	Q	keep	count bit 0, also the scan chain link
pin	spare_1_xor2_1	A	pin:spare_1_sdfrbpq_1/Q	count bit 0
pin	spare_1_xor2_1	B	term:take_idle	take from idle
pin	spare_1_xor2_1	X	new:eco_count0_next	count bit 0, next

# COUNT BIT 1
pin	spare_1_nand2_2	A	term:take_idle	take from idle
pin	spare_1_nand2_2	B	pin:spare_1_sdfrbpq_1/Q	count bit 0
pin	spare_1_nand2_2	Y	new:eco_count1_carry_n	carry into bit 1, low active
pin	spare_0_xor2_1	A	pin:spare_0_sdfrbpq_1/Q	count bit 1
pin	spare_0_xor2_1	B	new:eco_count1_carry_n	carry into bit 1, low active
pin	spare_0_xor2_1	X	new:eco_count1_next_n	count bit 1, next, inverted
pin	spare_0_inv_2	A	new:eco_count1_next_n	count bit 1, next, inverted
pin	spare_0_inv_2	Y	new:eco_count1_next	count bit 1, next
pin	spare_0_sdfrbpq_1	D	new:eco_count1_next	count bit 1, next
pin	spare_0_sdfrbpq_1	RESET_B	term:core_reset_n	cleared by the core reset, from the reset net whose driver lies nearest
pin	spare_0_sdfrbpq_1	Q	keep	count bit 1, also the scan chain link

# BIST_RESULT BITS 17:16
pin	spare_1_nor2_2	A	term:~read_accept	no read accepted
pin	spare_1_nor2_2	B	term:~word_bist_result	not BIST_RESULT
pin	spare_1_nor2_2	Y	new:eco_read_bist_result	BIST_RESULT read accepted
pin	spare_1_mux2_2	A0	pin:u_axil_regs.s_axil_rdata[16]$_DFFE_PP0P_/D	read data bit 16 of release 1.4
pin	spare_1_mux2_2	A1	pin:spare_1_sdfrbpq_1/Q	count bit 0
pin	spare_1_mux2_2	S	new:eco_read_bist_result	BIST_RESULT read accepted
pin	spare_1_mux2_2	X	new:eco_rdata16_next	read data bit 16
pin	u_axil_regs.s_axil_rdata[16]$_DFFE_PP0P_	D	new:eco_rdata16_next	read data bit 16
pin	spare_1_a21oi_2	A1	new:eco_read_bist_result	BIST_RESULT read accepted
pin	spare_1_a21oi_2	A2	pin:spare_0_sdfrbpq_1/Q	count bit 1
pin	spare_1_a21oi_2	B1	pin:u_axil_regs.s_axil_rdata[17]$_DFFE_PP0P_/D	read data bit 17 of release 1.4
pin	spare_1_a21oi_2	Y	new:eco_rdata17_next_n	read data bit 17, inverted
pin	spare_1_inv_2	A	new:eco_rdata17_next_n	read data bit 17, inverted
pin	spare_1_inv_2	Y	new:eco_rdata17_next	read data bit 17
pin	u_axil_regs.s_axil_rdata[17]$_DFFE_PP0P_	D	new:eco_rdata17_next	read data bit 17

# STATUS BITS 31:28, REVISION 1
# Only the true decode of STATUS exists, so the select is low active and the mux passes the old
# read data on 1.
pin	spare_0_nand2_2	A	term:read_accept	read accepted
pin	spare_0_nand2_2	B	term:word_status	STATUS
pin	spare_0_nand2_2	Y	new:eco_read_status_n	STATUS read accepted, low active
pin	spare_0_mux2_2	A0	pin:spare_0_tiehi_0/L_HI	revision bit 0 reads 1
pin	spare_0_mux2_2	A1	pin:u_axil_regs.s_axil_rdata[28]$_DFFE_PP0P_/D	read data bit 28 of release 1.4
pin	spare_0_mux2_2	S	new:eco_read_status_n	STATUS read accepted, low active
pin	spare_0_mux2_2	X	new:eco_rdata28_next	read data bit 28
pin	u_axil_regs.s_axil_rdata[28]$_DFFE_PP0P_	D	new:eco_rdata28_next	read data bit 28
