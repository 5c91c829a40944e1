# Cascabel-DFS capture enable and soft-bit register report

source flow/lib/stage.tcl
source flow/lib/clock_tree.tcl
set stage $::env(STAGE)
set corner SS
set output $::env(OUTPUT)
load_stage $stage func
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
if {$built} {
    set_propagated_clock [all_clocks]
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set wires "extracted wires from $::env(SPEF)"
} else {
    estimate_parasitics -placement
    set wires "wires estimated from the placement"
}
set lines [list "Capture margin of $design_name, $stage, $corner, functional mode, [expr {$built ? {propagated clocks} : {ideal clocks}}], $wires"]

proc location {inst} {
    global dbu
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Capture gates and their copies by group
set groups [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![is_clock_gate [$inst getMaster]] || ![string match *capture* $name]} continue
    if {![regexp {gen_capture[^0-9]*([0-9]+)} $name -> group]} {
        error "capture margin: no group in $name"
    }
    dict lappend groups $group $inst
}
if {[dict size $groups] != 6} {
    error "capture margin: found [dict size $groups] capture gate groups, expected 6"
}
set pin_first [lmap inst [$block getInsts] {expr {[string match *pin_first* [$inst getName]] ? $inst : [continue]}}]
if {[llength $pin_first] != 1} {
    error "capture margin: found [llength $pin_first] pin_first registers, expected 1"
}
set pin_first [lindex $pin_first 0]
lappend lines [format "pin_first at (%.1f, %.1f) um" {*}[location $pin_first]]

# Worst setup slack from pin_first to each group's enables
lappend lines "" "group  gates  spread x um     spread y um     control at       worst from pin_first"
set worst_group0 ""
foreach group [lsort -integer [dict keys $groups]] {
    set gates [dict get $groups $group]
    set xs [lmap gate $gates {lindex [location $gate] 0}]
    set ys [lmap gate $gates {lindex [location $gate] 1}]
    set enable [[[lindex $gates 0] findITerm ENA] getNet]
    set driver [$enable getFirstOutput]
    set control [expr {$driver eq "NULL" ? "none" : [format "(%.1f, %.1f)" {*}[location [$driver getInst]]]}]
    set pins [lmap gate $gates {get_pins [$gate getName]/ENA}]
    set paths [find_timing_paths -from [get_cells [$pin_first getName]] -to $pins -path_delay max \
        -corner $corner -group_path_count 1]
    set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
    if {$group == 0} {
        set worst_group0 $slack
    }
    lappend lines [format "%5d  %5d  %6.1f to %6.1f  %6.1f to %6.1f  %-15s  %s ps" $group [llength $gates] \
        [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys] \
        $control $slack]
}
set worst_core [get_property [lindex [find_timing_paths -path_group clk_core -path_delay max -corner $corner \
    -group_path_count 1] 0] slack]
lappend lines "" [format "capture gate 0 enable from pin_first: %s ps, aim 15 ps or more (%s); worst clk_core setup %.1f ps" \
    $worst_group0 [expr {$worst_group0 ne "none" && $worst_group0 >= 15.0 ? "met" : "missed"}] $worst_core]

# Soft-bit registers against the capture buffer
set buffer_x 0.0
set buffer_y 0.0
set count 0
foreach inst [$block getInsts] {
    if {![string match u_header_decoder.capture_buffer* [$inst getName]]} continue
    lassign [location $inst] x y
    set buffer_x [expr {$buffer_x + $x}]
    set buffer_y [expr {$buffer_y + $y}]
    incr count
}
set buffer_x [expr {$buffer_x / $count}]
set buffer_y [expr {$buffer_y / $count}]
lappend lines "" [format "capture buffer: %d registers, centroid (%.1f, %.1f) um" $count $buffer_x $buffer_y]
set soft {}
foreach inst [$block getInsts] {
    if {[regexp {^u_header_decoder\.soft_(first|second)\\?\[[0-3]\\?\]} [$inst getName]] && [is_register [$inst getMaster]]} {
        lappend soft $inst
    }
}
if {[llength $soft] != 8} {
    error "capture margin: found [llength $soft] soft-bit registers, expected 8"
}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $soft] {
    lassign [location $inst] x y
    set iterm [$inst findITerm CLK]
    set leaf [[$iterm getNet] getName]
    set arrival [expr {$built ? [format "%.1f ps" [get_property [get_pins [pin_name $iterm]] arrival_max_rise]] : "ideal"}]
    lappend lines [format "%-44s (%6.1f, %6.1f) um  %5.1f um from the centroid  %-28s %s" [$inst getName] $x $y \
        [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}] $leaf $arrival]
}
if {$built} {
    set half_sinks [tree_sinks [[[find_inst u_clock_reset.u_half_mux.u_cell] findITerm Y] getNet] 0]
    lassign [arrival_span $half_sinks] low high middle
    lappend lines [format "clk_half registers %.1f to %.1f ps, middle %.1f ps" $low $high $middle]
}

set handle [open $output w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
