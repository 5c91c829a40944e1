# Cascabel-DFS four-antenna derivative floorplan

source flow/lib/stage.tcl
source flow/scan.tcl
source flow/lib/pins.tcl

# Read the netlist
read_libraries
read_physical
read_verilog $out_dir/1_synth.v
link_design $design_name
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Measure the synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Take the outline fixed at RTL freeze, with the core centred in the die, and report the
# utilization that this netlist gives in it
set margin_x [expr {($die_width_um - $core_width_um) / 2}]
set margin_y [expr {($die_height_um - $core_height_um) / 2}]
if {abs($margin_x - $margin_y) > 1e-6} {
    error "floorplan: the core must stand as far from the die edge in x as in y"
}
set margin $margin_x
set core_width $core_width_um
set core_height $core_height_um
set utilization [expr {($cell_area + $macro_area) / ($core_width_um * $core_height_um)}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, %.1f%% utilization" \
    $cell_area $macro_area $core_width_um $core_height_um $die_width_um $die_height_um [expr {100 * $utilization}]]
if {$utilization > $target_utilization + 0.02} {
    error [format "floorplan: the netlist fills %.1f%% of the fixed core, over the %.0f%% planned" \
        [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
}

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width_um $die_height_um] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width_um}] [expr {$margin_y + $core_height_um}]]
source $platform_dir/openRoad/make_tracks.tcl

# Swap flops for their scan twins before anything is placed
swap_scan_flops

# Find the macros by master and hierarchy
proc find_macros {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

set history [find_macros fakeram_256x64 *history*]
set queue [find_macros fakeram_256x64 *queue*]
set template [find_macros fakeram7_64x256 *template*]
set span_a [find_macros fakeram7_64x28 *span_a*]
set span_b [find_macros fakeram7_64x28 *span_b*]
set survivor [find_macros fakeregfile_64x64 *survivor*]
foreach {label list count} [list history $history 4 queue $queue 1 template $template 1 \
        span_a $span_a 1 span_b $span_b 1 survivor $survivor 1] {
    if {[llength $list] != $count} {
        error "floorplan: found [llength $list] $label macros, expected $count"
    }
}

proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Place one macro with its lower left corner at core coordinates.
# place_macro snaps the pins onto tracks, which can push a flush macro a few nm past the core,
# so step it back in by whole M4 tracks (48 nm).
set placed_macros {}
proc place_at {inst x y orientation} {
    global margin placed_macros
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set core [[ord::get_db_block] getCoreArea]
    set track [expr {round(0.048 * $dbu)}]
    place_macro -macro_name [$inst getName] -location [list [expr {$margin + $x}] [expr {$margin + $y}]] \
        -orientation $orientation
    set box [$inst getBBox]
    set shift_x [expr {max(0, [$box xMax] - [$core xMax])}]
    set shift_y [expr {max(0, [$box yMax] - [$core yMax])}]
    set shift_x [expr {int(ceil($shift_x / double($track))) * $track}]
    set shift_y [expr {int(ceil($shift_y / double($track))) * $track}]
    if {$shift_x || $shift_y} {
        lassign [$inst getLocation] left bottom
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$left - $shift_x}] [expr {$bottom - $shift_y}]
    }
    $inst setPlacementStatus FIRM
    lappend placed_macros $inst
}

# Place the history as a 2 x 2 block around a register channel, west pair mirrored so both pairs face it
set history_channel 12.0
lassign [macro_size [lindex $history 0]] history_width history_height
set block_width [expr {2 * $history_width + $history_channel}]
# Keep the two-antenna block's place west of the history plus the whole added width, so that
# the header capture keeps its region and the channelizer grows beside it
set block_x [expr {0.45 * $base_core_width_um - $block_width / 2 + ($core_width - $base_core_width_um)}]
# Each pair is stacked with a channel between its banks, since abutting macros break the M4 spacing rules
set block_height [expr {2 * $history_height + $macro_channel_um}]
set block_y [expr {floor(($core_height - $block_height) / 2 / 0.27) * 0.27}]
set upper_y [expr {ceil(($block_y + $history_height + $macro_channel_um) / 0.27) * 0.27}]
place_at [lindex $history 0] $block_x $block_y MY
place_at [lindex $history 1] $block_x $upper_y MY
place_at [lindex $history 2] [expr {$block_x + $history_width + $history_channel}] $block_y R0
place_at [lindex $history 3] [expr {$block_x + $history_width + $history_channel}] $upper_y R0

