# History channel clusters removed

set block [ord::get_db_block]

# Find the register channel between the west and east pairs of history macros
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match u_history.* [$inst getName]]} {
        set box [$inst getBBox]
        lappend banks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {[llength $banks] != 4} {
    error "found [llength $banks] history macros, expected 4"
}
set banks [lsort -integer -index 0 $banks]
set left [expr {max([lindex $banks 0 2], [lindex $banks 1 2])}]
set right [expr {min([lindex $banks 2 0], [lindex $banks 3 0])}]
set bottom [tcl::mathfunc::min {*}[lmap bank $banks {lindex $bank 1}]]
set top [tcl::mathfunc::max {*}[lmap bank $banks {lindex $bank 3}]]

# Take the hhist clusters and any grid cluster whose centre falls in the channel,
# since a grid column can land there as well
set cells [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_([a-z0-9]+)_} [$inst getName] -> cluster]} {
        dict lappend cells $cluster $inst
    }
}
set doomed {}
set named 0
dict for {cluster insts} $cells {
    set boxes [lmap inst $insts {$inst getBBox}]
    set x [expr {([tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] + [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] + [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]) / 2}]
    set inside [expr {$x > $left && $x < $right && $y > $bottom && $y < $top}]
    if {[string match hhist* $cluster]} {
        incr named
    } elseif {!$inside} {
        continue
    }
    lappend doomed $cluster
}
if {!$named} {
    error "no spare_hhist clusters in the database"
}

# Remove the cells, then the tie nets that they leave empty. odb refuses to
# take a cell off a dont_touch net, so the nets are released first.
set nets {}
set removed 0
foreach cluster $doomed {
    foreach inst [dict get $cells $cluster] {
        foreach term [$inst getITerms] {
            if {[$term getNet] ne "NULL"} {
                lappend nets [$term getNet]
                [$term getNet] setDoNotTouch 0
            }
        }
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        incr removed
    }
}
set emptied 0
foreach net [lsort -unique $nets] {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
        incr emptied
    }
}
puts "spare_report: case removed $removed cells of [llength $doomed] clusters in the history channel,\
    $named of them hhist: [join [lsort $doomed] {, }]"
