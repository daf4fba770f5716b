read_db $::env(RESULTS_DIR)/final.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# cells that the ECO added, repair buffers included
set handle [open $::env(RESULTS_DIR)/changes.txt]
array set added {}
while {[gets $handle line] >= 0} {
  lassign [split $line " "] change name
  if {$change eq "added"} {
    set added($name) 1
  }
}
close $handle

# a drawing of the placement: SRAMs in blue, cells in grey, added cells in red and drawn larger
# so that single cells show at this scale
set scale 6.0
set die [$block getDieArea]
set width [expr {round([$die xMax] * $scale / $dbu) + 1}]
set height [expr {round([$die yMax] * $scale / $dbu) + 1}]
proc pixel_box {box scale dbu height {grow 0}} {
  set x0 [expr {[$box xMin] * $scale / $dbu - $grow}]
  set x1 [expr {[$box xMax] * $scale / $dbu + $grow}]
  set y0 [expr {$height - [$box yMax] * $scale / $dbu - $grow}]
  set y1 [expr {$height - [$box yMin] * $scale / $dbu + $grow}]
  return [format "%.1f,%.1f %.1f,%.1f" $x0 $y0 $x1 $y1]
}
set handle [open $::env(DRAWING) w]
puts $handle "viewbox 0 0 $width $height"
puts $handle "fill white rectangle 0,0 $width,$height"
puts $handle "fill none stroke black rectangle 0,0 [expr {$width - 1}],[expr {$height - 1}]"
puts $handle "stroke none fill #c8c8c8"
set marked 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst isBlock] || [regexp {^(FILLER|TAPCELL)} [$master getName]] || [info exists added([$inst getName])]} {
    continue
  }
  puts $handle "rectangle [pixel_box [$inst getBBox] $scale $dbu $height]"
}
puts $handle "fill #5078c8"
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    puts $handle "rectangle [pixel_box [$inst getBBox] $scale $dbu $height]"
  }
}
puts $handle "fill #e01010"
foreach inst [$block getInsts] {
  if {[info exists added([$inst getName])]} {
    puts $handle "rectangle [pixel_box [$inst getBBox] $scale $dbu $height 1.0]"
    incr marked
  }
}
close $handle
puts "$marked added cells marked"
