# Clock tree helpers

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "clock tree: no instance $name"
    }
    return $inst
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc is_buffer {master} {
    return [regexp {^(BUF|HB)} [$master getName]]
}

proc is_clock_gate {master} {
    return [string match ICG* [$master getName]]
}

# Input pins on a net, which are its loads
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc is_register {master} {
    return [regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]
}

# Register and macro clock pins below a net, through buffers and, unless told otherwise, clock gates
proc tree_sinks {net {through_gates 1} {skip {}}} {
    set sinks {}
    set queue [list $net]
    set seen [dict create]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [net_loads $net] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$inst getName] in $skip} continue
            if {[is_buffer $master] || ([is_clock_gate $master] && $through_gates
                    && [[$iterm getMTerm] getName] eq "CLK")} {
                lappend queue [output_net $inst]
            } elseif {[is_register $master] || [$master isBlock]} {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

# Nets below a root that clock registers directly
proc leaf_nets {net} {
    set leaves {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL"} continue
        set leaf 0
        foreach iterm [net_loads $net] {
            set master [[$iterm getInst] getMaster]
            if {[is_buffer $master]} {
                lappend queue [output_net [$iterm getInst]]
            } elseif {[is_register $master]} {
                set leaf 1
            }
        }
        if {$leaf} {
            lappend leaves $net
        }
    }
    return $leaves
}

# Late clock arrivals in ps at a list of sink pins
proc sink_arrivals {sinks} {
    set values {}
    foreach iterm $sinks {
        set value [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
        if {![string is double -strict $value]} {
            error "clock tree: no clock arrival at [pin_name $iterm]"
        }
        lappend values $value
    }
    return [lsort -real $values]
}

proc arrival_span {sinks} {
    set values [sink_arrivals $sinks]
    set low [lindex $values 0]
    set high [lindex $values end]
    return [list $low $high [expr {($low + $high) / 2.0}]]
}

proc iterm_location {iterm} {
    set box [[$iterm getInst] getBBox]
    if {[$iterm getBBox] ne "NULL"} {
        set box [$iterm getBBox]
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Insert a chain of buffers in front of load pins, and return the chain's first buffer
proc insert_delay {load_pins count tag} {
    global delay_buffer
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set block [ord::get_db_block]
    set first_load [lindex $load_pins 0]
    set inst [$block findInst [lindex [split $first_load /] 0]]
    lassign [$inst getLocation] x y
    set names {}
    for {set index 0} {$index < $count} {incr index} {
        set name ${tag}_[clock_delay_serial]
        insert_buffer -buffer_cell $delay_buffer -load_pins $load_pins -location [list [expr {$x / double($dbu)}] \
            [expr {$y / double($dbu)}]] -buffer_name $name -net_name ${name}_net
        set driver [[[$block findITerm $first_load] getNet] getFirstOutput]
        set load_pins [list [pin_name [[$driver getInst] findITerm A]]]
        lappend names [[$driver getInst] getName]
    }
    return $names
}

proc clock_delay_serial {} {
    global clock_delay_count
    if {![info exists clock_delay_count]} {
        set clock_delay_count 0
    }
    return [incr clock_delay_count]
}

# Split a leaf net whose sinks spread over more than a span, by a copy of its buffer on the
# same input that takes the half of the sinks farther from the driver
proc split_wide_leaf {net span_um} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [[$driver getInst] getMaster]]} {
        return 0
    }
    set loads [net_loads $net]
    if {[llength $loads] < 4} {
        return 0
    }
    set points {}
    foreach iterm $loads {
        lappend points [concat [iterm_location $iterm] [list $iterm]]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$dx + $dy <= $span_um * $dbu} {
        return 0
    }

    # Halve the sinks along the longer side, and move the half away from the driver
    set axis [expr {$dx >= $dy ? 0 : 1}]
    set points [lsort -integer -index $axis $points]
    set half [expr {[llength $points] / 2}]
    set low [lrange $points 0 [expr {$half - 1}]]
    set high [lrange $points $half end]
    set driver_position [lindex [iterm_location $driver] $axis]
    set far $high
    if {abs([lindex $low 0 $axis] - $driver_position) > abs([lindex $high end $axis] - $driver_position)} {
        set far $low
    }
    set x [expr {round([tcl::mathop::+ {*}[lmap point $far {lindex $point 0}]] / double([llength $far]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $far {lindex $point 1}]] / double([llength $far]))}]

    # Copy the buffer beside the far half, on the leaf's input net
    set source [$driver getInst]
    set copy [odb::dbInst_create $block [$source getMaster] [$source getName]_split]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect [[$source findITerm A] getNet]
    set copy_net [odb::dbNet_create $block [$net getName]_split]
    $copy_net setSigType CLOCK
    [$copy findITerm Y] connect $copy_net
    foreach point $far {
        set iterm [lindex $point 2]
        $iterm disconnect
        $iterm connect $copy_net
    }
    puts [format "clock tree: %s spread over %.1f x %.1f um, %d of %d sinks moved to %s" [$net getName] \
        [expr {$dx / double($dbu)}] [expr {$dy / double($dbu)}] [llength $far] [llength $loads] [$copy getName]]
    return 1
}

# Move a leaf buffer that stands far from its sinks, where legalization pushed it out of a
# macro, onto the sink nearest their middle
proc centre_leaf_buffer {net distance_um} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [[$driver getInst] getMaster]]} {
        return 0
    }
    set loads [net_loads $net]
    if {![llength $loads]} {
        return 0
    }
    set points [lmap iterm $loads {iterm_location $iterm}]
    set x [lindex [lsort -integer [lmap point $points {lindex $point 0}]] [expr {[llength $points] / 2}]]
    set y [lindex [lsort -integer [lmap point $points {lindex $point 1}]] [expr {[llength $points] / 2}]]
    lassign [iterm_location $driver] driver_x driver_y
    if {abs($driver_x - $x) + abs($driver_y - $y) <= $distance_um * $dbu} {
        return 0
    }
    set best ""
    foreach point $points {
        set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set target $point
        }
    }
    set inst [$driver getInst]
    $inst setLocation {*}$target
    $inst setPlacementStatus PLACED
    puts [format "clock tree: %s moved %.1f um to its sinks" [$inst getName] \
        [expr {(abs($driver_x - [lindex $target 0]) + abs($driver_y - [lindex $target 1])) / double($dbu)}]]
    return 1
}

