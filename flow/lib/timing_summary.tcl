# Timing summaries

# Worst hold slack and total negative hold slack of every clock at one corner
proc hold_summary {corner} {
    set lines {}
    foreach clock [lsort [lmap clock [all_clocks] {get_full_name $clock}]] {
        set paths [find_timing_paths -path_delay min -path_group $clock -corner $corner -sort_by_slack \
            -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
        set tns 0.0
        foreach path $paths {
            set tns [expr {$tns + [get_property $path slack]}]
        }
        set worst [find_timing_paths -path_delay min -path_group $clock -corner $corner -group_path_count 1]
        set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : "none"}]
        lappend lines [format "%-9s %-3s hold %9s ps  tns %10.1f ps  failing %d" \
            $clock $corner $wns $tns [llength $paths]]
    }
    return $lines
}

# Setup and hold per clock at both corners, printed and kept in the step's report
proc timing_summary {name parasitics} {
    global report_dir
    set lines [list "timing $name, $parasitics parasitics"]
    foreach corner {SS FF} {
        lappend lines {*}[clock_summary $corner]
    }
    foreach corner {SS FF} {
        lappend lines {*}[hold_summary $corner]
    }
    set handle [open $report_dir/$name.rpt w]
    puts $handle [join $lines \n]
    close $handle
    puts [join $lines \n]
    tee -file $report_dir/$name.rpt -append -quiet {report_design_area}
    tee -file $report_dir/$name.rpt -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout}
}
