# Stage helpers

set root [pwd]
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir
source $root/flow/cascabel_dfs/setup.tcl
set_thread_count $threads

# Read Liberty for both corners, macros in each
proc read_libraries {} {
    global corners std_libs macro_libs
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [concat $std_libs($corner) $macro_libs] {
            read_liberty -corner $corner $lib
        }
    }
}

proc read_physical {} {
    global tech_lef std_lefs macro_lefs
    read_lef $tech_lef
    foreach lef [concat $std_lefs $macro_lefs] {
        read_lef $lef
    }
}

# Apply wire RC, clock nets on M5 and above
proc set_parasitics {} {
    global platform_dir min_clock_layer
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer $min_clock_layer
}

# Read constraints of one mode with the flow's dont-use list
proc read_constraints {mode} {
    global root dont_use
    read_sdc $root/constraints/cascabel_dfs_$mode.sdc
    set_dont_use $dont_use
}

# Open a stage database with libraries and constraints
proc load_stage {name {mode func}} {
    global out_dir
    read_libraries
    read_db $out_dir/$name.odb
    set_parasitics
    read_constraints $mode
}

proc save_stage {name} {
    global out_dir
    write_db $out_dir/$name.odb
    puts "stage: wrote $out_dir/$name.odb"
}

# Worst slack and total negative slack of every clock at one corner
proc clock_summary {corner} {
    set lines {}
    foreach clock [lsort [lmap clock [all_clocks] {get_full_name $clock}]] {
        set paths [find_timing_paths -path_group $clock -corner $corner -sort_by_slack \
            -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
        set tns 0.0
        foreach path $paths {
            set tns [expr {$tns + [get_property $path slack]}]
        }
        set worst [find_timing_paths -path_group $clock -corner $corner -group_path_count 1]
        set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : "none"}]
        lappend lines [format "%-9s %-3s wns %9s ps  tns %10.1f ps  failing %d" \
            $clock $corner $wns $tns [llength $paths]]
    }
    return $lines
}

# Write the stage's timing, area and placement reports
proc report_stage {name {corner SS}} {
    global report_dir
    estimate_parasitics -placement
    set file $report_dir/$name.rpt
    set handle [open $file w]
    puts $handle "stage $name"
    puts $handle [join [clock_summary $corner] \n]
    close $handle
    tee -file $file -append -quiet {report_design_area}
    tee -file $file -append -quiet [list report_checks -corner $corner -path_delay max -group_path_count 5 \
        -fields {slew cap fanout} -digits 1]
    tee -file $file -append -quiet {report_checks -corner FF -path_delay min -group_path_count 3 -digits 1}
    tee -file $file -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    set handle [open $file]
    puts [join [lrange [split [read $handle] \n] 0 7] \n]
    close $handle
}
