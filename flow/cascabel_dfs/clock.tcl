# Cascabel-DFS clock tree

source flow/lib/stage.tcl
source flow/lib/clock_tree.tcl
load_stage 6_place_detail
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Dividers, shift delays and scan clock muxes
set root_cells {}
foreach divided {half qtr} {
    lappend root_cells u_clock_reset.u_${divided}_divider u_clock_reset.u_${divided}_mux.u_cell \
        u_clock_reset.u_${divided}_mux.u_select
    for {set stage 0} {$stage < 3} {incr stage} {
        lappend root_cells u_clock_reset.u_${divided}_delay.u_cell_$stage
    }
}
lappend root_cells u_clock_reset.u_qtr_toggle

# Swap the dividers, muxes, quarter toggle and clock gates to the clock tree's flavour. The shift
# delays stay LVT, since three LVT buffers match the faster divider's clock-to-output better.
proc clock_flavour_master {master} {
    global clock_flavour
    set name [regsub {_ASAP7_75t_[A-Z]+$} [$master getName] _ASAP7_75t_[vt_tag $clock_flavour]]
    set swapped [[ord::get_db] findMaster $name]
    if {$swapped eq "NULL"} {
        error "clock tree: no master $name"
    }
    return $swapped
}
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {([lsearch -exact $root_cells $name] >= 0 && ![string match *_delay.* $name]) || [is_clock_gate [$inst getMaster]]} {
        $inst swapMaster [clock_flavour_master [$inst getMaster]]
        incr swapped
    }
}
puts "clock tree: $swapped root cells and clock gates swapped to $clock_flavour"

# Sort the clock gates into macro gates, which drive one macro clock pin each, and clk_core's
# register-bank gates. A macro gate takes the place of the leaf buffer that drove its pin, so it
# gets a drive like that buffer's. A bank gate is copied onto each leaf that holds its registers
# and drives at most one leaf cluster.
set core_net [[$block findBTerm clk_core] getNet]
set macro_gate_cell ICGx8DC_ASAP7_75t_[vt_tag $clock_flavour]
set bank_gate_cell ICGx5_ASAP7_75t_[vt_tag $clock_flavour]
set macro_gates {}
set bank_gates {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![is_clock_gate [$inst getMaster]]} continue
    set loads [net_loads [output_net $inst]]
    if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] isBlock]} {
        lappend macro_gates $inst
        $inst swapMaster [[ord::get_db] findMaster $macro_gate_cell]
    } elseif {[[$inst findITerm CLK] getNet] eq $core_net} {
        lappend bank_gates $inst
        $inst swapMaster [[ord::get_db] findMaster $bank_gate_cell]
    }
}

# Hold the macro gates back, to hang them on their register trees once these are built
set macro_clocks {}
foreach inst $macro_gates {
    set iterm [$inst findITerm CLK]
    lappend macro_clocks [list $inst [[$iterm getNet] getName]]
    $iterm disconnect
}
puts "clock tree: [llength $macro_clocks] macro clock gates held back"

# Hang the banks' registers on the clk_core pin, so that the core tree clusters them with the
# free registers, and hold the bank gates back
set bank_of_sink [dict create]
set bank_sinks 0
foreach inst $bank_gates {
    foreach iterm [net_loads [output_net $inst]] {
        dict set bank_of_sink [pin_name $iterm] $inst
        $iterm disconnect
        $iterm connect $core_net
        incr bank_sinks
    }
    [$inst findITerm CLK] disconnect
}
puts "clock tree: [llength $bank_gates] register-bank gates held back, $bank_sinks registers on the core tree"

# Hold back the dividers and shift delays, which join the clk_core pin once its tree is built
set divider_pins {}
foreach divided {half qtr} {
    foreach pin [list u_clock_reset.u_${divided}_divider/CLK u_clock_reset.u_${divided}_delay.u_cell_0/A] {
        set iterm [$block findITerm $pin]
        lappend divider_pins $iterm
        $iterm disconnect
    }
}

