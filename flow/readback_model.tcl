set platform $::env(PLATFORM_DIR)
set handoff $::env(HANDOFF_DIR)
set corner $::env(READBACK_CORNER)
set view $::env(READBACK_VIEW)

# the block stands in a small top level either as its abstract and model, as the DSP core reads
# them, or as its routed netlist and parasitics, to compare. The model is read with the cell LEFs
# so that its pins are checked against the abstract's.
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2\[12\]*]
  }
}
if {$view eq "model"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $handoff/henan_hist.lef
  read_liberty $handoff/henan_hist_$corner.lib
} else {
  read_liberty $platform/lib/NLDM/$::env(SRAM_CELL).lib
  read_verilog $handoff/henan_hist.v
}
read_verilog $::env(FLOW_DIR)/readback_top.v
with_output_to_variable log {link_design readback_top}
puts -nonewline $log
if {[regexp -line {^(\[WARNING|\[ERROR|Warning|Error).*} $log problem]} {
  puts "ERROR: the block does not link cleanly: $problem"
  exit 1
}
if {$view ne "model"} {
  read_spef -path u_block $handoff/henan_hist_$corner.spef
}

# a flop of the top level on each side of a few block ports
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]
set_clock_groups -asynchronous -group clk -group hclk
set_case_analysis 0 [get_ports {scan_en test_mode}]
set_load 10 [all_outputs]
set_input_delay 0 -clock clk [all_inputs -no_clocks]
set_output_delay 0 -clock clk [all_outputs]
set_input_delay 0 -clock hclk [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hready hwdata[*]}]
set_output_delay 0 -clock hclk [get_ports {hrdata[*] hreadyout hresp}]

# clocks are propagated, as at the top level after its tree. With ideal clocks the timer takes the
# model's insertion delay off its clock pin, as if the top's tree reached the block early, which
# the netlist view does not do, so the two views would no longer compare.
set_propagated_clock [all_clocks]

with_output_to_variable log {check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -generated_clocks}
puts -nonewline $log
puts "check_setup: [expr {[string trim $log] eq "" ? "clean" : "findings above"}]"

# paths inside the routed netlist count in its worst slack, so only the paths through the block's
# ports compare the two views.
puts "readback $view $corner"
if {$view eq "model"} {
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}
foreach pin {vec_valid vec_ready hsel hreadyout} {
  report_checks -through [get_pins u_block/$pin] -path_delay min_max -format end -digits 1
}
report_checks -through [get_pins u_block/vec_valid] -path_delay max -digits 1
report_checks -through [get_pins u_block/vec_ready] -path_delay min -digits 1
