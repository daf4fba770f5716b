proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default ne ""} { return $default }
    puts "check_skew: cannot check: $name is not set"
    exit 2
}

proc need_file {path} {
    if {![file exists $path]} {
        puts "check_skew: cannot check: missing input $path"
        exit 2
    }
}

set corner [setting SKEW_CORNER]
set report [setting SKEW_REPORT]
set clock_name [setting SKEW_CLOCK clk]
set target_ps [setting SKEW_TARGET_PS 80]
set port_pct [setting SKEW_PORT_PCT 5]
set macro_pins [setting SKEW_MACRO_CLOCK_PINS "rclk wclk"]
# optional: the number of macro clock pins that the design has, and a file for the port registers
set macro_pin_count [expr {[info exists ::env(SKEW_MACRO_PIN_COUNT)] ? $::env(SKEW_MACRO_PIN_COUNT) : ""}]
set port_list [expr {[info exists ::env(SKEW_PORT_LIST)] ? $::env(SKEW_PORT_LIST) : ""}]

# layout and libraries
foreach lef [setting SKEW_LEFS] { need_file $lef; read_lef $lef }
foreach lib [setting SKEW_LIBS] { need_file $lib; read_liberty $lib }
need_file [setting SKEW_DEF]
read_def [setting SKEW_DEF]
foreach sdc [setting SKEW_SDC] { need_file $sdc }

# the constraints' port budgets follow the built tree
set ::clock_tree_built 1
foreach sdc [setting SKEW_SDC] { source $sdc }
set_propagated_clock [all_clocks]

# parasitics: the given SPEF, else extraction with the kit's rules
if {[info exists ::env(SKEW_SPEF)] && $::env(SKEW_SPEF) ne ""} {
    need_file $::env(SKEW_SPEF)
    read_spef $::env(SKEW_SPEF)
    set parasitics "SPEF $::env(SKEW_SPEF)"
} else {
    need_file [setting SKEW_RCX_RULES]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [setting SKEW_RCX_RULES]
    set spef [file rootname $report].spef
    if {[catch {write_spef $spef; read_spef $spef} message]} {
        puts "check_skew: cannot check: no parasitics were extracted ($message)"
        exit 2
    }
    set parasitics "extracted with [file tail [setting SKEW_RCX_RULES]]"
}
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}

# drivers left without parasitics must be on nets without loads (unread inputs, unused outputs),
# since a loaded net without them would be timed as ideal wire.
set unannotated {}
set partial {}
set loaded {}
set section ""
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {[regexp {^Found \d+ (partially )?unannotated drivers} $name -> partially]} {
        set section [expr {$partially eq "" ? "unannotated" : "partial"}]
        continue
    }
    if {$name eq ""} continue
    if {$section eq ""} {
        puts "check_skew: cannot check: unread line in the annotation report: $name"
        exit 2
    }
    set net [get_nets -quiet $name]
    if {[llength $net] == 0} {
        set pin [get_pins -quiet $name]
        if {[llength $pin] == 0} {
            puts "check_skew: cannot check: unannotated driver $name is neither a pin nor a port"
            exit 2
        }
        set net [get_nets -quiet -of_objects $pin]
    }
    lappend $section $name
    if {[llength $net] == 0} continue
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction==input"] \
        [get_ports -quiet -of_objects $net -filter "direction==output"]]
    if {[llength $loads]} { lappend loaded "$name ([llength $loads] loads)" }
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_count] \
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial_count] \
    || $unannotated_count != [llength $unannotated] || $partial_count != [llength $partial]} {
    puts "check_skew: cannot check: the annotation report was not read in full"
    exit 2
}

set clock [get_clocks -quiet $clock_name]
if {[llength $clock] == 0} {
    puts "check_skew: cannot check: no clock $clock_name"
    exit 2
}
set period [get_property $clock period]
set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]

# rising arrival at a clock pin in ps, midway between early and late, or empty where the clock does not reach
proc arrival {pin clock_name rise} {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    set head "($clock_name ^) r "
    set at [string first $head $text]
    if {$at < 0} { return "" }
    if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} { return "" }
    expr {($early + $late) / 2.0 - $rise}
}

# sinks: register clock pins of the clock, and the macros' clock pins
set registers {}
foreach pin [all_registers -rise_clock $clock_name -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} continue
    lappend registers $pin
}
set macros {}
foreach name $macro_pins {
    foreach pin [get_pins -quiet -hierarchical */$name] {
        lappend macros $pin
    }
}