# Hold back the clock gates, which join their mux outputs ahead of the register trees
set mux_nets [dict create]
set gate_pins [dict create]
foreach divided {half qtr} {
    set net [[[find_inst u_clock_reset.u_${divided}_mux.u_cell] findITerm Y] getNet]
    dict set mux_nets $divided $net
    dict set gate_pins $divided {}
    foreach iterm [net_loads $net] {
        if {[is_clock_gate [[$iterm getInst] getMaster]]} {
            dict lappend gate_pins $divided $iterm
            $iterm disconnect
        }
    }
}

# Rename the gated nets, since -clk_nets loses the escapes in names such as gen_bin\[0\]
set tree_nets [list clk_core clk_half clk_qtr clk_fab clk_ring]
set gate_index 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[is_clock_gate [$inst getMaster]] && [lsearch -exact [concat $macro_gates $bank_gates] $inst] < 0} {
        set net [[$inst findITerm GCLK] getNet]
        $net rename clk_gated_$gate_index
        lappend tree_nets clk_gated_$gate_index
        incr gate_index
    }
}

# Build every tree from the clock flavour's buffers on M5 and above, each gated net as a tree of its own.
# Leaf clusters of up to 25 sinks within 40 um save a level against the default and halve the core's skew.
set_wire_rc -clock -layer $min_clock_layer
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer_list -sink_clustering_enable \
    -sink_clustering_size 25 -sink_clustering_max_diameter 40 -apply_ndr none -clk_nets $tree_nets

# Bring leaf buffers back to their sinks and split the leaves that the clustering left wider
# than 50 um in half perimeter. Buffers placed inside the history macros were legalized to their
# channel, up to 60 um from the traceback's registers, whose clock slew reached 91 ps at TT.
set moved 0
set split 0
foreach root $tree_nets {
    set root_net [$block findNet $root]
    if {$root_net eq "NULL"} {
        error "clock tree: no net $root"
    }
    foreach leaf [leaf_nets $root_net] {
        incr moved [centre_leaf_buffer $leaf 20.0]
        incr split [split_wide_leaf $leaf 50.0]
    }
}
puts "clock tree: $moved leaf buffers moved to their sinks, $split wide leaves split"

# Balance branches to 15 ps, with delay buffers of about 20 ps
set delay_buffer $clock_delay_buffer
set delay_step_ps 20.0
set balance_tolerance_ps 15.0

