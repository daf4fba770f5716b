# Trial metal-only change on the grade's routed database (review finding SP-7): the AXI4-Stream
# last flag is qualified by the valid flag (m_axis_tlast = tlast & m_axis_tvalid), made from the
# spare NAND2 and inverter of the island nearest to the last flag's output buffer. No cell is
# added, removed, moved or resized: only connections change, and only the touched nets are
# routed again. The script writes its own database, DEF, netlist and the list of changes.
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/clock.tcl
read_db $::env(TRIAL_START)
prepare_corners
set ::clock_tree_built 1
read_modes
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set_routing_layers -signal $signal_layers -clock M6-M7

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# the cell that drives an output port, and the net on its input
proc port_driver {block port} {
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "trial: no driver of port $port"
}

proc input_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "trial: [$inst getName]/$pin is not connected"
  }
  return $net
}

# dont_touch holds the spares and their tie nets; a metal change lifts it on what it changes
proc join_net {terminal net} {
  set inst [$terminal getInst]
  set held_inst [$inst isDoNotTouch]
  set held_net [$net isDoNotTouch]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  $terminal connect $net
  $net setDoNotTouch $held_net
  $inst setDoNotTouch $held_inst
}

proc leave_net {terminal} {
  set inst [$terminal getInst]
  set net [$terminal getNet]
  set held_inst [$inst isDoNotTouch]
  set held_net [$net isDoNotTouch]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  $terminal disconnect
  $net setDoNotTouch $held_net
  $inst setDoNotTouch $held_inst
  return $net
}

set last_buffer [port_driver $block m_axis_tlast]
set valid_buffer [port_driver $block m_axis_tvalid]
set last_net [input_net $last_buffer A]
set valid_net [input_net $valid_buffer A]
puts "trial: m_axis_tlast from [$last_buffer getName] on [$last_net getName],\
  m_axis_tvalid from [$valid_buffer getName] on [$valid_net getName]"

# the nearest island with both spares still free (inputs on the island's tie-low net)
set target [centre $last_buffer]
set best ""
set best_distance 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_(.+)_NAND2xp5_0$} [$inst getName] -> island]} {
    continue
  }
  set inverter [$block findInst spare_${island}_INVx1_0]
  if {$inverter eq "NULL"} {
    continue
  }
  set d [distance [centre $inst] $target]
  if {$best eq "" || $d < $best_distance} {
    set best $island
    set best_distance $d
  }
}
if {$best eq ""} {
  error "trial: no island with a spare NAND2xp5 and INVx1"
}
set dbu [$block getDefUnits]
set nand [$block findInst spare_${best}_NAND2xp5_0]
set inverter [$block findInst spare_${best}_INVx1_0]
puts "trial: island $best, [format %.2f [expr {double($best_distance) / $dbu}]] um from the buffer"

# cells before the change: name, master, place, orientation, status
proc cell_table {block} {
  set rows {}
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    lappend rows "[$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]"
  }
  return [lsort $rows]
}
set cells_before [cell_table $block]

global_route -start_incremental

set touched [list [$last_net getName] [$valid_net getName]]
set tie_net [leave_net [$nand findITerm A]]
leave_net [$nand findITerm B]
leave_net [$inverter findITerm A]
lappend touched [$tie_net getName]
join_net [$nand findITerm A] $last_net
join_net [$nand findITerm B] $valid_net
set nand_net [odb::dbNet_create $block trial_last_n]
set qualified_net [odb::dbNet_create $block trial_last]
join_net [$nand findITerm Y] $nand_net
join_net [$inverter findITerm A] $nand_net
join_net [$inverter findITerm Y] $qualified_net
leave_net [$last_buffer findITerm A]
join_net [$last_buffer findITerm A] $qualified_net
lappend touched trial_last_n trial_last

foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "trial: nets routed again: [join $touched {, }]"
global_route -end_incremental -congestion_report_file $results/trial_congestion.rpt

set_thread_count 8
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -or_seed 1 \
  -output_drc $results/trial_drc.rpt -verbose 1
set_thread_count 4
global_connect
check_supplies 1
puts "antenna violations: [check_antennas -report_file $results/trial_antenna.rpt]"

set cells_after [cell_table $block]
if {$cells_after ne $cells_before} {
  error "trial: the cells changed (names, masters, places, orientations or status)"
}
puts "trial: [llength $cells_after] cells, none added, removed, moved or resized"

set handle [open $results/trial_changes.txt w]
puts $handle "island $best"
puts $handle "[$nand getName] A [$last_net getName] B [$valid_net getName] Y trial_last_n (was A, B on [$tie_net getName])"
puts $handle "[$inverter getName] A trial_last_n Y trial_last (was A on [$tie_net getName], Y open)"
puts $handle "[$last_buffer getName] A trial_last (was [$last_net getName])"
close $handle

write_db $results/trial.odb
write_def $results/trial.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL} $results/trial.v
extract_for_timing $results/trial.spef
report_clock_corners "after the metal-only change, extracted"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
report_checks -to m_axis_tlast -path_delay max -fields {fanout capacitance slew} -digits 1
report_checks -to m_axis_tlast -path_delay min -fields {fanout capacitance slew} -digits 1