set times {}
set missing {}
foreach pin [concat $registers $macros] {
    set time [arrival $pin $clock_name $rise]
    if {$time eq ""} { lappend missing [get_full_name $pin]; continue }
    dict set times [get_full_name $pin] $time
}
set out [open $report w]
proc say {text} {
    puts $text
    puts $::out $text
}
say "corner $corner, clock $clock_name, period [format %.1f $period] ps, parasitics $parasitics"
say "parasitics: [llength $unannotated] drivers unannotated and [llength $partial] partially, [llength $loaded] of them with loads"
if {[dict size $times] == 0} {
    say "no clock arrival found at any sink"
    say "SKEW ERROR"
    close $out
    exit 2
}

# core skew over registers and macro clock pins
set order [lsort -real -stride 2 -index 1 $times]
set early_pin [lindex $order 0]
set early [lindex $order 1]
set late_pin [lindex $order end-1]
set late [lindex $order end]
set skew [expr {$late - $early}]
set register_times {}
foreach pin $registers {
    set name [get_full_name $pin]
    if {[dict exists $times $name]} { lappend register_times [dict get $times $name] }
}
set mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
set macro_count 0
foreach pin $macros { if {[dict exists $times [get_full_name $pin]]} { incr macro_count } }
say "sinks: [llength $register_times] registers, $macro_count macro clock pins"
say "arrival: earliest [format %.1f $early] ps at $early_pin, latest [format %.1f $late] ps at $late_pin, register mean [format %.1f $mean] ps"
set failed 0
if {[llength $missing]} {
    say "no arrival at [llength $missing] sinks, first [lindex $missing 0]"
    set failed 1
}
if {[llength $macros] == 0} {
    say "no macro clock pin named $macro_pins was found"
    set failed 1
}
if {$macro_pin_count ne "" && $macro_count != $macro_pin_count} {
    say "$macro_count macro clock pins with an arrival, where the design has $macro_pin_count"
    set failed 1
}
if {[llength $loaded]} {
    say "unannotated drivers with loads, timed without wire: [join [lrange $loaded 0 9] {, }]"
    set failed 1
}
set verdict [expr {$skew <= $target_ps ? "pass" : "FAIL"}]
if {$skew > $target_ps} { set failed 1 }
say "core skew: [format %.1f $skew] ps against $target_ps ps: $verdict"

# port registers: the first register after each input, the last before each output
set limit [expr {$period * $port_pct / 100.0}]
set port_regs {}
foreach port [all_inputs -no_clocks] {
    foreach path [find_timing_paths -from $port -group_path_count 100000 -endpoint_path_count 1] {
        set inst [get_cells -quiet -of_objects [get_property $path endpoint]]
        if {$inst eq ""} continue
        dict lappend port_regs [get_full_name $inst] [get_full_name $port]
    }
}
foreach port [all_outputs] {
    foreach path [find_timing_paths -to $port -group_path_count 100000 -endpoint_path_count 100000] {
        set inst [get_cells -quiet -of_objects [get_property $path startpoint]]
        if {$inst eq ""} continue
        dict lappend port_regs [get_full_name $inst] [get_full_name $port]
    }
}
set checked 0
set misses {}
set listed {}
foreach pin $registers {
    set name [get_full_name $pin]
    set inst [get_full_name [get_cells -of_objects $pin]]
    if {![dict exists $port_regs $inst] || ![dict exists $times $name]} continue
    incr checked
    set offset [expr {[dict get $times $name] - $mean}]
    if {abs($offset) > $limit} {
        lappend misses [list $offset $name [lindex [dict get $port_regs $inst] 0]]
    }
    lappend listed [list $inst [dict get $times $name] $offset [lsort -unique [dict get $port_regs $inst]]]
}

# every port register with its arrival and the ports that reach it, so that two layouts' lists compare
if {$port_list ne ""} {
    set list_out [open $port_list w]
    puts $list_out [join {register arrival_ps offset_ps limit_ps verdict ports} \t]
    foreach item [lsort -index 0 $listed] {
        lassign $item inst time offset ports
        puts $list_out [join [list $inst [format %.1f $time] [format %.1f $offset] [format %.1f $limit] \
            [expr {abs($offset) > $limit ? "FAIL" : "pass"}] [join $ports " "]] \t]
    }
    close $list_out
}
set verdict [expr {[llength $misses] == 0 && $checked > 0 ? "pass" : "FAIL"}]
if {$checked == 0 || [llength $misses]} { set failed 1 }
say "port registers: $checked checked against [format %.1f $limit] ps from the mean, [llength $misses] outside: $verdict"
foreach miss [lrange [lsort -real -decreasing -index 0 [lmap item $misses { lset item 0 [expr {abs([lindex $item 0])}]; set item }]] 0 9] {
    say "  [lindex $miss 1] ([lindex $miss 2]) [format %.1f [lindex $miss 0]] ps from the mean"
}
say [expr {$failed ? "SKEW FAIL" : "SKEW PASS"}]
close $out
exit $failed
