# Cascabel-DFS revision 2 timing and repair

source flow/lib/stage.tcl
source flow/lib/timing_summary.tcl
set mode $::env(MODE)
set eco_corners {SS TT FF}

# Add the typical corner's Liberty beside the flow's slow and fast sets
set std_libs(TT) {}
foreach flavour $vt_flavours {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        set found [lsort [glob -nocomplain -directory $lib_dir asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib*]]
        lappend std_libs(TT) [lindex $found 0]
    }
}
define_corners {*}$eco_corners
foreach corner $eco_corners {
    foreach lib [concat $std_libs($corner) $macro_libs] {
        read_liberty -corner $corner $lib
    }
}
read_db $out_dir/12_route.odb
set_parasitics

# Extract once, then read the wires at every corner ahead of the constraints
if {![file exists $out_dir/12_route.spef]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out_dir/12_route.spef
}
foreach corner $eco_corners {
    read_spef -corner $corner $out_dir/12_route.spef
}
read_constraints $mode

# Sum up every clock's setup and hold at each corner
set lines [list "timing 13_$mode, extracted parasitics"]
set failing 0
foreach corner $eco_corners {
    foreach line [clock_summary $corner] {
        lappend lines $line
        regexp {failing (\d+)} $line -> count
        incr failing $count
    }
}
foreach corner $eco_corners {
    foreach line [hold_summary $corner] {
        lappend lines $line
        regexp {failing (\d+)} $line -> count
        incr failing $count
    }
}
puts [join $lines \n]
set handle [open $report_dir/13_timing_$mode.rpt w]
puts $handle [join $lines \n]
close $handle

# Report the worst paths through the patch's own nets
set handle [open $out_dir/patch_nets.txt]
set patch_nets [split [string trim [read $handle]] "\n"]
close $handle
set patch_pins [get_pins -of_objects [get_nets $patch_nets] -filter "direction == output"]
file delete $report_dir/13_patch_paths_$mode.rpt
foreach corner $eco_corners {
    foreach delay {max min} {
        tee -file $report_dir/13_patch_paths_$mode.rpt -append -quiet [list report_checks -through $patch_pins \
            -corner $corner -path_delay $delay -format end -group_path_count 5]
    }
}
set handle [open $report_dir/13_patch_paths_$mode.rpt]
set slacks [regexp -all -inline {\(MET\)|\(VIOLATED\)} [read $handle]]
close $handle
puts "timing: [llength $slacks] paths through the patch reported, [llength [lsearch -all $slacks (VIOLATED)]] violated"
tee -file $report_dir/13_timing_$mode.rpt -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}

# Repair takes spare buffers and delay cells alone, written into the patch file, so any miss stops here
if {$failing > 0} {
    error "timing: $failing endpoints miss in $mode; add spare buffers or delay cells to the patch file"
}
puts "timing: nothing misses in $mode at SS, TT or FF; no spare buffer or delay cell is needed"