# Hang each macro gate where the macro's leaf buffer stood, at its clock pin, fed from the input
# of the nearest leaf buffer of its register tree, so that the macro sees the leaf's arrival
# and loads no leaf net
set domain_roots [dict create clk_core $core_net clk_half [dict get $mux_nets half] clk_qtr [dict get $mux_nets qtr]]
proc nearest_leaf_driver {root x y} {
    set best ""
    foreach leaf [leaf_nets $root] {
        set driver [$leaf getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [iterm_location $driver] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    return [list $best $best_distance]
}
foreach entry $macro_clocks {
    lassign $entry inst domain
    set pin [lindex [net_loads [output_net $inst]] 0]
    lassign [iterm_location $pin] x y
    lassign [nearest_leaf_driver [dict get $domain_roots $domain] $x $y] best best_distance
    set feed [[[$best getInst] findITerm A] getNet]
    [$inst findITerm CLK] connect $feed
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts [format "clock tree: %s gated by %s, fed from %s, %.1f um from its leaf buffer" [pin_name $pin] \
        [$inst getName] [$feed getName] [expr {$best_distance / double($dbu)}]]
}

# Put a copy of the bank gate in place of each leaf buffer that drives its registers, fed from
# the leaf's input, so that the bank's registers see about the leaf's arrival. A leaf buffer
# left without sinks is removed.
set gate_copies [dict create]
set removed 0
foreach leaf [leaf_nets $core_net] {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [[$driver getInst] getMaster]]} continue
    set buffer [$driver getInst]
    set feed [[$buffer findITerm A] getNet]
    set groups [dict create]
    foreach iterm [net_loads $leaf] {
        set name [pin_name $iterm]
        if {[dict exists $bank_of_sink $name]} {
            dict lappend groups [dict get $bank_of_sink $name] $iterm
        }
    }
    dict for {gate pins} $groups {
        if {![dict exists $gate_copies $gate]} {
            set copy $gate
            set net [output_net $gate]
        } else {
            set base [string map {\\ {} [ _ ] _ . _} [$gate getName]]
            set copy [odb::dbInst_create $block [$gate getMaster] ${base}_leaf[llength [dict get $gate_copies $gate]]]
            foreach term {ENA SE} {
                [$copy findITerm $term] connect [[$gate findITerm $term] getNet]
            }
            set net [odb::dbNet_create $block [$copy getName]_clock]
            $net setSigType CLOCK
            [$copy findITerm GCLK] connect $net
        }
        dict lappend gate_copies $gate $copy
        [$copy findITerm CLK] connect $feed
        foreach iterm $pins {
            $iterm disconnect
            $iterm connect $net
        }
        $copy setLocation {*}[$buffer getLocation]
        $copy setPlacementStatus PLACED
    }
    if {![llength [net_loads $leaf]]} {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $leaf
        incr removed
    }
}
dict for {name gate} $bank_of_sink {
    set driver [[[$block findITerm $name] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![is_clock_gate [[$driver getInst] getMaster]]} {
        error "clock tree: bank register $name of [$gate getName] left off its gate"
    }
}
set bank_gates [concat {*}[dict values $gate_copies]]
dict for {gate copies} $gate_copies {
    puts [format "clock tree: %s on %d leaves" [$gate getName] [llength $copies]]
}
puts "clock tree: [llength $bank_gates] bank gates in all, $removed leaf buffers left without sinks removed"
estimate_parasitics -placement
set free_core_middle [lindex [arrival_span [tree_sinks $core_net 0 $root_cells]] 2]
set bank_span [arrival_span [concat {*}[lmap gate $bank_gates {tree_sinks [output_net $gate]}]]]
puts [format "clock tree: bank registers %.1f to %.1f ps, free core middle %.1f ps" {*}[lrange $bank_span 0 1] \
    $free_core_middle]

# Record the register trees' root buffers, then hang the dividers on the pin
set tree_roots [dict create]
foreach {domain net} [list core $core_net half [dict get $mux_nets half] qtr [dict get $mux_nets qtr]] {
    dict set tree_roots $domain [lmap iterm [net_loads $net] {pin_name $iterm}]
}
foreach iterm $divider_pins {
    $iterm connect $core_net
}

# Move the dividers, shift delays and muxes beside the clk_core pin, where a root buffer of their own
# gives them a sharp edge, and drive the core tree and each divided tree from a trunk buffer there
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set root_y [expr {[[$block getCoreArea] yMin] + round(0.3 * $dbu)}]
foreach name $root_cells {
    set inst [find_inst $name]
    $inst setLocation $root_x $root_y
    $inst setPlacementStatus PLACED
}
dict for {divided pins} $gate_pins {
    foreach iterm $pins {
        $iterm connect [dict get $mux_nets $divided]
    }
}
estimate_parasitics -placement
set root_location [list [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}]]
insert_buffer -buffer_cell $clock_buffer -load_pins [dict get $tree_roots core] -location $root_location \
    -buffer_name clk_core_trunk -net_name clk_core_trunk
insert_buffer -buffer_cell $clock_root_buffer -load_pins [lmap iterm $divider_pins {pin_name $iterm}] \
    -location $root_location -buffer_name clk_divider_root -net_name clk_divider_root
foreach divided {half qtr} {
    insert_buffer -buffer_cell $clock_trunk_buffer \
        -load_pins [lmap iterm [net_loads [dict get $mux_nets $divided]] {pin_name $iterm}] \
        -location $root_location -buffer_name clk_${divided}_trunk -net_name clk_${divided}_trunk
}

