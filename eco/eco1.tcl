source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/clock.tcl
source $::env(FLOW_DIR)/scan.tcl
read_db $::env(ECO_START)
prepare_corners
set ::clock_tree_built 1
read_modes
check_corner_constraints
source $::env(FLOW_DIR)/padding.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set results $::env(RESULTS_DIR)
set_routing_layers -signal $signal_layers -clock M6-M7

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# nets that the flow holds with dont_touch, scan enable among them, take the new pin all the same
proc join_net {terminal net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $terminal connect $net
  $net setDoNotTouch $held
}

proc leave_net {terminal} {
  set net [$terminal getNet]
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $terminal disconnect
  $net setDoNotTouch $held
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# start cells, written out for the list of changes at the end of the ECO
set handle [open $results/start_cells.txt w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^FILLER} $master]} {
    continue
  }
  lassign [$inst getLocation] x y
  puts $handle "[$inst getName] $master $x $y"
}
close $handle

# fill goes, so that new cells find free sites; the finishing stage fills again
set fillers 0
foreach inst [$block getInsts] {
  if {[regexp {^FILLER} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
puts "ECO: $fillers filler cells removed"

global_route -start_incremental

# the netlist patch: cones of the changed compare points
source $::env(ECO_PATCH)
puts "ECO: [llength $::eco_points] compare points taken"
foreach point $::eco_points {
  puts "ECO point: $point"
}
foreach name $::eco_removed_cells {
  puts "ECO removed: $name"
}
if {[llength $::eco_removed_registers] > 0} {
  stop "registers removed by the patch, which the scan chains would lose: $::eco_removed_registers"
}

# new flops take their scan twins, as in the release's scan swap
foreach name $::eco_new_registers {
  set inst [$block findInst $name]
  set twin [scan_master [$inst getMaster]]
  if {$twin eq ""} {
    stop "new register $name ([[$inst getMaster] getName]) has no scan twin"
  }
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
}

# each new cell goes to the mean place of the placed cells that it is joined to. Cells joined only
# to other new cells follow in later passes.
set unplaced {}
foreach name $::eco_new_cells {
  lappend unplaced [$block findInst $name]
}
for {set pass 0} {$pass < 16 && [llength $unplaced] > 0} {incr pass} {
  set targets {}
  foreach inst $unplaced {
    set xs 0
    set ys 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || ![$neighbour isPlaced]} {
          continue
        }
        lassign [centre $neighbour] x y
        incr xs $x
        incr ys $y
        incr count
      }
    }
    if {$count > 0} {
      lappend targets [list $inst [expr {$xs / $count}] [expr {$ys / $count}]]
    }
  }
  if {[llength $targets] == 0} {
    break
  }
  foreach target $targets {
    lassign $target inst x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set unplaced [lsearch -all -inline -not -exact $unplaced $inst]
  }
}
if {[llength $unplaced] > 0} {
  stop "[llength $unplaced] new cells are joined to no placed cell"
}

# clock pins of new flops: the clock net of the nearest register on the same clock source
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[regexp {^ICG} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set registers_by_source [dict create]
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$inst isBlock] || [lsearch -exact $::eco_new_registers [$inst getName]] >= 0} {
    continue
  }
  if {[$clock_pin getNet] eq "NULL" || [regexp {^(ICG|DLL)} [[$inst getMaster] getName]]} {
    continue
  }
  dict lappend registers_by_source [clock_source $clock_pin] $inst
}

foreach entry $::eco_clock_pins {
  lassign $entry name pin source
  set inst [$block findInst $name]
  if {![dict exists $registers_by_source $source]} {
    stop "no register on clock source $source for $name"
  }
  set here [centre $inst]
  set nearest ""
  set best 0
  foreach other [dict get $registers_by_source $source] {
    set gap [distance $here [centre $other]]
    if {$nearest eq "" || $gap < $best} {
      set nearest $other
      set best $gap
    }
  }
  set net [[$nearest findITerm CLK] getNet]
  join_net [$inst findITerm $pin] $net
  lappend ::eco_touched_nets [$net getName]
  puts "ECO clock: $name/$pin on [$net getName] of [$nearest getName], source $source"
}

# the scan input that a net reaches through buffers, inverters and delay cells: {iterm} of a flop's SI or a
# lockup latch's D, {port NAME} for a scan output, or ""
proc scan_follower {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
    set next_nets {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[regexp {^scan_out} [$bterm getName]]} {
          return [list port $bterm]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set pin [[$iterm getMTerm] getName]
        set master [[[$iterm getInst] getMaster] getName]
        if {$pin eq "SI" || ($pin eq "D" && [regexp {^DLL} $master])} {
          return [list iterm $iterm]
        }
        if {$pin eq "A" && [regexp {^(BUF|HB|INV)} $master]} {
          lappend next_nets [[[$iterm getInst] findITerm Y] getNet]
        }
      }
    }
    set nets $next_nets
  }
  return ""
}

