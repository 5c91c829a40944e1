# Cascabel-DFS cell mix and utilization

source flow/lib/stage.tcl
set_thread_count 3
set database $::env(DATABASE)
set slvt_limit_pct [expr {[info exists ::env(SLVT_LIMIT_PCT)] ? $::env(SLVT_LIMIT_PCT) : 35.0}]
set start_utilization_pct [expr {100 * $target_utilization}]
puts "cell_mix: reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Apply a bad case to the database in memory
if {[info exists ::env(CASE)]} {
    puts "cell_mix: applying $::env(CASE)"
    source $::env(CASE)
}

# Count cells by threshold flavour, leaving out taps and fillers
puts "cell_mix: counting cells"
array set count {LVT 0 RVT 0 SLVT 0}
set physical 0
set unknown {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    set signal 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            set signal 1
        }
    }
    if {!$signal} {
        incr physical
        continue
    }
    switch -regexp -- [$master getName] {
        {_ASAP7_75t_SL$} {incr count(SLVT)}
        {_ASAP7_75t_L$} {incr count(LVT)}
        {_ASAP7_75t_R$} {incr count(RVT)}
        default {lappend unknown [$master getName]}
    }
}
set unknown [lsort -unique $unknown]
if {[llength $unknown]} {
    puts "cell_mix: masters of no known flavour: [join $unknown {, }]"
    puts "FAIL cell-mix: cannot classify every cell"
    exit 1
}
set cells [expr {$count(LVT) + $count(RVT) + $count(SLVT)}]
if {$cells == 0} {
    puts "FAIL cell-mix: no standard cells in $database"
    exit 1
}

# Measure the core and the utilizations
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization_pct [expr {100 * ($cell_area + $macro_area) / $core_area}]
set cell_utilization_pct [expr {100 * $cell_area / ($core_area - $macro_area)}]

# Report each figure against its limit
set share_pct [expr {100.0 * $count(SLVT) / $cells}]
puts [format "  %-28s %10s %12s" figure measured limit]
puts [format "  %-28s %10d %12s" "logic cells" $cells "-"]
puts [format "  %-28s %10d %12s" "taps and fillers, left out" $physical "-"]
foreach flavour {SLVT LVT RVT} {
    set limit [expr {$flavour eq "SLVT" ? [format "%.1f%%" $slvt_limit_pct] : "-"}]
    puts [format "  %-28s %9.1f%% %12s" "$flavour share ($count($flavour))" [expr {100.0 * $count($flavour) / $cells}] $limit]
}
puts [format "  %-28s %9.1f%% %12s" "utilization with macros" $utilization_pct [format "%.0f%% start" $start_utilization_pct]]
puts [format "  %-28s %9.1f%% %12s" "standard-cell utilization" $cell_utilization_pct "-"]
puts [format "  core %.1f um2, standard cells %.1f um2, macros %.1f um2" $core_area $cell_area $macro_area]

if {$share_pct > $slvt_limit_pct} {
    puts [format "FAIL cell-mix: SLVT %.1f%% of cells, above %.1f%%" $share_pct $slvt_limit_pct]
    exit 1
}
puts [format "PASS cell-mix: SLVT %.1f%% of cells, within %.1f%%" $share_pct $slvt_limit_pct]
