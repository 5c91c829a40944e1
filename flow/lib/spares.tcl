# Spare cells

# Cluster contents: label, master. Two full kinds alternate on the grid, and the
# channels get a half set. Ties are added per cluster.
set spare_sets {
    a {inv1 INVx1_ASAP7_75t_R buf2 BUFx2_ASAP7_75t_R buf2l BUFx2_ASAP7_75t_L nand2 NAND2x1_ASAP7_75t_R
       aoi21 AOI21x1_ASAP7_75t_R aoi22 AOI22x1_ASAP7_75t_R xor2 XOR2x1_ASAP7_75t_R dff DFFHQNx1_ASAP7_75t_L
       dly0 HB1xp67_ASAP7_75t_R dly1 HB2xp67_ASAP7_75t_R}
    b {inv3 INVx3_ASAP7_75t_R buf4 BUFx4_ASAP7_75t_R buf4l BUFx4_ASAP7_75t_L nor2 NOR2x1_ASAP7_75t_R
       oai21 OAI21x1_ASAP7_75t_R oai22 OAI22x1_ASAP7_75t_R xnor2 XNOR2x1_ASAP7_75t_R dff DFFHQNx1_ASAP7_75t_L
       dly0 HB3xp67_ASAP7_75t_R dly1 HB4xp67_ASAP7_75t_R}
    h {inv2 INVx2_ASAP7_75t_R buf2 BUFx2_ASAP7_75t_R buf4l BUFx4_ASAP7_75t_L nand2 NAND2x1_ASAP7_75t_R
       nor2 NOR2x1_ASAP7_75t_R dff DFFHQNx1_ASAP7_75t_L dly0 HB2xp67_ASAP7_75t_R}
}
set spare_tie_master TIELOx1_ASAP7_75t_L
set spare_inputs_per_tie 9
set spare_grid_um 15.0
set spare_channel_pitch_um 20.0
set spare_channel_width_um 20.0
set spare_search_um 7.5
set spare_cover_um 13.0
set spare_loop_tile_um 4.0

# Registers of the accumulate loop and of the control logic, by name
set spare_loop_patterns {scan_template* u_mask_engine.acc* u_template_builder.a_q* u_template_builder.b_q*}
set spare_control_patterns {u_header_decoder.u_sequencer.* u_header_decoder.u_traceback.* u_template_builder.*
    u_mask_engine.* u_pulse_extractor.* u_register_ring.* u_status_bridge.*}

proc spare_um {value} {
    return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc spare_dbu {value} {
    return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc spare_matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Collect rows by height, each with its segments and the intervals taken in it
proc spare_collect_rows {} {
    global spare_rows spare_row_y spare_taken spare_site_um
    set block [ord::get_db_block]
    set spare_rows [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y [$box yMin]
        dict lappend spare_rows $y [list [$box xMin] [$box xMax] [$row getOrient]]
        set spare_site_um [spare_um [[$row getSite] getWidth]]
    }
    set spare_row_y [lsort -integer [dict keys $spare_rows]]
    set spare_taken [dict create]
    foreach y $spare_row_y {
        dict set spare_taken $y {}
    }

    # Fixed cells and blockages take their intervals
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
        spare_take_box [$inst getBBox]
    }
    foreach blockage [$block getBlockages] {
        spare_take_box [$blockage getBBox]
    }
}

proc spare_take_box {box} {
    global spare_row_y spare_taken
    foreach y $spare_row_y {
        if {$y + 1 > [$box yMax] || $y + [spare_dbu 0.27] - 1 < [$box yMin]} continue
        dict lappend spare_taken $y [list [$box xMin] [$box xMax]]
    }
}

# A strip from x0 to x1 is free when one row segment holds it and nothing taken overlaps it
proc spare_strip_free {y x0 x1} {
    global spare_rows spare_taken
    if {![dict exists $spare_rows $y]} {
        return ""
    }
    set orient ""
    foreach segment [dict get $spare_rows $y] {
        lassign $segment left right row_orient
        if {$x0 >= $left && $x1 <= $right} {
            set orient $row_orient
        }
    }
    if {$orient eq ""} {
        return ""
    }
    foreach interval [dict get $spare_taken $y] {
        lassign $interval left right
        if {$x0 < $right && $x1 > $left} {
            return ""
        }
    }
    return $orient
}

# Mark the tiles of the accumulate loop, where no spare may stand
proc spare_loop_tiles {} {
    global spare_loop_patterns spare_loop_tile_um spare_loop
    set spare_loop [dict create]
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![spare_matches [$inst getName] $spare_loop_patterns]} continue
        lassign [$inst getLocation] x y
        set column [expr {int(floor([spare_um $x] / $spare_loop_tile_um))}]
        set row [expr {int(floor([spare_um $y] / $spare_loop_tile_um))}]
        dict incr spare_loop $column,$row
        incr count
    }

    # Leave out tiles with a single straggler
    dict for {tile registers} $spare_loop {
        if {$registers < 2} {
            dict unset spare_loop $tile
        }
    }
    puts [format "spares: %d accumulate loop registers, %d tiles of %.0f um with two or more kept free of spares" \
        $count [dict size $spare_loop] $spare_loop_tile_um]
}

