proc setting {name} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    puts "idle_power: cannot measure: $name is not set"
    exit 2
}

set report [setting IDLE_REPORT]
set pin_table [setting IDLE_PINS]
set lefs [setting IDLE_LEFS]
set libs [setting IDLE_LIBS]
set def [setting IDLE_DEF]
set spef [setting IDLE_SPEF]
set sdcs [setting IDLE_SDC]
set vcd [setting IDLE_VCD]
set scope [setting IDLE_SCOPE]

# every input is looked for before the long reads
foreach path [concat $lefs $libs [list $def $spef] $sdcs [list $vcd]] {
    if {![file exists $path]} {
        puts "idle_power: cannot measure: missing input $path"
        exit 2
    }
}

# layout and typical libraries
foreach lef $lefs { read_lef $lef }
foreach lib $libs { read_liberty $lib }
read_def $def

# clocks as built
set ::clock_tree_built 1
foreach sdc $sdcs { source $sdc }
set_propagated_clock [all_clocks]

# parasitics
read_spef $spef
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    puts "idle_power: cannot measure: the parasitic annotation report was not read"
    exit 2
}

# A driver without parasitics is acceptable only on a net without loads (open spare outputs,
# unused outputs), because a loaded net would be charged no wire capacitance.
set loaded {}
foreach line [lrange [split $annotation \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} { set pin [get_ports -quiet $name] }
    if {[llength $pin] == 0} {
        puts "idle_power: cannot measure: unannotated driver $name is neither a pin nor a port"
        exit 2
    }
    # an unconnected output gives the net NULL
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0 || $net eq "NULL"} continue
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction==input"] \
        [get_ports -quiet -of_objects $net -filter "direction==output"]]
    if {[llength $loads]} { lappend loaded [get_full_name $pin] }
}

set out [open $report w]
puts $out "idle power at TT: $def"
puts $out "parasitics: $spef, $unannotated drivers unannotated, [llength $loaded] of them with loads"
foreach name [lrange $loaded 0 9] { puts $out "  unannotated with loads: $name" }
puts $out "activity: $vcd, scope $scope"
close $out

# activity of the idle window
read_vcd -scope $scope $vcd
report_activity_annotation >> $report

# power at the typical corner, by group and for each macro
report_power -digits 6 >> $report
set macros [lsort -unique [concat [get_cells -quiet -filter "is_macro==1" *] [get_cells -quiet -filter "is_memory==1" *]]]
if {[llength $macros] == 0} {
    puts "idle_power: cannot measure: no macro in $def"
    exit 2
}
report_power -digits 6 -instances $macros >> $report

# The activity that the power engine used on every pin, for comparison with the simulation. The
# engine charges a pin of an ungated clock tree at the clock's own rate whatever the activity file
# says, so a gated clock that the engine failed to see would pass unnoticed without this table.
set out [open $pin_table w]
foreach pin [concat [get_ports *] [get_pins -hierarchical *]] {
    if {[get_property $pin direction] in {internal power ground}} continue
    puts $out "[get_full_name $pin] [get_property $pin activity]"
}
close $out
