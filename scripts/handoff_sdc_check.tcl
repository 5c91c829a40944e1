# Cascabel-DFS hand-off constraints at one corner

source flow/cascabel_dfs/setup.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set side $::env(SIDE)
set sdc $::env(SDC)
set netlist $::env(NETLIST)
set spef $::env(SPEF)
set rows_file $::env(ROWS)

# Build the TT Liberty list as setup.tcl builds SS and FF
if {![info exists std_libs($corner)]} {
    set std_libs($corner) {}
    foreach flavour $vt_flavours {
        foreach group {SEQ INVBUF SIMPLE AO OA} {
            set pattern asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*
            lappend std_libs($corner) [lindex [lsort [glob -directory $lib_dir $pattern]] 0]
        }
    }
}

# Link the block's own side against the LEF as well. The constraints' arrival helper leaves the
# macros out of the mean clock arrival only when it finds them in a database, as the sign-off does.
suppress_msg 1212
puts "handoff_sdc_check: $mode $corner $side netlist $netlist"
if {$side eq "block"} {
    read_lef $tech_lef
    foreach lef [concat $std_lefs $macro_lefs] {
        read_lef $lef
    }
}
foreach lib [concat $std_libs($corner) $macro_libs] {
    read_liberty $lib
}
read_verilog $netlist
link_design $design_name

# Count every check that the sign-off counts
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Read the parasitics ahead of the block's own constraints, whose reference pins come from the clock arrivals
if {$side eq "block"} {
    puts "handoff_sdc_check: $mode $corner $side parasitics $spef"
    read_spef $spef
    set ::clock_tree_built 1
    puts "handoff_sdc_check: $mode $corner $side constraints $sdc"
    read_sdc $sdc
    foreach name [lsort [array names ::clock_arrival::chosen]] {
        puts "handoff_sdc_check: $mode $corner $side reference [join [split $name ,] { }]"
    }
} else {
    puts "handoff_sdc_check: $mode $corner $side constraints $sdc"
    read_sdc $sdc
    puts "handoff_sdc_check: $mode $corner $side parasitics $spef"
    read_spef $spef
}

report_checks -path_delay max -digits 4 -format full_clock_expanded
report_checks -path_delay min -digits 4 -format full_clock_expanded

# Report the worst slacks in ns
set setup [expr {[worst_slack -max] / 1000.0}]
set hold [expr {[worst_slack -min] / 1000.0}]
puts [format "handoff_sdc_check: %s %s %s setup %.6f hold %.6f" $mode $corner $side $setup $hold]

set handle [open $rows_file w]
puts $handle [format "worst\t%.6f\t%.6f" $setup $hold]

# Write the worst setup and hold path of one row, or none where no path is constrained
proc write_row {from to selection} {
    global handle
    set paths [find_timing_paths {*}$selection -path_delay min_max -group_path_count 1 -endpoint_path_count 1]
    foreach check {setup hold} min_max {max min} {
        set worst ""
        foreach path $paths {
            if {[$path min_max] eq $min_max && ($worst eq "" || [$path slack] < [$worst slack])} {
                set worst $path
            }
        }
        if {$worst eq ""} {
            puts $handle "row\t$from\t$to\t$check\tnone\t-\t-\t-"
            continue
        }
        set slack [format %.6f [expr {[$worst slack] * 1e9}]]
        set start [get_full_name [get_property $worst startpoint]]
        set end [get_full_name [get_property $worst endpoint]]
        puts $handle "row\t$from\t$to\t$check\t$slack\t[$worst check_role]\t$start\t$end"
    }
}

# Group the ports by name up to the first underscore, each direction apart
proc port_groups {ports} {
    set groups {}
    foreach port $ports {
        set name [get_full_name $port]
        if {![regexp {^[^_]+_} $name prefix]} {
            set prefix $name
        }
        dict lappend groups $prefix $port
    }
    return $groups
}
set input_groups [port_groups [all_inputs -no_clocks]]
set output_groups [port_groups [all_outputs]]

# Time each port group as a whole and by the clock at its far end. The scan ports of one group serve
# chains of every clock, so the split keeps one chain's reference pin from hiding behind another's.
set clock_names [lsort [lmap clock [all_clocks] {get_name $clock}]]
foreach prefix [lsort [dict keys $input_groups]] {
    set ports [dict get $input_groups $prefix]
    write_row "${prefix}*" - [list -from $ports]
    foreach capture $clock_names {
        write_row "${prefix}*" $capture [list -from $ports -to [get_clocks $capture]]
    }
}
foreach prefix [lsort [dict keys $output_groups]] {
    set ports [dict get $output_groups $prefix]
    write_row - "${prefix}*" [list -to $ports]
    foreach launch $clock_names {
        write_row $launch "${prefix}*" [list -from [get_clocks $launch] -to $ports]
    }
}
puts "handoff_sdc_check: $mode $corner $side [dict size $input_groups] input and [dict size $output_groups] output groups"

# Cut the ports off for the clock pairs, so that a pair holds only paths between the block's own
# registers, macros and clock gates, and the port groups above hold the rest
set_false_path -from [all_inputs -no_clocks]
set_false_path -to [all_outputs]

# Time each launch and capture clock pair
foreach launch $clock_names {
    foreach capture $clock_names {
        write_row $launch $capture [list -from [get_clocks $launch] -to [get_clocks $capture]]
    }
}
puts "handoff_sdc_check: $mode $corner $side [llength $clock_names] clocks"
puts $handle end
close $handle
