set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_x1 [expr {double([$core xMin]) / $dbu}]
set core_y1 [expr {double([$core yMin]) / $dbu}]
set core_x2 [expr {double([$core xMax]) / $dbu}]
set core_y2 [expr {double([$core yMax]) / $dbu}]
source $::env(FLOW_DIR)/padding.tcl
source $::env(FLOW_DIR)/halos.tcl

# SRAM halos, grouped into rows of equal height and merged where columns abut
set halos {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    set box [$inst getBBox]
    lassign [sram_halos $inst] west south east north
    lappend halos [list [expr {double([$box xMin]) / $dbu - $west}] [expr {double([$box yMin]) / $dbu - $south}] \
      [expr {double([$box xMax]) / $dbu + $east}] [expr {double([$box yMax]) / $dbu + $north}]]
  }
}
set sram_rows [dict create]
foreach halo $halos {
  dict lappend sram_rows [format "%.3f %.3f" [lindex $halo 1] [lindex $halo 3]] [list [lindex $halo 0] [lindex $halo 2]]
}

# free spans between obstacles along one axis
proc free_spans {low high obstacles} {
  set spans {}
  set start $low
  foreach obstacle [lsort -real -index 0 $obstacles] {
    lassign $obstacle from to
    if {$from > $start} {
      lappend spans [list $start $from]
    }
    set start [expr {max($start, $to)}]
  }
  if {$high > $start} {
    lappend spans [list $start $high]
  }
  return $spans
}

# island points. Bands across the core between the SRAM rows get rows of islands, and the strips
# beside each SRAM row a column of at least two. Counts follow from the planned reach, which stays
# short of the bound because cells and islands both have size.
set points {}
set row_spans {}
foreach key [dict keys $sram_rows] {
  lappend row_spans $key
}
set bands [free_spans $core_y1 $core_y2 $row_spans]
set band_names [dict create 0 south [expr {[llength $bands] - 1}] north]
set band_index 0
foreach band $bands {
  lassign $band y1 y2
  set height [expr {$y2 - $y1}]
  set width [expr {$core_x2 - $core_x1}]
  set best {}
  for {set rows 1} {$rows <= 4} {incr rows} {
    set half [expr {$height / (2.0 * $rows)}]
    if {$half >= $spare_plan_reach} {
      continue
    }
    set columns [expr {int(ceil($width / (2.0 * ($spare_plan_reach - $half))))}]
    if {$best eq "" || $rows * $columns < [lindex $best 0] * [lindex $best 1]} {
      set best [list $rows $columns]
    }
  }
  lassign $best rows columns
  set region [expr {[dict exists $band_names $band_index] ? [dict get $band_names $band_index] : "middle"}]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend points $region [expr {$core_x1 + ($column + 0.5) * $width / $columns}] \
        [expr {$y1 + ($row + 0.5) * $height / $rows}]
    }
  }
  incr band_index
}
foreach key [lsort -real -index 0 [dict keys $sram_rows]] {
  lassign $key y1 y2
  set height [expr {$y2 - $y1}]
  foreach strip [free_spans $core_x1 $core_x2 [dict get $sram_rows $key]] {
    lassign $strip x1 x2
    set width [expr {$x2 - $x1}]
    if {$width < $min_strip_width} {
      continue
    }
    set count [expr {max(2, int(ceil($height / (2.0 * ($spare_plan_reach - $width / 2.0)))))}]
    for {set index 0} {$index < $count} {incr index} {
      lappend points strip [expr {($x1 + $x2) / 2.0}] [expr {$y1 + ($index + 0.5) * $height / $count}]
    }
  }
}

# sites already taken in each row by taps and end caps
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED} || [$inst isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set row_segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $row_segments]]

# the mix of every island, in two rows. Cells that the rules pad keep their free site on each side,
# as the detailed placer counts it, and stand inside a row, never at its ends, so that no placed cell
# can abut them.
set logic_types {TIELOx1 TIEHIx1}
set padded_types {}
foreach {type count} $spare_mix {
  for {set index 0} {$index < $count} {incr index} {
    if {"${type}_ASAP7_75t_R" in $pin_dense_masters} {
      lappend padded_types $type
    } else {
      lappend logic_types $type
    }
  }
}
set island_rows {{} {}}
set index 0
foreach type $logic_types {
  lset island_rows [expr {$index % 2}] end+1 $type
  incr index
}
set index 0
foreach type $padded_types {
  set row [lindex $island_rows [expr {$index % 2}]]
  set middle [expr {[llength $row] / 2}]
  lset island_rows [expr {$index % 2}] [linsert $row $middle $type]
  incr index
}

proc row_width {types} {
  set width 0
  set previous_padded 0
  foreach type $types {
    set master [[ord::get_db] findMaster ${type}_ASAP7_75t_R]
    set padded [expr {"${type}_ASAP7_75t_R" in $::pin_dense_masters}]
    incr width [expr {($padded + $previous_padded) * $::site_width}]
    incr width [$master getWidth]
    set previous_padded $padded
  }
  return $width
}

