port	binding	object
address_n0	net	u_ring.reg_req_addr\[0\]$_DFFE_PP_/QN
address_n1	net	u_ring.reg_req_addr\[1\]$_DFFE_PP_/QN
address_n2	net	u_ring.reg_req_addr\[2\]$_DFFE_PP_/QN
address_n3	net	u_ring.reg_req_addr\[3\]$_DFFE_PP_/QN
address_n4	net	u_ring.reg_req_addr\[4\]$_DFFE_PP_/QN
address_n5	net	u_ring.reg_req_addr\[5\]$_DFFE_PP_/QN
address_n6	net	u_ring.reg_req_addr\[6\]$_DFFE_PP_/QN
address_n7	net	u_ring.reg_req_addr\[7\]$_DFFE_PP_/QN
taken_n	net	cpl_taken$_SDFF_PN0_/QN
status_n0	net	cpl_taken_status\[0\]$_DFF_P_/QN
status_n1	net	cpl_taken_status\[1\]$_DFF_P_/QN
status_n2	net	cpl_taken_status\[2\]$_DFF_P_/QN
core_reset	copy	core_reset.sync.q$_DFF_P_/QN
read_data	cut	u_registers.reg_rsp_data\[3\]$_DFF_P_/D
read_data_next	pin	u_registers.reg_rsp_data\[3\]$_DFF_P_/D
tie_high	tie	hi
clock	leaf	core_clk
scan_enable	scan_enable	-
scan_in	chain	in
scan_out	chain	out
