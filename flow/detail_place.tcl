source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/checks.tcl
read_db $::env(RESULTS_DIR)/5_scan_stitch.odb
prepare_design
read_constraints
check_constraints
source $::env(FLOW_DIR)/padding.tcl

# a buffer at every port, the test inputs included, which the port buffering skips while the
# constraints hold them constant
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
foreach port {scan_en test_mode} {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net $port -buffer_name ${port}_port_buffer \
    -net_name ${port}_buffered
}

# electrical repair gives scan_en and the resets their buffer trees. The test inputs are released
# from case analysis for it, because a constant net has no slew and would get a tree of the
# smallest inverters.
set_max_fanout 24 [current_design]
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# the later repairs see these nets as constant and would rebuild the trees from the smallest
# inverters, so the trees are kept as built here.
foreach port {scan_en test_mode} {
  set nets [list [[ord::get_db_block] findNet $port]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set net [lindex $nets $index]
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        continue
      }
      $inst setDoNotTouch 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  puts "$port tree: [llength $nets] nets kept"
}
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
global_connect
check_supplies 1

estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -format end -digits 1
report_checks -path_delay max -fields {fanout capacitance slew} -digits 1

# port budgets
report_checks -path_delay max -from [all_inputs] -format end -group_path_count 5 -digits 1
report_checks -path_delay max -to [all_outputs] -format end -group_path_count 5 -digits 1

write_stage 6_detail_place
write_verilog -remove_cells TAPCELL_ASAP7_75t_R $::env(RESULTS_DIR)/6_detail_place.v