proc spare_in_loop {x0 y0 x1 y1} {
    global spare_loop spare_loop_tile_um
    set tile [expr {$spare_loop_tile_um}]
    for {set column [expr {int(floor([spare_um $x0] / $tile))}]} {$column <= int(floor([spare_um $x1] / $tile))} {incr column} {
        for {set row [expr {int(floor([spare_um $y0] / $tile))}]} {$row <= int(floor([spare_um $y1] / $tile))} {incr row} {
            if {[dict exists $spare_loop $column,$row]} {
                return 1
            }
        }
    }
    return 0
}

# Find two stacked free strips near a point for a cluster's cells
proc spare_find_site {x y widths {search_um ""}} {
    global spare_row_y spare_search_um spare_site_um
    set row_height [spare_dbu 0.27]
    set site [spare_dbu $spare_site_um]
    lassign $widths lower_width upper_width
    set width [expr {max($lower_width, $upper_width)}]
    if {$search_um eq ""} {
        set search_um $spare_search_um
    }
    set search [spare_dbu $search_um]
    set candidates {}
    foreach row_y $spare_row_y {
        set dy [expr {abs($row_y + $row_height - $y)}]
        if {$dy <= $search} {
            lappend candidates [list $dy $row_y]
        }
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
        set row_y [lindex $candidate 1]
        set upper_y [expr {$row_y + $row_height}]
        for {set step 0} {$step * $site <= $search} {incr step} {
            foreach sign [expr {$step ? {1 -1} : {1}}] {
                set x0 [expr {(($x - $width / 2) / $site + $sign * $step) * $site}]
                set x1 [expr {$x0 + $width}]
                if {[spare_in_loop $x0 $row_y $x1 [expr {$upper_y + $row_height}]]} continue
                set lower [spare_strip_free $row_y $x0 [expr {$x0 + $lower_width}]]
                if {$lower eq ""} continue
                set upper [spare_strip_free $upper_y $x0 [expr {$x0 + $upper_width}]]
                if {$upper eq ""} continue
                return [list $x0 $row_y $lower $upper]
            }
        }
    }
    return ""
}

# Create one cluster: its cells in two rows, inputs tied low through its own ties
proc spare_cluster {id kind x y {search_um ""}} {
    global spare_sets spare_tie_master spare_inputs_per_tie spare_taken spare_clusters
    set block [ord::get_db_block]
    set db [ord::get_db]
    set cells [dict get $spare_sets $kind]

    # Count inputs, and ties for them
    set inputs 0
    foreach {label master_name} $cells {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no master $master_name"
        }
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
                incr inputs
            }
        }
    }
    for {set index 0} {$index < int(ceil($inputs / double($spare_inputs_per_tie)))} {incr index} {
        lappend cells tie$index $spare_tie_master
    }

    # Split the cells over two rows of about equal width
    set total 0
    foreach {label master_name} $cells {
        incr total [[$db findMaster $master_name] getWidth]
    }
    set lower {}
    set upper {}
    set lower_width 0
    set upper_width 0
    foreach {label master_name} $cells {
        set width [[$db findMaster $master_name] getWidth]
        if {$lower_width + $width <= ($total + 1) / 2 || $upper_width + $width > ($total + 1) / 2} {
            lappend lower $label $master_name
            incr lower_width $width
        } else {
            lappend upper $label $master_name
            incr upper_width $width
        }
    }
    set place [spare_find_site [spare_dbu $x] [spare_dbu $y] [list $lower_width $upper_width] $search_um]
    if {$place eq ""} {
        return 0
    }
    lassign $place x0 row_y lower_orient upper_orient

    # Place the cells fixed
    set insts [dict create]
    set row_height [spare_dbu 0.27]
    foreach {strip strip_y orient} [list $lower $row_y $lower_orient $upper [expr {$row_y + $row_height}] $upper_orient] {
        set cursor $x0
        foreach {label master_name} $strip {
            set master [$db findMaster $master_name]
            set inst [odb::dbInst_create $block $master spare_${id}_$label]
            $inst setOrient $orient
            $inst setLocation $cursor $strip_y
            $inst setPlacementStatus FIRM
            dict set insts $label $inst
            incr cursor [$master getWidth]
        }
        dict lappend spare_taken $strip_y [list $x0 $cursor]
    }

    # Tie the inputs, a few to a tie, flip-flops last. Nets that reach no flip-flop are
    # dont_touch, which would stop the tree builder on a flop.
    set gate_pins {}
    set flop_pins {}
    dict for {label inst} $insts {
        set master [$inst getMaster]
        if {[string match tie* $label]} continue
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
            if {[$master isSequential]} {
                lappend flop_pins $iterm
            } else {
                lappend gate_pins $iterm
            }
        }
    }
    set pins [concat $gate_pins $flop_pins]
    set tie_index 0
    for {set start 0} {$start < [llength $pins]} {incr start $spare_inputs_per_tie} {
        set tie [dict get $insts tie$tie_index]
        set net [odb::dbNet_create $block spare_${id}_tie${tie_index}_low]
        [$tie findITerm L] connect $net
        set touch 1
        foreach iterm [lrange $pins $start [expr {$start + $spare_inputs_per_tie - 1}]] {
            $iterm connect $net
            if {[[[$iterm getInst] getMaster] isSequential]} {
                set touch 0
            }
        }
        $net setDoNotTouch $touch
        incr tie_index
    }
    dict set spare_clusters $id [list [spare_um [expr {$x0 + max($lower_width, $upper_width) / 2}]] \
        [spare_um [expr {$row_y + $row_height}]] [dict size $insts]]
    return [dict size $insts]
}

