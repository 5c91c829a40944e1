# Cascabel-DFS four-antenna derivative ECO on the routed block

# Repair as the two-antenna block does, which saves 10_eco and times it on wires extracted again
source flow/cascabel_dfs_base/eco.tcl

# Stand down when the first round leaves no setup or hold miss at SS or FF. Run N3's second round, with
# nothing to mend, rerouted the net that the first round had renamed off rpt_tlast and left it without
# parasitics to one of its pins in the views' extraction.
set first_round_misses 0
foreach corner {SS FF} {
    foreach delay {max min} {
        incr first_round_misses [llength [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 \
            -slack_max 0]]
    }
}
if {!$first_round_misses} {
    puts "eco: the first round meets setup and hold at SS and FF, so there is no second round"
    exit
}

# Setup slack at SS of the worst path through a pin, and hold slack at FF
proc pin_slack {pin delay corner} {
    set paths [find_timing_paths -through [get_pins $pin] -path_delay $delay -corner $corner -group_path_count 1]
    return [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e6}]
}

# Track every change of this round for the incremental global route
global_route -start_incremental

# Free clk_core leaves: nets that a clock buffer drives and whose loads are registers only
set core_leaves {}
foreach leaf [leaf_nets [[$block findBTerm clk_core] getNet]] {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [[$driver getInst] getMaster]]} continue
    set loads [net_loads $leaf]
    if {[llength $loads] && [llength [lmap iterm $loads {expr {[is_register [[$iterm getInst] getMaster]] ? $iterm : [continue]}}]] == [llength $loads]} {
        lappend core_leaves $leaf
    }
}

# Hang each register that launches a failing clk_core path at SS on the earlier free leaf near it that
# gains most, keeping 5 ps of setup on the paths into it at SS and of hold on the paths out of it at FF.
# Routed, the channelizer's stage-valid registers launched from leaves 60 ps after the gated delay lines
# that they enable, and the core reset hold from one 40 ps after the snapshot registers.
set reach_um 25.0
set keep_ps 5.0
set moved_registers 0
set tried [dict create]
set touched_leaves [dict create]
# Take the start points' names first, since a path does not outlive a change of the netlist
set starts {}
foreach path [find_timing_paths -path_group clk_core -corner SS -sort_by_slack -group_path_count 2000 \
        -endpoint_path_count 1 -slack_max 0] {
    lappend starts [get_full_name [get_property $path startpoint]]
}
foreach start $starts {
    set inst [$block findInst [string range $start 0 [expr {[string last / $start] - 1}]]]
    if {$inst eq "NULL" || ![is_register [$inst getMaster]] || [dict exists $tried [$inst getName]]} continue
    dict set tried [$inst getName] 1
    set clock_pin [$inst findITerm CLK]
    set current [$clock_pin getNet]
    if {[lsearch -exact $core_leaves $current] < 0} continue
    set pin [pin_name $clock_pin]
    set out_pin [pin_name [lindex [lmap iterm [$inst getITerms] {expr {[[$iterm getMTerm] getIoType] eq "OUTPUT" ? $iterm : [continue]}}] 0]]
    set d_pin [pin_name [$inst findITerm D]]
    set before_setup [pin_slack $out_pin max SS]
    set before_in [pin_slack $d_pin max SS]
    lassign [iterm_location $clock_pin] x y
    set best $current
    set best_setup $before_setup
    foreach leaf $core_leaves {
        if {$leaf eq $current} continue
        lassign [iterm_location [$leaf getFirstOutput]] leaf_x leaf_y
        if {abs($leaf_x - $x) + abs($leaf_y - $y) > $reach_um * $dbu} continue
        $clock_pin disconnect
        $clock_pin connect $leaf
        set setup [pin_slack $out_pin max SS]
        if {$setup > $best_setup + 1.0 && [pin_slack $d_pin max SS] >= min($keep_ps, $before_in)
                && [pin_slack $out_pin min FF] >= $keep_ps} {
            set best $leaf
            set best_setup $setup
        }
        $clock_pin disconnect
        $clock_pin connect $current
    }
    if {$best ne $current} {
        $clock_pin disconnect
        $clock_pin connect $best
        incr moved_registers
        dict set touched_leaves [$current getName] $current
        dict set touched_leaves [$best getName] $best
        puts [format "eco: %s from %s to %s, worst setup out of it %.1f to %.1f ps" [$inst getName] [$current getName] \
            [$best getName] $before_setup $best_setup]
    }
}
puts "eco: $moved_registers launching registers moved to earlier leaves"

# Repair what the logic still misses, moving only new and resized cells
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
# Repair slew on the scan enable tree again, at a wider margin: after the first round's routing, the
# enables of 18 capture gate copies read 345 ps at SS against the 320 ps limit
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
if {[catch {repair_design -slew_margin 20 -cap_margin 10} message]} {
    puts "eco: second round, slew repair stopped: $message"
}
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# The resizer can stop with RSZ-0074 on a net whose global route it cannot rebuild (the overrun counter's
# first bit, on the routed block); the moves then stand without this repair
if {[catch {repair_timing -setup -hold -hold_margin $eco_hold_margin_ps -setup_margin 0} message]} {
    puts "eco: second round, repair stopped: $message"
}
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
}
detailed_placement
foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
puts "eco: second round, [llength $changed] cells added or resized"

# Reroute every net on a changed cell and every clock leaf that gained or lost a register
set rerouted [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set rerouted [$net getName] $net
        }
    }
}
dict for {name net} $touched_leaves {
    dict set rerouted $name $net
}
set destroyed 0
dict for {name net} $rerouted {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "eco: second round, $destroyed nets to reroute"
global_route -end_incremental -congestion_report_file $report_dir/10_eco_second_congestion.rpt
check_placement -verbose
global_connect
route_eco
set antenna_nets [check_antennas -report_file $report_dir/10_eco_second_antenna.rpt]
puts "eco: second round, $antenna_nets nets break the antenna rules"
if {$antenna_nets > 0} {
    repair_antennas -iterations 3 -ratio_margin 10
    detailed_route -output_drc $report_dir/10_eco_drc.rpt -droute_end_iter 30 -verbose 1
    check_antennas -report_file $report_dir/10_eco_second_antenna_repaired.rpt
}
# Rename a net that carries a port's name but not its pin, as the first round does
rename_port_nets
save_stage 10_eco
set handle [open $report_dir/10_eco_drc.rpt]
set violations [regexp -all -line {^violation type} [read $handle]]
close $handle
puts "eco: second round, $violations router violations"
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/10_eco.spef
foreach corner {SS FF} {
    read_spef -corner $corner $out_dir/10_eco.spef
}
timing_summary 10_eco extracted