# Drive each divided clock's gates from a buffer among them where there are more than four
set gate_roots [dict create]
foreach divided {half qtr} {
    set pins [dict get $gate_pins $divided]
    if {[llength $pins] <= 4} {
        dict set gate_roots $divided [lmap iterm $pins {pin_name $iterm}]
        dict set gate_nets $divided [lmap iterm $pins {output_net [$iterm getInst]}]
        continue
    }
    set x 0
    set y 0
    foreach iterm $pins {
        lassign [iterm_location $iterm] gate_x gate_y
        set x [expr {$x + $gate_x / double([llength $pins])}]
        set y [expr {$y + $gate_y / double([llength $pins])}]
    }
    insert_buffer -buffer_cell $clock_buffer -load_pins [lmap iterm $pins {pin_name $iterm}] \
        -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name clk_${divided}_gates_root \
        -net_name clk_${divided}_gates
    set gate_buffer [[[[lindex $pins 0] getNet] getFirstOutput] getInst]
    dict set gate_roots $divided [list [pin_name [$gate_buffer findITerm A]]]
    dict set gate_nets $divided [list [output_net $gate_buffer]]
}

# Sinks of each branch and domain, leaving out the dividers and shift delays
proc branch_sinks {branch} {
    global core_net mux_nets gate_nets root_cells bank_gates macro_clocks
    switch $branch {
        core {return [tree_sinks $core_net 1 $root_cells]}
        core_free {return [tree_sinks $core_net 0 $root_cells]}
        core_banks {return [concat {*}[lmap gate $bank_gates {tree_sinks [output_net $gate]}]]}
        macros {return [concat {*}[lmap entry $macro_clocks {tree_sinks [output_net [lindex $entry 0]]}]]}
        half_registers {return [tree_sinks [dict get $mux_nets half] 0 $root_cells]}
        qtr_registers {return [tree_sinks [dict get $mux_nets qtr] 0 $root_cells]}
        half_gates {return [concat {*}[lmap net [dict get $gate_nets half] {tree_sinks $net}]]}
        qtr_gates {return [concat {*}[lmap net [dict get $gate_nets qtr] {tree_sinks $net}]]}
        half {return [tree_sinks [dict get $mux_nets half] 1 $root_cells]}
        qtr {return [tree_sinks [dict get $mux_nets qtr] 1 $root_cells]}
    }
}

proc report_branches {label} {
    foreach branch {core core_free core_banks macros half half_registers half_gates qtr qtr_registers qtr_gates} {
        lassign [arrival_span [branch_sinks $branch]] low high middle
        puts [format "clock tree: %-8s %-15s %6.1f to %6.1f ps, middle %6.1f, skew %5.1f" $label $branch \
            $low $high $middle [expr {$high - $low}]]
    }
}

# Delay a branch at its root pins until the middle of its arrivals reaches a target
# Balance the core to at most 335 ps, 15 ps inside its limit, for legalization, routing and the ECO
set core_insertion_ps 335.0
proc delay_branch {branch load_pins target {ceiling ""}} {
    global delay_step_ps balance_tolerance_ps
    for {set round 0} {$round < 5} {incr round} {
        estimate_parasitics -placement
        set middle [lindex [arrival_span [branch_sinks $branch]] 2]
        set gap [expr {$target - $middle}]
        if {$round > 0 && $count > 0} {
            set delay_step_ps [expr {max(3.0, ($middle - $before) / $count)}]
        }
        if {$gap < $balance_tolerance_ps} break
        set count [expr {max(1, int(floor($gap / $delay_step_ps + 0.3)))}]
        if {$ceiling ne ""} {
            set count [expr {min($count, int(floor(($ceiling - $middle) / $delay_step_ps)))}]
            if {$count < 1} break
        }
        set before $middle
        insert_delay $load_pins $count delay_$branch
        puts [format "clock tree: %s %.1f ps short, %d delay buffers added" $branch $gap $count]
    }
}

estimate_parasitics -placement
report_branches built

