# Cascabel-DFS hand-off constraints

source flow/cascabel_dfs/setup.tcl
set mode $::env(MODE)
set source_sdc [expr {[info exists ::env(SOURCE_SDC)] ? $::env(SOURCE_SDC) : "constraints/${design_name}_$mode.sdc"}]
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/flow/final.odb"}]
set spef_dir [expr {[info exists ::env(SPEF_DIR)] ? $::env(SPEF_DIR) : "build/views"}]
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : $spef_dir}]
set work [expr {[info exists ::env(WORK)] ? $::env(WORK) : "$sdc_dir/handoff_sdc"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]
set handoff_corners {SS TT FF}
set bound_ps 1.0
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
file mkdir $work $sdc_dir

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
            set pin [lindex $::reference($clock) 0]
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

# Measure the three corners at once, each in a session of its own, as the sign-off times one corner per session
foreach corner $handoff_corners {
    set log $work/${mode}_$corner.log
    puts "handoff_sdc: measuring $mode at $corner, log $log"
    file delete $work/${mode}_$corner.tsv
    set ::env(CORNER) $corner
    set session($corner) [open |[list openroad -exit -no_init -threads $threads [info script] >& $log] w]
}
unset ::env(CORNER)

# Wait for every session before judging any, so that none is left running
set stopped {}
foreach corner $handoff_corners {
    if {[catch {close $session($corner)} message]} {
        lappend stopped "$corner ($message)"
    }
}
foreach corner $handoff_corners {
    set handle [open $work/${mode}_$corner.log]
    foreach line [split [read $handle] \n] {
        if {[string match "handoff_sdc: *" $line]} {
            puts $line
        }
    }
    close $handle
}
if {[llength $stopped]} {
    fail "the sessions at [join $stopped {, }] stopped, see $work"
}

# Read the arrivals back
set clocks {}
foreach corner $handoff_corners {
    if {![file exists $work/${mode}_$corner.tsv]} {
        fail "the $corner session wrote no $work/${mode}_$corner.tsv"
    }
    set handle [open $work/${mode}_$corner.tsv]
    set ended 0
    foreach line [split [read $handle] \n] {
        set fields [split $line \t]
        switch -- [lindex $fields 0] {
            mean {
                lassign $fields - clock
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

proc all_present {times corners} {
    foreach corner $corners {
        if {![dict exists $times $corner]} {
            return 0
        }
    }
    return 1
}

# Rank a clock's pins by their largest late or early difference from the pin that the sign-off takes at each of the corners
proc rank_pins {clock corners} {
    global arrival nearest early_arrival late_arrival
    set ranked {}
    dict for {pin times} [dict get $arrival $clock] {
        if {![all_present $times $corners]} {
            continue
        }
        set largest 0.0
        set differences {}
        foreach corner $corners {
            set signoff_pin $nearest($clock,$corner)
            if {![info exists late_arrival($clock,$signoff_pin,$corner)]} {
                fail "the sign-off's $clock pin $signoff_pin at $corner has no single early and late arrival"
            }
            set late [expr {$late_arrival($clock,$pin,$corner) - $late_arrival($clock,$signoff_pin,$corner)}]
            set early [expr {$early_arrival($clock,$pin,$corner) - $early_arrival($clock,$signoff_pin,$corner)}]
            set largest [expr {max($largest, abs($late), abs($early))}]
            lappend differences $late $early
        }
        lappend ranked [list $largest $pin $differences]
    }
    if {![llength $ranked]} {
        fail "no register of $clock is clocked upright at [join $corners {, }]"
    }
    return [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0]
}

# Try one pin per clock for every corner
set single_file 1
foreach clock $clocks {
    lassign [rank_pins $clock $handoff_corners] largest pin differences
    set single($clock) [list $pin $largest $differences]
    puts [format "handoff_sdc: %s best single pin %s, %.2f ps from the sign-off's pins at worst" $clock $pin $largest]
    if {$largest > $bound_ps} {
        set single_file 0
    }
}

set mode_names {func "Functional mode" shift "Scan shift mode"}
set mode_name [dict get $mode_names $mode]
proc parasitics {corners} {
    if {"TT" ni $corners} {
        return ""
    }
    return [expr {[llength $corners] == 1 ? " (on the SS parasitics)" : " (TT on the SS parasitics)"}]
}

# Write one hand-off SDC with the pins in ::reference
proc write_handoff {output corners introduction} {
    global clocks reference source_sdc
    lassign [resolve_source] body delays

    set handle [open $output w]
    puts $handle "# Generated by scripts/handoff_sdc.tcl from $source_sdc and the final routed database"
    puts $handle "#"
    foreach line $introduction {
        puts $handle [string trimright "# $line"]
    }
    puts $handle "#"
    set columns {}
    foreach corner $corners {
        lappend columns "$corner late" "$corner early"
    }
    puts $handle [format "# %-9s %-55s %s" clock "reference pin" [join [lmap column $columns {format %9s $column}] ""]]
    foreach clock $clocks {
        lassign $reference($clock) pin differences
        puts $handle [format "# %-9s %-55s %s" $clock $pin [join [lmap difference $differences {format %9.2f $difference}] ""]]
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
}

# Remove the other form's files, so that a later read-back cannot take a stale one
set mode_file $sdc_dir/${design_name}_${mode}_handoff.sdc
set corner_files {}
foreach corner $handoff_corners {
    dict set corner_files $corner $sdc_dir/${design_name}_${mode}_${corner}_handoff.sdc
}
foreach stale [expr {$single_file ? [dict values $corner_files] : [list $mode_file]}] {
    if {[file exists $stale]} {
        file delete $stale
        puts "handoff_sdc: removed $stale"
    }
}

set bound [format %.0f $bound_ps]
set pin_lines [list \
    "Port delays count from one register clock pin per clock. A port path moves against the block's sign-off" \
    "by the difference in late (setup) and early (hold) clock arrival between that pin and the pin that the" \
    "sign-off takes at the same corner, the register whose arrival midway between early and late lies nearest" \
    "the mean of its clock's registers."]

if {$single_file} {
    foreach clock $clocks {
        lassign $single($clock) pin largest differences
        set reference($clock) [list $pin $differences]
    }
    write_handoff $mode_file $handoff_corners [list \
        "$mode_name at SS, TT and FF[parasitics $handoff_corners], one file for every corner." \
        "" \
        {*}$pin_lines \
        "Each clock's pin here is the one whose largest difference over the three corners is smallest. The" \
        "differences, measured on the final database in ps, all lie within the read-back's $bound ps bound:"]
} else {
    set ranking [list \
        "No single pin per clock stays within the read-back's $bound ps bound at SS, TT and FF together. The" \
        "best single pin's largest difference over the three corners is, in ps:" \
        ""]
    foreach clock $clocks {
        lassign $single($clock) pin largest
        lappend ranking [format "  %-9s %6.2f  %s" $clock $largest $pin]
    }
    foreach corner $handoff_corners {
        foreach clock $clocks {
            set reference($clock) [list $nearest($clock,$corner) {0.0 0.0}]
        }
        write_handoff [dict get $corner_files $corner] [list $corner] [list \
            "$mode_name at $corner[parasitics [list $corner]]. Read this file in a timing session with only the" \
            "$corner corner loaded. Each mode has one file for each of SS, TT and FF." \
            "" \
            {*}$pin_lines \
            "" \
            {*}$ranking \
            "" \
            "This file therefore takes the sign-off's own pin at $corner:"]
    }
}
puts "PASS handoff-sdc $mode"