# the free start nearest a wanted one for a span of the given width in one row, or ""
proc place_span {row_y wanted width} {
  set best ""
  foreach segment [dict get $::row_segments $row_y] {
    lassign $segment x1 x2
    set obstacles {}
    if {[dict exists $::taken $row_y]} {
      set obstacles [dict get $::taken $row_y]
    }
    foreach span [free_spans $x1 $x2 $obstacles] {
      lassign $span low high
      # obstacles of the row's other segments open spans past this one's end
      set high [expr {min($high, $x2)}]
      set low [expr {$x1 + int(ceil(double($low - $x1) / $::site_width)) * $::site_width}]
      set high [expr {$high - $width}]
      if {$high < $low} {
        continue
      }
      set start [expr {min(max($wanted, $low), $high)}]
      set start [expr {$x1 + (($start - $x1) / $::site_width) * $::site_width}]
      if {$start < $low} {
        continue
      }
      if {$best eq "" || abs($start - $wanted) < abs($best - $wanted)} {
        set best $start
      }
    }
  }
  return $best
}

proc row_orient {row_y x} {
  foreach segment [dict get $::row_segments $row_y] {
    lassign $segment x1 x2 orient
    if {$x >= $x1 && $x < $x2} {
      return $orient
    }
  }
  return ""
}

proc spare_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

set scan_enable [$block findNet scan_en]
set core_clock [[$block findBTerm clk] getNet]
set region_counts [dict create]
set island_count 0
set spare_count 0
foreach {region x y} $points {
  set number [expr {[dict exists $region_counts $region] ? [dict get $region_counts $region] : 0}]
  dict set region_counts $region [expr {$number + 1}]
  set island $region$number
  set wanted_y [expr {round($y * $dbu)}]
  set first [lsearch -sorted -integer -bisect $row_ys $wanted_y]
  set first [expr {min(max($first, 0), [llength $row_ys] - 2)}]

  # rows of the island, each centred on the point where the row is free
  set placements {}
  foreach types $island_rows row_y [lrange $row_ys $first [expr {$first + 1}]] {
    set width [row_width $types]
    set start [place_span $row_y [expr {round($x * $dbu) - $width / 2}] $width]
    if {$start eq ""} {
      stop [format "no room for island %s at (%.1f, %.1f)" $island $x $y]
    }
    set orient [row_orient $row_y $start]
    set cursor $start
    set previous_padded 0
    foreach type $types {
      set master [$db findMaster ${type}_ASAP7_75t_R]
      set padded [expr {"${type}_ASAP7_75t_R" in $pin_dense_masters}]
      incr cursor [expr {($padded + $previous_padded) * $site_width}]
      lappend placements $type $cursor $row_y $orient
      incr cursor [$master getWidth]
      set previous_padded $padded
    }
    dict lappend taken $row_y [list $start [expr {$start + $width}]]
  }

  # cells, named by island, type and index
  set indices [dict create]
  set low ""
  set cells {}
  foreach {type cell_x cell_y orient} $placements {
    set index [expr {[dict exists $indices $type] ? [dict get $indices $type] : 0}]
    dict set indices $type [expr {$index + 1}]
    set inst [odb::dbInst_create $block [$db findMaster ${type}_ASAP7_75t_R] spare_${island}_${type}_$index]
    $inst setOrient $orient
    $inst setLocation $cell_x $cell_y
    $inst setPlacementStatus FIRM
    if {$type eq "TIELOx1"} {
      set low [spare_net spare_${island}_low]
      [$inst findITerm L] connect $low
    }
    lappend cells $inst
  }

  # logic inputs and flop data on the tie-low cell, outputs open. Flops take the core clock and the
  # shift enable here, and the scan stage gives them their island's clock and their place in a chain.
  foreach inst $cells {
    set type [regsub {_ASAP7_75t_R$} [[$inst getMaster] getName] ""]
    if {$type eq "SDFHx1"} {
      [$inst findITerm D] connect $low
      [$inst findITerm SE] connect $scan_enable
      [$inst findITerm CLK] connect $core_clock
      set output [spare_net [$inst getName]_qn]
      [$inst findITerm QN] connect $output
      [$inst findITerm SI] connect $output
      incr spare_count
      continue
    }
    if {$type ni {TIELOx1 TIEHIx1}} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
      incr spare_count
    }
    $inst setDoNotTouch 1
  }
  $low setDoNotTouch 1
  incr island_count
}

if {$island_count != $spare_islands} {
  stop "$island_count spare islands placed, $spare_islands planned"
}
puts "spare islands: $island_count ([join [lmap {region count} $region_counts {format "%s %d" $region $count}] {, }]), $spare_count spares"
