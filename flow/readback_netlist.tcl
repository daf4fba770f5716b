set platform $::env(PLATFORM_DIR)
set handoff $::env(HANDOFF_DIR)
set corner $::env(READBACK_CORNER)
set mode $::env(READBACK_MODE)

proc stop {message} {
  puts "ERROR: $message"
  exit 1
}

# the corner's cell libraries, as the flow reads them, and the SRAM's typical view
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2\[12\]*]
  }
}
read_liberty $platform/lib/NLDM/$::env(SRAM_CELL).lib
read_verilog $handoff/henan_hist.v
link_design henan_hist
read_spef $handoff/henan_hist_$corner.spef

# the hand-off constraints stand alone. The project's own constraints can be read instead, to
# compare, and then need the built tree that their port budget helper follows.
set constraints $handoff/henan_hist_$mode.sdc
if {[info exists ::env(READBACK_SDC)] && $::env(READBACK_SDC) ne ""} {
  set constraints $::env(READBACK_SDC)
  set ::clock_tree_built 1
}
with_output_to_variable log [list read_sdc $constraints]
puts -nonewline $log
if {[regexp -line {^(Warning|Error|\[WARNING|\[ERROR).*} $log problem]} {
  stop "$constraints does not read cleanly: $problem"
}
set_propagated_clock [all_clocks]

with_output_to_variable log {check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -generated_clocks}
puts -nonewline $log
if {[string trim $log] ne ""} {
  puts "check_setup: findings above"
  # in shift the timer passes no edge through a clock gate held open by scan_en, so only func
  # must be clean
  if {[info exists ::env(READBACK_SETUP_CLEAN)] && $::env(READBACK_SETUP_CLEAN)} {
    stop "check_setup reports findings for $constraints"
  }
} else {
  puts "check_setup: clean"
}

puts "readback $mode $corner: [file tail $constraints]"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_tns -min -digits 1
report_checks -path_delay [expr {$corner eq "FF" ? "min" : "max"}] -fields {slew capacitance} -digits 1