proc spare_nearest {x y} {
    global spare_clusters
    set best 1e9
    dict for {id cluster} $spare_clusters {
        lassign $cluster cx cy
        set distance [expr {hypot($cx - $x, $cy - $y)}]
        if {$distance < $best} {
            set best $distance
        }
    }
    return $best
}

# Insert every cluster around the current placement, which only locates the loop and the control logic
proc insert_spares {} {
    global spare_grid_um spare_channel_pitch_um spare_channel_width_um spare_cover_um spare_control_patterns
    global spare_clusters spare_rows spare_row_y spare_taken
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_x [spare_um [$core xMin]]
    set core_y [spare_um [$core yMin]]
    set core_width [expr {[spare_um [$core xMax]] - $core_x}]
    set core_height [expr {[spare_um [$core yMax]] - $core_y}]
    set spare_clusters [dict create]
    spare_collect_rows
    spare_loop_tiles
    set cells 0
    set missed {}

    # Place the grid, two kinds alternating
    set half [expr {$spare_grid_um / 2}]
    set columns [expr {int(ceil($core_width / $spare_grid_um))}]
    set rows [expr {int(ceil($core_height / $spare_grid_um))}]
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            set kind [expr {($column + $row) % 2 ? "b" : "a"}]
            set id [format %s%02d%02d $kind $column $row]
            set x [expr {$core_x + $half + $column * $spare_grid_um}]
            set y [expr {$core_y + $half + $row * $spare_grid_um}]
            set added [spare_cluster $id $kind $x $y]
            if {$added} {incr cells $added} else {lappend missed $id}
        }
    }
    puts "spares: grid nodes without room (inside macros or the loop): [llength $missed]"

    # Place half clusters along the macro channels
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {[regexp {u_history\.u_bank(\d)} $name -> bank]} {
            set label bank$bank
        } else {
            set label [string map {u_span_a spna u_span_b spnb u_template tmpl u_queue queue u_survivors surv} \
                [lindex [lsearch -all -inline -regexp [split $name .] {^u_(span_a|span_b|template|queue|survivors)$}] 0]]
        }
        set box [$inst getBBox]
        lappend macros [list $label [spare_um [$box xMin]] [spare_um [$box yMin]] [spare_um [$box xMax]] [spare_um [$box yMax]]]
    }
    set macros [lsort -index 0 $macros]
    set channel_count 0
    foreach first $macros {
        foreach second $macros {
            lassign $first label_a ax0 ay0 ax1 ay1
            lassign $second label_b bx0 by0 bx1 by1
            if {[string compare $label_a $label_b] >= 0} continue
            set overlap_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
            set overlap_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
            set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
            set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
            if {$overlap_y > 4 && $gap_x > 0 && $gap_x <= $spare_channel_width_um} {
                set vertical 1
                set middle [expr {($gap_x > 0 && $bx0 > $ax1) ? ($ax1 + $bx0) / 2 : ($bx1 + $ax0) / 2}]
                set start [expr {max($ay0, $by0)}]
                set length $overlap_y
            } elseif {$overlap_x > 4 && $gap_y > 0 && $gap_y <= $spare_channel_width_um} {
                set vertical 0
                set middle [expr {($by0 > $ay1) ? ($ay1 + $by0) / 2 : ($by1 + $ay0) / 2}]
                set start [expr {max($ax0, $bx0)}]
                set length $overlap_x
            } else {
                continue
            }
            if {[string match bank* $label_a] && [string match bank* $label_b]} {
                set name [expr {$vertical ? "hist" : "bank"}]
            } else {
                set name [regsub -all {\d} $label_a$label_b ""]
            }
            set count [expr {max(1, int(ceil($length / $spare_channel_pitch_um)))}]
            for {set index 0} {$index < $count} {incr index} {
                set along [expr {$start + ($index + 0.5) * $length / $count}]
                set id [format h%s%02d $name [incr channel_count]]
                if {$vertical} {
                    set added [spare_cluster $id h $middle $along]
                } else {
                    set added [spare_cluster $id h $along $middle]
                }
                if {$added} {incr cells $added} else {puts "spares: no room for $id"}
            }
        }
    }

    # Double the density over the control logic: a cluster at the centre of each grid square
    # where control registers are the larger part of the registers
    set control [dict create]
    set registers [dict create]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isSequential]} continue
        lassign [$inst getLocation] x y
        set key [expr {int(floor(([spare_um $x] - $core_x) / $spare_grid_um))}],[expr {int(floor(([spare_um $y] - $core_y) / $spare_grid_um))}]
        dict incr registers $key
        if {[spare_matches [$inst getName] $spare_control_patterns] && ![spare_in_loop $x $y $x $y]} {
            dict incr control $key
        }
    }
    set control_clusters 0
    foreach key [lsort [dict keys $control]] {
        set count [dict get $control $key]
        if {$count < 20 || 2 * $count < [dict get $registers $key]} continue
        lassign [split $key ,] column row
        set kind [expr {($column + $row) % 2 ? "a" : "b"}]
        set id [format c%s%02d%02d $kind $column $row]
        set x [expr {$core_x + ($column + 1) * $spare_grid_um}]
        set y [expr {$core_y + ($row + 1) * $spare_grid_um}]
        set added [spare_cluster $id $kind $x $y]
        if {$added} {incr cells $added; incr control_clusters}
    }
    puts "spares: $control_clusters control clusters"

    # Fill gaps: sample the rows every 2 um and about every 1 um in y, and add a cluster
    # where the nearest one is farthest, until every sample is covered
    set samples {}
    foreach y [lmap {y skip1 skip2 skip3} $spare_row_y {set y}] {
        foreach segment [dict get $spare_rows $y] {
            lassign $segment left right
            for {set x $left} {$x < $right} {incr x [spare_dbu 2.0]} {
                lappend samples [spare_um $x] [spare_um $y]
            }
        }
    }
    set distances [lmap {x y} $samples {spare_nearest $x $y}]
    set fills 0
    set uncovered {}
    for {set round 0} {$round < 60} {incr round} {
        set worst 0
        set worst_index 0
        set index 0
        foreach distance $distances {
            if {$distance > $worst} {
                set worst $distance
                set worst_index $index
            }
            incr index
        }
        if {$worst <= $spare_cover_um} break
        set point [lrange $samples [expr {2 * $worst_index}] [expr {2 * $worst_index + 1}]]
        set kind [expr {$fills % 2 ? "b" : "a"}]
        set id [format f%s%02d $kind $fills]
        set added [spare_cluster $id $kind {*}$point 10.0]

        # Look farther around points inside the loop, where the nearest free rows
        # can lie more than 10 um away
        if {!$added} {
            set added [spare_cluster $id $kind {*}$point 14.0]
        }
        if {!$added} {
            puts [format "spares: no room for a cluster near (%.1f, %.1f), %.1f um from the nearest" {*}$point $worst]
            lset distances $worst_index 0
            lappend uncovered $point
            continue
        }
        incr cells $added
        incr fills
        lassign [dict get $spare_clusters $id] cx cy
        set distances [lmap {x y} $samples distance $distances {expr {min($distance, hypot($cx - $x, $cy - $y))}}]

        # Give up on a point that the new cluster leaves uncovered, so that it draws no more
        set reach [lindex $distances $worst_index]
        if {$reach > $spare_cover_um} {
            puts [format "spares: (%.1f, %.1f) stays %.1f um from the nearest cluster" {*}$point $reach]
            lset distances $worst_index 0
            lappend uncovered $point
        }
    }
    puts "spares: $fills clusters added to fill gaps"

    # Connect the supplies, then mark the gates and ties dont_touch, which global_connect skips
    global_connect
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]] && ![[$inst getMaster] isSequential]} {
            $inst setDoNotTouch 1
        }
    }

    puts [format "spares: %d clusters, %d cells; sampled row sites lie within %.1f um of a cluster centre, %d points without room" \
        [dict size $spare_clusters] $cells $worst [llength $uncovered]]
    return $cells
}
