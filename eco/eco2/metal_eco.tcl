# Metal-only change on the released routed database: the spares of the gate table are connected as
# the trace of the table found the nets, only the table's nets are routed again, and every cell,
# fill included, keeps its master, place and orientation.
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/clock.tcl
read_db $::env(ECO_START)
prepare_corners
set ::clock_tree_built 1
read_modes
source $::env(ECO_EDITS)

set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set_routing_layers -signal $signal_layers -clock M6-M7

report_clock_corners "released, before the change"

# cells as released: name, master, place, orientation and status
proc cell_table {block} {
  set rows {}
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    lappend rows "[$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]"
  }
  return [lsort $rows]
}
set cells_before [cell_table $block]

# dont_touch holds the spares and their tie nets, so it is lifted around each connection
proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  set held_inst [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  set held_old 0
  if {$old ne "NULL"} {
    set held_old [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held_old
  }
  set held_net [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held_net
  $inst setDoNotTouch $held_inst
  return [expr {$old eq "NULL" ? "open" : [$old getName]}]
}

global_route -start_incremental

foreach name $eco_new_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "eco: net $name exists already"
  }
  odb::dbNet_create $block $name
}

set changes [open $results/changes.txt w]
foreach edit $eco_edits {
  lassign $edit inst_name pin net_name
  set inst [$block findInst $inst_name]
  set net [$block findNet $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} {
    error "eco: $inst_name or $net_name is not in the database"
  }
  set old [move_pin $inst $pin $net]
  puts $changes "$inst_name $pin $net_name (was $old)"
  puts "eco: $inst_name/$pin on $net_name, was $old"
}
close $changes

# only the table's nets lose their wires; every other net stays as routed
foreach name $eco_touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: touched net $name is not in the database"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $eco_touched] nets to route again"
global_route -end_incremental -congestion_report_file $results/congestion.rpt

set_thread_count 8
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -or_seed 1 \
  -output_drc $results/route_drc.rpt -verbose 1
set_thread_count 4
global_connect
check_supplies 1
puts "antenna violations: [check_antennas -report_file $results/antenna.rpt]"

set cells_after [cell_table $block]
if {$cells_after ne $cells_before} {
  error "eco: the cells changed (names, masters, places, orientations or status)"
}
puts "eco: [llength $cells_after] cells, none added, removed, moved or resized"

foreach edit $eco_edits {
  set inst [$block findInst [lindex $edit 0]]
  if {[string match spare_* [$inst getName]] && ![string match *SDFH* [[$inst getMaster] getName]] \
      && ![$inst isDoNotTouch]} {
    error "eco: [$inst getName] lost its dont_touch"
  }
}

# final layout, netlist, constraints and parasitics
set fillers {}
foreach flavour {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
write_stage final
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fillers] $results/final.v
write_sdc $results/final.sdc

extract_for_timing $results/final.spef
report_clock_corners "after the change, extracted"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1
foreach edit $eco_edits {
  lassign $edit inst_name pin
  if {$pin eq "D"} {
    set sink [get_pins [string map {[ \\[ ] \\]} $inst_name]/D]
    foreach scene $::scenes {
      report_checks -to $sink -path_delay max -scenes $scene -fields {fanout capacitance slew} -digits 1
      report_checks -to $sink -path_delay min -scenes $scene -fields {fanout capacitance slew} -digits 1
    }
  }
}
