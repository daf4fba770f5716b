# core period in ps; a speed grade sets its own before it reads this file
if {![info exists core_period]} {
  set core_period 1111
}
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# functional mode: scan shift disabled
set_case_analysis 0 [get_ports scan_en]
# functional mode: reset synchronizers in use
set_case_analysis 0 [get_ports test_mode]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# sram with a typical view only; a part built on other files names them before it reads this file
if {![info exists sram_cells]} {
  set sram_cells fakeregfile_128x64
}
set sram [get_lib_cells */$sram_cells]
set_timing_derate -cell_delay -early 0.90 $sram
set_timing_derate -cell_delay -late 1.10 $sram
set_timing_derate -cell_check -late 1.10 $sram

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# budgets of the core's ports: the intake at 40% of the period, the readout at 45%
set intake_budget [expr {round(0.40 * $core_period)}]
set readout_budget [expr {round(0.45 * $core_period)}]

# vector intake
set intake_inputs [get_ports {vec_valid vec_index[*] vec_weight[*] vec_mask[*]}]
set_input_delay {*}$core -max $intake_budget $intake_inputs
set_input_delay {*}$core -min 0 $intake_inputs
set_output_delay {*}$core -max $intake_budget [get_ports vec_ready]
set_output_delay {*}$core -min 0 [get_ports vec_ready]

# readout stream
set_input_delay {*}$core -max $readout_budget [get_ports m_axis_tready]
set_input_delay {*}$core -min 0 [get_ports m_axis_tready]
set readout_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core -max $readout_budget $readout_outputs
set_output_delay {*}$core -min 0 $readout_outputs

# ahb-lite and its reset
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hready hwdata[*]}]
set_input_delay {*}$fabric -max 1375 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_output_delay {*}$fabric -max 1375 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# core reset and test ports
set other_inputs [get_ports {rst_n scan_en test_mode scan_in[*]}]
set_input_delay {*}$core -max $intake_budget $other_inputs
set_input_delay {*}$core -min 0 $other_inputs
set_output_delay {*}$core -max $intake_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# rst_n is asserted asynchronously and released through the reset synchronizer, so its delay to
# the registers is bounded to one core period
set_max_delay -ignore_clock_latency -from [get_ports rst_n] -to [all_registers] $core_period
# rst_n is asserted asynchronously, so it has no hold or removal relation to the clock
set_false_path -hold -from [get_ports rst_n] -to [all_registers]

# clk and hclk are asynchronous. Paths between them end at a synchronizer's first stage or at
# registers that a synchronized request loads, so only the delay is bounded, to one core period.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] $core_period
# asynchronous crossing from clk to hclk, so hold is not checked
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# asynchronous crossing from hclk to clk, bounded to one core period as above
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] $core_period
# asynchronous crossing from hclk to clk, so hold is not checked
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
