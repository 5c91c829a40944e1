# Cascabel-DFS hand-off constraints

source flow/cascabel_dfs/setup.tcl
set mode $::env(MODE)
set source_sdc [expr {[info exists ::env(SOURCE_SDC)] ? $::env(SOURCE_SDC) : "constraints/${design_name}_$mode.sdc"}]
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/flow/final.odb"}]
set spef_dir $::env(SPEF_DIR)
set output $::env(OUTPUT)
set work [expr {[info exists ::env(WORK)] ? $::env(WORK) : "[file rootname $output]_arrivals"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]
set handoff_corners {SS TT FF}
set helper /opt/signoff/sdc.tcl

proc fail {message} {
    puts "FAIL handoff-sdc: $message"
    exit 1
}

proc ps {seconds} {
    return [format %.4f [sta::time_sta_ui $seconds]]
}

# Measure one corner: every register clock arrival and its mean, per clock
proc measure_corner {corner} {
    global std_libs macro_libs lib_dir vt_flavours design_name database spef_dir source_sdc work mode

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
    foreach lib [concat $std_libs($corner) $macro_libs] {
        read_liberty $lib
    }
    read_db $database

    # Read the SS parasitics at TT, since the kit has one extraction deck
    set spef_corner [expr {$corner eq "TT" ? "SS" : $corner}]
    read_spef $spef_dir/${design_name}_$spef_corner.spef

    set ::clock_tree_built 1
    read_sdc $source_sdc

    set handle [open $work/${mode}_$corner.tsv w]
    foreach clock [all_clocks] {
        if {[$clock is_virtual]} {
            continue
        }
        lassign [::clock_arrival::measure $clock] name pins means
        if {[dict size $means] != 1} {
            error "$name has no register clock arrival at $corner"
        }
        puts $handle "mean\t$name\t[ps [lindex $means 1]]"
        set words [at_mean_arrival $name]
        puts $handle "nearest\t$name\t[get_full_name [lindex $words 3]]"
        dict for {pin corners} $pins {
            set vertex [lindex [$pin vertices] 0]
            set rising [::clock_arrival::at_vertex $vertex rise 1]
            if {![dict exists $rising $name]} {
                continue
            }

            # Keep the early and late arrival too, since port paths count from those
            set times [list [ps [lindex [dict get $rising $name] 1]]]
            foreach side {min max} {
                dict for {key time} [::clock_arrival::edges $vertex rise $side] {
                    if {[lindex $key 0] eq $name && [lindex $key 2] eq "rise"} {
                        lappend times [ps $time]
                    }
                }
            }
            if {[llength $times] != 3} {
                error "[get_full_name $pin] has no single early and late arrival of $name"
            }
            puts $handle "pin\t$name\t[join $times \t]\t[get_full_name $pin]"
        }
        puts "handoff_sdc: $mode $corner $name [dict size $pins] registers, mean [ps [lindex $means 1]] ps"
    }
    puts $handle end
    close $handle
}

if {[info exists ::env(CORNER)]} {
    if {[catch {measure_corner $::env(CORNER)} message]} {
        puts $::errorInfo
        fail "$mode $::env(CORNER): $message"
    }
    exit 0
}

foreach file [list $source_sdc $database $spef_dir/${design_name}_SS.spef $spef_dir/${design_name}_FF.spef] {
    if {![file exists $file]} {
        fail "no $file"
    }
}
file mkdir $work [file dirname $output]

# Record the source's commands with every object query left as text
namespace eval recorder {
    variable calls {}
    variable mark \x01

    proc word {text} {
        variable mark
        if {[string index $text 0] eq $mark} {
            return [string range $text 1 end]
        }
        return [list $text]
    }

    proc object {command args} {
        variable mark
        return "$mark\[[join [list $command {*}[lmap arg $args {word $arg}]]]\]"
    }

    proc record {command args} {
        variable calls
        lappend calls [join [list $command {*}[lmap arg $args {word $arg}]]]
        return ""
    }

    # Stand in a placeholder pin on the trial run ahead of the measurement
    proc at_mean_arrival {clock} {
        variable mark
        if {[info exists ::reference($clock)]} {
            set pin $::reference($clock)
        } elseif {$::trial} {
            set pin trial/CLK
        } else {
            error "no reference pin for $clock"
        }
        return [list -clock $clock -reference_pin "$mark\[get_pins [list $pin]\]"]
    }

    proc source_file {args} {
        if {$args ne [list $::helper]} {
            error "source $args cannot be resolved"
        }
    }

    proc refuse {command args} {
        error "$command has no place in a hand-off SDC"
    }

    proc accept {args} {
        return ""
    }
}

set sdc_commands {
    create_clock create_generated_clock set_propagated_clock set_clock_uncertainty set_clock_latency
    set_clock_transition set_clock_groups set_clock_sense set_sense set_case_analysis set_logic_zero
    set_logic_one set_logic_dc set_timing_derate set_driving_cell set_drive set_input_transition set_load
    set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
    set_disable_timing set_max_transition set_max_capacitance set_max_fanout set_min_pulse_width
    set_max_time_borrow set_clock_gating_check set_ideal_network set_units set_operating_conditions group_path
}
set object_commands {
    get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
    all_registers all_inputs all_outputs all_clocks current_design
}
set recorder [interp create]
foreach command $sdc_commands {
    $recorder alias $command recorder::record $command
}
foreach command $object_commands {
    $recorder alias $command recorder::object $command
}
$recorder alias at_mean_arrival recorder::at_mean_arrival
$recorder alias mean_clock_arrival recorder::refuse mean_clock_arrival
$recorder alias source recorder::source_file
$recorder alias unknown recorder::refuse
$recorder eval {set ::clock_tree_built 1}

# Resolve the source into plain SDC lines and check them
proc resolve_source {} {
    global source_sdc recorder sdc_commands object_commands

    # Evaluate the source command by command, keeping its comments in place
    set handle [open $source_sdc]
    set source_lines [split [string trimright [read $handle] \n] \n]
    close $handle
    set body {}
    set chunk ""
    set number 0
    foreach line $source_lines {
        incr number
        append chunk $line \n
        if {![info complete $chunk]} {
            continue
        }
        set text [string trim $chunk]
        set chunk ""
        if {$text eq "" || [string index $text 0] eq "#"} {
            lappend body [string trimright $text]
            continue
        }
        set recorder::calls {}
        if {[catch {$recorder eval $text} message]} {
            fail "$source_sdc line $number: $message"
        }
        lappend body {*}$recorder::calls
    }
    if {$chunk ne ""} {
        fail "$source_sdc ends inside a command"
    }

    # Check that every line is a plain SDC command with its values resolved
    set checker [interp create -safe]
    foreach command [$checker eval {info commands}] {
        $checker hide $command
    }
    foreach command [concat $sdc_commands $object_commands] {
        $checker alias $command recorder::accept
    }
    set delays 0
    foreach line $body {
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        if {[string first "\{*\}" $line] >= 0} {
            fail "unexpanded list in: $line"
        }
        if {[regexp {(^|[\s\{"])(/(opt|var|work|tmp|home|usr)/|build/)} $line]} {
            fail "path of the build machine in: $line"
        }
        if {[catch {$checker eval $line} message]} {
            fail "unresolved command ($message): $line"
        }
        if {[regexp {^set_(input|output)_delay } $line]} {
            incr delays
            if {[string first " -reference_pin \[get_pins " $line] < 0} {
                fail "port delay without a reference pin: $line"
            }
        }
    }
    return [list $body $delays]
}

set trial 1
lassign [resolve_source] body delays
puts "handoff_sdc: $source_sdc resolves, $delays port delays"
set trial 0

# Measure each corner in its own session, as the sign-off times one corner per session
foreach corner $handoff_corners {
    set log $work/${mode}_$corner.log
    puts "handoff_sdc: measuring $mode at $corner, log $log"
    file delete $work/${mode}_$corner.tsv
    set ::env(CORNER) $corner
    set status [catch {exec openroad -exit -no_init -threads $threads [info script] > $log 2>@1} message]
    unset ::env(CORNER)
    if {$status} {
        fail "the $corner session stopped ($message), see $log"
    }
    set handle [open $log]
    foreach line [split [read $handle] \n] {
        if {[string match "handoff_sdc: *" $line]} {
            puts $line
        }
    }
    close $handle
}

# Read the arrivals back
set clocks {}
foreach corner $handoff_corners {
    set handle [open $work/${mode}_$corner.tsv]
    set ended 0
    foreach line [split [read $handle] \n] {
        set fields [split $line \t]
        switch -- [lindex $fields 0] {
            mean {
                lassign $fields - clock time
                set mean($clock,$corner) $time
                if {$clock ni $clocks} {
                    lappend clocks $clock
                }
            }
            nearest {
                lassign $fields - clock pin
                set nearest($clock,$corner) $pin
            }
            pin {
                lassign $fields - clock time early late pin
                dict set arrival $clock $pin $corner $time
                set early_arrival($clock,$pin,$corner) $early
                set late_arrival($clock,$pin,$corner) $late
            }
            end {
                set ended 1
            }
            "" {}
            default {
                fail "unparsed line in $work/${mode}_$corner.tsv: $line"
            }
        }
    }
    close $handle
    if {!$ended} {
        fail "$work/${mode}_$corner.tsv is cut short"
    }
}

# Take per clock the pin whose arrival lies nearest the mean at every corner at once
foreach clock $clocks {
    set ranked {}
    dict for {pin times} [dict get $arrival $clock] {
        if {[dict size $times] != [llength $handoff_corners]} {
            continue
        }
        set distance 0.0
        foreach corner $handoff_corners {
            set distance [expr {max($distance, abs([dict get $times $corner] - $mean($clock,$corner)))}]
        }
        lappend ranked [list $distance $pin]
    }
    if {![llength $ranked]} {
        fail "no register of $clock is clocked upright at every corner"
    }
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] distance pin
    set reference($clock) $pin
    set offset($clock) $distance
    puts [format "handoff_sdc: %s reference %s, %.2f ps from the mean at worst" $clock $pin $distance]
    foreach corner $handoff_corners {
        set single $nearest($clock,$corner)
        set late_apart($clock,$corner) [expr {$late_arrival($clock,$pin,$corner) - $late_arrival($clock,$single,$corner)}]
        set early_apart($clock,$corner) [expr {$early_arrival($clock,$pin,$corner) - $early_arrival($clock,$single,$corner)}]
    }
}

lassign [resolve_source] body delays

# Write the header and the commands
set handle [open $output w]
puts $handle "# Generated by scripts/handoff_sdc.tcl from $source_sdc and the final routed database"
puts $handle "#"
puts $handle "# Port delays count from one register clock pin per clock, the one whose rising clock arrival, midway"
puts $handle "# between early and late, lies nearest the mean of the clock's registers at SS, TT and FF at once (TT on"
puts $handle "# the SS parasitics), so that one file serves every corner. The block's sign-off takes the nearest pin at"
puts $handle "# each corner on its own. Port paths here therefore move against its figures by the difference in late"
puts $handle "# (setup) and early (hold) arrival between the two pins, listed below in ps."
puts $handle "#"
puts $handle [format "# %-9s %-55s %9s %8s %8s %8s %8s %8s %8s" clock "reference pin" "from mean" \
    "SS late" "SS early" "TT late" "TT early" "FF late" "FF early"]
foreach clock $clocks {
    set numbers [join [lmap corner $handoff_corners {list $late_apart($clock,$corner) $early_apart($clock,$corner)}]]
    puts $handle [format "# %-9s %-55s %9.2f %8.2f %8.2f %8.2f %8.2f %8.2f %8.2f" $clock $reference($clock) \
        $offset($clock) {*}$numbers]
}
puts $handle ""
set blank 1
set units 0
foreach line $body {
    if {$line eq "" && $blank} {
        continue
    }
    set blank [expr {$line eq ""}]
    puts $handle $line

    # State the units after the source's title, since the file leaves the library behind
    if {!$units} {
        puts $handle ""
        puts $handle "# Units"
        puts $handle "set_units -time ps -capacitance fF"
        set units 1
    }
}
close $handle
puts "handoff_sdc: wrote $output, [llength $body] lines, $delays port delays"
puts "PASS handoff-sdc $mode"
