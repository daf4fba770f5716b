source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/checks.tcl
read_db $::env(RESULTS_DIR)/1_floorplan.odb
prepare_design
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# M9 straps: VDD and VSS alternate every half strap pitch, centred on M7 tracks that the block
# keeps; the SRAM columns stand whole strap pitches apart, so straps of both nets cross every SRAM
set columns {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    lappend columns [expr {double([[$inst getBBox] xMin]) / $dbu}]
  }
}
set columns [lsort -real -unique $columns]
foreach column $columns {
  set phase [expr {($column - [lindex $columns 0]) / $strap_pitch}]
  if {abs($phase - round($phase)) > 1e-6} {
    stop "SRAM column at $column um is off the strap pattern"
  }
}
set m7_period 0.192
set m7_kept 0.080
set first_centre [expr {$m7_kept + ceil(([lindex $columns 0] - $m7_kept) / $m7_period) * $m7_period}]

# M8 straps run midway between two rails and are narrow enough to pass between the stacks
set rail_pitch 0.54
set m8_pitch [expr {$m8_rail_pitches * $rail_pitch}]
set m8_spacing [expr {$m8_pitch / 2 - $rail_pitch / 2 - $m8_width}]
set m8_offset [expr {$rail_pitch / 2 + 2 * $rail_pitch + $rail_pitch / 4}]

proc build_grid {strap_centre} {
  upvar #0 strap_pitch strap_pitch strap_width strap_width core_x core_x
  upvar #0 m8_width m8_width m8_pitch m8_pitch m8_spacing m8_spacing m8_offset m8_offset
  upvar #0 sram_stack_columns sram_stack_columns sram_m5_width sram_m5_width columns columns
  upvar #0 sram_m5_via_pitch sram_m5_via_pitch
  set_voltage_domain -name CORE -power VDD -ground VSS
  define_pdn_grid -name core -voltage_domains CORE -pins M9
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -spacing $m8_spacing -offset $m8_offset
  add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch $strap_pitch \
    -spacing [expr {$strap_pitch / 2 - $strap_width}] -offset [expr {fmod($strap_centre - $core_x, $strap_pitch)}]
  add_pdn_connect -grid core -layers {M1 M2}

  # one via column a stack, so that its M7 landing stays on one kept track
  add_pdn_connect -grid core -layers {M2 M9} -max_columns 1
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  upvar #0 macro_halo macro_halo macro_outer_halo macro_outer_halo
  # the core's rails reach as far as its rows, which stop at the narrower halo
  set halo [expr {$macro_outer_halo eq "" ? 2 : min($macro_halo, $macro_outer_halo)}]
  define_pdn_grid -name sram -macro -cells $::sram_cell -halo [lrepeat 4 $halo] -voltage_domains CORE
  add_pdn_connect -grid sram -layers {M4 M9} -max_columns $sram_stack_columns

  # M5 straps under the M9 straps of the nets named over an SRAM, joined to its M4 supply pins at
  # each crossing and to the M9 strap along their length. One VDD strap crosses each 128-word SRAM
  # and two VSS straps, so VDD binds there. A macro grid's offset counts from the SRAM's edge, and
  # every column stands whole strap pitches from the first.
  if {$sram_m5_width ne ""} {
    foreach net $::sram_m5_nets {
      set shift [expr {$net eq "VDD" ? $strap_pitch / 2 : 0}]
      add_pdn_stripe -grid sram -layer M5 -nets $net -width $sram_m5_width -pitch $strap_pitch \
        -offset [expr {fmod($strap_centre + $shift - [lindex $columns 0], $strap_pitch)}]
    }
    add_pdn_connect -grid sram -layers {M4 M5}
    # the vias to M9 stand apart along the strap, so that their landings on M6 to M8 keep to
    # those layers' width and via spacing rules
    set pitch $sram_m5_via_pitch
    add_pdn_connect -grid sram -layers {M5 M9} -max_columns 1 -split_cuts [list M6 $pitch M7 $pitch M8 $pitch]
  }

  return [expr {[catch {pdngen}] == 0}]
}

# M7 landings of via stacks that miss the kept tracks, as a strap cut by a keep-out or an added
# strap gives them
proc stray_landings {} {
  upvar #0 m7_period m7_period m7_kept m7_kept dbu dbu
  set stray 0
  foreach name {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          continue
        }
        set via [$box getBlockVia]
        if {$via eq "NULL" || [[$via getTopLayer] getName] ni {M7 M8} || [[$via getBottomLayer] getName] ni {M6 M7}} {
          continue
        }
        set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
        set phase [expr {($x - $m7_kept) / $m7_period}]
        if {abs($phase - round($phase)) > 1e-3} {
          incr stray
        }
      }
    }
  }
  return $stray
}

# the first strap position, in kept-track periods, whose grid needs no cut or added strap; a
# speed grade keeps the straps of its release and gives their position
if {$strap_origin ne ""} {
  set strap_centre $strap_origin
  if {![build_grid $strap_centre] || [stray_landings] != 0} {
    stop "the straps at $strap_origin um need a cut or an added strap"
  }
} else {
  set periods [expr {round($strap_pitch / $m7_period)}]
  set built 0
  for {set shift 0} {$shift < $periods && !$built} {incr shift} {
    set strap_centre [expr {$first_centre + $shift * $m7_period}]
    if {[build_grid $strap_centre] && [stray_landings] == 0} {
      set built 1
    } else {
      pdngen -ripup
      pdngen -reset
    }
  }
  if {!$built} {
    stop "no strap position keeps every M7 landing on a kept track"
  }
}
# the stripe pattern starts with the ground net, so VSS lies on this offset and VDD half a pitch east
puts [format "VSS straps at %.3f um modulo %.3f um, VDD half a pitch east" $strap_centre $strap_pitch]

check_supplies
write_stage 2_pdn
