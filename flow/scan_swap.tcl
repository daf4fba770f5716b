source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/scan.tcl
read_db $::env(RESULTS_DIR)/2_pdn.odb
prepare_design
set block [ord::get_db_block]

# plain flops become scan flops of the same drive; the shift enable reaches every one
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  stop "no scan_en net"
}
set swapped 0
foreach inst [scan_candidates] {
  set name [$inst getName]
  set master [scan_master [$inst getMaster]]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $master $name]
  foreach {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable

  # the flop's own output holds its scan input until the chains are stitched, so that no input floats
  [$flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}
puts "swapped $swapped flops"

if {$spare_islands > 0} {
  source $::env(FLOW_DIR)/spares.tcl
}

global_connect
check_supplies
write_stage 3_scan_swap
