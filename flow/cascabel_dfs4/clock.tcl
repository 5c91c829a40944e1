# Cascabel-DFS four-antenna derivative clock tree

# Build the two-antenna block's trees, gates and balance, which the flow tree links as cascabel_dfs_base
source flow/cascabel_dfs_base/clock.tcl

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

# Legalize the moved cells
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_branches final
save_stage 7_clock_tree
