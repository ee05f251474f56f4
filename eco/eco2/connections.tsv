# instance	pin	net (new NAME, or the net on INSTANCE/PIN in release 1.2)
# ERROR ON WRITES TO READ-ONLY WORDS
# The word and write flops' D inputs carry the address phase's haddr[6:2]
# and hwrite, and the error flop takes the new term only in an address phase.
spare_c12_nor_0	A	u_ahb_slave.word_q[1]$_DFFE_PP_/D
spare_c12_nor_0	B	u_ahb_slave.word_q[2]$_DFFE_PP_/D
spare_c12_nor_0	Y	new eco2_word_21_low
spare_c12_nor_1	A	u_ahb_slave.word_q[3]$_DFFE_PP_/D
spare_c12_nor_1	B	u_ahb_slave.word_q[4]$_DFFE_PP_/D
spare_c12_nor_1	Y	new eco2_word_43_low
spare_c12_nand_0	A	new eco2_word_21_low
spare_c12_nand_0	B	new eco2_word_43_low
spare_c12_nand_0	Y	new eco2_word_high_set
spare_c12_inv_0	A	u_ahb_slave.word_q[0]$_DFFE_PP_/D
spare_c12_inv_0	Y	new eco2_word_0_low
spare_c12_oai21_0	A1	new eco2_word_0_low
spare_c12_oai21_0	A2	new eco2_word_high_set
spare_c12_oai21_0	B	u_ahb_slave.write_q$_DFFE_PP_/D
spare_c12_oai21_0	Y	new eco2_read_only_write_n
spare_c12_invx4_0	A	u_ahb_slave.error_q$_DFF_P_/D
spare_c12_invx4_0	Y	new eco2_error_before_n
spare_c12_oai22_0	A1	_31602_/A
spare_c12_oai22_0	A2	new eco2_read_only_write_n
spare_c12_oai22_0	B1	new eco2_error_before_n
spare_c12_oai22_0	B2	new eco2_error_before_n
spare_c12_oai22_0	Y	new eco2_error_next
u_ahb_slave.error_q$_DFF_P_	D	new eco2_error_next
# ID BITS 1:0
# Both bits flip while the word address is ID (0x31 becomes 0x32).
spare_c12_xnor_0	A	_23384_/A
spare_c12_xnor_0	B	_23462_/Y
spare_c12_xnor_0	Y	new eco2_read_bit_0_n
_23384_	A	new eco2_read_bit_0_n
spare_c12_mux_0	A1	_23425_/A
spare_c12_mux_0	A2	_23462_/Y
spare_c12_mux_0	Y	new eco2_read_bit_1_n
_23425_	A	new eco2_read_bit_1_n
