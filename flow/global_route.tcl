source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/clock.tcl
read_db $::env(RESULTS_DIR)/7_cts.odb
prepare_corners
set ::clock_tree_built 1
read_modes
check_corner_constraints
source $::env(FLOW_DIR)/padding.tcl

# signals take M2 to M7 on the floorplan's track grid, which already leaves one M7 track in three
# out. Tree nets that reach no register or macro pin, the trunk, keep to M6 and M7.
set_routing_layers -signal $signal_layers -clock M6-M7
foreach {layers adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $::env(RESULTS_DIR)/8_grt_congestion.rpt -verbose

estimate_parasitics -global_routing
report_clock_corners "at global route"

# repair on the global routes, which are updated for the cells that move
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $global_route_setup_margin
repair_timing -hold -hold_margin $global_route_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $::env(RESULTS_DIR)/8_grt_congestion_repaired.rpt
check_placement -verbose
global_connect
check_supplies 1

estimate_parasitics -global_routing
report_clock_corners "after repair at global route"
report_design_area
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay max -fields {fanout capacitance slew} -digits 1
report_checks -path_delay min -fields {fanout capacitance slew} -digits 1
check_antennas -report_file $::env(RESULTS_DIR)/8_grt_antenna.rpt

write_stage 8_grt
