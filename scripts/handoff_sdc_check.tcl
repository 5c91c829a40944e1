# Cascabel-DFS hand-off constraints at one corner

source flow/cascabel_dfs/setup.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set sdc $::env(SDC)
set netlist $::env(NETLIST)
set spef $::env(SPEF)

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

# Read the hand-off views
suppress_msg 1212
puts "handoff_sdc_check: $mode $corner netlist $netlist"
foreach lib [concat $std_libs($corner) $macro_libs] {
    read_liberty $lib
}
read_verilog $netlist
link_design $design_name

puts "handoff_sdc_check: $mode $corner constraints $sdc"
read_sdc $sdc
puts "handoff_sdc_check: $mode $corner parasitics $spef"
read_spef $spef

# Count every check that the sign-off counts
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

report_checks -path_delay max -digits 4 -format full_clock_expanded
report_checks -path_delay min -digits 4 -format full_clock_expanded

# Report the worst slacks in ns
set setup [expr {[worst_slack -max] / 1000.0}]
set hold [expr {[worst_slack -min] / 1000.0}]
puts [format "handoff_sdc_check: %s %s setup %.6f hold %.6f" $mode $corner $setup $hold]
