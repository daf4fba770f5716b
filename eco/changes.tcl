read_db $::env(RESULTS_DIR)/final.odb
set block [ord::get_db_block]

# the start database's cells, as the ECO stage wrote them, fill left out
set handle [open $::env(RESULTS_DIR)/start_cells.txt]
array set start {}
while {[gets $handle line] >= 0} {
  lassign [split $line " "] name master x y
  set start($name) [list $master $x $y]
}
close $handle

set added {}
set resized {}
set moved {}
set present {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^FILLER} $master]} {
    continue
  }
  set name [$inst getName]
  if {![info exists start($name)]} {
    lappend added "$name $master"
    continue
  }
  lappend present $name
  lassign $start($name) start_master x y
  if {$master ne $start_master} {
    lappend resized "$name $start_master $master"
  }
  if {[list $x $y] ne [$inst getLocation]} {
    lappend moved "$name $x $y [$inst getLocation]"
  }
}
foreach name $present {
  unset start($name)
}
set removed [lsort [array names start]]

set handle [open $::env(RESULTS_DIR)/changes.txt w]
# names are written as the database gives them, brackets escaped
foreach {label items} [list added $added removed $removed resized $resized moved $moved] {
  foreach item $items {
    puts $handle "$label $item"
  }
}
foreach {label items} [list added $added removed $removed resized $resized moved $moved] {
  puts $handle "cells $label: [llength $items]"
}
close $handle
