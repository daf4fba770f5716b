lassign $argv part work expect
set files [lrange $argv 3 end]
set split [lsearch -exact $files --]
set reference_files [lmap file [lrange $files 0 $split-1] { file normalize $file }]
set copy_files [lmap file [lrange $files $split+1 end] { file normalize $file }]

# eqcheck refuses paths through links and inputs in its own folder
file delete -force $work
file mkdir $work/in $work/source
set work [exec realpath $work]
cd $work

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach flavour {LVT RVT SLVT} {
    lappend libs {*}[lsort [glob $lib_dir/asap7sc7p5t_*_${flavour}_SS_nldm_*.lib*]]
}
set lib_words {}
foreach lib $libs { lappend lib_words --lib $lib }
set liberty [join [lmap lib $libs { string cat ' $lib ' }] {, }]

# the checker reads no word-level cells in the second design, so each side under proof is
# written as synthesis's generic gates before any gate-level optimisation
proc write_gates {top output words sources} {
    exec gatesyn --top $top {*}$::lib_words --threads 4 {*}$words --dump blast=$output --stop-after blast \
        {*}$sources >@ stdout 2>@ stderr
}

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

proc scan_out_to_wire {path} {
    set text [read_text $path]
    set header_end [string first ";" $text]
    set header [string range $text 0 $header_end]
    regsub {,\s*scan_out\s*\)} $header {)} header
    set body [string range $text $header_end+1 end]
    regsub {\n\s*output\s*(\[7:0\])\s*scan_out\s*;} $body "\n  wire \\1 scan_out;" body
    write_text $path $header$body
}

proc add_unread_scan_en {path} {
    set text [read_text $path]
    if {![regexp {\yinput scan_en;} $text]} {
        set header_end [string first ";" $text]
        write_text $path \
            "[string range $text 0 $header_end-2], scan_en);\n  input scan_en;[string range $text $header_end+1 end]"
    }
}

# the library's clock gate takes the place of any module of its name, so the gate model and its
# instance are renamed in the proof's copy of the sources
proc rename_gate_model {files folder} {
    set gate_cell ICGx1_ASAP7_75t_R
    set sources {}
    foreach file $files {
        set copy $folder/[file tail $file]
        write_text $copy [string map [list $gate_cell ${gate_cell}_model] [read_text $file]]
        lappend sources $copy
    }
    return $sources
}

proc run_job {name lines} {
    lappend lines "threads: 4" "budget_wall_s: 600" "report_json: '$name.json'" "log_file: '$name.log'"
    write_text $::work/$name.yaml [join $lines \n]\n

    set start [clock seconds]
    set code 0
    if {[catch {exec eqcheck --config $name.yaml >@ stdout 2>@ stderr} result options]} {
        set code [lindex [dict get $options -errorcode] end]
        if {![string is integer -strict $code] || $code == 0} {
            puts stderr $result
            set code 5
        }
    }
    set seconds [expr {[clock seconds] - $start}]

    # a bad copy counts only as a verdict of difference (exit 1), never as a refusal or no answer
    if {$::expect eq "equal" && $code == 0} {
        puts "rtl proof job $name passed in $seconds s"
        return 0
    }
    if {$::expect eq "different" && $code == 1} {
        puts "rtl proof job $name found the difference in $seconds s"
        return 0
    }
    puts stderr "rtl proof job $name ended with exit $code after $seconds s, expected $::expect"
    return [expr {$code == 0 ? 1 : $code}]
}

