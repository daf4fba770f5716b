source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/checks.tcl
read_db $::env(RESULTS_DIR)/final.odb
prepare_corners
set ::clock_tree_built 1
read_modes
read_spef $::env(RESULTS_DIR)/final.spef

# one corner a session, so that each view has its own corner's clock to output times
set corner [lindex $corners 0]
set process [dict get {slow SS fast FF} $corner]
set views $::env(VIEWS_DIR)
write_timing_model -scene func_$corner -library_name henan_hist_$process $views/henan_hist_$process.lib

# the abstract keeps every shape as drawn. Grown or merged M7 shapes come within the wide-metal
# spacing of the tracks that the block leaves free, and would close them to the routing above.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_factor 0 $views/henan_hist.lef
}
