# Cascabel-DFS endpoint slacks for the sign-off comparison

source flow/lib/stage.tcl
source flow/lib/timing_summary.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? min($::env(THREADS), 4) : 4}]
set mode $::env(MODE)
set database $::env(DATABASE)
set parasitics $::env(PARASITICS)
set session_corners $::env(CORNERS)
set spef_first [expr {[info exists ::env(SPEF_FIRST)] && $::env(SPEF_FIRST)}]
set dump $::env(DUMP)
puts "hold_compare: $mode at $session_corners on $database, parasitics $parasitics, spef first $spef_first"

# Pick Liberty for a corner that setup.tcl leaves out (TT) the same way
foreach corner $session_corners {
    if {[info exists std_libs($corner)]} continue
    set std_libs($corner) {}
    foreach flavour $vt_flavours {
        foreach group {SEQ INVBUF SIMPLE AO OA} {
            set found [lsort [glob -directory $lib_dir asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]]
            lappend std_libs($corner) [lindex $found 0]
        }
    }
}
set corners $session_corners

# Read the extracted wires at every corner of the session
proc read_wires {} {
    global parasitics corners out_dir platform_dir
    if {$parasitics eq "extract"} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        write_spef $out_dir/flow_final.spef
        puts "hold_compare: wrote $out_dir/flow_final.spef"
        set parasitics $out_dir/flow_final.spef
    }
    foreach corner $corners {
        set file [string map [list CORNER $corner] $parasitics]
        if {![file exists $file]} {
            error "hold_compare: no SPEF $file"
        }
        read_spef -corner $corner $file
    }
}

# Open the block as the ECO stage does, or read the wires ahead of the constraints as sign-off does
set ::clock_tree_built 1
read_libraries
read_db $database
set_parasitics
if {$spef_first} {
    read_wires
}
read_constraints $mode
read_wires
puts "hold_compare: design read"

# Record the reference pins that the port budgets count from
set handle [open $dump w]
foreach key [lsort [array names ::clock_arrival::chosen]] {
    regexp {^([^,]+),(.*)$} $key -> clock label
    set pin $::clock_arrival::chosen($key)
    lassign [::clock_arrival::measure $clock] name pins means
    set at_pin [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    dict for {corner mean} $means {
        set latency [dict get $at_pin $clock $corner]
        puts $handle [join [list reference $corner $clock $label [format %.6f [expr {$latency * 1e9}]] \
            [format %.6f [expr {$mean * 1e9}]]] \t]
    }
}

# Write the worst path to every endpoint, setup and hold, at each corner
foreach corner $corners {
    foreach side {max min} {
        set ends [find_timing_paths -path_delay $side -corner $corner -group_path_count 10000000 -endpoint_path_count 1]
        set worst inf
        foreach end $ends {
            set slack [expr {[$end slack] * 1e9}]
            set worst [expr {min($worst, $slack)}]
            set launch [get_property $end startpoint_clock]
            set capture [$end target_clk]
            puts $handle [join [list slack $corner $side [$end check_role] [format %.6f $slack] \
                [get_full_name [$end pin]] [get_full_name [get_property $end startpoint]] \
                [expr {$launch in {NULL {}} ? "-" : [get_full_name $launch]}] \
                [expr {$capture in {NULL {}} ? "-" : [get_full_name $capture]}]] \t]
        }
        puts "hold_compare: $corner $side [llength $ends] endpoints, worst $worst ns"
    }
}
close $handle

# Keep the flow's own summary beside the dump when both flow corners are loaded
if {$corners eq {SS FF}} {
    timing_summary [file rootname [file tail $dump]] $parasitics
}
puts "hold_compare: wrote $dump"