# Balance the gated and free branches of each divided clock
foreach divided {half qtr} {
    set registers [lindex [arrival_span [branch_sinks ${divided}_registers]] 2]
    set gates [lindex [arrival_span [branch_sinks ${divided}_gates]] 2]
    if {$registers < $gates} {
        delay_branch ${divided}_registers [dict get $tree_roots $divided] $gates
    } elseif {[llength [dict get $gate_roots $divided]] == 1} {
        delay_branch ${divided}_gates [dict get $gate_roots $divided] $registers
    } elseif {$gates < $registers - $balance_tolerance_ps} {
        # Delay each unbuffered gate on its own, since one buffer for all would drive their wires
        set count [expr {max(1, int(floor(($registers - $gates) / $delay_step_ps + 0.3)))}]
        foreach pin [dict get $gate_roots $divided] {
            insert_delay [list $pin] $count delay_${divided}_gate
        }
        puts [format "clock tree: %s_gates %.1f ps short, %d delay buffers added at each gate" $divided \
            [expr {$registers - $gates}] $count]
    }
}

# Balance the core, half and quarter trees at the latest of them, as far as the core's insertion
# limit allows, and bring any divided tree that is still earlier up to the core
set target 0.0
foreach branch {half qtr} {
    set target [expr {max($target, [lindex [arrival_span [branch_sinks $branch]] 2])}]
}
set core_span [arrival_span [branch_sinks core]]
set core_target [expr {min($target, $core_insertion_ps - ([lindex $core_span 1] - [lindex $core_span 2]))}]
delay_branch core [dict get $tree_roots core] $core_target $core_target
set core_middle [lindex [arrival_span [branch_sinks core]] 2]
foreach divided {half qtr} {
    delay_branch $divided [lmap iterm [net_loads [dict get $mux_nets $divided]] {pin_name $iterm}] $core_middle
}
report_branches balanced

# Pad the core's early leaves toward its latest sink. Bank gates and macro gates on leaf inputs
# load those nets unevenly, which spreads the core tree's arrivals, and the earliest core
# registers meet the latest clk_half registers at the header hand-off.
set core_latest [lindex [arrival_span [branch_sinks core]] 1]
set leaf_floor_ps [expr {$core_latest - 40.0}]
set leaf_drivers {}
foreach leaf [leaf_nets $core_net] {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [[$driver getInst] getMaster]]} continue
    if {[llength [lmap iterm [net_loads $leaf] {expr {[[$iterm getInst] getName] in $root_cells ? 1 : [continue]}}]]} continue
    lappend leaf_drivers [list [$driver getInst] A]
}
foreach gate [concat $bank_gates [lmap entry $macro_clocks {lindex $entry 0}]] {
    if {[lsearch -exact [lmap entry $macro_clocks {lindex $entry 0}] $gate] >= 0
            && [lindex [lsearch -inline -index 0 $macro_clocks $gate] 1] ne "clk_core"} continue
    lappend leaf_drivers [list $gate CLK]
}
# Pad in rounds, since a delay buffer in front of a leaf adds 10 to 20 ps, whatever drives it
set padded [dict create]
set pad_buffers 0
for {set round 0} {$round < 3} {incr round} {
    set added 0
    foreach entry $leaf_drivers {
        lassign $entry inst pin
        lassign [arrival_span [tree_sinks [output_net $inst]]] earliest latest
        if {$earliest >= $leaf_floor_ps - 5.0} continue
        set count [expr {max(1, int(round(($leaf_floor_ps - $earliest) / 20.0)))}]
        set count [expr {min($count, int(floor(($core_latest - 5.0 - $latest) / 20.0)))}]
        if {$count < 1} continue
        insert_delay [list [pin_name [$inst findITerm $pin]]] $count delay_leaf
        dict set padded [$inst getName] 1
        incr added $count
    }
    estimate_parasitics -placement
    incr pad_buffers $added
    if {!$added} break
}
puts [format "clock tree: %d core leaves earlier than %.1f ps padded with %d delay buffers" [dict size $padded] \
    $leaf_floor_ps $pad_buffers]
report_branches padded

# Legalize the root cells and the new buffers
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_branches legal
save_stage 7_clock_tree
