source $::env(FLOW_DIR)/settings.tcl
set platform $::env(PLATFORM_DIR)
set_thread_count 4

# slow and fast corners, each with its three flavours and the typical-only SRAM view; a view of
# the block is written in a session that loads only its own corner
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow fast"}]
foreach corner $corners {
  set process [dict get {slow SS fast FF} $corner]
  set libraries($corner) {}
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_2\[12\]*]
      read_liberty $file
      lappend libraries($corner) $file
    }
  }
}
set sram_liberty $platform/lib/NLDM/$sram_cell.lib
read_liberty $sram_liberty

# modes and the files of their constraints
set modes [expr {[info exists ::env(MODES)] ? $::env(MODES) : "func shift"}]
set mode_constraints [dict create func $::env(SDC_FILES)]
if {[info exists ::env(SHIFT_SDC_FILES)]} {
  dict set mode_constraints shift $::env(SHIFT_SDC_FILES)
}

proc prepare_corners {} {
  source $::env(PLATFORM_DIR)/setRC.tcl

  # the kit gives the top two layers no resistance, which stops the grid analysis
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

  # delay cells are left to hold repair, so that setup and fanout repair never buffer with them
  set_dont_use [get_lib_cells */HB*]
  if {[llength $::repair_dont_use] > 0} {
    set_dont_use [get_lib_cells $::repair_dont_use]
  }

  # one scene for each mode at each corner, so that repairs see the shift mode too
  set ::scenes {}
  foreach mode $::modes {
    set_mode $mode
  }
  foreach mode $::modes {
    foreach corner $::corners {
      define_scene ${mode}_$corner -mode $mode -liberty [concat $::libraries($corner) $::sram_liberty]
      lappend ::scenes ${mode}_$corner
    }
  }
}

# constraints of the given modes; clocks are propagated once the tree is built
proc read_modes {{modes ""}} {
  if {$modes eq ""} {
    set modes $::modes
  }
  foreach mode $modes {
    set_mode $mode
    set ::env(SDC_FILES) [dict get $::mode_constraints $mode]
    read_constraints
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      set_propagated_clock [all_clocks]
    }
  }
  set ::env(SDC_FILES) [dict get $::mode_constraints func]
  set_mode [lindex $::modes 0]
}

# the fast Liberty warns of arcs that it lacks at the first timing update, which the constraint
# check would take for findings of its own, so timing is brought up to date before it. The check
# covers the functional mode, where the shift mode counts the unread AHB inputs as endpoints.
proc check_corner_constraints {} {
  report_tns
  set_mode func
  check_constraints
}
