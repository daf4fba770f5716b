proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_clock_pin {iterm} {
  set name [[$iterm getMTerm] getName]
  return [expr {[$iterm isInputSignal] && ($name eq "CLK" || [[$iterm getMTerm] getSigType] eq "CLOCK")}]
}

# the clock port reached from a net through buffers and inverters alone, or "" past a clock gate
proc ungated_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# buffers and inverters of the tree that drive register clock pins, with the clock port above them
proc leaf_drivers {port} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    set driver [net_driver $net]
    if {$driver eq "" || [[$driver getInst] findITerm A] eq "NULL"} {
      continue
    }
    set registers 0
    foreach iterm [$net getITerms] {
      if {[is_clock_pin $iterm] && ![[$iterm getInst] isBlock]} {
        incr registers
      }
    }
    if {$registers == 0} {
      continue
    }
    set parent [[[$driver getInst] findITerm A] getNet]
    if {[ungated_root $parent] eq $port} {
      lappend leaves [$driver getInst]
    }
  }
  return $leaves
}

# mean arrival at the register clock pins of a clock, in ps
proc register_mean_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins -clock $clock] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF"} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    stop "no register of $clock has an arrival"
  }
  return [expr {$sum / $count}]
}

# the macro's clock pins get a buffer of their own beside them. It is fed from the ungated tree
# net nearby whose arrival, through that buffer into the pins' load of about 50 fF, comes nearest
# the registers' mean. A copy of the nearest leaf, fed from the leaf's input, was 60 ps early or
# late, depending on the leaf's size and level.
proc hang_on_register_tree {macro pins port leaves target buffer_cell reach_um} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set box [[lindex $pins 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set reach [expr {round($reach_um * $dbu)}]

  # feeds: the input and output nets of the leaves within reach
  set feeds {}
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    if {abs($x - $pin_x) + abs($y - $pin_y) > $reach} {
      continue
    }
    foreach net [list [[$leaf findITerm A] getNet] [[$leaf findITerm Y] getNet]] {
      if {[lsearch -exact $feeds $net] < 0} {
        lappend feeds $net
      }
    }
  }
  if {[llength $feeds] == 0} {
    stop "no ungated leaf of the $port tree within $reach_um um of [$macro getName]"
  }

  # the buffer just outside the halo, facing the pins
  set name "[string map {. _} [$macro getName]]_clock"
  set master [[ord::get_db] findMaster $buffer_cell]
  set buffer [odb::dbInst_create $block $master ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    $pin connect $net
  }
  set macro_box [$macro getBBox]
  set gap [expr {round(($::macro_halo + 1.0) * $dbu)}]
  if {$pin_x > ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set x [expr {[$macro_box xMax] + $gap}]
  } else {
    set x [expr {[$macro_box xMin] - $gap - [$master getWidth]}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED

  set probe [get_pins "[$macro getName]/[[[lindex $pins 0] getMTerm] getName]"]
  set best ""
  foreach feed $feeds {
    [$buffer findITerm A] connect $feed
    estimate_parasitics -placement
    set error [expr {abs([get_property $probe arrival_max_rise] - $target)}]
    if {$best eq "" || $error < $best_error} {
      set best $feed
      set best_error $error
    }
    [$buffer findITerm A] disconnect
  }
  [$buffer findITerm A] connect $best
  estimate_parasitics -placement
  puts [format "%s: clock pins on %s, fed from %s, %.1f ps against the registers' mean of %.1f ps" \
    [$macro getName] $name [$best getName] [get_property $probe arrival_max_rise] $target]
}

# the clock gate that alone drives an SRAM clock pin, with its clock input on the port's net
proc sram_clock_gate {pin port} {
  set net [$pin getNet]
  set driver [net_driver $net]
  if {$driver eq "" || [[$driver getMTerm] getName] ne "GCLK"} {
    stop "[[$pin getInst] getName]/[[$pin getMTerm] getName] is not driven by a clock gate"
  }
  if {[llength [$net getITerms]] != 2} {
    stop "the gate on [[$pin getInst] getName]/[[$pin getMTerm] getName] drives more than the pin"
  }
  set gate [$driver getInst]
  if {[[[$gate findITerm CLK] getNet] getName] ne $port} {
    stop "[$gate getName] is not on $port"
  }
  return $gate
}

# a gated SRAM clock pin: its gate, at the given size, stands just outside the halo facing the pin
# and is fed from the ungated tree net nearby whose arrival at the pin, through the gate, comes
# nearest the registers' mean. The gate is slower than a buffer, so the nets one level above the
# leaves are tried too.
proc hang_gate_on_register_tree {macro pin gate port leaves target gate_cell reach_um} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set reach [expr {round($reach_um * $dbu)}]

  set feeds {}
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    if {abs($x - $pin_x) + abs($y - $pin_y) > $reach} {
      continue
    }
    set nets [list [[$leaf findITerm A] getNet] [[$leaf findITerm Y] getNet]]
    set parent [net_driver [lindex $nets 0]]
    if {$parent ne "" && [[$parent getInst] findITerm A] ne "NULL"} {
      lappend nets [[[$parent getInst] findITerm A] getNet]
    }
    foreach net $nets {
      if {[lsearch -exact $feeds $net] < 0} {
        lappend feeds $net
      }
    }
  }
  if {[llength $feeds] == 0} {
    stop "no ungated leaf of the $port tree within $reach_um um of [$macro getName]"
  }

  set master [[ord::get_db] findMaster $gate_cell]
  if {$master eq "NULL"} {
    stop "no cell $gate_cell"
  }
  $gate swapMaster $master
  set macro_box [$macro getBBox]
  set gap [expr {round(($::macro_halo + 1.0) * $dbu)}]
  if {$pin_x > ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set x [expr {[$macro_box xMax] + $gap}]
  } else {
    set x [expr {[$macro_box xMin] - $gap - [$master getWidth]}]
  }
  $gate setLocation $x $pin_y
  $gate setPlacementStatus PLACED

  set probe [get_pins "[$macro getName]/[[$pin getMTerm] getName]"]
  set best ""
  foreach feed $feeds {
    [$gate findITerm CLK] connect $feed
    estimate_parasitics -placement
    set error [expr {abs([get_property $probe arrival_max_rise] - $target)}]
    if {$best eq "" || $error < $best_error} {
      set best $feed
      set best_error $error
    }
    [$gate findITerm CLK] disconnect
  }
  [$gate findITerm CLK] connect $best
  estimate_parasitics -placement
  puts [format "%s/%s: gate %s fed from %s, %.1f ps against the registers' mean of %.1f ps" \
    [$macro getName] [[$pin getMTerm] getName] [$gate getName] [$best getName] \
    [get_property $probe arrival_max_rise] $target]
}

