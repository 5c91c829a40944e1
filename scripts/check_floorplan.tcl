# Cascabel-DFS floorplan and scan check

source flow/lib/stage.tcl
source flow/scan.tcl
source $::env(SETTINGS)
puts "check: settings from $::env(SETTINGS), database $::env(STAGE)"
read_libraries
read_db $out_dir/$::env(STAGE).odb
read_constraints func
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failures 0

proc verdict {name ok detail} {
    global failures
    puts "[expr {$ok ? {PASS} : {FAIL}}] $name: $detail"
    if {!$ok} {
        incr failures
    }
}

proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

# Targets of the specification
set spec_utilization 0.54
set spec_aspect 1.5
# Outline of RTL freeze (specification, floorplan section)
set spec_core_width 191.754
set spec_core_height 128.250
set spec_die_width 196.074
set spec_die_height 132.570
# Another block's outline of RTL freeze: core width and height, die width and height
if {[info exists ::env(SPEC_OUTLINE)]} {
    lassign $::env(SPEC_OUTLINE) spec_core_width spec_core_height spec_die_width spec_die_height
    puts "check: outline of RTL freeze from SPEC_OUTLINE: $::env(SPEC_OUTLINE)"
}
set spec_channel_um 10.0
set spec_top_layer M7
set spec_chains {clk_core clk_core clk_core clk_core clk_half clk_qtr clk_fab clk_ring}

# Hold the settings to the targets
puts "check: settings"
verdict settings/utilization [expr {abs($target_utilization - $spec_utilization) < 0.005}] \
    "target $target_utilization, specification $spec_utilization"
verdict settings/aspect [expr {abs($aspect_ratio - $spec_aspect) < 0.005}] "target $aspect_ratio, specification $spec_aspect"
verdict settings/channel [expr {$macro_channel_um >= $spec_channel_um}] "macro channel $macro_channel_um um"
verdict settings/halo [expr {$macro_halo_um > 0}] "macro halo $macro_halo_um um"
verdict settings/top_layer [expr {$max_routing_layer eq $spec_top_layer}] "routing up to $max_routing_layer"
verdict settings/chains [expr {$scan_chains eq $spec_chains}] "chains on $scan_chains"

# Measure the outline and the utilization, scan flops and taps included
puts "check: outline"
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
    }
}
set utilization [expr {$cell_area / ($core_width * $core_height)}]
set die [$block getDieArea]
verdict outline/core [expr {abs($core_width - $spec_core_width) < 0.001 && abs($core_height - $spec_core_height) < 0.001}] \
    [format "core %.3f x %.3f um, outline of RTL freeze %.3f x %.3f um" $core_width $core_height $spec_core_width $spec_core_height]
verdict outline/die [expr {abs([um [$die dx]] - $spec_die_width) < 0.001 && abs([um [$die dy]] - $spec_die_height) < 0.001}] \
    [format "die %.3f x %.3f um, outline of RTL freeze %.3f x %.3f um" [um [$die dx]] [um [$die dy]] $spec_die_width $spec_die_height]
verdict settings/outline [expr {abs($core_width_um - $spec_core_width) < 0.001 && abs($core_height_um - $spec_core_height) < 0.001 \
    && abs($die_width_um - $spec_die_width) < 0.001 && abs($die_height_um - $spec_die_height) < 0.001}] \
    "core $core_width_um x $core_height_um um, die $die_width_um x $die_height_um um"
verdict outline/aspect [expr {abs($core_width / $core_height - $spec_aspect) < 0.02}] \
    [format "core %.3f x %.3f um, %.3f to 1, long side east-west" $core_width $core_height [expr {$core_width / $core_height}]]
# Scan flops and taps add about four points to the synthesized 54%.
verdict outline/utilization [expr {$utilization >= $target_utilization - 0.01 && $utilization <= $target_utilization + 0.06}] \
    [format "%.1f%% of the core placed, target %.0f%% at synthesis" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]

# Check macro orientation, spacing and halos
puts "check: macros"
set gaps {}
set bad_orient {}
foreach inst $macros {
    if {[$inst getOrient] ni {R0 MY}} {
        lappend bad_orient "[$inst getName] [$inst getOrient]"
    }
    set box [$inst getBBox]
    foreach edge [list [expr {[$box xMin] - [$core xMin]}] [expr {[$core xMax] - [$box xMax]}] \
            [expr {[$box yMin] - [$core yMin]}] [expr {[$core yMax] - [$box yMax]}]] {
        set gap [um $edge]
        if {$gap > 0.05 && $gap < $macro_channel_um} {
            lappend gaps "[$inst getName] [format %.2f $gap] um from the core edge"
        }
    }
    foreach other $macros {
        if {$other eq $inst || [$other getName] < [$inst getName]} continue
        set obox [$other getBBox]
        set dx [expr {max([$obox xMin] - [$box xMax], [$box xMin] - [$obox xMax])}]
        set dy [expr {max([$obox yMin] - [$box yMax], [$box yMin] - [$obox yMax])}]
        # Two macros may not abut: their M4 pins and obstructions break the spacing rules
        set gap [um [expr {max($dx, $dy)}]]
        if {$gap < $macro_channel_um} {
            lappend gaps "[$inst getName] and [$other getName] [format %.2f $gap] um apart"
        }
    }
}
verdict macros/orientation [expr {[llength $bad_orient] == 0}] "[llength $macros] macros, R0 or MY only [join $bad_orient {, }]"
verdict macros/channels [expr {[llength $gaps] == 0}] "flush with the core or at least $macro_channel_um um apart [join $gaps {, }]"

