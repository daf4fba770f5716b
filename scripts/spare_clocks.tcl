# rising clock arrival, latest and earliest, at the clock pin of every spare flop of a routed
# database, at the one corner that the session loads
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/checks.tcl
read_db $::env(RESULTS_DIR)/final.odb
prepare_corners
set ::clock_tree_built 1
read_modes
read_spef $::env(RESULTS_DIR)/final.spef

set out [open $::env(SPARE_CLOCKS) w]
puts $out "# spare flop, latest and earliest rising clock arrival at CLK in ps, corner $::env(CORNERS)"
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![string match spare_*_SDFHx1_* $name]} {
    continue
  }
  set pin [get_pins $name/CLK]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    error "spare clocks: $name/CLK has no clock arrival"
  }
  puts $out [format "%s %.1f %.1f" $name $late $early]
  incr count
}
close $out
if {$count == 0} {
  error "spare clocks: no spare flop in the database"
}
puts "spare clocks: $count spare flops"