# a clock whose port still drives register clock pins gets one buffer there
proc give_tree {port buffer_cell} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[is_clock_pin $iterm]} {
      incr sinks
    }
  }
  if {$sinks > 0} {
    puts "$port drives $sinks clock pins directly: buffered at the port"
    insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] -buffer_name ${port}_root -net_name ${port}_root
  }
}

# the root buffer that a clock port alone drives, moved so that its input stands over the pin. The
# router takes a net of a micron or two on the lower layers, and beyond pin access that breaks the
# trunk rule.
proc root_over_port {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] != 1} {
    stop "$port drives [llength $loads] pins, not one root buffer"
  }
  set root [[lindex $loads 0] getInst]
  set port_box [$bterm getBBox]
  set pin_box [[lindex $loads 0] getBBox]
  lassign [$root getLocation] x y
  set offset [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - $x}]
  set x [expr {([$port_box xMin] + [$port_box xMax]) / 2 - $offset}]
  $root setLocation $x $y
  puts "[$root getName]: input moved over the $port pin"
}

# worst slack and clock skew in each scene
proc report_clock_corners {label} {
  puts "timing $label"
  foreach scene $::scenes {
    foreach {side kind} {max setup min hold} {
      set paths [find_timing_paths -path_delay $side -scenes $scene -sort_by_slack -group_path_count 1]
      set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
      puts [format "  %s %s worst slack %s" $scene $kind $slack]
    }
    report_clock_skew -scenes $scene -digits 1
  }
  report_tns -digits 1
  report_tns -min -digits 1
}

# extracted parasitics for the timer, by way of a SPEF file
proc extract_for_timing {spef} {
  set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  extract_parasitics
  write_spef $spef
  read_spef $spef
}