# Find the halo blockages and any cell inside a halo
set halo [expr {round($macro_halo_um * $dbu)}]
set unguarded {}
foreach inst $macros {
    set box [$inst getBBox]
    set guarded 0
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {[$area xMin] <= [$box xMin] - $halo && [$area yMin] <= [$box yMin] - $halo && \
                [$area xMax] >= [$box xMax] + $halo && [$area yMax] >= [$box yMax] + $halo} {
            set guarded 1
        }
    }
    if {!$guarded} {
        lappend unguarded [$inst getName]
    }
}
verdict macros/halo [expr {[llength $unguarded] == 0}] "$macro_halo_um um blockage round every macro [join $unguarded {, }]"
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set cell [$inst getBBox]
    foreach macro $macros {
        set box [$macro getBBox]
        if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo && \
                [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
            incr intruders
            break
        }
    }
}
verdict macros/keep_out [expr {$intruders == 0}] "$intruders cells inside a macro's halo"

# West edge of the history block against the one that HISTORY_WEST_UM gives, as a core offset
if {[info exists ::env(HISTORY_WEST_UM)]} {
    set west ""
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq "fakeram_256x64" && [string match *history* [$inst getName]]} {
            set edge [um [expr {[[$inst getBBox] xMin] - [$core xMin]}]]
            set west [expr {$west eq "" ? $edge : min($west, $edge)}]
        }
    }
    verdict macros/history_west [expr {$west ne "" && abs($west - $::env(HISTORY_WEST_UM)) < 0.1}] \
        "history block west edge at [expr {$west eq {} ? {none} : [format %.3f $west]}] um, planned $::env(HISTORY_WEST_UM) um"
}

# Check that the cells on each macro's data and control pins lie mostly on its pin side.
# The clock pin and shared nets of more than 32 pins say nothing about the side, so they are skipped.
set facing {}
foreach inst $macros {
    set box [$inst getBBox]
    set pins_west [expr {[$inst getOrient] eq "R0"}]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set near 0
    set far 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        if {[string match *clk* [[$iterm getMTerm] getName]] || [llength [$net getITerms]] > 32} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {[[$cell getMaster] isBlock]} continue
            set x [lindex [$cell getLocation] 0]
            if {($pins_west && $x < $centre) || (!$pins_west && $x > $centre)} {
                incr near
            } else {
                incr far
            }
        }
    }
    set share [expr {$near + $far ? double($near) / ($near + $far) : 0.0}]
    set open [expr {$pins_west ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]
    set detail [format "%s pins %s, %.0f%% of their cells on that side" [$inst getName] \
        [expr {$pins_west ? "west" : "east"}] [expr {100 * $share}]]
    puts "  $detail"
    if {$share < 0.6 || [um $open] < $macro_channel_um} {
        lappend facing $detail
    }
}
verdict macros/pins_face_logic [expr {[llength $facing] == 0}] "pin edges open onto their logic [join $facing {; }]"

# Check pin sides by interface
puts "check: pins"
set die [$block getDieArea]
set misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    switch -glob -- $name {
        smp_* {set side west}
        hdr_* {set side north}
        rpt_* - clk_fab - rst_fab_n {set side east}
        default {set side south}
    }
    set found ""
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box xMin] <= [$die xMin]} {set found west}
            if {[$box xMax] >= [$die xMax]} {set found east}
            if {[$box yMin] <= [$die yMin]} {set found south}
            if {[$box yMax] >= [$die yMax]} {set found north}
            if {[[$box getTechLayer] getRoutingLevel] > [[[ord::get_db_tech] findLayer $max_routing_layer] getRoutingLevel]} {
                set found "[$box getTechLayer getName] layer"
            }
            set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
    if {$found ne $side} {
        lappend misplaced "$name on $found"
    }
    if {$name eq "clk_core" && abs($centre_x - ([$die xMin] + [$die xMax]) / 2) > 5 * $dbu} {
        lappend misplaced "clk_core [format %.1f [um $centre_x]] um off the centre"
    }
}
verdict pins/sides [expr {[llength $misplaced] == 0}] "smp_ west, hdr_ north, rpt_ east, the rest south [join [lrange $misplaced 0 5] {, }]"

