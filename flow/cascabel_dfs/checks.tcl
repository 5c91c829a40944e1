# Cascabel-DFS flow checks

source flow/lib/stage.tcl
set stage $::env(STAGE)
read_libraries
read_db $out_dir/$stage.odb
set_parasitics
set block [ord::get_db_block]
set failures 0

proc verdict {name ok detail} {
    global failures
    if {$ok} {
        puts "PASS $name $detail"
    } else {
        puts "FAIL $name $detail"
        incr failures
    }
}

# Record each exception as it is read, so that its paths can be looked up afterwards
set exceptions {}
proc record_exception {call operation} {
    lappend ::exceptions [list [namespace tail [lindex $call 0]] [lrange $call 1 end]]
}
foreach command {set_max_delay set_false_path set_multicycle_path} {
    trace add execution ::sta::$command enter record_exception
}

set mode $::env(MODE)

# Read the mode's constraints and keep every message
tee -variable sdc_log -quiet [list read_sdc $root/constraints/cascabel_dfs_$mode.sdc]
set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*(not found|matched nothing|empty)} $sdc_log]
verdict sdc_objects/$mode [expr {$unmatched == 0}] "$unmatched names match nothing"

# Look for unconstrained endpoints and missing port delays
tee -variable setup_log -quiet {check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay \
    -multiple_clock -no_clock -loops -generated_clocks}
# Inputs that a set_max_delay bounds are asynchronous and need no input delay
set asynchronous {}
foreach exception $exceptions {
    lassign $exception command arguments
    set from [lsearch -exact $arguments -from]
    if {$command eq "set_max_delay" && $from >= 0} {
        foreach object [lindex $arguments [expr {$from + 1}]] {
            lappend asynchronous [get_full_name $object]
        }
    }
}
# Spare flip-flops have their clock tied low, so they stand apart from the unclocked registers
set lines {}
set missing_inputs 0
set unclocked ""
set unclocked_pins {}
set spare_clocks 0
foreach line [split [string trim $setup_log] \n] {
    if {[string match "*input ports missing set_input_delay*" $line]} {
        set missing_inputs 1
        continue
    }
    if {[string match "Warning:*unclocked register/latch pins*" $line]} {
        set unclocked $line
        continue
    }
    if {[string match "Warning:*" $line]} {
        set missing_inputs 0
        if {$unclocked ne "" && [llength $unclocked_pins]} {
            lappend lines $unclocked {*}$unclocked_pins
        }
        set unclocked ""
        set unclocked_pins {}
    }
    if {[string trim $line] eq "" || ($missing_inputs && [string trim $line] in $asynchronous)} continue
    if {$unclocked ne ""} {
        if {[string match spare_*_dff/CLK [string trim $line]]} {
            incr spare_clocks
        } else {
            lappend unclocked_pins $line
        }
        continue
    }
    lappend lines $line
}
if {$unclocked ne "" && [llength $unclocked_pins]} {
    lappend lines $unclocked {*}$unclocked_pins
}
verdict constrained/$mode [expr {[llength $lines] == 0}] \
    "[llength $lines] lines from check_setup, $spare_clocks spare flip-flop clock pins tied low left out"
foreach line [lrange $lines 0 9] {
    puts "  $line"
}

# Find paths under every exception
set empty 0
foreach exception $exceptions {
    lassign $exception command arguments
    set query {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        if {$word in {-from -to -through}} {
            lappend query $word [lindex $arguments [incr index]]
        }
    }
    if {![llength [find_timing_paths {*}$query -path_delay max -group_path_count 1]]} {
        incr empty
        puts "  no path under $command [lmap word $arguments {expr {[llength $word] > 3 ? "{[llength $word] objects}" : $word}}]"
    }
}
verdict exceptions/$mode [expr {$empty == 0}] "[llength $exceptions] exceptions, $empty without a path"

# Check the macros' placement
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set illegal {}
foreach inst $macros {
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && \
        [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
    set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    set orientation [expr {[$inst getOrient] in {R0 MY}}]
    if {!($inside && $on_grid && $fixed && $orientation)} {
        lappend illegal "[$inst getName] inside $inside grid $on_grid fixed $fixed orient [$inst getOrient]"
    }
}
verdict macros/legal [expr {[llength $illegal] == 0}] "[llength $macros] macros, [llength $illegal] illegal"
foreach line $illegal {
    puts "  $line"
}
set overlaps 0
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [[lindex $macros $i] getBBox]
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            incr overlaps
            puts "  [[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        }
    }
}
verdict macros/overlap [expr {$overlaps == 0}] "$overlaps overlapping pairs"

# Check that every supply pin is on its net and the grid holds together
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr loose
            if {$loose <= 10} {
                puts "  [$inst getName]/[[$iterm getMTerm] getName] has no net"
            }
        }
    }
}
verdict supply/pins [expr {$loose == 0}] "$loose supply pins without a net"
# Check the grid's connectivity; cells are not on rows before legalization, so only the grid is held
foreach net {VDD VSS} {
    set ok [expr {![catch {check_power_grid -net $net -floorplanning -error_file $report_dir/checks_grid_$net.rpt} message]}]
    verdict supply/$net $ok [expr {$ok ? "grid in one piece" : $message}]
}

# Check that M4 to M5 vias land on every macro's supply pins
foreach net {VDD VSS} {
    set boxes {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] && [$box getTechVia] ne "NULL" && [[[$box getTechVia] getBottomLayer] getName] eq "M4"} {
                lappend boxes [list [$box xMin] [$box yMin]]
            } elseif {[$box isVia] && [$box getBlockVia] ne "NULL" && [[[$box getBlockVia] getBottomLayer] getName] eq "M4"} {
                lappend boxes [list [$box xMin] [$box yMin]]
            }
        }
    }
    set unfed {}
    foreach inst $macros {
        set macro_box [$inst getBBox]
        set count 0
        foreach point $boxes {
            lassign $point x y
            if {$x >= [$macro_box xMin] && $x <= [$macro_box xMax] && $y >= [$macro_box yMin] && $y <= [$macro_box yMax]} {
                incr count
            }
        }
        if {$count == 0} {
            lappend unfed [$inst getName]
        }
    }
    verdict supply/macro_$net [expr {[llength $unfed] == 0}] "[llength $unfed] macros without M4 to M5 vias"
    foreach name $unfed {
        puts "  $name"
    }
}

puts "$failures checks failed"
exit [expr {$failures ? 1 : 0}]
