lassign $argv out_dir top sdc
set rtl_files [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/asap7

set_thread_count 4

# slow corner, three flavours, sram last
set lib_dir $platform/lib/NLDM
foreach flavour {LVT RVT SLVT} {
    read_liberty [glob $lib_dir/asap7sc7p5t_*_${flavour}_SS_nldm_*.lib*]
}
read_liberty $lib_dir/$::env(SRAM_CELL).lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef [glob $platform/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef]
read_lef $platform/lef/$::env(SRAM_CELL).lef
flow_source $platform/setRC.tcl

# flops must have a scan twin (SDFH); lockup latches and clock gates come from the flow and the rtl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* SDF* DHL* DLL* ICG*}
unset_dont_use ICGx1_ASAP7_75t_*

# registers stay as written, with their own polarity, for the rtl comparison
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$rtl_files
link_design $top

# instantiated clock gates stay, also where their enable turns out constant
set_dont_touch [get_cells -hierarchical *u_icg]

read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out_dir/stages

write_netlist $out_dir/$top.v
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_cell_usage -flat > $out_dir/cells.txt
report_self_check > $out_dir/self_check.txt
