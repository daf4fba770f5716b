source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/clock.tcl
read_db $::env(RESULTS_DIR)/6_detail_place.odb
prepare_corners
read_modes func
check_corner_constraints
source $::env(FLOW_DIR)/padding.tcl
set block [ord::get_db_block]

# the SRAM clock pins leave the net before the tree is built and join the register tree after it,
# because the tree builder would give them a macro tree of their own, clocked apart from the
# pipeline flops that talk to them. Where each pin has a clock gate of its own, the gate's clock
# input leaves the net instead.
set sram_clocks {}
set sram_gates {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  set pins {}
  foreach name {rclk wclk} {
    set iterm [$inst findITerm $name]
    if {$sram_gate_cell eq ""} {
      if {[[$iterm getNet] getName] ne "clk"} {
        stop "[$inst getName]/$name is not on clk"
      }
      $iterm disconnect
      lappend pins $iterm
      continue
    }
    set gate [sram_clock_gate $iterm clk]
    [$gate findITerm CLK] disconnect
    lappend sram_gates $inst $iterm $gate
  }
  if {$sram_gate_cell eq ""} {
    lappend sram_clocks $inst $pins
  }
}

# clock tree: LVT buffers, wires estimated on M5 between the trunk and leaf layers
set_wire_rc -clock -layer M5
set tree_options {}
if {[info exists ::env(TREE_HOOK)] && $::env(TREE_HOOK) ne ""} {
  source $::env(TREE_HOOK)
}
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} {*}$tree_options
set_propagated_clock [all_clocks]

set leaves [leaf_drivers clk]
estimate_parasitics -placement
set register_mean [register_mean_arrival clk]
foreach {inst pins} $sram_clocks {
  hang_on_register_tree $inst $pins clk $leaves $register_mean BUFx12f_ASAP7_75t_L 30.0
}
foreach {inst pin gate} $sram_gates {
  hang_gate_on_register_tree $inst $pin $gate clk $leaves $register_mean $sram_gate_cell 30.0
}

# a clock the builder left without a tree gets one buffer at its port
foreach port {clk hclk} {
  give_tree $port BUFx4_ASAP7_75t_L
}
foreach port $clock_roots_over_ports {
  root_over_port $port
}
detailed_placement
check_placement -verbose

# the port budgets follow the built tree, and the shift mode joins for the repairs
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement
report_clock_corners "after the tree"

# timing repair at both corners
repair_design
repair_timing -setup -setup_margin $tree_setup_margin
repair_timing -hold -hold_margin $tree_hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies 1

estimate_parasitics -placement
report_clock_corners "after repair"
report_design_area
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay max -fields {fanout capacitance slew} -digits 1
report_checks -path_delay min -fields {fanout capacitance slew} -digits 1

write_stage 7_cts
