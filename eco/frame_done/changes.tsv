# Release 2.2 metal fix: FRAME_DONE in STATUS bit 5 from spare group g_spare_core[18], and revision 3.
# One connection a line, against release 2.1's routed database. A pin leaves net
# 'from' and joins net 'to'. Names are the layout's, without escapes.
# kind	instance	pin	from	to	purpose
# The bit, stored inverted: QN is FRAME_DONE.
connect	g_spare_core[18].u_spare.u_flop_0	D	g_spare_core[18].u_spare.tie_low	_018373_	D is the complement of the next state
connect	g_spare_core[18].u_spare.u_oai22	A1	g_spare_core[18].u_spare.tie_low	_014082_	the bit, from QN
connect	g_spare_core[18].u_spare.u_oai22	B1	g_spare_core[18].u_spare.tie_low	_052972_	no write of STATUS
connect	g_spare_core[18].u_spare.u_oai22	B2	g_spare_core[18].u_spare.tie_low	_007016_	write data bit 5 low
connect	g_spare_core[18].u_spare.u_nand_0	A	g_spare_core[18].u_spare.tie_high	_034478_	bit held and not cleared, inverted
connect	g_spare_core[18].u_spare.u_nand_0	B	g_spare_core[18].u_spare.tie_high	_012683_	no frame finish
connect	g_spare_core[18].u_spare.u_nand_1	A	g_spare_core[18].u_spare.tie_high	_018378_	next state before reset
connect	g_spare_core[18].u_spare.u_nand_1	B	g_spare_core[18].u_spare.tie_high	net3848	core reset inactive
# The read term, ahead of the read-data register's load enable
connect	g_spare_core[18].u_spare.u_inv_0	A	g_spare_core[18].u_spare.tie_low	_047713_	address is not STATUS
connect	g_spare_core[18].u_spare.u_ao22	A1	g_spare_core[18].u_spare.tie_high	_059290_	read value bit 5 of the other registers
connect	g_spare_core[18].u_spare.u_ao22	B1	g_spare_core[18].u_spare.tie_high	_034316_	address is STATUS
connect	g_spare_core[18].u_spare.u_ao22	B2	g_spare_core[18].u_spare.tie_high	_014082_	the bit
cut	_106853_	B2	_059290_	_018398_	read value bit 5 with FRAME_DONE
# Revision 3: the bit 0 net moves from its tie-low to its tie-high.
revision	u_reg_file.u_revision.g_bit[0].u_high	H	_015592_	u_reg_file.u_revision.g_bit[0].low	revision bit 0 is 1
revision	u_reg_file.u_revision.g_bit[0].u_low	L	u_reg_file.u_revision.g_bit[0].low	_015592_	the tie-low left open
