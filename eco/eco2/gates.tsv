# gate table of STATUS.CORE_RESET, made from spares of the released 1 GHz layout
# kind	name	cell	function	pins	note
# terms: nets read, each found in the released netlist by its function over named registers and ports
term	status_lane0_write	-	u_regs.data_phase & u_regs.hreadyout & u_regs.data_write & u_regs.data_register[1] & u_regs.data_register[0] & u_regs.data_lanes[0]	-	STATUS write with byte lane 0, the clear enable of the sticky bits
term	hwdata7	-	hwdata[7]	-	write data bit 7 after its input buffer
term	core_in_reset	-	!u_cdc.core_reset_sampled_n | u_cdc.core_link_down | !u_cdc.u_core_link_up_sync.stage_two | !u_cdc.u_core_ready_sync.stage_two	-	CORE_IN_RESET, with the core reset as sampled on hclk
term	core_reset_seen_n	-	u_cdc.u_core_reset_seen.stage_two | (test_mode & rst_n)	-	the core reset as the fabric's reset synchronizer gives it, before its sampling flop
term	hresetn_n	-	!hresetn	-	fabric reset, active high, after the input buffer
term	read_select	-	hresetn & u_regs.data_phase & !u_regs.hreadyout & !u_regs.data_write	-	read data phase that loads hrdata
term	status_select	-	u_regs.data_register[1] & u_regs.data_register[0]	-	STATUS addressed in the data phase
term	hrdata7_d	-	hresetn & u_regs.data_phase & !u_regs.hreadyout & !u_regs.data_write & !u_regs.data_register[1] & u_regs.data_register[0] & u_regs.bin_count[7]	u_regs.hrdata[7]/D	next hrdata[7] as released (BIN_COUNT bit 7)
term	core_reset_n	-	-	spare_south2_SDFHx1_0/QN	the spare flop's output, which also feeds the next scan input
# gates: spare, cell, output function, connections
gate	spare_south2_AOI21xp5_0	AOI21xp5	!((status_lane0_write & hwdata7) | core_reset_n)	A1=status_lane0_write A2=hwdata7 B=core_reset_n Y=core_reset_kept	CORE_RESET held, with no clear of bit 7 this cycle
gate	spare_south2_NOR2xp33_0	NOR2xp33	!(core_reset_kept | core_in_reset)	A=core_reset_kept B=core_in_reset Y=core_reset_unset	neither held nor set by CORE_IN_RESET
gate	spare_south2_AOI22xp5_0	AOI22xp5	!((core_reset_unset & core_reset_seen_n) | (hresetn_n & hresetn_n))	A1=core_reset_unset A2=core_reset_seen_n B1=hresetn_n B2=hresetn_n Y=core_reset_d	next state with the core reset's assertion and the fabric reset
flop	spare_south2_SDFHx1_0	SDFHx1	u_regs.core_reset	D=core_reset_d	D off the tie; clock, scan input and scan enable as released
gate	spare_south2_AO32x1_0	AO32x1	(read_select & status_select & core_reset_kept) | hrdata7_d	A1=read_select A2=status_select A3=core_reset_kept B1=hrdata7_d B2=hrdata7_d Y=hrdata7_next	STATUS term of hrdata[7]; a read's data phase has no write, so the held value is CORE_RESET
move	u_regs.hrdata[7]	-	-	D=hrdata7_next	hrdata[7] loads the new term
# checks: the new nets against the RTL's next state, over every input combination
check	core_reset_d	-	hresetn & (!(u_cdc.u_core_reset_seen.stage_two | (test_mode & rst_n)) | (!u_cdc.core_reset_sampled_n | u_cdc.core_link_down | !u_cdc.u_core_link_up_sync.stage_two | !u_cdc.u_core_ready_sync.stage_two) | (u_regs.core_reset & !(u_regs.data_phase & u_regs.hreadyout & u_regs.data_write & u_regs.data_register[1] & u_regs.data_register[0] & u_regs.data_lanes[0] & hwdata[7])))	-	next state of CORE_RESET
check	hrdata7_next	-	hresetn & u_regs.data_phase & !u_regs.hreadyout & !u_regs.data_write & u_regs.data_register[0] & ((!u_regs.data_register[1] & u_regs.bin_count[7]) | (u_regs.data_register[1] & u_regs.core_reset & !(u_regs.data_phase & u_regs.hreadyout & u_regs.data_write & u_regs.data_register[1] & u_regs.data_register[0] & u_regs.data_lanes[0] & hwdata[7])))	-	next hrdata[7]; the clear term is 0 in a read's data phase, written out for the cone's support
