proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "sram_gates: cannot report: $name is not set"
        exit 2
    }
    return $::env($name)
}

proc need_file {path} {
    if {![file exists $path]} {
        puts "sram_gates: cannot report: missing input $path"
        exit 2
    }
}

proc worst_slack {args} {
    set paths [find_timing_paths {*}$args -sort_by_slack -group_path_count 1]
    if {[llength $paths] == 0} {
        return "none"
    }
    return [format %.1f [get_property [lindex $paths 0] slack]]
}

proc optional {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set corner [setting GATES_CORNER]
set report [setting GATES_REPORT]
# a part whose wrappers hold several macros names them by pattern, and may give the gated pins'
# count and where its parasitics come from
set macro_pattern [optional GATES_MACROS *u_macro]
set expected [optional GATES_EXPECTED ""]
set source [optional GATES_SPEF_SOURCE ""]

# layout, libraries, constraints and parasitics
foreach lef [setting GATES_LEFS] { need_file $lef; read_lef $lef }
foreach lib [setting GATES_LIBS] { need_file $lib; read_liberty $lib }
need_file [setting GATES_DEF]
read_def [setting GATES_DEF]
set ::clock_tree_built 1
foreach sdc [setting GATES_SDC] { need_file $sdc; source $sdc }
set_propagated_clock [all_clocks]
need_file [setting GATES_SPEF]
read_spef [setting GATES_SPEF]

# register mean at the clock pins of the core clock
set sum 0.0
set count 0
foreach pin [all_registers -clock_pins -clock clk] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || [string match "*u_macro*" [get_full_name $pin]]} {
        continue
    }
    set sum [expr {$sum + $arrival}]
    incr count
}
if {$count == 0} {
    puts "sram_gates: cannot report: no register of clk has an arrival"
    exit 2
}
set mean [expr {$sum / $count}]

set out [open $report w]
puts $out [format "corner %s, register mean at clk %.1f ps over %d clock pins" $corner $mean $count]
if {$source ne ""} {
    puts $out "parasitics: $source ([setting GATES_SPEF])"
}
puts $out [format "%-28s %-5s %-18s %8s %8s %8s %8s %8s %8s %8s" \
    pin gate cell "gate in" "pin" offset slew "en setup" "en hold" "launch"]
set gates 0
foreach macro [get_cells -hierarchical $macro_pattern] {
    set name [get_full_name $macro]
    foreach clock_pin {rclk wclk} {
        set pin [get_pins $name/$clock_pin]
        set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] 0]
        if {$driver eq ""} {
            puts "sram_gates: cannot report: $name/$clock_pin has no driver"
            exit 2
        }
        set gate [get_cells -of_objects $driver]
        set cell [get_property $gate ref_name]
        if {![string match ICG* $cell]} {
            puts "sram_gates: $name/$clock_pin is driven by $cell, not a clock gate"
            exit 1
        }
        incr gates
        set gate_name [get_full_name $gate]
        set gate_in [get_property [get_pins $gate_name/CLK] arrival_max_rise]
        set arrival [get_property $pin arrival_max_rise]
        set slew [get_property $pin slew_max_rise]
        set setup [worst_slack -path_delay max -to [get_pins $gate_name/ENA]]
        set hold [worst_slack -path_delay min -to [get_pins $gate_name/ENA]]
        set launch [expr {$clock_pin eq "rclk" ? [worst_slack -path_delay max -from $pin] : "-"}]
        puts $out [format "%-28s %-5s %-18s %8.1f %8.1f %8.1f %8.1f %8s %8s %8s" \
            $name/$clock_pin [expr {$clock_pin eq "rclk" ? "read" : "write"}] $cell $gate_in $arrival \
            [expr {$arrival - $mean}] $slew $setup $hold $launch]
    }
}
puts $out "$gates SRAM clock gates"
if {$expected ne ""} {
    if {$gates != $expected} {
        puts $out "GATES FAIL: $gates gated SRAM clock pins, where the design has $expected"
        close $out
        puts "sram_gates: $gates gated SRAM clock pins, where the design has $expected"
        exit 1
    }
    puts $out "GATES PASS: $gates of $expected SRAM clock pins gated"
}
close $out
