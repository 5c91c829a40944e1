# Cascabel-DFS power estimate on the clock tree

# Stop with a FAIL line, in the report too once it is named
proc fail {message} {
    global out
    set line "FAIL power-cts: $message"
    puts $line
    if {[info exists out]} {
        set handle [open $out a]
        puts $handle $line
        close $handle
    }
    exit 1
}

# Read the inputs
foreach name {DATABASE OUT} {
    if {![info exists ::env($name)]} {
        fail "environment variable $name not set"
    }
}
if {[file isdirectory $::env(OUT)] || ![file isdirectory [file dirname $::env(OUT)]]} {
    fail "OUT=$::env(OUT) is not a file in an existing folder"
}
set out $::env(OUT)
file delete $out
set database $::env(DATABASE)
set spec [expr {[info exists ::env(SPEC)] ? $::env(SPEC) : "doc/specification.rst"}]
set limits signoff/cascabel_dfs.limits.toml
foreach file [list $database $spec $limits flow/lib/stage.tcl] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}

# Keep the stage helpers' report folder beside the report
set ::env(OUT_DIR) [file dirname [file normalize $out]]
source flow/lib/stage.tcl
set_thread_count 4
puts "power_cts: $database at SS, gate shares from $spec"

# Read the clock gate table
set table [dict create]
set inside 0
set handle [open $spec]
foreach line [split [read $handle] \n] {
    if {[string match ".. gate-table-start*" $line]} {
        set inside 1
        continue
    }
    if {[string match ".. gate-table-end*" $line]} {
        set inside 0
        continue
    }
    if {!$inside || ![string match "| ``*" $line]} continue
    set cells [lmap cell [split [string trim [string trim $line] |] |] {string trim $cell}]
    if {![regexp {^``([^`]+)``$} [lindex $cells 0] -> gate] || ![regexp {^[0-9.]+$} [lindex $cells end]]
            || ![string is double -strict [lindex $cells end]] || [lindex $cells end] > 100.0} {
        fail "cannot read the table row {[string trim $line]} of $spec"
    }
    if {[dict exists $table $gate]} {
        fail "gate $gate appears twice in the table of $spec"
    }
    dict set table $gate [list [lindex $cells 1] [lindex $cells end]]
}
close $handle
if {![dict size $table]} {
    fail "no clock gate table in $spec"
}
puts "power_cts: [dict size $table] gates in the table"

# Read the stated macro powers
set stated [dict create]
set section ""
set handle [open $limits]
foreach line [split [read $handle] \n] {
    set line [string trim [lindex [split $line #] 0]]
    if {$line eq ""} continue
    if {[regexp {^\[+([^]]+)\]+$} $line -> section]} continue
    if {$section ne "power.macro_mw"} continue
    if {![regexp {^(\w+)\s*=\s*(\S+)$} $line -> master value] || ![string is double -strict $value]
            || $value < 0} {
        fail "cannot read the stated power {$line} in $limits"
    }
    dict set stated $master $value
}
close $handle
if {![dict size $stated]} {
    fail "no \[power.macro_mw\] table in $limits"
}
puts "power_cts: stated power of [dict size $stated] macro masters"

# Load the database with this corner's Liberty only
suppress_message STA 1212
foreach lib [concat $std_libs(SS) $macro_libs] {
    read_liberty $lib
}
read_db $database
set_parasitics
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set seconds_per_unit [sta::time_ui_sta 1.0]
puts "power_cts: loaded, wires estimated from the placement"

# Match every clock gate cell to its table row. The clock stage names a copy
# of a gate after the original cell with brackets and dots turned into underscores.
set copy_base [dict create]
foreach gate [dict keys $table] {
    dict set copy_base [string map {[ _ ] _ . _} $gate.u_cell] $gate
}
set gate_cells [get_cells -filter "ref_name =~ ICG*" *]
if {![llength $gate_cells]} {
    fail "no clock gate cells in $database"
}
set used [dict create]
set unmatched {}
set copies 0
foreach cell $gate_cells {
    set name [string map {\\ {}} [get_full_name $cell]]
    if {[string match *.u_cell $name] && [dict exists $table [string range $name 0 end-7]]} {
        set gate [string range $name 0 end-7]
    } elseif {[regexp {^(.*)_leaf[0-9]+$} $name -> base] && [dict exists $copy_base $base]} {
        set gate [dict get $copy_base $base]
        incr copies
    } else {
        lappend unmatched $name
        continue
    }
    dict lappend used $gate $cell
}
if {[llength $unmatched]} {
    fail "[llength $unmatched] clock gate cells without a share in $spec, first [lindex $unmatched 0]"
}
set missing {}
foreach gate [dict keys $table] {
    if {![dict exists $used $gate]} {
        lappend missing $gate
    }
}
if {[llength $missing]} {
    fail "[llength $missing] gates of $spec not in $database, first [lindex $missing 0]"
}
puts "power_cts: [llength $gate_cells] clock gate cells, [expr {[llength $gate_cells] - $copies}] gates and $copies copies"

# Drive data inputs at 0.1 toggles per clk_core period
set_power_activity -input -activity 0.1 -duty 0.5

# Run the divided clocks at their SDC periods. Their sources are mux outputs
# behind the divider flops, from which OpenSTA would otherwise carry data activity
# into the divided trees. set_power_activity -activity divides by the fastest
# clock's period whatever -clock says, so every density here is given per time unit.
set user_pins [dict create]
foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} continue
    set density [expr {2.0 / [get_property $clock period]}]
    foreach pin [get_property $clock sources] {
        set_power_activity -pins $pin -density $density -duty 0.5
        dict set user_pins [get_full_name $pin] [expr {$density / $seconds_per_unit}]
    }
}
puts "power_cts: activity set on [dict size $user_pins] divided clock sources"

# Set each gate output to its clock's activity times the enabled share
dict for {gate cells} $used {
    lassign [dict get $table $gate] clock share
    if {[llength [get_clocks -quiet $clock]] != 1} {
        fail "gate $gate is on $clock in $spec, which is not a clock of the constraints"
    }
    set period [get_property [get_clocks $clock] period]
    set density [expr {2.0 * $share / 100.0 / $period}]
    set duty [expr {0.5 * $share / 100.0}]
    foreach cell $cells {
        set name [get_full_name $cell]
        set reaching [lmap item [get_property [get_pins $name/CLK] clocks] {get_name $item}]
        if {$clock ni $reaching} {
            fail "$name is clocked by [join $reaching {, }], not by $clock of $gate"
        }
        set_power_activity -pins [get_pins $name/GCLK] -density $density -duty $duty
        dict set user_pins $name/GCLK [expr {$density / $seconds_per_unit}]
    }
}

# Check that propagation kept every activity set
dict for {pin expected} $user_pins {
    lassign [get_property [get_pins $pin] activity] density duty origin
    if {$origin ne "user" || abs($density - $expected) > 1e-3 * $expected} {
        fail "activity of $pin is $density per s ($origin), $expected per s was set"
    }
}
puts "power_cts: activity of [dict size $user_pins] pins kept through propagation"

# Measure the propagated register output activity
set toggles 0.0
set registers 0
foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    set clock_pin [get_pins -quiet $name/CLK]
    set output [get_pins -quiet $name/QN]
    if {![llength $output]} {
        set output [get_pins -quiet $name/Q]
    }
    if {![llength $clock_pin] || ![llength $output]} continue
    set clocks [get_property $clock_pin clocks]
    if {![llength $clocks]} continue
    set period [lindex [lsort -real [lmap clock $clocks {get_property $clock period}]] 0]
    set density [lindex [get_property $output activity] 0]
    set toggles [expr {$toggles + $density * $period * $seconds_per_unit}]
    incr registers
}
if {!$registers} {
    fail "no clocked register outputs found"
}
set register_toggles [expr {$toggles / $registers}]
puts [format "power_cts: %d register outputs, %.2f toggles per clock period on average" $registers $register_toggles]

# Classify cells as scripts/power_breakdown.py does
set kinds {
    macro_stated "Macro stated power"
    macro_liberty "Macro Liberty power"
    register "Flip-flops and latches"
    clock_gate "Clock gates"
    clock_tree "Clock tree buffers and inverters"
    other "Other logic"
    fill "Fill and tap cells"
}
set clock_tree_names {
    {^[^.]*_split$}
    {^clkbuf_[^.]*$}
    {^clkload[^.]*$}
    {^delay_[^.]*$}
    {^[^.]*_trunk\d*$}
    {^clk_[^.]*_gates[^.]*$}
    {^clk_[^.]*root[^.]*$}
    {^[^.]*_clock\d*$}
    {^u_clock_reset\.u_half_delay\.}
    {^u_clock_reset\.u_qtr_delay\.}
    {^u_clock_reset\.u_\w+_mux\.}
    {^u_clock_reset\.u_qtr_toggle$}
}
set logic_cell {^(A2O1A1I|A2O1A1O1I|AND\d|AOI?\d+|BUFx|CKINVDCx|FAx|HAx|HB\d|INVx|MAJI?x|NAND\d|NOR\d|O2A1O1I|OAI?\d+|OR\d|TIEHI|TIELO|XNOR2|XOR2)\w*_ASAP7_75t_(R|L|SL|SRAM)$}

# Sum the instance powers by kind
foreach {kind label} $kinds {
    dict set count $kind 0
    foreach part {internal switching leakage total} {
        dict set power $kind $part 0.0
    }
}
set scene [sta::cmd_scene]
set instances 0
foreach cell [get_cells *] {
    set name [string map {\\ {}} [get_full_name $cell]]
    set master [get_property $cell ref_name]
    if {[string match fake* $master]} {
        if {![dict exists $stated $master]} {
            fail "macro $name of $master has no stated power in $limits"
        }
        dict incr count macro_stated
        dict set power macro_stated total [expr {[dict get $power macro_stated total] + [dict get $stated $master]}]
        set kind macro_liberty
    } elseif {[string match ICG* $master]} {
        set kind clock_gate
    } elseif {[regexp {^(SDF|DFF|DLL|DHL)} $master]} {
        set kind register
    } elseif {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} {
        set kind fill
    } elseif {[regexp $logic_cell $master]} {
        set kind other
        foreach pattern $clock_tree_names {
            if {[regexp $pattern $name]} {
                set kind clock_tree
                break
            }
        }
    } else {
        fail "instance $name of cell $master fits no kind"
    }
    set values [sta::instance_power $cell $scene]
    if {[llength $values] != 4} {
        fail "cannot read the power of $name: {$values}"
    }
    dict incr count $kind
    foreach part {internal switching leakage total} value $values {
        if {![string is double -strict $value] || $value < 0} {
            fail "power of $name is {$values}"
        }
        dict set power $kind $part [expr {[dict get $power $kind $part] + $value * 1e3}]
    }
    incr instances
}
puts "power_cts: powers of $instances instances read"

# Hold the sum to report_power's total
set design_mw [expr {[lindex [sta::design_power $scene] 3] * 1e3}]
set liberty_mw 0.0
foreach {kind label} $kinds {
    if {$kind ne "macro_stated"} {
        set liberty_mw [expr {$liberty_mw + [dict get $power $kind total]}]
    }
}
if {![string is double -strict $design_mw] || abs($liberty_mw - $design_mw) > 0.01} {
    fail [format "instance powers add to %.4f mW, report_power gives %s mW" $liberty_mw $design_mw]
}
set stated_mw [dict get $power macro_stated total]
set total_mw [expr {$design_mw + $stated_mw}]

# Write the report
set report_lines {}
proc report_line {text} {
    global report_lines
    lappend report_lines $text
}
report_line "# Generated by scripts/power_cts.tcl. Do not edit."
report_line "Power estimate of cascabel_dfs on $database at SS, functional mode, wires estimated from the placement"
report_line "Activity: clocks at their SDC periods (divided clocks set at their sources), clock gate outputs"
report_line "at their clock's activity times the enabled share in the clock gate table of $spec,"
report_line "data inputs at 0.1 toggles per clk_core period with duty 0.5, propagated by OpenSTA. Macro Liberty"
report_line "views are typical-only. Stated macro powers from $limits are added once per macro."
report_line "This is an estimate, not the sign-off's figure."
report_line [format "Register outputs: %.2f toggles per clock period on average over %d registers" \
    $register_toggles $registers]
report_line [format "Clock gates: %d cells, %d of them copies, with the shares of %d table rows" \
    [llength $gate_cells] $copies [dict size $table]]
report_line ""
report_line [format "%-34s %9s %10s %10s %10s %10s" Kind Instances "Internal" "Switching" "Leakage" "Total mW"]
foreach {kind label} $kinds {
    if {$kind eq "macro_stated"} {
        report_line [format "%-34s %9d %10s %10s %10s %10.2f" $label [dict get $count $kind] - - - $stated_mw]
        continue
    }
    report_line [format "%-34s %9d %10.2f %10.2f %10.2f %10.2f" $label [dict get $count $kind] \
        {*}[lmap part {internal switching leakage total} {dict get $power $kind $part}]]
}
set sums [lmap part {internal switching leakage} {
    set sum 0.0
    foreach {kind label} $kinds {
        set sum [expr {$sum + [dict get $power $kind $part]}]
    }
    set sum
}]
report_line [format "%-34s %9d %10.2f %10.2f %10.2f %10.2f" Total $instances {*}$sums $total_mw]
report_line ""
report_line [format "Total %.2f mW: report_power %.2f mW and stated macro power %.2f mW" $total_mw $design_mw $stated_mw]
set handle [open $out w]
puts $handle [join $report_lines \n]
close $handle
puts [join $report_lines \n]
puts "power_cts: wrote $out"
puts [format "PASS power-cts: %.2f mW" $total_mw]
