# Cascabel-DFS scan insertion

# Swap every DFFHQN for the SDFH of the same drive, keeping its name.
# scan_replace fails on ASAP7, and odb's swapMaster refuses masters with extra pins.
proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [[$block findBTerm scan_en] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive flavour]} continue
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
        set nets {}
        foreach term {D CLK QN} {
            dict set nets $term [[$inst findITerm $term] getNet]
        }
        set inst_name [$inst getName]
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
        dict for {term net} $nets {
            if {$net ne "NULL"} {
                [$scan_inst findITerm $term] connect $net
            }
        }
        [$scan_inst findITerm SE] connect $enable
        incr swapped
    }
    puts "scan: swapped $swapped flops to SDFH"
}

# Follow a net back through buffers and inverters to the pin that drives it
proc scan_driver {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getInst] getMaster]
        if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
            return $driver
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

# Count the loads behind a net through buffers and inverters
proc scan_loads {net} {
    set loads {}
    if {$net eq "NULL"} {
        return $loads
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            set loads [concat $loads [scan_loads [[$inst findITerm Y] getNet]]]
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

# Order elements in columns, north on one and south on the next
proc scan_order {elements column_width} {
    set keyed {}
    foreach element $elements {
        lassign [[lindex $element 0] getLocation] x y
        set column [expr {int($x / $column_width)}]
        set key [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $key $element]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# Stitch the scan flops of each clock into chains by location
proc stitch_scan_chains {chain_clocks} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

    # Sort scan flops by clock. all_registers -clock clk_core also returns the divided clocks'
    # registers, so clk_core goes first and the divided clocks overwrite it.
    set domain [dict create]
    foreach clock [concat clk_core [lsearch -all -inline -not [lsort -unique $chain_clocks] clk_core]] {
        foreach cell [all_registers -clock $clock -cells] {
            set inst [sta::sta_to_db_inst $cell]
            if {[string match SDFH* [[$inst getMaster] getName]]} {
                dict set domain [$inst getName] $clock
            }
        }
    }

    # Keep each synchronizer's stages together, first stage first
    set follower [dict create]
    set first_stages {}
    dict for {name clock} $domain {
        set inst [$block findInst $name]
        set driver [scan_driver [[$inst findITerm D] getNet]]
        if {$driver eq ""} continue
        set source [$driver getInst]
        if {![string match SDFH* [[$source getMaster] getName]] && ![[$source getMaster] isSequential]} continue
        set source_name [$source getName]
        if {[dict exists $domain $source_name] && [dict get $domain $source_name] eq $clock} {
            if {[llength [scan_loads [[$source findITerm QN] getNet]]] == 1} {
                dict set follower $source_name $name
            }
        } else {
            lappend first_stages $name
        }
    }
    set grouped [dict create]
    set elements [dict create]
    foreach name $first_stages {
        set group [list $name]
        while {[dict exists $follower [lindex $group end]]} {
            lappend group [dict get $follower [lindex $group end]]
        }
        if {[llength $group] < 2} continue
        foreach member $group {
            dict set grouped $member 1
        }
        dict lappend elements [dict get $domain $name] [lmap member $group {$block findInst $member}]
    }
    dict for {name clock} $domain {
        if {![dict exists $grouped $name]} {
            dict lappend elements $clock [list [$block findInst $name]]
        }
    }

    # Split each clock's elements among its chains by x, then order them
    set column [expr {10 * $dbu}]
    set chains {}
    foreach clock [lsort -unique $chain_clocks] {
        set count [llength [lsearch -all $chain_clocks $clock]]
        set keyed {}
        foreach element [dict get $elements $clock] {
            lappend keyed [list [lindex [[lindex $element 0] getLocation] 0] $element]
        }
        set keyed [lsort -integer -index 0 $keyed]
        set size [expr {int(ceil([llength $keyed] / double($count)))}]
        for {set part 0} {$part < $count} {incr part} {
            set slice [lmap item [lrange $keyed [expr {$part * $size}] [expr {($part + 1) * $size - 1}]] {lindex $item 1}]
            dict set chains $clock,$part [scan_order $slice $column]
        }
    }

    # Wire each chain from scan_in to scan_out, gated low outside scan mode
    set mode_net [[$block findBTerm scan_mode] getNet]
    set gate_master [$db findMaster AND2x2_ASAP7_75t_R]
    set report {}
    set index 0
    set seen [dict create]
    foreach clock $chain_clocks {
        set part [expr {[dict exists $seen $clock] ? [dict get $seen $clock] : 0}]
        dict set seen $clock [expr {$part + 1}]
        set flops [concat {*}[dict get $chains $clock,$part]]
        set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
        foreach inst $flops {
            [$inst findITerm SI] connect $previous
            set output [$inst findITerm QN]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block scan_chain_${index}_[$inst getName]]
                $output connect $previous
            }
        }
        set port [$block findBTerm "scan_out\[$index\]"]
        set old [$port getNet]
        $port disconnect
        if {$old ne "NULL" && [llength [$old getITerms]] + [llength [$old getBTerms]] == 1} {
            # Remove the tie that drove the port low in the RTL
            foreach iterm [$old getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $old
        } elseif {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 0} {
            odb::dbNet_destroy $old
        }
        set out_net [odb::dbNet_create $block scan_out_net_$index]
        $port connect $out_net
        set gate [odb::dbInst_create $block $gate_master scan_out_gate_$index]
        [$gate findITerm A] connect $previous
        [$gate findITerm B] connect $mode_net
        [$gate findITerm Y] connect $out_net
        lassign [[lindex $flops end] getLocation] x y
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        lappend report [format "chain %d %-9s %5d flops  first %s  last %s" $index $clock \
            [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
        incr index
    }
    return $report
}
