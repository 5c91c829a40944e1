# Cascabel-DFS Liberty view against the routed block

source flow/cascabel_dfs/setup.tcl
set corner $::env(CORNER)
set liberty $::env(LIBERTY)
set netlist $::env(NETLIST)
set spef $::env(SPEF)
set build $::env(READBACK_BUILD)
set tolerance_ps [expr {[info exists ::env(TOLERANCE_PS)] ? $::env(TOLERANCE_PS) : 3.0}]
file mkdir $build
set failures 0

proc check {name passed detail} {
    global failures
    if {$passed} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

# Ports compared, with the clock of their registers
set inputs {smp_valid clk_core hdr_valid clk_core hdr_last clk_core rpt_tready clk_fab ring_in_valid clk_ring}
set outputs {rpt_tvalid clk_fab rpt_tlast clk_fab ring_out_valid clk_ring}
set clocks {clk_core clk_fab clk_ring}

# Take the clocks, the mode's case analysis and the output load from the
# block's functional constraints. The model was written without port delays,
# derates and uncertainty, so both sides of the comparison leave them out.
set handle [open constraints/cascabel_dfs_func.sdc]
set commands {}
set command ""
foreach line [split [read $handle] \n] {
    append command " " [string trimright $line "\\"]
    if {[string index $line end] ne "\\"} {
        lappend commands [string trim $command]
        set command ""
    }
}
close $handle
set block_constraints {}
set pin_clocks {}
foreach command $commands {
    set word [lindex [split $command] 0]
    if {$word in {create_clock create_generated_clock set_case_analysis set_load}} {
        lappend block_constraints $command
    }
    if {$word in {create_clock set_load}} {
        lappend pin_clocks $command
    }
}

proc ps {seconds} {
    return [sta::time_sta_ui $seconds]
}

# Worst path end of one kind from or to a port, in one clock's group. The next
# search frees it, so read it at once.
proc worst_end {direction port clock kind} {
    set ends [find_timing_paths -$direction [get_ports $port] -path_delay $kind -path_group $clock \
        -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
        error "no $kind path $direction $port in $clock"
    }
    return [lindex $ends 0]
}

proc port_delays {} {
    global inputs outputs
    foreach {port clock} $inputs {
        set_input_delay 0.0 -clock $clock [get_ports $port]
    }
    foreach {port clock} $outputs {
        set_output_delay 0.0 -clock $clock [get_ports $port]
    }
}

# Setup and hold of each input, and the clock-to-output of each output, as the model's arcs give them
proc measure {side} {
    global inputs outputs figures
    foreach {port clock} $inputs {
        set period [get_property [get_clocks $clock] period]
        dict set figures $side "$port setup" [expr {$period - [get_property [worst_end from $port $clock max] slack]}]
        dict set figures $side "$port hold" [expr {-[get_property [worst_end from $port $clock min] slack]}]
    }
    foreach {port clock} $outputs {
        dict set figures $side "$port clock-to-output" [ps [[worst_end to $port $clock max] data_arrival_time]]
        dict set figures $side "$port early clock-to-output" [ps [[worst_end to $port $clock min] data_arrival_time]]
    }
}

# Read the model into a wrapper
puts "views_timing: $corner model $liberty"
read_liberty $liberty
set wrapper $build/views_wrapper_$corner.v
set handle [open $wrapper w]
set names [concat $clocks [dict keys $inputs] [dict keys $outputs]]
puts $handle "module views_wrapper ([join $names {, }]);"
foreach name [concat $clocks [dict keys $inputs]] {
    puts $handle "  input $name;"
}
foreach name [dict keys $outputs] {
    puts $handle "  output $name;"
}
puts $handle "  $design_name u_block ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
puts $handle "endmodule"
close $handle
read_verilog $wrapper
link_design views_wrapper
set model_cell [get_property [get_cells u_block] liberty_cell]
check liberty-$corner-cell [expr {$model_cell ni {"" NULL}}] "$design_name links as a Liberty cell in the wrapper"
if {$model_cell in {"" NULL}} {
    puts "FAIL views-timing $corner"
    exit 1
}

# Time the model with the clocks propagated, as the top will once its tree is built
foreach command $pin_clocks {
    eval $command
}
port_delays
set_propagated_clock [all_clocks]
measure model

# Find the model's clock tree delays with ideal clocks, where OpenSTA takes
# them off the clock pin: the early one from setup, the late one from hold.
unset_propagated_clock [all_clocks]
foreach clock $clocks {
    foreach {port input_clock} $inputs {
        if {$input_clock eq $clock} {
            break
        }
    }
    set period [get_property [get_clocks $clock] period]
    dict set figures model "$clock insertion early" \
        [expr {$period - [dict get $figures model "$port setup"] - [get_property [worst_end from $port $clock max] slack]}]
    dict set figures model "$clock insertion late" \
        [expr {[get_property [worst_end from $port $clock min] slack] + [dict get $figures model "$port hold"]}]
}

# Time the routed block from its netlist and SPEF views
puts "views_timing: $corner block $netlist"
foreach lib [concat $std_libs($corner) $macro_libs] {
    read_liberty $lib
}
read_verilog $netlist
link_design $design_name
set unlinked {}
set physical {}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[get_property $cell liberty_cell] in {"" NULL}} {
        lappend unlinked $master
    }
    if {[string match FILLER* $master] || [string match TAPCELL* $master]} {
        lappend physical $master
    }
}
check netlist-$corner [expr {[llength $unlinked] == 0 && [llength $physical] == 0}] \
    "[llength [get_cells *]] instances, without Liberty {[lsort -unique $unlinked]}, fillers or taps {[lsort -unique $physical]}"

