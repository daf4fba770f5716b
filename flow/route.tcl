source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/clock.tcl
read_db $::env(RESULTS_DIR)/8_grt.odb
prepare_corners
set ::clock_tree_built 1
read_modes
check_corner_constraints

# the kit's SRAM has its signal pins 24 nm wide on the macro edge and M4 supply pins 24 nm inside
# them. Where an M5 track runs just inside that edge, the router reaches the pins through vias
# there that short to the supply pins, so V4 and M5 are kept out of the strip along the pin edge.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set strip [expr {round(0.1 * [$block getDefUnits])}]
foreach inst [$block getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set x1 [expr {[$box xMax] - $strip}]
    set x2 [$box xMax]
  } else {
    set x1 [$box xMin]
    set x2 [expr {[$box xMin] + $strip}]
  }
  foreach layer {V4 M5} {
    odb::dbObstruction_create $block [$tech findLayer $layer] $x1 [$box yMin] $x2 [$box yMax]
  }
}

# detailed routing on the global routes, eight threads and a fixed seed so that a run repeats
set_thread_count 8
set_routing_layers -signal $signal_layers -clock M6-M7
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -or_seed 1 \
  -output_drc $::env(RESULTS_DIR)/9_route_drc.rpt -verbose 1
set_thread_count 4

# the kit has no antenna rules, so this check is expected to find nothing
set antennas [check_antennas -report_file $::env(RESULTS_DIR)/9_route_antenna.rpt]
puts "antenna violations: $antennas"

write_stage 9_route

extract_for_timing $::env(RESULTS_DIR)/9_route.spef
report_clock_corners "after detailed routing, extracted"
report_design_area
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay max -fields {fanout capacitance slew} -digits 1
report_checks -path_delay min -fields {fanout capacitance slew} -digits 1

