proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default ne ""} { return $default }
    error "$name is not set"
}

proc need_file {path} {
    if {![file readable $path]} { error "missing input $path" }
    return $path
}

proc plain {name} { string map {\\ ""} $name }

# the pin that launches the data: the port, or the output of the start register or SRAM
proc launch_pin {path_end} {
    set first [lindex [get_property $path_end points] 0]
    plain [get_full_name [get_property $first pin]]
}

# One line per violating endpoint, worst path only. An endpoint can sit in more than one path
# group (rst_n paths are in their own), so the worst over the groups is kept.
proc write_violations {delay check file} {
    set worst {}
    foreach path_end [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 10000000 \
                          -endpoint_path_count 1] {
        set slack [expr {[get_property $path_end slack] * 1.0}]
        if {$slack >= 0} continue
        set end [plain [get_full_name [get_property $path_end endpoint]]]
        if {[dict exists $worst $end] && [lindex [dict get $worst $end] 1] <= $slack} continue
        dict set worst $end [list [launch_pin $path_end] $slack]
    }
    set total 0.0
    set lines {}
    dict for {end entry} $worst {
        lassign $entry start slack
        set total [expr {$total + $slack}]
        lappend lines [list $end $start $slack]
    }
    set stream [open $file w]
    puts $stream "# corner $::corner"
    puts $stream "# mode $::mode"
    puts $stream "# check $check"
    puts $stream "# endpoints [sta::endpoint_count]"
    puts $stream "# violating [llength $lines]"
    puts $stream "# tns_ps [format %.1f $total]"
    foreach line [lsort -real -index 2 $lines] {
        lassign $line end start slack
        puts $stream [format "%s %s %.2f" $end $start $slack]
    }
    close $stream
    return [llength $lines]
}

if {[catch {
    set corner [setting GROUPS_CORNER]
    if {$corner ni {SS FF}} { error "GROUPS_CORNER must be SS or FF, not $corner" }
    set mode [setting GROUPS_MODE]
    set out [setting GROUPS_OUT]
    file mkdir $out

    # A warning while the views, layout, parasitics or constraints are read means that timing
    # runs on something other than what was asked (an unknown clock, an unmatched net), so it
    # stops the run.
    utl::teeStringBegin

    # the kit's SIMPLE libraries have timing groups on output pins, which OpenSTA reports and skips
    suppress_message STA 1212

    # kit views
    set kit [setting FLOW_HOME]/platforms/asap7
    read_lef [need_file $kit/lef/asap7_tech_1x_201209.lef]
    foreach flavour {R L SL} { read_lef [need_file $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef] }
    read_lef [need_file $kit/lef/fakeregfile_128x64.lef]
    foreach threshold {RVT LVT SLVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            # SIMPLE RVT FF comes in two dates with the same content; the older one is read
            set found [lsort [glob -nocomplain $kit/lib/NLDM/asap7sc7p5t_${group}_${threshold}_${corner}_nldm_*.lib*]]
            if {[llength $found] == 0} { error "no $group $threshold $corner library in $kit" }
            read_liberty [lindex $found 0]
        }
    }
    read_liberty [need_file $kit/lib/NLDM/fakeregfile_128x64.lib]

    # layout and parasitics
    read_def [need_file [setting GROUPS_DEF]]
    set spef [need_file [setting GROUPS_SPEF]]
    read_spef $spef
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    puts $annotation

    # constraints; the port budgets follow the built tree
    set ::clock_tree_built 1
    source [need_file [setting GROUPS_SDC]]
    set_propagated_clock [all_clocks]

    set messages [utl::teeStringEnd]
    set warnings [regexp -all -inline -line {^\[(WARNING|ERROR)[^\n]*} $messages]
    if {[llength $warnings]} { error "[expr {[llength $warnings] / 2}] warnings while reading the inputs" }

    # summary
    report_units
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1

    set setup_count [write_violations max setup $out/setup.txt]
    set hold_count [write_violations min hold $out/hold.txt]
    puts "timing_groups: $corner $mode: $setup_count setup and $hold_count hold endpoints violate"

    # second pass: full reports of named endpoints
    set named [setting GROUPS_PATHS none]
    if {$named ne "none"} {
        set stream [open [need_file $named]]
        set requests [split [string trim [read $stream]] \n]
        close $stream
        set stream [open $out/paths.rpt w]
        foreach request $requests {
            lassign $request check pin
            if {$check ni {setup hold}} { error "unknown check in $named: $request" }
            set delay [expr {$check eq "setup" ? "max" : "min"}]
            set target [get_pins -quiet $pin]
            if {[llength $target] == 0} { set target [get_ports -quiet $pin] }
            if {[llength $target] == 0} { error "no pin or port $pin" }
            with_output_to_variable text {
                report_checks -path_delay $delay -to $target -format full_clock_expanded \
                    -fields {input_pin slew cap fanout} -digits 1
            }
            puts -nonewline $stream $text
        }
        close $stream
    }
} message]} {
    puts "timing_groups: $message"
    exit 1
}
