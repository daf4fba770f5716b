source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/checks.tcl
read_db $::env(RESULTS_DIR)/3_scan_swap.odb
prepare_design
read_constraints
check_constraints
source $::env(FLOW_DIR)/padding.tcl

global_placement -timing_driven -density $place_density

# buffers that timing-driven placement keeps need their supplies
global_connect
check_macros
check_supplies
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
write_stage 4_global_place
