# Cascabel-DFS ECO on the routed block

source flow/lib/stage.tcl
source flow/lib/timing_summary.tcl
source flow/lib/clock_tree.tcl
if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
}
set ::clock_tree_built 1
read_libraries
read_db $out_dir/9_route.odb
set_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]

# Rename a net that carries a port's name but not its pin, which buffer_ports leaves when the port's
# register also feeds logic inside: the written netlist would join that net to the port and give the
# port two drivers
proc rename_port_nets {} {
    set block [ord::get_db_block]
    foreach bterm [$block getBTerms] {
        set port_net [$bterm getNet]
        foreach name [lsort -unique [list [$bterm getName] [string map {[ \\[ ] \\]} [$bterm getName]]]] {
            set net [$block findNet $name]
            if {$net eq "NULL" || $net eq $port_net} continue
            $net rename ${name}_internal
            $port_net rename $name
            puts "eco: net $name, not on port [$bterm getName], renamed ${name}_internal, and the port's net $name"
        }
    }
}

# Time the routed block on its extracted wires at both corners. Read the wires ahead of the
# constraints, whose port budgets take their reference register's arrival when they are read:
# on placement estimates it stood 2.6 ps late and hid hold at every clk_core input.
foreach corner {SS FF} {
    read_spef -corner $corner $out_dir/9_route.spef
}
read_constraints func
timing_summary 10_eco_before extracted

# Record every cell's master and its nets' pins, to find what the repair touches
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# Lock the placed cells, so that only new and resized cells move in legalization
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

# Repair hold within 7 ps at either corner. On the same routed block and wires, the flow's
# two-corner session read up to 5.1 ps more hold at FF than the sign-off's single-corner one,
# where XOR and XNOR arcs that only the FF view has are dropped (runs, hold comparison).
set eco_hold_margin_ps 7
global_route -start_incremental

# Give a register that hangs on a branching net of the tree, with a clock slew over 50 ps at SS,
# a leaf buffer of its own. The tree builder left a sequencer register on a clk_half net that
# spans 60 um between buffers (71 ps at SS, 65 ps at TT against the limit of 60 ps), while the
# next worst register clock pin on such a net reads 43 ps at SS.
set trunk_slew_limit_ps 50.0
set trunk_registers [dict create]
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [[$driver getInst] getMaster]]} continue
    set branches 0
    set registers {}
    foreach iterm [net_loads $net] {
        set master [[$iterm getInst] getMaster]
        if {[is_buffer $master] || [is_clock_gate $master]} {
            incr branches
        } elseif {[is_register $master] && [[$iterm getMTerm] getSigType] eq "CLOCK"
                && [get_property [get_pins [pin_name $iterm]] slew_max] > $trunk_slew_limit_ps} {
            lappend registers $iterm
        }
    }
    if {$branches && [llength $registers]} {
        dict set trunk_registers [$net getName] $registers
    }
}
set trunk_index 0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
dict for {name registers} $trunk_registers {
    foreach iterm $registers {
        lassign [[$iterm getInst] getLocation] x y
        set buffer_name clkbuf_eco_[incr trunk_index]
        insert_buffer -buffer_cell [lindex $clock_buffer_list 0] -load_pins [list [pin_name $iterm]] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $buffer_name -net_name clknet_eco_$trunk_index
        puts "eco: [[$iterm getInst] getName] on branching net $name gets $buffer_name"
    }
}
puts "eco: $trunk_index registers on branching nets given a leaf buffer"

# Repair slew on the scan enable tree as well, which case analysis hides in the functional
# mode. The bank gates' copies hang on it, and its routed wires read longer than estimated.
repair_design -slew_margin 10 -cap_margin 10
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
repair_timing -setup -hold -hold_margin $eco_hold_margin_ps -setup_margin 0

# Free and legalize the changed cells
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
puts "eco: [llength $changed] cells added or resized"

# Reroute every net on a changed cell
set rerouted [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [dict exists $rerouted [$net getName]]} continue
        dict set rerouted [$net getName] 1
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
puts "eco: [dict size $rerouted] nets to reroute"
global_route -end_incremental -congestion_report_file $report_dir/10_eco_congestion.rpt
check_placement -verbose
global_connect
if {[llength $changed] == 0} {
    puts "eco: nothing misses on the extracted wires, the routed block stands"
    rename_port_nets
    save_stage 10_eco
    exit
}
# Route the changed nets. The router can stop with DRT-1231 on a pin of an untouched net next to a
# new cell: reroute that net too and start again.
proc route_eco {} {
    global report_dir
    set block [ord::get_db_block]
    for {set attempt 0} {$attempt < 4} {incr attempt} {
        if {![catch {detailed_route -output_drc $report_dir/10_eco_drc.rpt -droute_end_iter 30 -verbose 1} message]} {
            return
        }
        set handle [open $::env(ECO_LOG)]
        set log [read $handle]
        close $handle
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
        if {![llength $pins]} {
            error "eco: detailed route failed: $message"
        }
        set pin [lindex $pins end]
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "eco: detailed route failed at $pin, which has no net"
        }
        set net [$iterm getNet]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts "eco: rerouting [$net getName] too, after DRT-1231 at $pin"
        global_route -start_incremental
        global_route -end_incremental
    }
    error "eco: detailed route failed after $attempt attempts"
}
route_eco

# Mend antennas that the rerouted nets break
set antenna_nets [check_antennas -report_file $report_dir/10_eco_antenna.rpt]
puts "eco: $antenna_nets nets break the antenna rules"
if {$antenna_nets > 0} {
    repair_antennas -iterations 3 -ratio_margin 10
    detailed_route -output_drc $report_dir/10_eco_drc.rpt -droute_end_iter 30 -verbose 1
    check_antennas -report_file $report_dir/10_eco_antenna_repaired.rpt
}
rename_port_nets
save_stage 10_eco

# Count the router's markers and time the block on wires extracted again
set handle [open $report_dir/10_eco_drc.rpt]
set violations [regexp -all -line {^violation type} [read $handle]]
close $handle
puts "eco: $violations router violations"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/10_eco.spef
foreach corner {SS FF} {
    read_spef -corner $corner $out_dir/10_eco.spef
}
timing_summary 10_eco extracted
