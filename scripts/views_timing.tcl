# Cascabel-DFS Liberty views against the routed block

source flow/cascabel_dfs/setup.tcl
source flow/lib/port_arcs.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
set late_view $::env(LATE)
set early_view $::env(EARLY)
set netlist $::env(NETLIST)
set spef $::env(SPEF)
set model_sdc $::env(MODEL_SDC)
set build $::env(READBACK_BUILD)
set tolerance_ps [expr {[info exists ::env(TOLERANCE_PS)] ? $::env(TOLERANCE_PS) : 3.0}]
set name ${mode}_$corner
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

proc read_figures {file} {
    set figures [dict create]
    set handle [open $file]
    foreach line [split [read $handle] \n] {
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        lassign [split $line \t] kind port clock edge value
        if {$kind ni {load derate}} {
            dict set figures [list $kind $port $clock $edge] $value
        }
    }
    close $handle
    return $figures
}

# Split the constraints into whole commands
set handle [open $model_sdc]
set constraints [read $handle]
close $handle
set commands {}
set command ""
foreach line [split $constraints \n] {
    append command " " [string trimright $line "\\"]
    if {[string index $line end] ne "\\"} {
        lappend commands [string trim $command]
        set command ""
    }
}

# Wrap the model in a top with the netlist's ports
puts "views_timing: $name late view $late_view, early view $early_view"
read_liberty -max $late_view
read_liberty -min $early_view
set handle [open $netlist]
set declarations {}
set names {}
foreach line [split [read $handle] \n] {
    if {[regexp {^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+);} $line -> direction range port]} {
        lappend declarations "  $direction $range $port;"
        lappend names $port
    } elseif {[regexp {^\s*endmodule} $line]} {
        break
    }
}
close $handle
set wrapper $build/views_wrapper_$name.v
set handle [open $wrapper w]
puts $handle "module views_wrapper ([join $names {, }]);"
puts $handle [join $declarations \n]
puts $handle "  $design_name u_block ([join [lmap port $names {format ".%s(%s)" $port $port}] {, }]);"
puts $handle "endmodule"
close $handle
read_verilog $wrapper
link_design views_wrapper
set model_cell [get_property [get_cells u_block] liberty_cell]
check liberty-$name-cell [expr {$model_cell ni {"" NULL}}] "$design_name links as a Liberty cell with [llength $names] ports"
if {$model_cell in {"" NULL}} {
    puts "FAIL views-timing $name"
    exit 1
}

# Time the model as the top will once its tree is built: clocks at the
# pins, propagated, the block's output load and no derate. Each arc is timed
# on its own, with the port's delay at zero against the arc's clock.
foreach command $commands {
    if {[regexp {^(create_clock|set_load) } $command]} {
        eval $command
    }
}
set_propagated_clock [all_clocks]
set known [port_arcs::liberty_clocks $late_view]
set model [dict create]
dict for {port clocks} [dict get $known inputs] {
    foreach clock $clocks {
        set_input_delay 0.0 -clock $clock [get_ports $port]
        set period [get_property [get_clocks $clock] period]
        foreach edge {rise fall} {
            set path [port_arcs::worst_path -${edge}_from [get_ports $port] -to [get_clocks $clock] -path_delay max]
            if {$path ne ""} {
                dict set model [list setup $port $clock $edge] [expr {$period - [get_property $path slack]}]
            }
            set path [port_arcs::worst_path -${edge}_from [get_ports $port] -to [get_clocks $clock] -path_delay min]
            if {$path ne ""} {
                dict set model [list hold $port $clock $edge] [expr {-[get_property $path slack]}]
            }
        }
        unset_input_delay -clock $clock [get_ports $port]
    }
}
dict for {port clocks} [dict get $known outputs] {
    foreach clock $clocks {
        set_output_delay 0.0 -clock $clock [get_ports $port]
        foreach edge {rise fall} {
            foreach {kind side} {late max early min} {
                set path [port_arcs::worst_path -from [get_clocks $clock] -${edge}_to [get_ports $port] -path_delay $side]
                if {$path ne ""} {
                    dict set model [list $kind $port $clock $edge] [port_arcs::ps [$path data_arrival_time]]
                }
            }
        }
        unset_output_delay -clock $clock [get_ports $port]
    }
}

