# Cascabel-DFS four-antenna derivative clock tree

# Build the two-antenna block's trees, gates and balance, which the flow tree links as cascabel_dfs_base
source flow/cascabel_dfs_base/clock.tcl

# Split the widest branch nets of the divided register trees and of clk_ring, whose loads are buffers
# and macro gates, by a copy of their buffer beside the far half of their loads: routed, the far leaves of a clk_half branch whose
# leaves spread over 154 um stood 45 ps after its near ones
proc branch_nets {root} {
    set branches {}
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL"} continue
        set buffers [lmap iterm [net_loads $net] {expr {[is_buffer [[$iterm getInst] getMaster]] ? $iterm : [continue]}}]
        set registers [lmap iterm [net_loads $net] {expr {[is_register [[$iterm getInst] getMaster]] ? $iterm : [continue]}}]
        if {[llength $buffers] && ![llength $registers]} {
            lappend branches $net
        }
        foreach iterm $buffers {
            lappend queue [output_net [$iterm getInst]]
        }
    }
    return $branches
}
set branch_span_um 100.0
set ring_net [[$block findBTerm clk_ring] getNet]
set split_branches 0
foreach root [list [dict get $mux_nets half] [dict get $mux_nets qtr] $ring_net] {
    foreach net [branch_nets $root] {
        incr split_branches [split_wide_leaf $net $branch_span_um]
    }
}
puts "clock tree: $split_branches branch nets wider than $branch_span_um um split"

# Pad clk_ring's early leaves toward its latest sink before padding in rounds, as the core's are, since a
# delay buffer adds 20 to 35 ps, whatever drives it. The target stays that first latest sink, so that a
# padded leaf that overshoots draws no padding onto the others.
estimate_parasitics -placement
set ring_latest [lindex [arrival_span [tree_sinks $ring_net]] 1]
set ring_pads 0
for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set added 0
    foreach leaf [leaf_nets $ring_net] {
        set driver [$leaf getFirstOutput]
        if {$driver eq "NULL" || ![is_buffer [[$driver getInst] getMaster]]} continue
        set earliest [lindex [arrival_span [tree_sinks $leaf]] 0]
        set count [expr {int(floor(($ring_latest - 15.0 - $earliest) / 35.0))}]
        if {$count < 1} continue
        insert_delay [list [pin_name [[$driver getInst] findITerm A]]] $count delay_ring
        incr added $count
    }
    incr ring_pads $added
    if {!$added} break
}
estimate_parasitics -placement
lassign [arrival_span [tree_sinks $ring_net]] low high
puts [format "clock tree: clk_ring leaves padded with %d delay buffers, %.1f to %.1f ps" $ring_pads $low $high]

# Group the capture gates' copies by their shared enable
set capture_groups [dict create]
foreach copy $bank_gates {
    if {![string match *capture* [$copy getName]]} continue
    dict lappend capture_groups [[[$copy findITerm ENA] getNet] getName] $copy
}

# Move each group's capture control, the cell that drives its enable, to the centroid of its copies,
# so that the enable from pin_first reaches the farthest copy by the shortest star
dict for {name copies} $capture_groups {
    set driver [[$block findNet $name] getFirstOutput]
    if {$driver eq "NULL" || [is_register [[$driver getInst] getMaster]]} {
        puts "clock tree: capture enable $name has no logic driver, left in place"
        continue
    }
    set x 0.0
    set y 0.0
    foreach copy $copies {
        lassign [iterm_location [$copy findITerm ENA]] copy_x copy_y
        set x [expr {$x + $copy_x / double([llength $copies])}]
        set y [expr {$y + $copy_y / double([llength $copies])}]
    }
    set inst [$driver getInst]
    lassign [$inst getLocation] before_x before_y
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    puts [format "clock tree: capture control %s moved %.1f um to the centroid of %d gate copies" [$inst getName] \
        [expr {(abs($x - $before_x) + abs($y - $before_y)) / $dbu}] [llength $copies]]
}

