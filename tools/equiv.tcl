lassign $argv top netlist stages work
set rtl_files [lmap file [lrange $argv 4 end] { file normalize $file }]
set netlist [file normalize $netlist]
set stages [file normalize $stages]

# eqcheck refuses paths through links and inputs in its own folder
file delete -force $work
file mkdir $work/in
set work [exec realpath $work]

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach flavour {LVT RVT SLVT} {
    lappend libs {*}[lsort [glob $lib_dir/asap7sc7p5t_*_${flavour}_SS_nldm_*.lib*]]
}
lappend libs $lib_dir/$::env(SRAM_CELL).lib
set lib_words {}
foreach lib $libs { lappend lib_words --lib $lib }

# reference without the scan outputs, which the rtl ties off
exec gatesyn ref --top $top {*}$lib_words --remove-port scan_out \
    --findings $work/in/findings.txt -o $work/in/ref.v {*}$rtl_files >@ stdout 2>@ stderr

# netlist copy with the scan outputs turned into inner wires
set text [read [open $netlist]]
set header_end [string first ";" $text]
set header [string range $text 0 $header_end]
regsub {,\s*scan_out\s*} $header {} header
regsub {\(\s*scan_out\s*,} $header {(} header
set body [string range $text $header_end+1 end]
regsub {\n\s*output\s*(\[7:0\])\s*scan_out\s*;} $body "\n  wire \\1 scan_out;" body
# a spare register that a metal-only change made into a register of the RTL takes, in this copy
# alone, the name that synthesis gave that register, because the search pairs new registers by
# name (EQUIV_RENAME: INSTANCE=REGISTER ..., names looked up in EQUIV_SYNTH_NETLIST)
if {[info exists ::env(EQUIV_RENAME)] && [string trim $::env(EQUIV_RENAME)] ne ""} {
    set words [regexp -all -inline {\S+} [read [open $::env(EQUIV_SYNTH_NETLIST)]]]
    foreach pair $::env(EQUIV_RENAME) {
        lassign [split $pair =] instance register
        set names [lsearch -all -inline -glob $words [string map {\\ \\\\ * \\* ? \\? [ \\[ ] \\]} "\\$register\$"]*]
        if {[llength $names] != 1} {
            puts stderr "equivalence: register $register has [llength $names] instances in $::env(EQUIV_SYNTH_NETLIST)"
            exit 4
        }
        set name [lindex $names 0]
        set old " $instance ("
        set count [llength [regexp -all -inline -indices -- [string map {( \\( . \\.} $old] $body]]
        if {$count != 1} {
            puts stderr "equivalence: instance $instance appears $count times in $netlist"
            exit 4
        }
        set body [string map [list $old " $name  ("] $body]
        puts "equivalence: $instance named $name in the proof's copy of the netlist"
    }
}

set out [open $work/in/net.v w]
puts -nonewline $out $header$body
close $out

file copy $stages $work/in/stages

set liberty [join [lmap lib $libs { string cat ' $lib ' }] {, }]

# twoway holds the reference to its reset state, and replace covers a power-up with no reset.
# with two clocks the checker applies the reset without clock ticks, so it acts through the
# asynchronous clears alone, and reset_cycles only fills a key that the mode needs
set jobs {
    twoway {"mode: twoway" "reset: {rst_n: 0, hresetn: 0}" "reset_cycles: 1"}
    replace {"mode: replace"}
}

cd $work
set failed 0
foreach {name mode_lines} $jobs {
    set job [open $work/$name.yaml w]
    puts $job "input_paths:"
    puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
    puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
    puts $job "verilog_design1_top: '$top'"
    puts $job "verilog_design2_top: '$top'"
    puts $job "liberty_files: \[$liberty\]"
    foreach line $mode_lines { puts $job $line }
    puts $job "golden_x: free"
    puts $job "coarse_cells: true"
    puts $job "clock: \['clk', 'hclk'\]"
    puts $job "control_rule: off"
    puts $job "constants: {scan_en: 0}"
    puts $job "hints: \['in/stages'\]"
    puts $job "threads: 4"
    puts $job "budget_wall_s: 240"
    puts $job "report_json: '$name.json'"
    puts $job "log_file: '$name.log'"
    close $job

    set start [clock seconds]
    set status [catch {exec eqcheck --config $name.yaml >@ stdout 2>@ stderr} result options]
    set seconds [expr {[clock seconds] - $start}]
    if {$status} {
        set code [lindex [dict get $options -errorcode] end]
        if {![string is integer -strict $code] || $code == 0} {
            puts stderr $result
            set code 1
        }
        puts stderr "equivalence job $name failed (exit $code) after $seconds s"
        if {!$failed} { set failed $code }
    } else {
        puts "equivalence job $name passed in $seconds s"
    }
}
exit $failed
