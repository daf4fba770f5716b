set platform $::env(CHECKS_KIT)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
source flow/padding.tcl

if {[llength $pin_dense_masters] == 0} {
  puts "ERROR: the padding script lists no master"
  exit 1
}
set out [open $::env(DENSE_CELLS) w]
puts $out [join [lsort $pin_dense_masters] "\n"]
close $out
