source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/scan.tcl
read_kit_lef
read_verilog $::env(NETLIST)
link_design henan_hist
prepare_design
read_constraints
check_constraints
source $::env(FLOW_DIR)/padding.tcl
source $::env(FLOW_DIR)/halos.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
foreach library [$db getLibs] {
  if {[$library findSite asap7sc7p5t] ne "NULL"} {
    set site [$library findSite asap7sc7p5t]
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

proc master_area {master} {
  set dbu [[ord::get_db_block] getDefUnits]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# area of the scan-mapped netlist, padding included
foreach inst [scan_candidates] {
  set to_swap([$inst getName]) 1
}
set cell_area 0.0
set macro_area 0.0
set padded_cells 0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  if {[info exists to_swap([$inst getName])]} {
    set master [scan_master $master]
    incr flop_count
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[$master getName] in $pin_dense_masters} {
    incr padded_cells
  }
}
set padding_area [expr {2 * $padded_cells * $site_width * $row_height}]

# taps: one a row every two tap distances, checkerboard, and end caps at each row segment
set tap_area [expr {[master_area [$db findMaster TAPCELL_ASAP7_75t_R]]}]

# outline: 3:2 with the long side north to south, the core inside it at the target utilization
set margin [expr {4 * $row_height}]
set used_area [expr {$cell_area + $padding_area + $macro_area}]
for {set pass 0} {$pass < 3} {incr pass} {
  set core_area [expr {$used_area / $utilization}]
  set die_width [expr {($margin * (1 + $aspect_ratio) + sqrt(pow($margin * (1 - $aspect_ratio), 2) + $aspect_ratio * $core_area)) / $aspect_ratio}]
  set core_width [expr {$die_width - 2 * $margin}]
  set core_height [expr {$aspect_ratio * $die_width - 2 * $margin}]
  set taps [expr {$core_height / $row_height * (ceil($core_width / (2.0 * $tap_distance)) + 4)}]
  set used_area [expr {$cell_area + $padding_area + $macro_area + $taps * $tap_area}]
}
set core_width [expr {round($core_width / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin}]
set core_height [expr {round(($aspect_ratio * $die_width - 2 * $margin) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "scan-mapped cells %.1f um2 (%d scan flops), padding %.1f um2, macros %.1f um2" \
  $cell_area $flop_count $padding_area $macro_area]
puts [format "derived outline %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]

# after RTL freeze the outline is the frozen one, whatever the netlist gives
if {[llength $frozen_die] == 2} {
  lassign $frozen_die die_width die_height
  set core_width [expr {$die_width - 2 * $margin}]
  set core_height [expr {$die_height - 2 * $margin}]
  foreach {length step} [list $core_width $site_width $core_height $row_height] {
    if {abs($length / $step - round($length / $step)) > 1e-6} {
      stop [format "the frozen outline %.3f x %.3f um leaves a core off the site grid" $die_width $die_height]
    }
  }
  puts [format "frozen outline %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# tracks: the kit's, except that one M7 track in three is left to the core's routing
source $platform/openRoad/make_tracks.tcl
set m7 [[ord::get_db_tech] findLayer M7]
odb::dbTrackGrid_destroy [$block findTrackGrid $m7]
set m7_grid [odb::dbTrackGrid_create $block $m7]
set m7_pitch [expr {round(0.064 * $dbu)}]
set m7_offset [expr {round(0.016 * $dbu)}]
set die [$block getDieArea]
for {set first 0} {$first < $reserved_track_period - 1} {incr first} {
  set origin [expr {$m7_offset + $first * $m7_pitch}]
  set step [expr {$reserved_track_period * $m7_pitch}]
  $m7_grid addGridPatternX $origin [expr {([$die xMax] - $origin) / $step + 1}] $step
}
$m7_grid addGridPatternY $m7_offset [expr {([$die yMax] - $m7_offset) / $m7_pitch + 1}] $m7_pitch

# SRAMs at the places that the settings give, or else in bank stripes, south to north, when four
# fit the core's height, and otherwise in two rows of two banks.
# Replica 0 is mirrored with its pins east, replica 1 unmirrored with its pins west. Columns stand
# whole column steps apart, which the M9 strap pitch divides, so that straps of each net cross every SRAM.
set sram [$db findMaster $sram_cell]
set sram_width [expr {double([$sram getWidth]) / $dbu}]
set sram_height [expr {double([$sram getHeight]) / $dbu}]
set stripe_height [expr {$core_height / 4}]
if {[llength $sram_places] > 0} {
  foreach inst [$block getInsts] {
    if {[$inst isBlock] && ![dict exists $sram_places [$inst getName]]} {
      stop "no place for SRAM [$inst getName] in sram_places"
    }
  }
  dict for {name place} $sram_places {
    lassign $place x y orientation
    if {[$block findInst $name] eq "NULL"} {
      stop "sram_places names $name, which the netlist does not hold"
    }
    place_macro -macro_name $name -location [list [expr {$margin + $x}] [expr {$margin + $y}]] -orientation $orientation
  }
} else {
  if {$stripe_height - $sram_height >= $stripe_gap} {
    set column_steps {0 3}
    set bank_column {0 0 0 0}
    set bank_row {0 1 2 3}
    set rows 4
  } else {
    set column_steps {0 2 3 5}
    set bank_column {0 2 0 2}
    set bank_row {0 0 1 1}
    set rows 2
    puts [format "four stripes of %.1f um leave less than %.1f um between SRAMs: two rows of two banks" \
      $stripe_height $stripe_gap]
  }
  set row_height_um [expr {$core_height / $rows}]
  if {$row_height_um - $sram_height < $stripe_gap} {
    stop [format "rows of %.1f um cannot hold the SRAMs; plan the macros again" $row_height_um]
  }
  set span [expr {[lindex $column_steps end] * $column_step + $sram_width}]
  set first_column [expr {$margin + ($rows == 4 ? 0.374 * $core_width : 0.4 * ($core_width - $span))}]
  if {$first_column_offset ne ""} {
    set first_column [expr {$margin + $first_column_offset}]
  }
  if {$first_column + $span > $margin + $core_width - ($macro_outer_halo eq "" ? $macro_halo : $macro_outer_halo)} {
    stop "the SRAM columns do not fit the core's width; plan the macros again"
  }
  foreach inst [$block getInsts] {
    if {![$inst isBlock] || ![regexp {u_pipe_(\d+)} [$inst getName] -> pipe]} {
      continue
    }
    set bank [expr {$pipe / 2}]
    set replica [expr {$pipe % 2}]
    set step [lindex $column_steps [expr {[lindex $bank_column $bank] + $replica}]]
    set x [expr {round(($first_column + $step * $column_step) / 0.048) * 0.048}]
    set y [expr {$margin + ([lindex $bank_row $bank] + 0.5) * $row_height_um - $sram_height / 2}]
    if {[llength $sram_row_offsets] == $rows} {
      set y [expr {$margin + [lindex $sram_row_offsets [lindex $bank_row $bank]]}]
    }
    set y [expr {round($y / 0.048) * 0.048}]
    set orientation [expr {$replica == 0 ? "MY" : "R0"}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  }
}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lassign [lmap halo [sram_halos $inst] { expr {round($halo * $dbu)} }] west south east north
  odb::dbBlockage_create $block [expr {[$box xMin] - $west}] [expr {[$box yMin] - $south}] \
    [expr {[$box xMax] + $east}] [expr {[$box yMax] + $north}]
}
check_macros

# with halos that differ by side, the rows are cut at each SRAM's keep-out here, since the tap stage
# cuts by one halo all round. A piece too narrow for a spare island with its taps gets no row, so
# that no cell lands beyond the islands' reach.
set row_halo $macro_halo
if {$macro_outer_halo ne ""} {
  set row_halo [expr {min($macro_halo, $macro_outer_halo)}]
  set keepouts {}
  foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
      set box [$inst getBBox]
      lassign [lmap halo [sram_halos $inst] { expr {round($halo * $dbu)} }] west south east north
      lappend keepouts [list [expr {[$box xMin] - $west}] [expr {[$box yMin] - $south}] \
        [expr {[$box xMax] + $east}] [expr {[$box yMax] + $north}]]
    }
  }
  set least [expr {round($min_strip_width * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set step [$row getSpacing]
    set spans [list [list [$box xMin] [$box xMax]]]
    foreach keepout $keepouts {
      lassign $keepout x1 y1 x2 y2
      if {[$box yMax] <= $y1 || [$box yMin] >= $y2} {
        continue
      }
      set remaining {}
      foreach span $spans {
        lassign $span low high
        if {$x2 <= $low || $x1 >= $high} {
          lappend remaining $span
          continue
        }
        if {$x1 > $low} {
          lappend remaining [list $low $x1]
        }
        if {$x2 < $high} {
          lappend remaining [list $x2 $high]
        }
      }
      set spans $remaining
    }
    if {[llength $spans] == 1 && $spans eq [list [list [$box xMin] [$box xMax]]]} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set origin [$box xMin]
    set y [$box yMin]
    odb::dbRow_destroy $row
    set piece 0
    foreach span $spans {
      lassign $span low high
      set x [expr {$origin + (($low - $origin + $step - 1) / $step) * $step}]
      set count [expr {($high - $x) / $step}]
      if {$count > 0 && $count * $step >= $least} {
        odb::dbRow_create $block ${name}_$piece $site $x $y $orient HORIZONTAL $count $step
        incr piece
      }
    }
  }
}
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $row_halo -halo_width_y $row_halo

# pins: vector intake west, readout east beside the stripe of its bank, the rest south. A drop-in
# takes the pin shapes of the release that it replaces from a table instead.
if {$pin_table eq ""} {
  set die_x [expr {double([$die xMax]) / $dbu}]
  set_io_pin_constraint -region left:* -pin_names [get_ports vec_*]
  for {set bank 0} {$bank < 4} {incr bank} {
    set bits {}
    foreach lane [list $bank [expr {$bank + 4}]] {
      for {set bit 0} {$bit < 32} {incr bit} {
        lappend bits [get_ports "m_axis_tdata\[[expr {32 * $lane + $bit}]\]"]
      }
    }
    set low [expr {$margin + $bank * $stripe_height}]
    set_io_pin_constraint -region right:$low-[expr {$low + $stripe_height}] -pin_names $bits
  }
  set_io_pin_constraint -region right:* -pin_names [get_ports {m_axis_tvalid m_axis_tready m_axis_tlast}]
  set middle [expr {$die_x / 2}]
  set_io_pin_constraint -region bottom:[expr {$middle - 2}]-[expr {$middle + 2}] -pin_names [get_ports {clk rst_n}]
  set_io_pin_constraint -region bottom:0-[expr {$middle - 2}] -pin_names [get_ports {h* }]
  set_io_pin_constraint -region bottom:[expr {$middle + 2}]-$die_x -pin_names [get_ports {scan_* test_mode}]
  place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.192
} else {
  set tech [ord::get_db_tech]
  set handle [open $pin_table]
  set placed 0
  foreach line [split [read $handle] \n] {
    if {[string match #* $line] || [string trim $line] eq ""} {
      continue
    }
    lassign $line name layer x1 y1 x2 y2
    set port [$block findBTerm $name]
    if {$port eq "NULL" || [llength [$port getBPins]] > 0} {
      stop "$pin_table: pin $name is unknown or placed twice"
    }
    set pin [odb::dbBPin_create $port]
    odb::dbBox_create $pin [$tech findLayer $layer] {*}[lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $dbu)} }]
    $pin setPlacementStatus PLACED
    incr placed
  }
  close $handle
  foreach port [$block getBTerms] {
    if {[$port getSigType] ni {POWER GROUND} && [llength [$port getBPins]] == 0} {
      stop "$pin_table: no shape for pin [$port getName]"
    }
  }
  puts "$placed pins placed from $pin_table"
}

# start utilization
set tap_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "TAPCELL_ASAP7_75t_R"} {
    incr tap_count
  }
}
set used [expr {$cell_area + $padding_area + $macro_area + $tap_count * $tap_area}]
puts [format "start utilization %.2f%% (%d taps)" [expr {100 * $used / ($core_width * $core_height)}] $tap_count]

write_stage 1_floorplan
