# Cascabel-DFS clock report at one corner and mode

source flow/lib/stage.tcl
set_thread_count 3
set corner $::env(CORNER)
set mode $::env(MODE)
set database $::env(DATABASE)
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set crossing_limit_ps [expr {[info exists ::env(CROSSING_LIMIT_PS)] ? $::env(CROSSING_LIMIT_PS) : 60.0}]
set skew_limit_ps 80.0
set insertion_limit_ps {clk_core 350.0 clk_half 420.0 clk_qtr 420.0}
set domains {clk_core clk_half clk_qtr clk_fab clk_ring}
set crossings {{clk_core clk_half} {clk_half clk_core} {clk_core clk_qtr} {clk_qtr clk_core}}
set failures 0

# Keep the hand-off lines in a summary of their own
set summary [open $out_dir/summary_${corner}_$mode.txt w]
proc show {line} {
    global summary
    puts $line
    puts $summary $line
    flush $summary
}

show "clock_report: $corner $mode on $database"

# Read this corner's Liberty only, because a second corner in the session
# mixes the generated clocks' source latencies.
foreach lib [concat $std_libs($corner) $macro_libs] {
    read_liberty $lib
}
read_db $database
set block [ord::get_db_block]

# Look for routed signal wires
set routed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

# Apply a bad case to the database in memory
if {[info exists ::env(CASE)]} {
    show "clock_report: applying $::env(CASE)"
    source $::env(CASE)
}

if {[info exists ::env(WATCH_PIN)]} {
    set watch_pin $::env(WATCH_PIN)
}

# Time with the built trees
set_parasitics
set ::clock_tree_built 1
read_constraints $mode
set_propagated_clock [all_clocks]

# Read the extracted wires if given, else estimate them from the placement
if {$spef ne ""} {
    if {!$routed} {
        show "FAIL clock-report $corner $mode: $spef given for a database without routed wires"
        exit 1
    }
    if {![file readable $spef]} {
        show "FAIL clock-report $corner $mode: cannot read $spef"
        exit 1
    }
    read_spef $spef
    set parasitics "extracted, read from $spef"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
    if {$routed} {
        append parasitics " on a routed database, no SPEF given"
    }
}
show "clock_report: parasitics $parasitics"

# Check that the SPEF covers every clock net. A SPEF older than the database
# leaves the changed nets without wire load, which hides clock delay.
if {$spef ne ""} {
    set annotation_file $out_dir/annotation_${corner}_$mode.txt
    tee -file $annotation_file -quiet {report_parasitic_annotation -report_unannotated}
    set clock_nets [dict create]
    foreach net [sta::find_all_clk_nets] {
        dict set clock_nets [$net getName] 1
    }
    set bare_nets {}
    set bare_clock_nets {}
    set unresolved {}
    set handle [open $annotation_file]
    foreach line [split [read $handle] \n] {
        if {![string match " *" $line]} continue
        set name [string trim $line]

        # Find the driver in the database, which escapes the brackets of instance names
        set split [string last / $name]
        if {$split < 0} {
            set terminal [$block findBTerm $name]
        } else {
            set inst [$block findInst [string map {[ \\[ ] \\]} [string range $name 0 $split-1]]]
            set terminal [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name $split+1 end]]}]
        }
        if {$terminal eq "NULL"} {
            lappend unresolved $name
            continue
        }

        # Skip outputs without loads (clock tree dummy loads, unused macro bits)
        if {[$terminal getNet] eq "NULL"} continue
        set net [$terminal getNet]
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        set net_name [$net getName]
        lappend bare_nets $net_name
        if {[dict exists $clock_nets $net_name]} {
            lappend bare_clock_nets $net_name
        }
    }
    close $handle
    if {[llength $bare_nets]} {
        show "clock_report: [llength $bare_nets] driven nets not in the SPEF, first [lindex $bare_nets 0]"
    }
    if {[llength $unresolved]} {
        show "clock_report: [llength $unresolved] drivers without parasitics not found in the database, first [lindex $unresolved 0]"
        incr failures
    }
    if {[llength $bare_clock_nets]} {
        show "clock_report: [llength $bare_clock_nets] clock nets not in the SPEF, first [lindex $bare_clock_nets 0]"
        incr failures
    }
}
puts "clock_report: timing"