set failed 0
switch $part {
    wrapper {
        set sources [rename_gate_model $copy_files $work/source]

        exec gatesyn ref --top hist_sram --findings $work/in/reference.findings -o $work/in/reference.v \
            {*}$reference_files >@ stdout 2>@ stderr
        write_gates hist_sram $work/in/copy.gates.v {--mem-max-bits 8192} $sources

        # release 1.4's wrapper has no scan_en: it gets an input of that name that nothing reads, so
        # that the ports match, and the input is left free in both designs
        add_unread_scan_en $work/in/reference.v

        # the memory array is state on both sides, and free registers let the search pair it
        set failed [run_job wrapper {
            "input_paths: ['in/reference.v', 'in/copy.gates.v']"
            "verilog_design1_top: 'hist_sram'"
            "verilog_design2_top: 'hist_sram'"
            "mode: strict"
            "registers: free"
            "golden_x: free"
            "coarse_cells: true"
            "fine_cells: both"
            "clock: ['clk']"
        }]
    }
    halves {
        set sources [rename_gate_model $copy_files $work/source]

        exec gatesyn ref --top hist_sram --findings $work/in/reference.findings -o $work/in/reference.v \
            {*}$reference_files >@ stdout 2>@ stderr
        write_gates hist_sram $work/in/copy.gates.v {--mem-max-bits 8192} $sources
        add_unread_scan_en $work/in/reference.v

        # the wrapper on two files against release 1.4's, with the models of the files and of the
        # gates, scan_en free. Strict mode finds no relation for the held read data, so the job is
        # one way: each power-up of the copy acts as one of release 1.4's.
        set failed [run_job gates {
            "input_paths: ['in/reference.v', 'in/copy.gates.v']"
            "verilog_design1_top: 'hist_sram'"
            "verilog_design2_top: 'hist_sram'"
            "mode: replace"
            "registers: free"
            "golden_x: free"
            "coarse_cells: true"
            "fine_cells: both"
            "clock: ['clk']"
        }]
        if {$expect ne "equal" || $failed} {
            exit $failed
        }

        # the relation by induction, both ways, with each gate open: the files then see every edge
        # and act on their own enables, which the job above holds equal to the gates' enables. With
        # the gates' latches the step of the relation alone is left undecided.
        file mkdir $work/enables
        write_text $work/enables/clock_gate.v [join {
            "module clock_gate (input clk, input enable, input test_enable, output gated_clk);"
            "  assign gated_clk = clk;"
            "endmodule"
        } \n]\n
        set open_sources [list $work/enables/clock_gate.v]
        foreach source $sources {
            if {![regexp {\ymodule\s+(clock_gate|ICGx1_ASAP7_75t_R_model)\y} [read_text $source]]} {
                lappend open_sources $source
            }
        }
        write_gates hist_sram $work/in/copy.open.gates.v {--mem-max-bits 8192} $open_sources
        write_gates hist_sram $work/in/reference.gates.v {--mem-max-bits 8192} $reference_files
        add_unread_scan_en $work/in/reference.gates.v

        # word a of the 128-word file is word a[5:0] of half a[6], and its read data is the read data
        # of the half that the select register names
        set forward [list \
            "word old_rdata = A:u_macro.rdata_out\[63:0\]" \
            "word low_rdata = B:u_macro_lo.rdata_out\[63:0\]" \
            "word high_rdata = B:u_macro_hi.rdata_out\[63:0\]" \
            "word select = B:read_select" \
            "map old_rdata = select ? high_rdata : low_rdata"]
        set backward [list \
            "word old_rdata = B:u_macro.rdata_out\[63:0\]" \
            "word low_rdata = A:u_macro_lo.rdata_out\[63:0\]" \
            "word high_rdata = A:u_macro_hi.rdata_out\[63:0\]" \
            "word select = A:read_select" \
            "start select = 1'b0" \
            "start low_rdata = old_rdata" \
            "start high_rdata = old_rdata" \
            "inv old_rdata == (select ? high_rdata : low_rdata)"]
        for {set address 0} {$address < 128} {incr address} {
            set half [expr {$address < 64 ? "lo" : "hi"}]
            set word [expr {$address % 64}]
            lappend forward "word old_$address = A:u_macro.mem\[$address\]\[63:0\]" \
                "word ${half}_$word = B:u_macro_$half.mem\[$word\]\[63:0\]" \
                "map old_$address = ${half}_$word"
            lappend backward "word old_$address = B:u_macro.mem\[$address\]\[63:0\]" \
                "word ${half}_$word = A:u_macro_$half.mem\[$word\]\[63:0\]" \
                "start ${half}_$word = old_$address" \
                "inv ${half}_$word == old_$address"
        }
        write_text $work/in/forward.lec [join $forward \n]\n
        write_text $work/in/backward.lec [join $backward \n]\n

        # a pass counts only where the relation alone gave the proof. The search may end a job before
        # the step of its hints is through, so that step then runs alone, in eqcheck open.
        foreach {name golden candidate} {forward reference.v copy.open.gates.v backward copy.open.gates.v reference.gates.v} {
            set code [run_job $name [list \
                "input_paths: \['in/$golden', 'in/$candidate'\]" \
                "verilog_design1_top: 'hist_sram'" \
                "verilog_design2_top: 'hist_sram'" \
                "mode: replace" \
                "registers: free" \
                "golden_x: free" \
                "coarse_cells: true" \
                "fine_cells: both" \
                "clock: \['clk'\]" \
                "hints: \['in/$name.lec'\]"]]
            if {!$code && ![regexp {end: they gave the proof} [read_text $work/$name.json]]} {
                catch {exec eqcheck open --config $name.yaml $name.open 2>@ stderr} opened
                puts $opened
                if {![regexp -line {^proved, with all lemmas taken as true: nothing is open$} $opened]} {
                    puts stderr "rtl proof job $name passed without the relation of its hints"
                    set code 6
                }
            }
            if {$code} {
                set failed $code
            } else {
                puts "rtl proof job $name: the relation gave the proof"
            }
        }
    }
    top {
        set box_words {--blackbox hist_sram}
        exec gatesyn ref --top henan_hist {*}$lib_words {*}$box_words --remove-port scan_out \
            --findings $work/in/reference.findings -o $work/in/reference.v {*}$reference_files >@ stdout 2>@ stderr
        exec gatesyn ref --top henan_hist {*}$lib_words {*}$box_words --remove-port scan_out \
            --findings $work/in/copy.findings -o $work/in/copy.v {*}$copy_files >@ stdout 2>@ stderr
        write_gates henan_hist $work/in/reference.gates.v $box_words $reference_files
        write_gates henan_hist $work/in/copy.gates.v $box_words $copy_files
        scan_out_to_wire $work/in/reference.gates.v
        scan_out_to_wire $work/in/copy.gates.v

        # replace is one way, so the proof runs in both directions
        foreach {name golden candidate} {forward reference copy backward copy reference} {
            set code [run_job $name [list \
                "input_paths:" \
                "  - \['in/$golden.v', 'in/$golden.v.boxes'\]" \
                "  - \['in/$candidate.gates.v', 'in/$golden.v.boxes'\]" \
                "verilog_design1_top: 'henan_hist'" \
                "verilog_design2_top: 'henan_hist'" \
                "liberty_files: \[$liberty\]" \
                "mode: replace" \
                "golden_x: free" \
                "coarse_cells: true" \
                "fine_cells: both" \
                "clock: \['clk', 'hclk'\]" \
                "control_rule: off" \
                "constants: {scan_en: 0}"]]
            if {!$failed} { set failed $code }
        }
    }
    default {
        puts stderr "rtl proof: unknown part $part"
        set failed 4
    }
}
exit $failed
