source $::env(FLOW_DIR)/kit.tcl
read_kit_lef
read_def $::env(RESULTS_DIR)/final.def

# the cells that the ECO added, repair buffers included, in the first highlight colour
set handle [open $::env(RESULTS_DIR)/changes.txt]
set marked 0
while {[gets $handle line] >= 0} {
  lassign [split $line " "] change name
  if {$change eq "added"} {
    gui::highlight_inst $name 0
    incr marked
  }
}
close $handle
puts "$marked added cells marked"
save_image -resolution 0.1 $::env(IMAGE)
