# the tester drives clk and hclk from one source in shift, so one clock covers both trees and
# chains may pass from one tree to the other through a lockup latch
create_clock -name scan_clk -period 10000 [get_ports {clk hclk}]
set_clock_uncertainty -setup 75 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# scan enable held in shift
set_case_analysis 1 [get_ports scan_en]
# reset synchronizers bypassed
set_case_analysis 1 [get_ports test_mode]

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
set shift [at_mean_arrival scan_clk]

# every port at 40% of the shift period
set inputs [all_inputs -no_clocks]
set_input_delay {*}$shift -max 4000 $inputs
set_input_delay {*}$shift -min 0 $inputs
set_output_delay {*}$shift -max 4000 [all_outputs]
set_output_delay {*}$shift -min 0 [all_outputs]

# rst_n is asserted asynchronously and reaches the flops through the synchronizer bypass, so its
# delay is bounded to one shift period
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 10000
# rst_n is asserted asynchronously, so it has no hold or removal relation to the clock
set_false_path -hold -from [get_ports rst_n]
