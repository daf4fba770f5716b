# timing of the nets that the change reads, on the released database, at the one corner that the
# session loads: the latest and earliest arrival at each, the clock at the registers that the change
# loads, and the released checks at hrdata[7] and at DONE, whose next state has the same form
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/checks.tcl
read_db $::env(ECO_START)
prepare_corners
set ::clock_tree_built 1
read_modes
read_spef $::env(ECO_SPEF)
source $::env(ECO_EDITS)

proc driver_pin {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_pins [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
    }
  }
  error "estimate: no driver of $net_name"
}

foreach mode $::modes {
  set_mode $mode
  puts "estimate: mode $mode, corner $::env(CORNERS)"
  foreach term [lsort [array names eco_terms]] {
    set pin [driver_pin $eco_terms($term)]
    set late [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    set early [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
    puts [format "estimate: %-20s %-28s latest %8.1f ps  earliest %8.1f ps" $term [get_full_name $pin] $late $early]
  }
  foreach register {spare_south2_SDFHx1_0 {u_regs.hrdata\[7\]$_SDFF_PP0_} {u_regs.done$_SDFF_PP0_}} {
    set clock [get_pins $register/CLK]
    puts [format "estimate: clock at %-30s latest %8.1f ps  earliest %8.1f ps" $register \
      [get_property $clock arrival_max_rise] [get_property $clock arrival_min_rise]]
  }
  foreach register {{u_regs.hrdata\[7\]$_SDFF_PP0_} {u_regs.done$_SDFF_PP0_}} {
    report_checks -to [get_pins $register/D] -path_delay max -format full_clock_expanded -digits 1
    report_checks -to [get_pins $register/D] -path_delay min -format full_clock_expanded -digits 1
  }
}