# Place the template flush with the north-east corner, pins west onto the accumulators
lassign [macro_size $template] template_width template_height
set template_y [expr {$core_height - $template_height}]
place_at $template [expr {$core_width - $template_width}] $template_y R0

# Stack span A over span B flush with the east edge, with channels below the template and between them
lassign [macro_size $span_a] span_width span_height
set template_bottom [expr {[[$template getBBox] yMin] / double($dbu) - $margin}]
set span_a_y [expr {floor(($template_bottom - $macro_channel_um - $span_height) / 0.048) * 0.048}]
set span_b_y [expr {floor(($span_a_y - $macro_channel_um - $span_height) / 0.048) * 0.048}]
place_at $span_a [expr {$core_width - $span_width}] $span_a_y R0
place_at $span_b [expr {$core_width - $span_width}] $span_b_y R0

# Place the queue flush with the south edge, pins west onto the extractor. It moves west of the
# spans' column when the column leaves it less than a channel below span B.
lassign [macro_size $queue] queue_width queue_height
set queue_x [expr {$core_width - $queue_width}]
if {$span_b_y - $queue_height < $macro_channel_um} {
    set queue_x [expr {floor(($core_width - $span_width - $macro_channel_um - $queue_width) / 0.054) * 0.054}]
}
place_at $queue $queue_x 0.0 R0

# Place the survivor flush with the north edge beside the history block, pins west onto the decoder
lassign [macro_size $survivor] survivor_width survivor_height
set survivor_x [expr {$block_x + $block_width / 2 - $survivor_width / 2}]
if {$block_y + $block_height + $macro_channel_um > $core_height - $survivor_height} {
    set survivor_x [expr {$block_x + $block_width + $macro_channel_um}]
}
place_at $survivor $survivor_x [expr {$core_height - $survivor_height}] R0

# Keep cells out of a halo round each macro
foreach inst $placed_macros {
    set box [$inst getBBox]
    set halo [expr {round($macro_halo_um * $dbu)}]
    set blockage [odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

# Fence the header capture's registers and clock gates into their north-west region
if {[llength $capture_region]} {
    lassign $capture_region west east south_depth north_depth
    set to_dbu {{value} {expr {round(($::margin + $value) * [[ord::get_db_tech] getDbUnitsPerMicron])}}}
    set region [odb::dbRegion_create $block capture]
    odb::dbBox_create $region [apply $to_dbu $west] [apply $to_dbu [expr {$core_height - $south_depth}]] \
        [apply $to_dbu $east] [apply $to_dbu [expr {$core_height - $north_depth}]]
    set group [odb::dbGroup_create $region capture]
    set members 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match u_header_decoder.capture_buffer* $name] || ([string match ICG* [[$inst getMaster] getName]]
                && [string match u_header_decoder*capture* $name])} {
            $group addInst $inst
            incr members
        }
    }
    puts "floorplan: $members header capture cells fenced in x $west to $east um, $south_depth to $north_depth um below the north edge"
}

# Cut rows at the halos and insert taps
cut_rows -halo_width_x $macro_halo_um -halo_width_y $macro_halo_um
tapcell -distance $tap_distance_um -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo_um -halo_width_y $macro_halo_um

# Block rows that got no tap, since their cells would be out of reach of one
set tapless 0
set rows_with_taps [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tap_cell} continue
    set box [$inst getBBox]
    dict set rows_with_taps [$box yMin],[expr {[$box xMin]}] 1
}
foreach row [$block getRows] {
    set box [$row getBBox]
    set served 0
    dict for {key unused} $rows_with_taps {
        lassign [split $key ,] y x
        if {$y == [$box yMin] && $x >= [$box xMin] && $x < [$box xMax]} {
            set served 1
            break
        }
    }
    if {!$served} {
        odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        incr tapless
    }
}
puts "floorplan: blocked $tapless rows without a tap"

# Place pins by interface
place_interface_pins

save_stage 2_floorplan
