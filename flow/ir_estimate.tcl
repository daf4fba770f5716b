source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/checks.tcl
read_db $::env(IR_DB)
prepare_design
set block [ord::get_db_block]

# the SRAMs draw the power that the specification states for each, and the cells their own at the
# default activity
set sram_watts [expr {$::env(IR_SRAM_MW) / 1000.0}]
set srams 0
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power $sram_watts
    incr srams
  }
}
if {$srams == 0} {
  stop "no SRAM found"
}

foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? 0.7 : 0.0}]
  analyze_power_grid -net $net -fed_at_ports -voltage_file $::env(IR_REPORT)_$net.csv
}
