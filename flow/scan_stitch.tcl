source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/scan.tcl
read_db $::env(RESULTS_DIR)/4_global_place.odb
prepare_design
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set chain_count 8

# islands within reach of an hclk register give their first spare flop to hclk, so that a later fix
# on either side of a crossing finds a spare on its own clock and in its own part of a chain
if {$spare_islands > 0} {
  set hclk_registers {}
  foreach inst [$block getInsts] {
    if {[regexp {^spare_} [$inst getName]] || ![regexp {^(SDF|DFF|ASYNC_DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    if {[clock_root [$inst findITerm CLK]] eq "hclk"} {
      set box [$inst getBBox]
      lappend hclk_registers [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  set islands [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^spare_([a-z]+[0-9]+)_} [$inst getName] -> island]} {
      dict lappend islands $island $inst
    }
  }
  set hclk_net [[$block findBTerm hclk] getNet]
  set reach [expr {round($spare_reach * $dbu)}]
  set moved 0
  dict for {island cells} $islands {
    set box [[lindex $cells 0] getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    foreach inst $cells {
      set box [$inst getBBox]
      set x1 [expr {min($x1, [$box xMin])}]
      set y1 [expr {min($y1, [$box yMin])}]
      set x2 [expr {max($x2, [$box xMax])}]
      set y2 [expr {max($y2, [$box yMax])}]
    }
    set x [expr {($x1 + $x2) / 2}]
    set y [expr {($y1 + $y2) / 2}]
    set near 0
    foreach {register_x register_y} $hclk_registers {
      if {abs($register_x - $x) + abs($register_y - $y) <= $reach} {
        set near 1
        break
      }
    }
    if {!$near} {
      continue
    }
    foreach inst $cells {
      if {[string match *_SDFHx1_0 [$inst getName]]} {
        set clock_pin [$inst findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect $hclk_net
        incr moved
      }
    }
  }
  puts "$moved spare flops on hclk"
}

# scan flops by clock, the smaller domains first so that they start the chains near the south edge
set domains [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]]} {
    dict lappend domains [clock_root [$inst findITerm CLK]] $inst
  }
}
set order {}
foreach {clock flops} $domains {
  lappend order [list $clock [llength $flops]]
}
set order [lsort -integer -index 1 $order]

# serpentine through bands of the die, west to east and back
set band [expr {round(4.0 * $dbu)}]
set sequence {}
foreach entry $order {
  set keyed {}
  foreach inst [dict get $domains [lindex $entry 0]] {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend sequence [lindex $item 2]
  }
}

proc net_of_port {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    stop "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# cut the sequence into chains of equal length; a lockup latch joins two clocks within a chain
set total [llength $sequence]
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set previous [net_of_port "scan_in\[$chain\]"]
  set previous_clock ""
  set previous_clock_net ""
  foreach inst [lrange $sequence $first $last] {
    set clock_pin [$inst findITerm CLK]
    set clock [clock_root $clock_pin]
    if {$previous_clock ne "" && $clock ne $previous_clock} {
      set name "scan_lockup_${chain}_$lockups"
      set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_R] $name]
      set latched [odb::dbNet_create $block "${name}_q"]
      [$latch findITerm CLK] connect $previous_clock_net
      [$latch findITerm D] connect $previous
      [$latch findITerm Q] connect $latched
      set box [$inst getBBox]
      $latch setLocation [$box xMin] [$box yMin]
      $latch setPlacementStatus PLACED
      set previous $latched
      incr lockups
    }
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    set previous_clock $clock
    set previous_clock_net [$clock_pin getNet]
  }

  # the scan output port was tied low; its driver now takes the chain's last flop
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  set driver ""
  if {$port_net ne "NULL"} {
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
  }
  if {$driver ne "" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    set buffer_input [[$driver getInst] findITerm A]
    $buffer_input disconnect
    $buffer_input connect $previous
  } else {
    $port disconnect
    $port connect $previous
  }
  puts "chain $chain: scan_in\[$chain\] -> [expr {$last - $first + 1}] flops -> scan_out\[$chain\]"
}
puts "$total scan flops in $chain_count chains, $lockups lockup latches"

global_connect
check_supplies

write_stage 5_scan_stitch
write_verilog -remove_cells TAPCELL_ASAP7_75t_R $::env(RESULTS_DIR)/5_scan_stitch.v
