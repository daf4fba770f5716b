source $::env(FLOW_DIR)/settings.tcl
set platform $::env(PLATFORM_DIR)
set_thread_count 4

# slow corner views
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*]
  }
}
read_liberty $platform/lib/NLDM/$::sram_cell.lib

proc read_kit_lef {} {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $platform/lef/$::sram_cell.lef
}

proc prepare_design {} {
  source $::env(PLATFORM_DIR)/setRC.tcl

  # the kit gives the top two layers no resistance, which stops the grid analysis
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

  # delay cells are left to hold repair, so that setup and fanout repair never buffer with them
  set_dont_use [get_lib_cells */HB*]
  if {[llength $::repair_dont_use] > 0} {
    set_dont_use [get_lib_cells $::repair_dont_use]
  }
}