# Read the clock tree delays from the views' text, since the timer reports
# no latency inside a model: early from the early view, late from the late one
foreach {kind view type} [list insertion_early $early_view min_clock_tree_path insertion_late $late_view max_clock_tree_path] {
    set handle [open $view]
    set pin ""
    set arc ""
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
            set arc ""
        } elseif {[regexp {timing_type : (\w+);} $line -> arc]} {
        } elseif {$arc eq $type && [regexp {^\s*cell_(rise|fall)\(scalar\)} $line -> edge]} {
        } elseif {$arc eq $type && [regexp {^\s*values\("([^"]+)"\)} $line -> value]} {
            dict set model [list $kind $pin $pin $edge] $value
        }
    }
    close $handle
}

# Time the routed block from its netlist and SPEF views
puts "views_timing: $name block $netlist"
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
check netlist-$name [expr {[llength $unlinked] == 0 && [llength $physical] == 0}] \
    "[llength [get_cells *]] instances, without Liberty {[lsort -unique $unlinked]}, fillers or taps {[lsort -unique $physical]}"

puts "views_timing: $name parasitics $spef"
read_spef $spef
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
# A driver without loads, such as a clock tree's dummy load or an unread macro output, has no wire to annotate
set loaded {}
set unannotated 0
foreach line [split $annotation \n] {
    set pin_name [string trim $line]
    if {$pin_name eq "" || [string match Found* $pin_name]} {
        continue
    }
    incr unannotated
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
        lappend loaded $pin_name
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ni {"" NULL} && [llength [get_pins -of_objects $net]] > 1} {
        lappend loaded $pin_name
    }
}
regexp {Found (\d+) partially} $annotation -> partial
check spef-$name [expr {[info exists partial] && $partial == 0 && [llength $loaded] == 0}] \
    "$unannotated drivers without parasitics, all without loads; partially annotated [expr {[info exists partial] ? $partial : {unread}}], loaded {[lrange $loaded 0 7]}"

# Measure the block with its derates, as make views did on the database
set ::clock_tree_built 1
read_sdc $model_sdc
port_arcs::remove_undivided_clocks $constraints
set block_file $build/block_$name.tsv
set pin_clocks [port_arcs::measure $block_file $constraints \
    "# Generated by scripts/views_timing.tcl: $mode arcs of the netlist and SPEF views at $corner, ps"]
port_arcs::insertion $block_file $pin_clocks
set block [read_figures $block_file]

# Compare every figure of either side
set table $build/compare_$name.tsv
set handle [open $table w]
puts $handle "# Generated by scripts/views_timing.tcl: $mode at $corner, model against block, ps"
set misses {}
set worst [dict create]
foreach key [lsort -unique [concat [dict keys $model] [dict keys $block]]] {
    lassign $key kind port clock edge
    if {![dict exists $model $key]} {
        lappend misses "$kind $port $edge at $clock has no figure from the model"
        continue
    }
    if {![dict exists $block $key]} {
        lappend misses "$kind $port $edge at $clock has no figure from the block"
        continue
    }
    set difference [expr {[dict get $model $key] - [dict get $block $key]}]
    puts $handle [format "%s\t%s\t%s\t%s\t%.2f\t%.2f\t%.2f" $kind $port $clock $edge [dict get $model $key] [dict get $block $key] $difference]
    if {abs($difference) > $tolerance_ps} {
        lappend misses [format "%s %s %s at %s differs by %.2f ps" $kind $port $edge $clock $difference]
    }
    dict incr counts $kind
    if {![dict exists $worst $kind] || abs($difference) > abs([lindex [dict get $worst $kind] 0])} {
        dict set worst $kind [list $difference $port $edge [dict get $model $key] [dict get $block $key]]
    }
}
close $handle

# Print the largest difference of each kind
puts ""
puts [format "%-16s %6s  %-22s %9s %9s %10s" "$name figure" arcs "largest at" model block difference]
foreach kind {setup hold late early insertion_early insertion_late} {
    if {![dict exists $worst $kind]} {
        lappend misses "no $kind figure on either side"
        continue
    }
    lassign [dict get $worst $kind] difference port edge model_value block_value
    puts [format "%-16s %6d  %-22s %9.2f %9.2f %10.2f" $kind [dict get $counts $kind] "$port $edge" $model_value $block_value $difference]
}
puts ""
foreach miss [lrange $misses 0 19] {
    check liberty-$name 0 $miss
}
if {[llength $misses] > 20} {
    check liberty-$name 0 "and [expr {[llength $misses] - 20}] more, see $table"
}

if {$failures} {
    puts "FAIL views-timing $name: $failures figures or checks missed"
    exit 1
}
puts "PASS views-timing $name: all [dict size $block] figures of the late and early views within $tolerance_ps ps of the routed block"
