# Cascabel-DFS LEF view read back

source flow/cascabel_dfs/setup.tcl
if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
}
set database $::env(DATABASE)
set lef $::env(LEF)
set netlist $::env(NETLIST)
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

# Edges by interface, as the pin placement constrains them
set sides {
    west  {smp_*}
    north {hdr_*}
    east  {rpt_* clk_fab rst_fab_n}
    south {ring_* scan_* clk_core rst_core_n clk_ring rst_ring_n}
}
set side_layer [list west $pin_layer_horizontal east $pin_layer_horizontal \
    north $pin_layer_vertical south $pin_layer_vertical]

proc expected_side {name} {
    global sides
    foreach {side patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $side
            }
        }
    }
    return ""
}

# Read the die and the supply straps from the final database
puts "views_lef: reading $database"
read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDefUnits]
puts [format "views_lef: die %.3f x %.3f um" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
set strap_count [dict create]
foreach net {VDD VSS} {
    set count 0
    set bterm [$block findBTerm $net]
    if {$bterm ne "NULL"} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq $max_routing_layer} {
                    incr count
                }
            }
        }
    }
    dict set strap_count $net $count
}

# Take the port bits from the netlist view's declarations
puts "views_lef: reading the ports of $netlist"
set ports {}
set handle [open $netlist]
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction high low name]} {
        if {$high eq ""} {
            lappend ports $name
        } else {
            for {set bit [expr {min($low, $high)}]} {$bit <= max($low, $high)} {incr bit} {
                lappend ports "$name\[$bit\]"
            }
        }
    } elseif {[regexp {^\s*(wire|assign)\s} $line] || [regexp {^\s*\S+\s+\S+\s+\($} $line]} {
        break
    }
}
close $handle

# Read the abstract
puts "views_lef: reading $lef"
read_lef $lef
set master [[ord::get_db] findMaster $design_name]
check lef-read [expr {$master ne "NULL"}] "macro $design_name in $lef"
if {$master eq "NULL"} {
    puts "FAIL views-lef: $failures checks failed"
    exit 1
}

# Compare the size with the die
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
check lef-size [expr {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]}] \
    [format "SIZE %.3f BY %.3f, die %.3f x %.3f um" $width $height \
        [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
check lef-class [expr {[$master getType] eq "BLOCK"}] "CLASS [$master getType]"

# Compare the signal pins with the netlist's ports
set signal_pins {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
        lappend signal_pins [$mterm getName]
    }
}
set missing [lmap port $ports {expr {$port in $signal_pins ? [continue] : $port}}]
set extra [lmap pin $signal_pins {expr {$pin in $ports ? [continue] : $pin}}]
check lef-pins [expr {[llength $ports] > 0 && [llength $missing] == 0 && [llength $extra] == 0}] \
    "[llength $signal_pins] signal pins, [llength $ports] netlist ports, missing {[lrange $missing 0 7]}, extra {[lrange $extra 0 7]}"

# Check that every signal pin has a shape on its edge's layer, touching that edge
set misplaced {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$mterm getName]
    set side [expected_side $name]
    if {$side eq ""} {
        lappend misplaced "$name (no edge)"
        continue
    }
    set layer [dict get $side_layer $side]
    set found 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer} {
                continue
            }
            switch $side {
                west  { set on_edge [expr {[$box xMin] == 0}] }
                east  { set on_edge [expr {[$box xMax] == [$master getWidth]}] }
                south { set on_edge [expr {[$box yMin] == 0}] }
                north { set on_edge [expr {[$box yMax] == [$master getHeight]}] }
            }
            if {$on_edge} {
                set found 1
            }
        }
    }
    if {!$found} {
        lappend misplaced "$name ($side $layer)"
    }
}
check lef-sides [expr {[llength $signal_pins] > 0 && [llength $misplaced] == 0}] \
    "[expr {[llength $signal_pins] - [llength $misplaced]}] of [llength $signal_pins] signal pins on their edge and layer, off: {[lrange $misplaced 0 7]}"

# Check the supply pins on the top routing layer, one shape for each strap of the database
foreach {net use} {VDD POWER VSS GROUND} {
    set mterm [$master findMTerm $net]
    set shapes 0
    set other_layers {}
    if {$mterm ne "NULL"} {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [[$box getTechLayer] getName]
                if {$layer eq $max_routing_layer} {
                    incr shapes
                } else {
                    lappend other_layers $layer
                }
            }
        }
    }
    set found_use [expr {$mterm ne "NULL" ? [$mterm getSigType] : "none"}]
    check lef-supply-$net [expr {$found_use eq $use && $shapes > 0 && $shapes == [dict get $strap_count $net] \
        && [llength $other_layers] == 0}] \
        "USE $found_use, $shapes shapes on $max_routing_layer against [dict get $strap_count $net] straps in the database, other layers {[lsort -unique $other_layers]}"
}

# Check the obstructions over every routing layer
set blocked {}
foreach box [$master getObstructions] {
    lappend blocked [[$box getTechLayer] getName]
}
set unblocked {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= [[[ord::get_db_tech] findLayer $max_routing_layer] getRoutingLevel]
            && [$layer getName] ni $blocked} {
        lappend unblocked [$layer getName]
    }
}
check lef-obstructions [expr {[llength $blocked] > 0 && [llength $unblocked] == 0}] \
    "layers {[lsort -unique $blocked]}, routing layers up to $max_routing_layer without one {$unblocked}"

if {$failures} {
    puts "FAIL views-lef: $failures checks failed"
    exit 1
}
puts "PASS views-lef"