# Hang the eight soft-bit registers, which select from the capture buffer, on a clk_half leaf near
# the middle of the domain's range: keep theirs when it lies within 10 ps of it, or else try each
# leaf near them and take the one that brings them nearest the middle
set soft_pins {}
foreach inst [$block getInsts] {
    if {[regexp {^u_header_decoder\.soft_(first|second)\\?\[[0-3]\\?\]} [$inst getName]] && [is_register [$inst getMaster]]} {
        lappend soft_pins [$inst findITerm CLK]
    }
}
if {[llength $soft_pins] != 8} {
    error "clock tree: found [llength $soft_pins] soft-bit registers, expected 8"
}
proc soft_middle {pins leaf} {
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect $leaf
    }
    estimate_parasitics -placement
    return [lindex [arrival_span $pins] 2]
}
estimate_parasitics -placement
set half_middle [lindex [arrival_span [branch_sinks half_registers]] 2]
set soft_x 0.0
set soft_y 0.0
foreach iterm $soft_pins {
    lassign [iterm_location $iterm] pin_x pin_y
    set soft_x [expr {$soft_x + $pin_x / 8.0}]
    set soft_y [expr {$soft_y + $pin_y / 8.0}]
}
set current [[lindex $soft_pins 0] getNet]
set best $current
set best_middle [lindex [arrival_span $soft_pins] 2]
set first_middle $best_middle
set reach_um 30.0
set near_ps 10.0
foreach leaf [leaf_nets [dict get $mux_nets half]] {
    set driver [$leaf getFirstOutput]
    if {abs($first_middle - $half_middle) <= $near_ps} break
    if {$leaf eq $current || $driver eq "NULL" || ![is_buffer [[$driver getInst] getMaster]]} continue
    lassign [iterm_location $driver] leaf_x leaf_y
    if {abs($leaf_x - $soft_x) + abs($leaf_y - $soft_y) > $reach_um * $dbu} continue
    set middle [soft_middle $soft_pins $leaf]
    puts [format "clock tree: soft-bit registers on %s at %.1f ps" [$leaf getName] $middle]
    if {abs($middle - $half_middle) < abs($best_middle - $half_middle) - 1.0} {
        set best $leaf
        set best_middle $middle
    }
}
set middle [soft_middle $soft_pins $best]
lassign [arrival_span $soft_pins] low high
puts [format "clock tree: soft-bit registers from %s at %.1f ps onto %s, %.1f to %.1f ps, domain middle %.1f ps" \
    [$current getName] $first_middle [$best getName] $low $high $half_middle]

# Rebuild the data buffering of every net with more than 128 loads as a tree of clusters. Placement and
# repair left chains of buffers behind the channelizer's stage-valid registers (four of 58 to 72 loads
# each behind u_bf1.out_valid, nine behind s_valid), which routed 80 ps slower than estimated and failed
# the delay-line enables.
proc buffered_loads {net} {
    set loads {}
    set buffers {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^BUF} [[$inst getMaster] getName]]} {
                lappend buffers $inst
                lappend queue [[$inst findITerm Y] getNet]
            } else {
                lappend loads $iterm
            }
        }
    }
    return [list $loads $buffers]
}

# Split pins into groups of at most size by halving along the wider side
proc split_pins {pins size} {
    if {[llength $pins] <= $size} {
        return [list $pins]
    }
    set xs [lmap iterm $pins {lindex [iterm_location $iterm] 0}]
    set ys [lmap iterm $pins {lindex [iterm_location $iterm] 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set keyed [lmap iterm $pins {list [lindex [iterm_location $iterm] $axis] $iterm}]
    set sorted [lmap item [lsort -real -index 0 $keyed] {lindex $item 1}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_pins [lrange $sorted 0 [expr {$half - 1}]] $size] [split_pins [lrange $sorted $half end] $size]]
}

proc pin_centroid {pins} {
    global dbu
    set x 0.0
    set y 0.0
    foreach iterm $pins {
        lassign [iterm_location $iterm] pin_x pin_y
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
    }
    return [list [expr {$x / [llength $pins] / $dbu}] [expr {$y / [llength $pins] / $dbu}]]
}

set broadcast_min_loads 128
set broadcast_leaf_loads 32
set broadcast_branch_loads 8
set broadcasts {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
    lassign [buffered_loads $net] loads buffers
    if {[llength $loads] >= $broadcast_min_loads} {
        lappend broadcasts [list $net $driver $loads $buffers]
    }
}

# Hang every load on its driver's net and remove the old buffers, then time the bare nets once
set removed 0
foreach entry $broadcasts {
    lassign $entry net driver loads buffers
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    foreach inst $buffers {
        set output [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        if {$output ne "NULL" && ![llength [$output getITerms]] && ![llength [$output getBTerms]]} {
            odb::dbNet_destroy $output
        }
        incr removed
    }
}
estimate_parasitics -placement

# Put a buffer over each cluster of loads, one over each cluster of those buffers, and a root buffer at the driver
set inserted 0
foreach entry $broadcasts {
    lassign $entry net driver loads buffers
    set base [string map {\\ {} [ _ ] _ . _ $ _} [[$driver getInst] getName]]_fan
    set index 0
    set level $loads
    set size $broadcast_leaf_loads
    while {1} {
        set inputs {}
        foreach group [split_pins $level $size] {
            set buffer [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins [lmap iterm $group {pin_name $iterm}] \
                -location [pin_centroid $group] -buffer_name $base[incr index] -net_name $base${index}_net]
            lappend inputs [[sta::sta_to_db_inst $buffer] findITerm A]
        }
        if {[llength $inputs] <= $broadcast_branch_loads} break
        set level $inputs
        set size $broadcast_branch_loads
    }
    if {[llength $inputs] > 1} {
        insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins [lmap iterm $inputs {pin_name $iterm}] \
            -location [pin_centroid [list $driver]] -buffer_name ${base}_root -net_name ${base}_root_net
        incr index
    }
    incr inserted $index
    puts [format "clock tree: %s drives %d loads through %d buffers, in place of %d" [[$driver getInst] getName] \
        [llength $loads] $index [llength $buffers]]
}
puts "clock tree: [llength $broadcasts] nets of $broadcast_min_loads loads or more rebuffered, $removed buffers removed, $inserted inserted"

# Legalize the moved cells
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_branches final
save_stage 7_clock_tree