# Check layers: no pin, strap or wire above the top routing layer
puts "check: layers"
set top_level [[[ord::get_db_tech] findLayer $spec_top_layer] getRoutingLevel]
set high 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                incr high
            }
        }
    }
}
verdict layers/top [expr {$high == 0}] "$high supply shapes above $spec_top_layer"
set supply_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend supply_pins [[$box getTechLayer] getName]
        }
    }
}
set supply_layers [lsort -unique $supply_pins]
verdict layers/supply_pins [expr {$supply_layers eq $spec_top_layer}] "block supply pins on $supply_layers"

# Trace each chain from scan_in to scan_out
puts "check: scan chains"
# all_registers -clock clk_core also returns the divided clocks' registers, which the later clocks overwrite
set domain [dict create]
foreach clock {clk_core clk_half clk_qtr clk_fab clk_ring} {
    foreach cell [all_registers -clock $clock -cells] {
        dict set domain [[sta::sta_to_db_inst $cell] getName] $clock
    }
}
set on_chain [dict create]

# Follow a net through buffers to the port that it drives
proc reaches_port {net name} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $name} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        set cell [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$cell getMaster] getName]]} {
            if {[reaches_port [[$cell findITerm Y] getNet] $name]} {
                return 1
            }
        }
    }
    return 0
}

for {set index 0} {$index < 8} {incr index} {
    # Walk from scan_in through each SI pin, across any repair buffers
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    set gate ""
    while {$net ne "NULL"} {
        set next "NULL"
        foreach iterm [scan_loads $net] {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                set inst [$iterm getInst]
                lappend flops $inst
                set next [[$inst findITerm QN] getNet]
            } elseif {[[$iterm getInst] getName] eq "scan_out_gate_$index"} {
                set gate [$iterm getInst]
            }
        }
        set net $next
    }
    set clocks {}
    foreach inst $flops {
        dict set on_chain [$inst getName] $index
        lappend clocks [expr {[dict exists $domain [$inst getName]] ? [dict get $domain [$inst getName]] : "none"}]
    }
    set clocks [lsort -unique $clocks]
    set expected [lindex $scan_chains $index]
    set ends_ok [expr {$gate ne "" && [reaches_port [[$gate findITerm Y] getNet] "scan_out\[$index\]"]}]

    # A last flop that captures another clock's flop directly is a synchronizer's first stage
    if {[llength $flops]} {
        set driver [scan_driver [[[lindex $flops end] findITerm D] getNet]]
        if {$driver ne "" && [[[$driver getInst] getMaster] isSequential]} {
            set source [[$driver getInst] getName]
            if {[dict exists $domain $source] && [dict get $domain $source] ne $clocks} {
                set ends_ok 0
            }
        }
    }
    # A synchronizer's first stage must be followed on the chain by its own second stage
    set split 0
    for {set position 0} {$position < [llength $flops] - 1} {incr position} {
        set inst [lindex $flops $position]
        set driver [scan_driver [[$inst findITerm D] getNet]]
        if {$driver eq "" || ![[[$driver getInst] getMaster] isSequential]} continue
        set source [[$driver getInst] getName]
        if {![dict exists $domain $source] || [dict get $domain $source] eq [dict get $domain [$inst getName]]} continue
        set stages {}
        foreach load [scan_loads [[$inst findITerm QN] getNet]] {
            if {[[$load getMTerm] getName] eq "D"} {
                lappend stages [$load getInst]
            }
        }
        if {[llength $stages] == 1 && [lindex $stages 0] ne [lindex $flops [expr {$position + 1}]]} {
            incr split
        }
    }
    if {$split} {
        set ends_ok 0
        puts "  chain $index separates $split synchronizer stages"
    }
    set ok [expr {[llength $flops] > 0 && $clocks eq [list $expected] && $ends_ok}]
    verdict scan/chain_$index $ok [format "%5d flops on %s, expected %s, %s" [llength $flops] $clocks $expected \
        [expr {$ends_ok ? "ends cleanly at scan_out\[$index\]" : "ends badly"}]]
}

# Every scan flop is on a chain, and no other flop is. Spare flip-flops stay off the chains.
set stray 0
set excluded 0
set spare_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && ![dict exists $on_chain [$inst getName]]} {
        incr stray
    }
    if {[[$inst getMaster] isSequential] && ![string match SDFH* $master] && ![[$inst getMaster] isBlock] \
            && ![string match ICG* $master]} {
        if {[string match spare_* [$inst getName]]} {
            incr spare_flops
        } else {
            incr excluded
        }
    }
}
verdict scan/coverage [expr {$stray == 0}] \
    "$stray scan flops off every chain, $excluded asynchronous flops and $spare_flops spare flip-flops left off"

puts "$failures checks failed"
exit [expr {$failures ? 1 : 0}]
