# Cascabel-DFS revision 2 router check around the patch

source flow/lib/stage.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]

# Span the cells on the patch's nets, with a margin
proc patch_region {block} {
    set handle [open $::env(PATCH_NETS)]
    set patch_nets [split [string trim [read $handle]] "\n"]
    close $handle
    set margin [expr {2 * [$block getDbUnitsPerMicron]}]
    set box {}
    foreach name $patch_nets {
        foreach iterm [[$block findNet [string map {[ \\[ ] \\]} $name]] getITerms] {
            set cell [[$iterm getInst] getBBox]
            set corners [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
            if {$box eq {}} {
                set box $corners
                continue
            }
            set box [list [expr {min([lindex $box 0], [lindex $corners 0])}] \
                [expr {min([lindex $box 1], [lindex $corners 1])}] \
                [expr {max([lindex $box 2], [lindex $corners 2])}] \
                [expr {max([lindex $box 3], [lindex $corners 3])}]]
        }
    }
    return [list [expr {[lindex $box 0] - $margin}] [expr {[lindex $box 1] - $margin}] \
        [expr {[lindex $box 2] + $margin}] [expr {[lindex $box 3] + $margin}]]
}

# Check the region that BOX gives, else the patch's own
if {[info exists ::env(BOX)]} {
    set box $::env(BOX)
} else {
    set box [patch_region $block]
}
puts "drc_region: checking $box of $::env(DATABASE)"
drt::check_drc -output_file $::env(OUTPUT) -box $box
