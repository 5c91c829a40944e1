# Port arcs of the routed block

namespace eval port_arcs {

    # {inputs {port clock ...} outputs {port clock ...}} from the arcs of a Liberty view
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
                    dict set inputs $pin $related
                } elseif {$type eq "rising_edge"} {
                    dict set outputs $pin $related
                }
            }
        }
        close $handle
        return [dict create inputs $inputs outputs $outputs]
    }

    proc ps {seconds} {
        return [format %.5f [sta::time_sta_ui $seconds]]
    }

    # Worst path from or to a port for one edge; the next search frees it
    proc worst_path {args} {
        set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
        if {[llength $ends] == 0} {
            return ""
        }
        return [lindex $ends 0]
    }

    # Write one line per arc, edge and side: kind, port, clock pin, edge, ps.
    # Each port is timed from zero against its clock in known, else clk_core.
    proc measure {file known constraints title} {
        set handle [open $file w]
        puts $handle $title

        # Relate a divided clock's registers to the pin of its source clock
        set source_clocks [dict create]
        foreach clock [all_clocks] {
            dict set source_clocks [get_name $clock] [get_name $clock]
        }
        foreach {all name source} [regexp -all -inline {create_generated_clock -name (\S+) -source \[get_ports (\S+)\]} $constraints] {
            dict set source_clocks $name $source
        }

        # Set every port's delay to zero
        set clock_ports [lmap clock [all_clocks] {get_name [get_property $clock sources]}]
        set inputs {}
        foreach port [lsort [lmap port [all_inputs] {get_name $port}]] {
            if {$port ni $clock_ports} {
                set clock [expr {[dict exists $known inputs $port] ? [dict get $known inputs $port] : "clk_core"}]
                set_input_delay 0.0 -clock $clock [get_ports $port]
                lappend inputs $port $clock
            }
        }
        set outputs {}
        foreach port [lsort [lmap port [all_outputs] {get_name $port}]] {
            set clock [expr {[dict exists $known outputs $port] ? [dict get $known outputs $port] : "clk_core"}]
            set_output_delay 0.0 -clock $clock [get_ports $port]
            lappend outputs $port $clock
        }

        # Take setup and hold as the top sees them at the pin. A port on a
        # divided clock's registers is timed against that clock.
        foreach {port clock} $inputs {
            set path [worst_path -from [get_ports $port] -path_delay max]
            if {$path eq ""} {
                continue
            }
            # An asynchronous input under set_max_delay ignores the clock, so take its data delay and check
            if {[$path is_path_delay]} {
                foreach edge {rise fall} {
                    set path [worst_path -${edge}_from [get_ports $port] -path_delay max]
                    if {$path ne ""} {
                        puts $handle "setup\t$port\t$clock\t$edge\t[ps [expr {[$path data_arrival_time] + [$path margin]}]]"
                    }
                }
                continue
            }
            set capture [get_name [$path target_clk]]
            if {[dict get $source_clocks $capture] ne $clock} {
                error "port_arcs: $port reaches $capture, whose source is not $clock"
            }
            if {$capture ne $clock} {
                unset_input_delay -clock $clock [get_ports $port]
                set_input_delay 0.0 -clock $capture [get_ports $port]
            }
            set period [get_property [get_clocks $capture] period]
            foreach edge {rise fall} {
                set path [worst_path -${edge}_from [get_ports $port] -path_delay max]
                if {$path ne ""} {
                    puts $handle "setup\t$port\t$clock\t$edge\t[format %.5f [expr {$period - [get_property $path slack]}]]"
                }
                set path [worst_path -${edge}_from [get_ports $port] -path_delay min]
                if {$path ne ""} {
                    puts $handle "hold\t$port\t$clock\t$edge\t[format %.5f [expr {-[get_property $path slack]}]]"
                }
            }
        }

        # Take the clock-to-output at the constraints' load
        if {![regexp {\nset_load ([\d.]+) \[all_outputs\]} $constraints -> output_load]} {
            error "port_arcs: no set_load on all outputs in the constraints"
        }
        foreach {port clock} $outputs {
            set timed 0
            foreach edge {rise fall} {
                foreach {kind side} {late max early min} {
                    set path [worst_path -${edge}_to [get_ports $port] -path_delay $side]
                    if {$path ne ""} {
                        puts $handle "$kind\t$port\t$clock\t$edge\t[ps [$path data_arrival_time]]"
                        set timed 1
                    }
                }
            }
            if {$timed} {
                puts $handle "load\t$port\t$clock\t-\t$output_load"
            }
        }

        # Name the derates of cells and wires, which scale the tables' driver share
        foreach side {early late} {
            if {![regexp "\nset_timing_derate -$side (\[\\d.\]+)\n" $constraints -> derate]} {
                error "port_arcs: no $side derate in the constraints"
            }
            puts $handle "derate\t$side\t-\t-\t$derate"
        }

        # Take each port clock's insertion from the latency report
        foreach clock [lsort -unique [concat [dict values $inputs] [dict values $outputs]]] {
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