# Find the divider flops, which are clocked ahead of the core tree and only feed the clock muxes
set registers [dict create]
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}
set dividers {}
foreach clock {clk_half clk_qtr} {
    foreach source [get_property [get_clocks $clock] sources] {
        foreach cell [get_fanin -to $source -flat -only_cells -trace_arcs all] {
            if {[dict exists $registers [get_full_name $cell]]} {
                lappend dividers [get_full_name $cell]
            }
        }
    }
}
set dividers [lsort -unique $dividers]
show "clock_report: divider flops left out of clk_core: [join $dividers {, }]"

# Sort every register clock pin by domain. all_registers -clock clk_core also
# returns the divided clocks' registers, so the divided clocks overwrite it.
set domain_of [dict create]
foreach clock $domains {
    foreach pin [all_registers -clock $clock -clock_pins] {
        set name [get_full_name $pin]
        if {[get_full_name [get_cells -of_objects $pin]] in $dividers} continue
        dict set domain_of $name $clock
    }
}

# Find the macros and their clock pins. all_registers returns the macros whose
# Liberty has checks on the clock pin, which leaves out the survivor memory's
# write clock, so every macro clock pin is taken from the Liberty port instead.
set expected_macro_pins 10
set macro_domain [dict create]
set macro_count 0
set macro_pin_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getName] ni $macro_masters} continue
    incr macro_count
    set macro [string map {\\ {}} [$inst getName]]

    # List the clock ports of its Liberty cell
    set library_cell [get_property [get_cells [$inst getName]] liberty_cell]
    set clock_ports {}
    if {$library_cell ne ""} {
        foreach port [get_lib_pins -quiet [get_name $library_cell]/*] {
            if {[get_property $port is_clock]} {
                lappend clock_ports [get_name $port]
            }
        }
    }
    set clock_ports [lsort -unique $clock_ports]
    if {![llength $clock_ports]} {
        show "clock_report: no clock pin found on macro $macro ([$master getName])"
        incr failures
        continue
    }

    # Take the register domain if known, else the latest domain at the pin
    foreach port $clock_ports {
        incr macro_pin_count
        set name $macro/$port
        set clock ""
        if {[dict exists $domain_of $name]} {
            set clock [dict get $domain_of $name]
        } else {
            set reaching [lmap item [get_property [get_pins $name] clocks] {get_name $item}]
            foreach candidate $domains {
                if {$candidate in $reaching} {
                    set clock $candidate
                }
            }
        }
        if {$clock eq ""} {
            show "clock_report: no clock reaches macro pin $name"
            incr failures
            continue
        }
        dict set macro_domain $name $clock
    }
}
puts "clock_report: $macro_pin_count clock pins on $macro_count macros"
if {$macro_pin_count != $expected_macro_pins} {
    show "clock_report: $macro_pin_count macro clock pins found, $expected_macro_pins expected"
    incr failures
}

# Add the macro pins to the register sinks
set sink_domain $domain_of
dict for {name clock} $macro_domain {
    dict set sink_domain $name $clock
}

# Trace every clock gate output through buffers and inverters to its sinks.
# The trace stops at the next clock gate, so a sink belongs to its nearest gate.
set repeater [dict create]
set gate_of [dict create]
set gate_count 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    incr gate_count
    set gate [string map {\\ {}} [$inst getName]]
    set output [$inst findITerm GCLK]
    set nets {}
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
    }
    set seen [dict create]
    set reached 0
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach terminal [$net getITerms] {
            if {![$terminal isInputSignal]} continue
            set load [$terminal getInst]
            set load_master [$load getMaster]

            # Sort each master once: one signal input and one output is a buffer or an inverter
            set master_name [$load_master getName]
            if {![dict exists $repeater $master_name]} {
                set inputs 0
                set outputs 0
                foreach port [$load_master getMTerms] {
                    if {[$port getSigType] in {POWER GROUND}} continue
                    switch [$port getIoType] {
                        INPUT {incr inputs}
                        OUTPUT {incr outputs}
                    }
                }
                dict set repeater $master_name [expr {![$load_master isBlock] && ![$load_master isSequential]
                    && $inputs == 1 && $outputs == 1}]
            }

            # Follow repeaters, record sinks and nested gates
            if {[dict get $repeater $master_name]} {
                foreach other [$load getITerms] {
                    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                        lappend nets [$other getNet]
                    }
                }
                continue
            }
            set name "[string map {\\ {}} [$load getName]]/[[$terminal getMTerm] getName]"
            if {[dict exists $sink_domain $name]} {
                dict set gate_of $name $gate
                incr reached
            } elseif {[string match ICG* $master_name]} {
                incr reached
            }
        }
    }

    # A gate without sinks points at a name that the trace did not match
    if {!$reached} {
        show "clock_report: no sink found behind clock gate $gate"
        incr failures
    }
}
puts "clock_report: [dict size $gate_of] sinks behind $gate_count clock gates"

# Sort the sinks into free, gated and macro
set kind_of [dict create]
dict for {name clock} $sink_domain {
    if {[dict exists $macro_domain $name]} {
        dict set kind_of $name macro
    } elseif {[dict exists $gate_of $name]} {
        dict set kind_of $name gated
    } else {
        dict set kind_of $name free
    }
}

# Read the rising clock arrival at every sink
set arrival [dict create]
set unread {}
dict for {name clock} $sink_domain {
    set value [get_property [get_pins $name] arrival_max_rise]
    if {![string is double -strict $value]} {
        lappend unread $name
        continue
    }
    dict set arrival $name $value
}
if {[llength $unread]} {
    show "clock_report: no clock arrival at [llength $unread] sinks, first [lindex $unread 0]"
    show "FAIL clock-report $corner $mode: arrivals unread"
    exit 1
}

# Insertion delay and skew by domain, then by kind of sink
show [format "  %-9s %6s %10s %7s %8s %7s %8s" domain sinks "min ps" "max ps" limit "skew ps" limit]
set free_middle [dict create]
foreach clock $domains {
    set values {}
    set by_kind {free {} gated {} macro {}}
    dict for {name value} $arrival {
        if {[dict get $sink_domain $name] eq $clock} {
            lappend values $value
            dict lappend by_kind [dict get $kind_of $name] $value
        }
    }
    if {![llength $values]} {
        show "  $clock: no sinks"
        incr failures
        continue
    }
    set values [lsort -real $values]
    set earliest [lindex $values 0]
    set latest [lindex $values end]
    set skew [expr {$latest - $earliest}]
    set limit "-"
    set verdict ""
    if {[dict exists $insertion_limit_ps $clock]} {
        set limit [dict get $insertion_limit_ps $clock]
        if {$latest > $limit} {
            incr failures
            append verdict " insertion over"
        }
    }
    if {$skew > $skew_limit_ps} {
        incr failures
        append verdict " skew over"
    }
    show [format "  %-9s %6d %10.1f %7.1f %8s %7.1f %8.1f%s" $clock [llength $values] $earliest $latest $limit \
        $skew $skew_limit_ps $verdict]

    # Show each kind without a verdict
    dict for {kind kind_values} $by_kind {
        if {![llength $kind_values]} {
            show [format "    %-7s %6d %10s %7s %8s %7s" $kind 0 - - "" -]
            continue
        }
        set kind_values [lsort -real $kind_values]
        set kind_earliest [lindex $kind_values 0]
        set kind_latest [lindex $kind_values end]
        show [format "    %-7s %6d %10.1f %7.1f %8s %7.1f" $kind [llength $kind_values] $kind_earliest $kind_latest "" \
            [expr {$kind_latest - $kind_earliest}]]
        if {$kind eq "free"} {
            dict set free_middle $clock [expr {($kind_earliest + $kind_latest) / 2.0}]
        }
    }
}

# Place every macro clock pin against the middle of its domain's free registers
show [format "  %-44s %-50s %-9s %10s %12s" "macro clock pin" gate domain "arrival ps" "to free ps"]
foreach name [lsort [dict keys $macro_domain]] {
    set clock [dict get $macro_domain $name]
    set gate [expr {[dict exists $gate_of $name] ? [dict get $gate_of $name] : "-"}]
    set offset "-"
    if {[dict exists $free_middle $clock]} {
        set offset [format %+.1f [expr {[dict get $arrival $name] - [dict get $free_middle $clock]}]]
    }
    show [format "  %-44s %-50s %-9s %10.1f %12s" $name $gate $clock [dict get $arrival $name] $offset]
}

# List every sink with its kind and gate
set sink_file $out_dir/sinks_${corner}_$mode.tsv
set handle [open $sink_file w]
puts $handle "# Generated by scripts/clock_report.tcl from $database, $corner $mode, parasitics $parasitics"
puts $handle [join {pin domain kind gate arrival_ps} \t]
foreach name [lsort [dict keys $sink_domain]] {
    set gate [expr {[dict exists $gate_of $name] ? [dict get $gate_of $name] : "-"}]
    puts $handle [join [list $name [dict get $sink_domain $name] [dict get $kind_of $name] $gate \
        [format %.1f [dict get $arrival $name]]] \t]
}
close $handle
puts "clock_report: wrote $sink_file"

proc clock_pin_of {pin} {
    global domain_of
    set inst [get_cells -quiet -of_objects $pin]
    foreach other [get_pins -quiet -of_objects $inst] {
        if {[dict exists $domain_of [get_full_name $other]]} {
            return [get_full_name $other]
        }
    }
    return ""
}

# Flattened registers carry the name of the net that they drive, so the
# output registers of a unit are named in its parent. These names belong to
# the unit that drives them.
set output_names {
    u_channelizer {frame_energy frame_event frame_number order_error port_frame port_frame_old}
    u_clock_reset {core_phase}
    u_history {delayed_energy delayed_frame overrun primed}
    u_header_decoder.u_capture {u_header_decoder.capture_buffer u_header_decoder.header_frame
        u_header_decoder.header_age u_header_decoder.decode_request slot_request slot_start slot_end
        slot_mask slot_blank header_drop}
    u_template_builder {full_drop scan_template slot_latency slot_written}
    u_mask_engine {res_frame res_hit res_max_run res_toggle res_value residual_frame train_u}
    u_pulse_extractor {records queue_drops queue_tail}
    u_report_stream {fifo_lost queue_head queue_read_address rpt_tdata rpt_tlast rpt_tvalid}
    u_register_ring {ring_out ring_out_valid set_margin set_max_run set_request set_threshold
        snapshot_acknowledge}
    u_status_bridge {cfg_margin cfg_max_run cfg_threshold set_acknowledge snapshot_fifo_lost
        snapshot_headers_dropped snapshot_margin snapshot_max_run snapshot_order_errors snapshot_overruns
        snapshot_queue_drops snapshot_records snapshot_request snapshot_residual_frames
        snapshot_slot_latency snapshot_slot_writes snapshot_threshold}
}
set unit_of_name [dict create]
dict for {unit names} $output_names {
    foreach name $names {
        dict set unit_of_name $name $unit
    }
}

# Name the unit of a register clock pin. The header capture runs on clk_core
# inside the header decoder, so it counts as a unit of its own.
proc unit_of {pin} {
    global unit_of_name
    set root [lindex [split [file dirname $pin] {[$}] 0]
    if {[dict exists $unit_of_name $root]} {
        return [dict get $unit_of_name $root]
    }
    if {[string match u_header_decoder.u_capture.* $root]} {
        return u_header_decoder.u_capture
    }
    return [lindex [split $root .] 0]
}

# Crossings named by the units at their two ends; any other pair is named by its units.
# The decoder results land in the header capture's slot request registers on
# clk_core, which the template builder reads.
set crossing_names {
    {u_header_decoder.u_capture u_header_decoder} "header capture to decoder"
    {u_header_decoder u_header_decoder.u_capture} "decoder results to slot request"
    {u_mask_engine u_pulse_extractor} "mask engine to pulse extractor"
    {u_pulse_extractor u_status_bridge} "extractor counters to status bridge"
    {u_report_stream u_status_bridge} "stream counters to status bridge"
}

proc crossing_of {launch_pin capture_pin} {
    global crossing_names
    set units [list [unit_of $launch_pin] [unit_of $capture_pin]]
    if {[dict exists $crossing_names $units]} {
        return [dict get $crossing_names $units]
    }
    return "other [lindex $units 0] -> [lindex $units 1]"
}

# Collect the register pairs from one clock to another. Each endpoint that the
# launch clock reaches is traced back to every launch register in its fan-in.
proc crossing_pairs {launch capture} {
    global domain_of
    set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
        -group_path_count 1000000 -endpoint_path_count 1]
    set pairs [dict create]
    foreach end $ends {
        set capture_pin [clock_pin_of [get_property $end endpoint]]
        if {$capture_pin eq "" || [dict get $domain_of $capture_pin] ne $capture} continue
        foreach start [get_fanin -to [get_property $end endpoint] -flat -startpoints_only] {
            set launch_pin [clock_pin_of $start]
            if {$launch_pin eq "" || [dict get $domain_of $launch_pin] ne $launch} continue
            dict set pairs [list $launch_pin $capture_pin] 1
        }
    }
    return [list [llength $ends] [dict keys $pairs]]
}

# Arrival difference between the two registers of every crossing path
set tsv_file $out_dir/crossings_${corner}_$mode.tsv
set tsv [open $tsv_file w]
puts $tsv "# Generated by scripts/clock_report.tcl from $database, $corner $mode, parasitics $parasitics"
puts $tsv [join {launch_pin launch_clock launch_arrival_ps capture_pin capture_clock capture_arrival_ps
    difference_ps over_limit crossing} \t]
set worst {}
set by_crossing [dict create]
show [format "  %-20s %9s %7s %9s %11s" direction endpoints pairs "worst ps" "over limit"]
foreach direction $crossings {
    lassign $direction launch capture
    lassign [crossing_pairs $launch $capture] endpoints pairs
    if {![llength $pairs]} {
        show "  $launch to $capture: no crossing paths found"
        incr failures
        continue
    }
    set over 0
    set largest 0.0
    foreach pair $pairs {
        lassign $pair launch_pin capture_pin
        set launch_ps [dict get $arrival $launch_pin]
        set capture_ps [dict get $arrival $capture_pin]
        set difference [expr {$launch_ps - $capture_ps}]
        set crossing [crossing_of $launch_pin $capture_pin]
        set outside [expr {abs($difference) > $crossing_limit_ps}]
        incr over $outside
        if {abs($difference) > abs($largest)} {
            set largest $difference
        }
        lappend worst [list [expr {abs($difference)}] $difference $launch_pin $capture_pin]
        dict lappend by_crossing $crossing [list $difference $launch_pin $capture_pin "$launch>$capture"]
        puts $tsv [join [list $launch_pin $launch [format %.1f $launch_ps] $capture_pin $capture \
            [format %.1f $capture_ps] [format %.1f $difference] [expr {$outside ? "yes" : "no"}] $crossing] \t]
    }
    set failures [expr {$failures + $over}]
    show [format "  %-20s %9d %7d %9.1f %11d" "$launch>$capture" $endpoints [llength $pairs] $largest $over]
}
close $tsv
puts "clock_report: wrote $tsv_file"

# Summary by crossing, difference taken as launch minus capture arrival
show [format "  %-40s %-17s %6s %7s %7s %5s  %s" crossing clocks pairs "min ps" "max ps" over "worst pair"]
foreach crossing [lsort [dict keys $by_crossing]] {
    set items [lsort -real -index 0 [dict get $by_crossing $crossing]]
    set smallest [lindex $items 0 0]
    set largest [lindex $items end 0]
    set over 0
    set worst_pair [lindex $items 0]
    foreach item $items {
        set difference [lindex $item 0]
        if {abs($difference) > $crossing_limit_ps} {
            incr over
        }
        if {abs($difference) > abs([lindex $worst_pair 0])} {
            set worst_pair $item
        }
    }
    set clocks [join [lsort -unique [lmap item $items {lindex $item 3}]] ,]
    lassign $worst_pair difference launch_pin capture_pin
    show [format "  %-40s %-17s %6d %7.1f %7.1f %5d  %.1f ps %s -> %s" $crossing $clocks [llength $items] \
        $smallest $largest $over $difference $launch_pin $capture_pin]
}

# Worst crossings of all four directions, in the log only
puts [format "  worst crossings, limit %.1f ps" $crossing_limit_ps]
foreach item [lrange [lsort -real -decreasing -index 0 $worst] 0 9] {
    lassign $item size difference launch_pin capture_pin
    puts [format "  %8.1f ps  %s (%s) -> %s (%s)" $difference $launch_pin [dict get $domain_of $launch_pin] \
        $capture_pin [dict get $domain_of $capture_pin]]
}

# Show the crossings of the register that a case delays
if {[info exists watch_pin]} {
    set watched [lsearch -all -inline -exact -index 3 $worst $watch_pin]
    set watched [concat $watched [lsearch -all -inline -exact -index 2 $worst $watch_pin]]
    set watched [lsort -real -decreasing -index 0 $watched]
    set largest [expr {[llength $watched] ? [format "%.1f ps" [lindex $watched 0 1]] : "none"}]
    set watched_arrival "none"
    if {[dict exists $arrival $watch_pin]} {
        set watched_arrival [format "%.1f ps" [dict get $arrival $watch_pin]]
    }
    show "  watched $watch_pin: arrival $watched_arrival, [llength $watched] pairs, largest difference $largest"
}

# List the register pairs between asynchronous clocks from the netlist. Only
# some of them are timed, so they are traced through the fan-in and fan-out
# of every clk_fab and clk_ring register.
if {[info exists ::env(ASYNC_PAIRS)]} {
    set synchronous {clk_core clk_half clk_qtr}
    set async_pairs [dict create]
    dict for {name clock} $domain_of {
        if {$clock in $synchronous} continue
        set cell [get_cells -of_objects [get_pins $name]]
        set inputs {}
        set outputs {}
        foreach pin [get_pins -of_objects $cell] {
            if {[get_full_name $pin] eq $name} continue
            if {[get_property $pin direction] eq "input"} {
                lappend inputs $pin
            } else {
                lappend outputs $pin
            }
        }
        set near {}
        if {[llength $inputs]} {
            foreach start [get_fanin -to $inputs -flat -startpoints_only] {
                lappend near [list [clock_pin_of $start] $name]
            }
        }
        if {[llength $outputs]} {
            foreach end [get_fanout -from $outputs -flat -endpoints_only] {
                lappend near [list $name [clock_pin_of $end]]
            }
        }
        foreach pair $near {
            lassign $pair launch_pin capture_pin
            if {$launch_pin eq "" || $capture_pin eq ""} continue
            set launch [dict get $domain_of $launch_pin]
            set capture [dict get $domain_of $capture_pin]
            if {$launch eq $capture || ($launch in $synchronous && $capture in $synchronous)} continue
            dict set async_pairs $pair [list $launch $capture]
        }
    }
    set handle [open $::env(ASYNC_PAIRS) w]
    puts $handle "# Generated by scripts/clock_report.tcl from $database, traced in the netlist"
    puts $handle [join {launch_pin launch_clock launch_unit capture_pin capture_clock capture_unit} \t]
    dict for {pair clocks} $async_pairs {
        lassign $pair launch_pin capture_pin
        puts $handle [join [list $launch_pin [lindex $clocks 0] [unit_of $launch_pin] $capture_pin \
            [lindex $clocks 1] [unit_of $capture_pin]] \t]
    }

    # Count the registers that each reset pin reaches ahead of any other register
    foreach port {rst_core_n rst_fab_n rst_ring_n} {
        foreach end [get_fanout -from [get_ports $port] -flat -endpoints_only] {
            set clock_pin [clock_pin_of $end]
            if {$clock_pin eq ""} continue
            puts $handle [join [list $port pin - $clock_pin [dict get $domain_of $clock_pin] \
                [unit_of $clock_pin]] \t]
        }
    }
    close $handle
    puts "clock_report: wrote $::env(ASYNC_PAIRS), [dict size $async_pairs] register pairs between asynchronous clocks"
}

if {$failures} {
    show "FAIL clock-report $corner $mode: $failures misses"
    exit 1
}
show "PASS clock-report $corner $mode"
