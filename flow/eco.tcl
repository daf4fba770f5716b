source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/clock.tcl
read_db $::env(RESULTS_DIR)/9_route.odb
prepare_corners
set ::clock_tree_built 1
read_modes
check_corner_constraints
source $::env(FLOW_DIR)/padding.tcl
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock M6-M7

set spef $::env(RESULTS_DIR)/10_eco.spef

# parasitics: sign-off's own extraction where it is given, else the kit's rules; one set of
# rules serves both corners
if {[info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) ne ""} {
  read_spef $::env(ECO_SPEF)
} else {
  extract_for_timing $spef
}
report_clock_corners "before the ECO"

# up to three rounds of repair and incremental routing, each judged on fresh parasitics. A routed
# design without violations is left as it is.
for {set round 1} {$round <= 3} {incr round} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set setup_misses [sta::endpoint_violation_count max]
  set hold_misses [sta::endpoint_violation_count min]
  set electrical_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
  puts "ECO round $round: $setup_misses setup, $hold_misses hold and $electrical_misses slew, load or fanout violations"

  # a hold margin counts here too, because global routing's estimate of a long net can hide a
  # margin that the routed net no longer gives
  set hold_short [expr {$eco_hold_margin > 0 && [sta::worst_slack -min] < $eco_hold_margin}]
  if {$setup_misses + $hold_misses + $electrical_misses == 0 && !$hold_short} {
    break
  }

  # cells that stand before the repair are held in place while the new and resized ones are
  # legalized, so that the routing of the rest stays as it is.
  array unset before
  foreach inst [$block getInsts] {
    set before([$inst getName]) [[$inst getMaster] getName]
  }
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin
  set held {}
  set added 0
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists before($name)]} {
      incr added
    } elseif {$before($name) ne [[$inst getMaster] getName]} {
      incr resized
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  puts "ECO round $round: $added cells added, $resized resized"
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_route -end_incremental

  # routing of the touched nets only
  set_thread_count 8
  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -or_seed 1 \
    -output_drc $::env(RESULTS_DIR)/10_eco_drc.rpt -verbose 1
  set_thread_count 4
  global_connect
  check_supplies 1
  puts "antenna violations: [check_antennas -report_file $::env(RESULTS_DIR)/10_eco_antenna.rpt]"
  extract_for_timing $spef
  report_clock_corners "after ECO round $round, extracted"
}

write_stage 10_eco
report_design_area
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay max -fields {fanout capacitance slew} -digits 1
report_checks -path_delay min -fields {fanout capacitance slew} -digits 1