# scan chains as stitched
set scan_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]] && [lsearch -exact $::eco_new_registers [$inst getName]] < 0} {
    lappend scan_flops $inst
  }
}
set chain_of [dict create]
set chain_length [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  for {set step 0} {$step < 4000} {incr step} {
    set follower [scan_follower $net]
    if {[lindex $follower 0] ne "iterm"} {
      break
    }
    set next [[lindex $follower 1] getInst]
    if {[regexp {^SDF} [[$next getMaster] getName]]} {
      dict set chain_of [$next getName] $chain
      incr length
      set net [[$next findITerm QN] getNet]
    } else {
      set net [[$next findITerm Q] getNet]
    }
  }
  dict set chain_length $chain $length
}
if {[dict size $chain_of] != [llength $scan_flops]} {
  stop "chains hold [dict size $chain_of] of [llength $scan_flops] scan flops"
}

# new flops join the chain of the nearest flop on the same clock source, after it, as long as that
# chain stays within an even share, rounded up. Flops of the smaller clock domain go first, because
# only the chains that hold that domain can take them.
set total [expr {[llength $scan_flops] + [llength $::eco_new_registers]}]
set cap [expr {($total + $scan_chains - 1) / $scan_chains}]
set ordered {}
foreach name $::eco_new_registers {
  set source [clock_source [[$block findInst $name] findITerm CLK]]
  lappend ordered [list [llength [dict get $registers_by_source $source]] $name]
}
foreach name [lmap entry [lsort -integer -index 0 [lsort -index 1 $ordered]] {lindex $entry 1}] {
  set inst [$block findInst $name]
  set source [clock_source [$inst findITerm CLK]]
  set here [centre $inst]
  set nearest ""
  set best 0
  foreach other [dict get $registers_by_source $source] {
    set other_name [$other getName]
    if {![dict exists $chain_of $other_name]} {
      continue
    }
    if {[dict get $chain_length [dict get $chain_of $other_name]] >= $cap} {
      continue
    }
    set gap [distance $here [centre $other]]
    if {$nearest eq "" || $gap < $best} {
      set nearest $other
      set best $gap
    }
  }
  if {$nearest eq ""} {
    stop "no chain can take $name"
  }

  # the new flop takes what followed the flop before it, delay cells included, and drives the
  # follower from its own output
  set follower [scan_follower [[$nearest findITerm QN] getNet]]
  set own [[$inst findITerm QN] getNet]
  lassign $follower kind terminal
  if {$kind eq "iterm"} {
    set follower_net [$terminal getNet]
    leave_net $terminal
    join_net $terminal $own
  } elseif {$kind eq "port"} {
    set follower_net [$terminal getNet]
    leave_net $terminal
    join_net $terminal $own
  } else {
    stop "cannot find what follows [$nearest getName] in its chain"
  }
  join_net [$inst findITerm SI] $follower_net
  set scan_enable [[$nearest findITerm SE] getNet]
  join_net [$inst findITerm SE] $scan_enable
  set chain [dict get $chain_of [$nearest getName]]
  dict set chain_of $name $chain
  dict incr chain_length $chain
  lappend ::eco_touched_nets [$follower_net getName] [$own getName] [$scan_enable getName]
  puts "ECO scan: $name after [$nearest getName] in chain $chain"
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  puts "ECO chain $chain: [dict get $chain_length $chain] flops"
}

# new cells are legalized with every start cell held
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $::eco_new_cells [$inst getName]] < 0} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of the nets whose pins changed or moved are routed again
set rerouted 0
foreach name [lsort -unique $::eco_touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
foreach name $::eco_new_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
}
puts "ECO: wires of $rerouted nets removed for rerouting"
global_route -end_incremental -congestion_report_file $results/eco1_congestion.rpt
global_connect
check_supplies 1

set_thread_count 8
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -or_seed 1 \
  -output_drc $results/eco1_drc.rpt -verbose 1
set_thread_count 4
puts "antenna violations: [check_antennas -report_file $results/eco1_antenna.rpt]"

# the repair and finishing stages of the release read this database
write_stage 9_route
extract_for_timing $results/9_route.spef
report_clock_corners "after the ECO's routing, extracted"
report_design_area
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1
