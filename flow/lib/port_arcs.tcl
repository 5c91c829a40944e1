# Port arcs of the routed block

namespace eval port_arcs {

    # {inputs {port {clock ...}} outputs {port {clock ...}}} from the arcs of a Liberty view
    proc liberty_clocks {file} {
        set inputs [dict create]
        set outputs [dict create]
        set handle [open $file]
        set pin ""
        set related ""
        foreach line [split [read $handle] \n] {
            if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> name]} {
                set pin $name
            } elseif {[regexp {related_pin : "?([^";]+)"?;} $line -> clock]} {
                set related $clock
            } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
                if {$type in {setup_rising hold_rising}} {
                    dict lappend inputs $pin $related
                } elseif {$type eq "rising_edge"} {
                    dict lappend outputs $pin $related
                }
            }
        }
        close $handle
        dict for {pin clocks} $inputs {
            dict set inputs $pin [lsort -unique $clocks]
        }
        dict for {pin clocks} $outputs {
            dict set outputs $pin [lsort -unique $clocks]
        }
        return [dict create inputs $inputs outputs $outputs]
    }

    proc ps {seconds} {
        return [format %.5f [sta::time_sta_ui $seconds]]
    }

    # Worst path from or to a port for one edge; the next search frees it.
    # The search returns the worst path of each path group, so take the least slack.
    proc worst_path {args} {
        set worst ""
        foreach path [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
            if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
                set worst $path
            }
        }
        return $worst
    }

    # Keep the larger or smaller of two figures under one key
    proc merge {figures_name extreme key value} {
        upvar $figures_name figures
        if {[dict exists $figures $key] && $extreme eq "max"} {
            set value [expr {max([dict get $figures $key], $value)}]
        } elseif {[dict exists $figures $key]} {
            set value [expr {min([dict get $figures $key], $value)}]
        }
        dict set figures $key [format %.5f $value]
    }

    # Write one line per arc, edge and side: kind, port, clock pin, edge, ps.
    # A port gets an arc to every clock pin whose registers it reaches. A
    # divided clock reaches no pin, so its registers count to the pin of its
    # source clock. Return the clock pins that the arcs name.
    proc measure {file constraints title} {
        # Find the source clock of every clock
        set source_clocks [dict create]
        foreach clock [all_clocks] {
            dict set source_clocks [get_name $clock] [get_name $clock]
        }
        foreach {all name source} [regexp -all -inline {create_generated_clock -name (\S+) -source \[get_ports (\S+)\]} $constraints] {
            dict set source_clocks $name $source
        }
        set figures [dict create]

        # Take setup and hold as the top sees them at the pin, one capture
        # clock at a time, with the port's delay at zero against the clock of
        # that clock's pin. A delay against a generated clock would start at
        # the generated clock's source latency, which leaves the divider out
        # of the hold and adds it to the setup.
        set clock_ports [lmap clock [all_clocks] {get_name [get_property $clock sources]}]
        foreach port [lsort [lmap port [all_inputs] {get_name $port}]] {
            if {$port in $clock_ports} {
                continue
            }
            foreach clock [all_clocks] {
                set pin [dict get $source_clocks [get_name $clock]]
                set_input_delay 0.0 -clock [get_clocks $pin] [get_ports $port]
                set path [worst_path -from [get_ports $port] -to $clock -path_delay max]
                if {$path ne ""} {
                    set period [get_property [get_clocks $pin] period]
                    # An asynchronous input under set_max_delay ignores the clock, so take its data delay and check
                    set bounded [$path is_path_delay]
                    foreach edge {rise fall} {
                        set path [worst_path -${edge}_from [get_ports $port] -to $clock -path_delay max]
                        if {$path ne "" && $bounded} {
                            merge figures max [list setup $port $pin $edge] \
                                [ps [expr {[$path data_arrival_time] + [$path margin]}]]
                        } elseif {$path ne ""} {
                            merge figures max [list setup $port $pin $edge] [expr {$period - [get_property $path slack]}]
                        }
                        if {$bounded} {
                            continue
                        }
                        set path [worst_path -${edge}_from [get_ports $port] -to $clock -path_delay min]
                        if {$path ne ""} {
                            merge figures max [list hold $port $pin $edge] [expr {-[get_property $path slack]}]
                        }
                    }
                }
                unset_input_delay -clock [get_clocks $pin] [get_ports $port]
            }
        }

        # Take the clock-to-output at the constraints' load, launched from zero
        if {![regexp {\nset_load ([\d.]+) \[all_outputs\]} $constraints -> output_load]} {
            error "port_arcs: no set_load on all outputs in the constraints"
        }
        set loads {}
        foreach port [lsort [lmap port [all_outputs] {get_name $port}]] {
            foreach clock [all_clocks] {
                set_output_delay 0.0 -clock $clock [get_ports $port]
                if {[worst_path -from $clock -to [get_ports $port] -path_delay max] ne ""} {
                    set pin [dict get $source_clocks [get_name $clock]]
                    foreach edge {rise fall} {
                        foreach {kind side extreme} {late max max early min min} {
                            set path [worst_path -from $clock -${edge}_to [get_ports $port] -path_delay $side]
                            if {$path ne ""} {
                                merge figures $extreme [list $kind $port $pin $edge] [ps [$path data_arrival_time]]
                            }
                        }
                    }
                    lappend loads [list $port $pin]
                }
                unset_output_delay -clock $clock [get_ports $port]
            }
        }

        # Write the figures and the loads
        set handle [open $file w]
        puts $handle $title
        dict for {key value} $figures {
            puts $handle [join [concat $key $value] \t]
        }
        foreach load [lsort -unique $loads] {
            lassign $load port pin
            puts $handle "load\t$port\t$pin\t-\t$output_load"
        }

        # Name the derates of cells and wires, which scale the tables' driver share
        foreach side {early late} {
            if {![regexp "\nset_timing_derate -$side (\[\\d.\]+)\n" $constraints -> derate]} {
                error "port_arcs: no $side derate in the constraints"
            }
            puts $handle "derate\t$side\t-\t-\t$derate"
        }
        close $handle
        return [lsort -unique [lmap key [dict keys $figures] {lindex $key 2}]]
    }

    # Remove the generated clocks that divide by one, so that their source
    # clock reaches their registers through the cells between. Divided clocks
    # stay, since without them the source clock would run on through the
    # dividers' flip-flops.
    proc remove_undivided_clocks {constraints} {
        foreach {all name} [regexp -all -inline {create_generated_clock -name (\S+) -source \[get_ports \S+\] -divide_by 1\M} $constraints] {
            delete_generated_clock [get_clocks $name]
        }
    }

    # Append each clock pin's earliest and latest insertion from the latency report
    proc insertion {file clocks} {
        set handle [open $file a]
        foreach clock $clocks {
            sta::redirect_string_begin
            report_clock_latency -clock $clock -digits 5
            set report [sta::redirect_string_end]
            foreach {edge pattern} {rise {rise -> rise} fall {fall -> fall}} {
                if {![regexp "$pattern\\n.*?\\n\\s*(-?\[\\d.\]+)\\s+(-?\[\\d.\]+)\\s+latency" $report -> early late]} {
                    error "port_arcs: no $pattern latency of $clock in report_clock_latency"
                }
                puts $handle "insertion_early\t$clock\t$clock\t$edge\t$early"
                puts $handle "insertion_late\t$clock\t$clock\t$edge\t$late"
            }
        }
        close $handle
    }
}
