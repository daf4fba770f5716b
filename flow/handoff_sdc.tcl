source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/checks.tcl
read_db $::env(RESULTS_DIR)/final.odb
prepare_corners
set ::clock_tree_built 1
read_modes
read_spef $::env(RESULTS_DIR)/final.spef

# the mode's constraints run a second time in an interpreter of their own, where each timing
# command is written out with its words resolved and each object query is kept as written. The
# port budget helper is answered by this session, with the routed tree and the parasitics of both
# corners, so that the written file reads no other file.
set written {}
set queries {}

proc resolve_word {word} {
  if {[dict exists $::queries $word]} {
    return $word
  }
  return [list $word]
}

proc write_command {command args} {
  set text [join [lmap word [concat [list $command] $args] {resolve_word $word}]]
  if {[string match get_* $command] || [string match all_* $command]} {
    set text "\[$text\]"
    dict set ::queries $text 1
    return $text
  }
  lappend ::written $text
  return ""
}

proc resolve_arrival {clock} {
  set words {}
  foreach {option value} [at_mean_arrival $clock] {
    if {$option eq "-reference_pin"} {
      set value [write_command get_pins [get_full_name $value]]
    }
    lappend words $option $value
  }
  return $words
}

# the port budget helper is answered here; a grade's constraints read the release's file, which
# runs in the same interpreter
set helper /opt/signoff/sdc.tcl
proc read_source {file} {
  if {$file eq $::helper} {
    return
  }
  if {$file ni $::project_constraints} {
    stop "the constraints read $file"
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  $::constraints eval $text
}
set project_constraints {constraints/func.sdc constraints/shift.sdc}

set mode [lindex $modes 0]
set constraints [interp create]
interp alias $constraints unknown {} write_command
interp alias $constraints source {} read_source
interp alias $constraints at_mean_arrival {} resolve_arrival
foreach file [dict get $mode_constraints $mode] {
  set handle [open $file]
  if {[catch {$constraints eval [read $handle]} message]} {
    stop "$file: $message"
  }
  close $handle
}
interp delete $constraints

# clocks run through the routed tree
lappend written {set_propagated_clock [all_clocks]}

set handle [open $::env(HANDOFF_SDC) w]
puts $handle [join $written \n]
close $handle
puts "$mode: [llength $written] commands written to $::env(HANDOFF_SDC)"
