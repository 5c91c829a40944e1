# Cascabel-DFS clock report at one corner and mode

source flow/lib/stage.tcl
set_thread_count 3
set corner $::env(CORNER)
set mode $::env(MODE)
set database $::env(DATABASE)
set crossing_limit_ps [expr {[info exists ::env(CROSSING_LIMIT_PS)] ? $::env(CROSSING_LIMIT_PS) : 60.0}]
set skew_limit_ps 80.0
set insertion_limit_ps {clk_core 350.0 clk_half 420.0 clk_qtr 420.0}
set domains {clk_core clk_half clk_qtr clk_fab clk_ring}
set crossings {{clk_core clk_half} {clk_half clk_core} {clk_core clk_qtr} {clk_qtr clk_core}}
set failures 0
puts "clock_report: $corner $mode on $database"

# Read this corner's Liberty only, because a second corner in the session
# mixes the generated clocks' source latencies.
foreach lib [concat $std_libs($corner) $macro_libs] {
    read_liberty $lib
}
read_db $database

# Apply a bad case to the database in memory
if {[info exists ::env(CASE)]} {
    puts "clock_report: applying $::env(CASE)"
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
estimate_parasitics -placement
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
puts "clock_report: divider flops left out of clk_core: [join $dividers {, }]"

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

# Read the rising clock arrival at every sink
set arrival [dict create]
set unread {}
dict for {name clock} $domain_of {
    set value [get_property [get_pins $name] arrival_max_rise]
    if {![string is double -strict $value]} {
        lappend unread $name
        continue
    }
    dict set arrival $name $value
}
if {[llength $unread]} {
    puts "clock_report: no clock arrival at [llength $unread] sinks, first [lindex $unread 0]"
    puts "FAIL clock-report $corner $mode: arrivals unread"
    exit 1
}

# Insertion delay and skew by domain
puts [format "  %-9s %6s %10s %7s %8s %7s %8s" domain sinks "min ps" "max ps" limit "skew ps" limit]
foreach clock $domains {
    set values {}
    dict for {name value} $arrival {
        if {[dict get $domain_of $name] eq $clock} {
            lappend values $value
        }
    }
    if {![llength $values]} {
        puts "  $clock: no sinks"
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
    puts [format "  %-9s %6d %10.1f %7.1f %8s %7.1f %8.1f%s" $clock [llength $values] $earliest $latest $limit \
        $skew $skew_limit_ps $verdict]
}

# Arrival difference between the two registers of every crossing path
proc clock_pin_of {pin} {
    global domain_of
    set inst [get_cells -of_objects $pin]
    foreach other [get_pins -of_objects $inst] {
        if {[dict exists $domain_of [get_full_name $other]]} {
            return [get_full_name $other]
        }
    }
    return ""
}

set worst {}
puts [format "  %-20s %9s %7s %9s %11s" crossing endpoints pairs "worst ps" "over limit"]
foreach pair $crossings {
    lassign $pair launch capture
    set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
        -group_path_count 1000000 -endpoint_path_count 1]
    set pairs 0
    set over 0
    set largest 0.0
    foreach end $ends {
        set capture_pin [clock_pin_of [get_property $end endpoint]]
        if {$capture_pin eq "" || [dict get $domain_of $capture_pin] ne $capture} continue
        set capture_ps [dict get $arrival $capture_pin]
        foreach start [get_fanin -to [get_property $end endpoint] -flat -startpoints_only] {
            set launch_pin [clock_pin_of $start]
            if {$launch_pin eq "" || [dict get $domain_of $launch_pin] ne $launch} continue
            set difference [expr {[dict get $arrival $launch_pin] - $capture_ps}]
            incr pairs
            if {abs($difference) > $crossing_limit_ps} {
                incr over
            }
            if {abs($difference) > abs($largest)} {
                set largest $difference
            }
            lappend worst [list [expr {abs($difference)}] $difference $launch_pin $capture_pin]
        }
    }
    if {$pairs == 0} {
        puts "  $launch to $capture: no crossing paths found"
        incr failures
        continue
    }
    set failures [expr {$failures + $over}]
    puts [format "  %-20s %9d %7d %9.1f %11d" "$launch>$capture" [llength $ends] $pairs $largest $over]
}

# Worst crossings of all four directions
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
    set largest [expr {[llength $watched] ? [lindex $watched 0 1] : "none"}]
    puts "  watched $watch_pin: [llength $watched] pairs, largest difference $largest ps"
}

if {$failures} {
    puts "FAIL clock-report $corner $mode: $failures misses"
    exit 1
}
puts "PASS clock-report $corner $mode"
