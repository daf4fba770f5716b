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

# clock trunks off M6 and M7
# Around a supply via's landing on M6 the router can step a trunk down to M4 or M5, and it can join
# two close pins on M2. Each such piece away from the net's pins is blocked on its own layer and the
# net is routed again, for up to eight rounds; the blockages are taken out before the database is
# written. A blockage lies only where the net's own wire was, so no other net has to move.
proc trunk_steps {block reach} {
  set steps {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net getSigType] ne "CLOCK" || $wire eq "NULL"} {
      continue
    }
    set trunk 1
    set regions {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT" && ([[$iterm getInst] isBlock] || [[$iterm getMTerm] getSigType] eq "CLOCK")} {
        set trunk 0
        break
      }
      set box [$iterm getBBox]
      lappend regions [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
    if {!$trunk} {
      continue
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend regions [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }

    # pieces: a segment between two points of a path, or a via's landing
    set pieces {}
    set last {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$op ni [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT $::odb::dbWireDecoder_VIA \
          $::odb::dbWireDecoder_TECH_VIA]} {
        set last {}
        continue
      }
      set layer [$decoder getLayer]
      lassign [$decoder getPoint] x y
      if {$layer ne "NULL" && [$layer getName] ni {M6 M7}} {
        if {$op in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT] && [llength $last] == 3 \
            && [lindex $last 0] eq $layer} {
          lappend pieces [list $layer [lindex $last 1] [lindex $last 2] $x $y]
        } else {
          lappend pieces [list $layer $x $y $x $y]
        }
      }
      set last [list $layer $x $y]
    }
    $decoder -delete

    # the part of each piece outside the pins' reach, sampled every 50 nm
    set boxes {}
    foreach piece $pieces {
      lassign $piece layer x1 y1 x2 y2
      set length [expr {max(abs($x2 - $x1), abs($y2 - $y1))}]
      set count [expr {max(1, $length / 50)}]
      set outside {}
      for {set index 0} {$index <= $count} {incr index} {
        set x [expr {$x1 + ($x2 - $x1) * $index / $count}]
        set y [expr {$y1 + ($y2 - $y1) * $index / $count}]
        set near 0
        foreach region $regions {
          lassign $region rx1 ry1 rx2 ry2
          if {$x >= $rx1 && $x <= $rx2 && $y >= $ry1 && $y <= $ry2} {
            set near 1
            break
          }
        }
        if {!$near} {
          lappend outside $x $y
        }
      }
      if {[llength $outside] == 0} {
        continue
      }
      set xs {}
      set ys {}
      foreach {x y} $outside {
        lappend xs $x
        lappend ys $y
      }
      set half [expr {max([$layer getWidth], 100) / 2}]
      lappend boxes [list [$layer getName] [expr {[tcl::mathfunc::min {*}$xs] - $half}] \
        [expr {[tcl::mathfunc::min {*}$ys] - $half}] [expr {[tcl::mathfunc::max {*}$xs] + $half}] \
        [expr {[tcl::mathfunc::max {*}$ys] + $half}]]
    }
    set boxes [lsort -unique $boxes]
    if {[llength $boxes] > 0} {
      lappend steps $net $boxes
    }
  }
  return $steps
}

set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set reach [expr {round(1.0 * $dbu)}]
set spread [expr {round(0.25 * $dbu)}]
set blockages {}
set repeats {}
for {set round 1} {$round <= 8} {incr round} {
  set steps [trunk_steps $block $reach]
  if {[llength $steps] == 0} {
    break
  }
  foreach {net boxes} $steps {
    set name [$net getName]
    puts "trunk repair round $round: $name steps off M6 and M7 in [llength $boxes] places"
    dict incr repeats $name
    foreach box $boxes {
      lassign $box layer x1 y1 x2 y2
      puts "  $layer ([expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]) ([expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}])"
      lappend blockages [odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2]
      if {[dict get $repeats $name] == 1} {
        continue
      }

      # a net that steps down again is kept off M3 to M5 there, a few tracks each way. M2 stays
      # open beyond the net's own wire, since the cells below reach their pins through it.
      foreach lower {M3 M4 M5} {
        lappend blockages [odb::dbObstruction_create $block [$tech findLayer $lower] [expr {$x1 - $spread}] \
          [expr {$y1 - $spread}] [expr {$x2 + $spread}] [expr {$y2 + $spread}]]
      }
    }
    odb::dbWire_destroy [$net getWire]
  }
  set_thread_count 8
  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -or_seed 1 \
    -output_drc $::env(RESULTS_DIR)/10_eco_drc.rpt -verbose 1
  set_thread_count 4
}
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
if {[llength $blockages] > 0} {
  # faults that the blockages left are mended with them gone
  set_thread_count 8
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -or_seed 1 \
    -output_drc $::env(RESULTS_DIR)/10_eco_drc.rpt -verbose 1
  set_thread_count 4
  extract_for_timing $spef
  report_clock_corners "after trunk repair, extracted"
}
puts "clock trunk nets stepping off M6 and M7: [expr {[llength [trunk_steps $block $reach]] / 2}]"

write_stage 10_eco
report_design_area
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay max -fields {fanout capacitance slew} -digits 1
report_checks -path_delay min -fields {fanout capacitance slew} -digits 1