puts "views_timing: $corner parasitics $spef"
read_spef $spef
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
# A driver without loads, such as a clock tree's dummy load or an unread macro output, has no wire to annotate
set loaded {}
set unannotated 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    incr unannotated
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        lappend loaded $name
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ni {"" NULL} && [llength [get_pins -of_objects $net]] > 1} {
        lappend loaded $name
    }
}
regexp {Found (\d+) partially} $annotation -> partial
check spef-$corner [expr {[info exists partial] && $partial == 0 && [llength $loaded] == 0}] \
    "$unannotated drivers without parasitics, all without loads; partially annotated [expr {[info exists partial] ? $partial : {unread}}], loaded {[lrange $loaded 0 7]}"

foreach command $block_constraints {
    eval $command
}
set_propagated_clock [all_clocks]
port_delays

# Take the insertion from the block's clock latency report, rising edge
foreach clock $clocks {
    sta::redirect_string_begin
    report_clock_latency -clock $clock -digits 3
    set report [sta::redirect_string_end]
    if {![regexp {rise -> rise\n.*?\n\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency} $report -> early late]} {
        check liberty-$corner 0 "no $clock latency in report_clock_latency"
        continue
    }
    dict set figures block "$clock insertion early" $early
    dict set figures block "$clock insertion late" $late
}
measure block

# Compare and print the table
puts ""
puts [format "%-38s %8s %8s %10s" "$corner figure (ps)" model block difference]
set misses {}
foreach name [dict keys [dict get $figures model]] {
    if {![dict exists $figures block $name]} {
        lappend misses "$name has no figure from the block"
    }
}
foreach {name block} [dict get $figures block] {
    if {![dict exists $figures model $name]} {
        lappend misses "$name has no figure from the model"
        continue
    }
    set model [dict get $figures model $name]
    set difference [expr {$model - $block}]
    set note ""
    # The model writes only the late clock-to-output, so its early one is shown but not judged
    if {[string match "*early clock-to-output" $name]} {
        set note "  late arc only"
    } elseif {abs($difference) > $tolerance_ps} {
        set note "  over $tolerance_ps"
        lappend misses [format "%s differs by %.2f ps" $name $difference]
    }
    puts [format "%-38s %8.2f %8.2f %10.2f%s" $name $model $block $difference $note]
}
puts ""
foreach miss $misses {
    check "liberty-$corner" 0 $miss
}

if {$failures} {
    puts "FAIL views-timing $corner: $failures figures or checks missed"
    exit 1
}
puts "PASS views-timing $corner: every figure of the model within $tolerance_ps ps of the routed block"
