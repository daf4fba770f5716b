# gate table of STATUS.CORE_RESET on release 1.3's layout, which release 1.4 was made with; it runs at commit 76c95b8
# kind	name	cell	function	pins	note
# terms: nets read, each found in the released netlist by its function over named registers and ports
term	status_lane0_write	-	u_regs.data_phase & u_regs.hreadyout & u_regs.data_write & u_regs.data_register[1] & u_regs.data_register[0] & u_regs.data_lanes[0]	-	STATUS write with byte lane 0, the clear enable of the sticky bits
term	hwdata7	-	hwdata[7]	-	write data bit 7 after its input buffer
term	core_in_reset	-	!(u_cdc.u_core_reset_seen.stage_two | (test_mode & rst_n)) | u_cdc.core_link_down | !u_cdc.u_core_link_up_sync.stage_two | !u_cdc.u_core_ready_sync.stage_two	-	CORE_IN_RESET, with the core reset after its test_mode bypass
term	hresetn_n	-	!hresetn	-	fabric reset, active high, after the input buffer
term	read_select	-	hresetn & u_regs.data_phase & !u_regs.hreadyout & !u_regs.data_write	-	read data phase that loads hrdata
term	status_select	-	u_regs.data_register[1] & u_regs.data_register[0]	-	STATUS addressed in the data phase
term	hrdata7_d	-	hresetn & u_regs.data_phase & !u_regs.hreadyout & !u_regs.data_write & !u_regs.data_register[1] & u_regs.data_register[0] & u_regs.bin_count[7]	u_regs.hrdata[7]/D	next hrdata[7] as released (BIN_COUNT bit 7)
term	core_reset_n	-	-	spare_south2_SDFHx1_0/QN	the spare flop's output, which also feeds the next scan input
# gates: spare, cell, output function, connections
gate	spare_south2_NAND2xp5_0	NAND2xp5	!(status_lane0_write & hwdata7)	A=status_lane0_write B=hwdata7 Y=core_reset_keep	no clear of bit 7 this cycle
gate	spare_south2_INVx1_0	INVx1	!core_reset_n	A=core_reset_n Y=core_reset_q	CORE_RESET
gate	spare_south2_AOI21xp5_0	AOI21xp5	!((core_reset_q & core_reset_keep) | core_in_reset)	A1=core_reset_q A2=core_reset_keep B=core_in_reset Y=core_reset_next_n	set or hold, inverted
gate	spare_south2_NOR2xp33_0	NOR2xp33	!(core_reset_next_n | hresetn_n)	A=core_reset_next_n B=hresetn_n Y=core_reset_d	next state with the fabric reset
flop	spare_south2_SDFHx1_0	SDFHx1	u_regs.core_reset	D=core_reset_d	D off the tie; clock, scan input and scan enable as released
gate	spare_south2_AO32x1_0	AO32x1	(read_select & status_select & core_reset_q) | hrdata7_d	A1=read_select A2=status_select A3=core_reset_q B1=hrdata7_d B2=hrdata7_d Y=hrdata7_next	STATUS term of hrdata[7]
move	u_regs.hrdata[7]	-	-	D=hrdata7_next	hrdata[7] loads the new term
# checks: the new nets against the RTL's next state, over every input combination
check	core_reset_d	-	hresetn & ((!(u_cdc.u_core_reset_seen.stage_two | (test_mode & rst_n)) | u_cdc.core_link_down | !u_cdc.u_core_link_up_sync.stage_two | !u_cdc.u_core_ready_sync.stage_two) | (u_regs.core_reset & !(u_regs.data_phase & u_regs.hreadyout & u_regs.data_write & u_regs.data_register[1] & u_regs.data_register[0] & u_regs.data_lanes[0] & hwdata[7])))	-	next state of CORE_RESET
check	hrdata7_next	-	hresetn & u_regs.data_phase & !u_regs.hreadyout & !u_regs.data_write & u_regs.data_register[0] & ((!u_regs.data_register[1] & u_regs.bin_count[7]) | (u_regs.data_register[1] & u_regs.core_reset))	-	next hrdata[7]
