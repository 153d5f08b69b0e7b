# Spare cells used by ECO 2, written by flow/scripts/eco2/edit.tcl
# cell	master	pin	net
spare_g111_inv0	sky130_fd_sc_hd__inv_2	A	_1089_
spare_g111_inv0	sky130_fd_sc_hd__inv_2	Y	eco2_valid_n
spare_g111_nor0	sky130_fd_sc_hd__nor2_2	A	eco2_valid_n
spare_g111_nor0	sky130_fd_sc_hd__nor2_2	B	_1091_
spare_g111_nor0	sky130_fd_sc_hd__nor2_2	Y	eco2_offered
spare_g111_buf	sky130_fd_sc_hd__buf_4	A	eco2_offered
spare_g111_buf	sky130_fd_sc_hd__buf_4	X	eco2_offered_buf
