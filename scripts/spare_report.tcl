# Cascabel-DFS spare cells at one corner

source flow/lib/stage.tcl
source flow/lib/spares.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]
set corner $::env(CORNER)
set database $::env(DATABASE)
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set parts [expr {[info exists ::env(PARTS)] ? $::env(PARTS) : "list ties reach"}]
set domains {clk_core clk_half clk_qtr clk_fab clk_ring}
puts "spare_report: $corner, parts $parts, on $database"

# Read this corner's Liberty only, because a second corner in the session
# mixes the generated clocks' source latencies
foreach lib [concat $std_libs($corner) $macro_libs] {
    read_liberty $lib
}
read_db $database
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Apply a bad case to the database in memory
set origin $database
if {[info exists ::env(CASE)]} {
    puts "spare_report: applying $::env(CASE)"
    source $::env(CASE)
    append origin " with $::env(CASE)"
}

# Read the netlist patch
set patch [expr {[info exists ::env(PATCH)] ? $::env(PATCH) : ""}]
set used [dict create]
set joins [dict create]
set breaks {}
set patch_nets {}
set patch_rows 0
set patch_unparsed {}
set changed [dict create]
if {$patch ne ""} {
    append origin " with patch $patch"
    set handle [open $patch]
    set number 0
    foreach line [split [read $handle] \n] {
        incr number
        if {[string trim $line] eq "" || [string match #* $line]} continue
        set fields [split $line \t]
        lassign $fields action instance pin net
        set named [expr {[llength $fields] in {4 5} && "" ni [lrange $fields 0 3]}]
        if {$named && $action eq "net" && $instance eq "-" && $pin eq "-" && $net ne "-"} {
            lappend patch_nets $net
        } elseif {$named && $action eq "use" && $instance ne "-" && $pin eq "-" && $net eq "-"} {
            dict set used $instance $number
        } elseif {$named && $action eq "break" && "-" ni [list $instance $pin $net]} {
            lappend breaks [list $instance $pin $net $number]
        } elseif {$named && $action eq "join" && "-" ni [list $instance $pin $net]} {
            if {[dict exists $joins $instance $pin]} {
                lappend patch_unparsed "$patch:$number: $instance/$pin joined a second time"
            }
            dict set joins $instance $pin $net
        } else {
            lappend patch_unparsed "$patch:$number: $line"
            continue
        }
        incr patch_rows
    }
    close $handle
    puts "spare_report: patch $patch, $patch_rows rows, [dict size $used] spares used, [llength $patch_nets] new nets"
}

set_parasitics
set ::clock_tree_built 1
read_constraints func

proc um {value} {
    global dbu
    return [format %.3f [expr {$value / double($dbu)}]]
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

# Show the first few offenders of a list in the log
proc show_some {label items} {
    if {![llength $items]} return
    puts "  $label: [llength $items]"
    foreach item [lrange $items 0 4] {
        puts "    $item"
    }
}

proc signal_terms {inst io_type} {
    set terms {}
    foreach term [$inst getITerms] {
        set port [$term getMTerm]
        if {[$port getSigType] ni {POWER GROUND} && [$port getIoType] eq $io_type} {
            lappend terms $term
        }
    }
    return $terms
}

proc spare_role {inst} {
    set master [$inst getMaster]
    if {[regexp {^TIE(LO|HI)} [$master getName]]} {
        return tie
    }
    if {[$master isSequential]} {
        return flop
    }
    return gate
}

# Give a cluster id its place in the plan and its set of cells: the grid
# (a0102), the control logic (ca0304), a macro channel (hbank05, with the
# history channel as hhist03) or a gap fill (fb07)
proc cluster_type {cluster} {
    if {[regexp {^([ab])\d{4}$} $cluster -> cell_set]} {
        return [list grid $cell_set]
    }
    if {[regexp {^c([ab])\d{4}$} $cluster -> cell_set]} {
        return [list control $cell_set]
    }
    if {[regexp {^hhist\d+$} $cluster]} {
        return [list history h]
    }
    if {[regexp {^h[a-z]+\d+$} $cluster]} {
        return [list channel h]
    }
    if {[regexp {^f([ab])\d+$} $cluster -> cell_set]} {
        return [list fill $cell_set]
    }
    return ""
}
set types {grid control channel history fill}

# Collect the spares by cluster
set cluster_of [dict create]
set members [dict create]
set type_of [dict create]
set set_of [dict create]
set unparsed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    if {![regexp {^spare_([a-z0-9]+)_([a-z0-9]+)$} $name -> cluster label] || [cluster_type $cluster] eq ""} {
        lappend unparsed $name
        continue
    }
    dict set cluster_of $name $cluster
    dict lappend members $cluster $inst
    lassign [cluster_type $cluster] type cell_set
    dict set type_of $cluster $type
    dict set set_of $cluster $cell_set
}
set spare_count [dict size $cluster_of]
puts "spare_report: $spare_count spares in [dict size $members] clusters"

# Take each cluster's bounding box over its cells
set extent [dict create]
dict for {cluster insts} $members {
    set boxes [lmap inst $insts {$inst getBBox}]
    dict set extent $cluster [list [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] \
        [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] \
        [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]]
}

set failures {}

# List the spares by cluster and kind
if {"list" in $parts} {
    set list_misses {}
    show_some "names not of the form spare_<cluster>_<cell> with a known cluster id" $unparsed
    if {$spare_count == 0} {
        lappend list_misses "no spare cells in $database"
    }
    if {[llength $unparsed]} {
        lappend list_misses "[llength $unparsed] spare names unparsed"
    }

    # Measure the placed utilization as the floorplan check does, fillers and decaps left out
    set core [$block getCoreArea]
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set placed_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
        set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }

    set list_file $out_dir/spare_clusters.tsv
    set handle [open $list_file w]
    puts $handle "# Generated by scripts/spare_report.tcl from $origin"
    puts $handle [join {cluster type set x_um y_um cells gates flops ties area_um2 masters} \t]
    set totals [dict create]
    set master_cells [dict create]
    set master_area [dict create]
    set content_misses {}
    set not_fixed {}
    set touch_misses {}
    set flop_misses {}
    set used_listed 0
    foreach cluster [lsort [dict keys $members]] {
        set type [dict get $type_of $cluster]
        set cell_set [dict get $set_of $cluster]
        set counts [dict create gate 0 flop 0 tie 0]
        set area 0.0
        set inputs 0
        set labels [dict create]
        set by_master [dict create]
        foreach inst [dict get $members $cluster] {
            set name [$inst getName]
            set master [$inst getMaster]
            set master_name [$master getName]
            set label [string range $name [string length spare_${cluster}_] end]
            set role [spare_role $inst]
            set cell_area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
            dict set labels $label $master_name
            dict incr by_master $master_name
            dict incr counts $role
            dict incr master_cells $master_name
            dict set master_area $master_name [expr {[dict exists $master_area $master_name] \
                ? [dict get $master_area $master_name] + $cell_area : $cell_area}]
            set area [expr {$area + $cell_area}]
            if {$role ne "tie"} {
                incr inputs [llength [signal_terms $inst INPUT]]
            }

            # Check placement and dont_touch by role
            if {![$inst isFixed]} {
                lappend not_fixed "$name [$inst getPlacementStatus]"
            }
            if {[dict exists $used $name]} {
                incr used_listed
            } elseif {$role ne "flop" && ![$inst isDoNotTouch]} {
                lappend touch_misses "$name $master_name without dont_touch"
            } elseif {$role eq "flop" && [$inst isDoNotTouch]} {
                lappend touch_misses "$name $master_name with dont_touch, which stops the tree builder"
            }
            if {$role eq "flop" && ![string match DFFHQN* $master_name]} {
                lappend flop_misses "$name $master_name"
            }
        }

        # Compare the cells with the cluster's set, and the ties with its inputs
        set expected [dict get $spare_sets $cell_set]
        foreach {label master_name} $expected {
            if {![dict exists $labels $label]} {
                lappend content_misses "spare_${cluster}_$label ($master_name) missing"
            } elseif {[dict get $labels $label] ne $master_name} {
                lappend content_misses "spare_${cluster}_$label is [dict get $labels $label], not $master_name"
            }
        }
        set ties 0
        dict for {label master_name} $labels {
            if {[regexp {^tie\d+$} $label]} {
                incr ties
                if {$master_name ne $spare_tie_master} {
                    lappend content_misses "spare_${cluster}_$label is $master_name, not $spare_tie_master"
                }
            } elseif {![dict exists $expected $label]} {
                lappend content_misses "spare_${cluster}_$label ($master_name) not in set $cell_set"
            }
        }
        set needed_ties [expr {int(ceil($inputs / double($spare_inputs_per_tie)))}]
        if {$ties != $needed_ties} {
            lappend content_misses "$cluster has $ties ties for $inputs inputs, $needed_ties needed"
        }

        lassign [dict get $extent $cluster] x_min y_min x_max y_max
        set cells [llength [dict get $members $cluster]]
        set master_list [join [lmap master [lsort [dict keys $by_master]] {format %s:%d $master [dict get $by_master $master]}] ,]
        puts $handle [join [list $cluster $type $cell_set [um [expr {($x_min + $x_max) / 2}]] [um [expr {($y_min + $y_max) / 2}]] \
            $cells [dict get $counts gate] [dict get $counts flop] [dict get $counts tie] [format %.3f $area] $master_list] \t]
        foreach {key value} [list clusters 1 cells $cells gates [dict get $counts gate] flops [dict get $counts flop] \
                ties [dict get $counts tie]] {
            dict incr totals $type,$key $value
            dict incr totals all,$key $value
        }
        dict set totals $type,area [expr {[dict exists $totals $type,area] ? [dict get $totals $type,area] + $area : $area}]
        dict set totals all,area [expr {[dict exists $totals all,area] ? [dict get $totals all,area] + $area : $area}]
    }
    close $handle
    puts "spare_report: wrote $list_file"

    # Print the totals by cluster type and by master
    puts [format "  %-9s %8s %6s %6s %6s %6s %9s %7s" type clusters cells gates flops ties "area um2" points]
    foreach type [concat $types all] {
        set row [lmap key {clusters cells gates flops ties} {expr {[dict exists $totals $type,$key] ? [dict get $totals $type,$key] : 0}}]
        set area [expr {[dict exists $totals $type,area] ? [dict get $totals $type,area] : 0.0}]
        puts [format "  %-9s %8d %6d %6d %6d %6d %9.2f %7.3f" $type {*}$row $area [expr {100 * $area / $core_area}]]
    }
    puts [format "  %-26s %6s %9s" master cells "area um2"]
    foreach master [lsort [dict keys $master_cells]] {
        puts [format "  %-26s %6d %9.2f" $master [dict get $master_cells $master] [dict get $master_area $master]]
    }
    set spare_area [expr {[dict exists $totals all,area] ? [dict get $totals all,area] : 0.0}]
    puts [format "  placed utilization %.2f%% of the %.1f um2 core, spares %.2f points of it" \
        [expr {100 * $placed_area / $core_area}] $core_area [expr {100 * $spare_area / $core_area}]]

    show_some "cluster contents that differ from their set" $content_misses
    show_some "spares not fixed" $not_fixed
    show_some "dont_touch misses" $touch_misses
    show_some "spare flops other than DFFHQN" $flop_misses
    foreach {items text} [list $content_misses "differences from the cluster sets" $not_fixed "spares not fixed" \
            $touch_misses "spares with dont_touch wrong for their role" $flop_misses "spare flops other than DFFHQN"] {
        if {[llength $items]} {
            lappend list_misses "[llength $items] $text"
        }
    }
    if {[llength $list_misses]} {
        puts "FAIL spare-list: [join $list_misses {, }]"
        lappend failures list
    } else {
        set used_text [expr {$patch ne "" ? ", $used_listed used spares left to the patch check" : ""}]
        puts [format "PASS spare-list: %d spares in %d clusters, %.1f um2, %.2f points of utilization, each cluster\
            as its set, fixed, dont_touch on gates and ties%s" $spare_count [dict size $members] $spare_area \
            [expr {100 * $spare_area / $core_area}] $used_text]
    }
}

# Check that every input is tied in its own cluster and every output is open
if {"ties" in $parts} {
    puts "spare_report: checking spare connections"

    # Mark the clock nets and the scan nets
    set clock_nets [dict create]
    foreach net [sta::find_all_clk_nets] {
        dict set clock_nets [$net getName] 1
    }
    set scan_nets [dict create]
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        foreach pin {SI SE} {
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL"} {
                dict set scan_nets [$net getName] 1
            }
        }
    }
    foreach port [$block getBTerms] {
        if {[string match scan_* [$port getName]] && [$port getNet] ne "NULL"} {
            dict set scan_nets [[$port getNet] getName] 1
        }
    }

    set inputs 0
    set outputs 0
    set own_ties 0
    set other_ties {}
    set open_inputs {}
    set untied_inputs {}
    set high_flop_pins {}
    set driven_outputs {}
    set foreign_tie_loads {}
    set clock_pins {}
    set scan_pins {}
    set shared_pins {}
    set tie_loads {}
    set skipped_used 0
    foreach name [lsort [dict keys $cluster_of]] {
        set inst [$block findInst $name]
        set cluster [dict get $cluster_of $name]
        set role [spare_role $inst]

        # Leave used spares to the patch check
        if {[dict exists $used $name]} {
            incr skipped_used
            continue
        }
        set misses_before [llength [concat $open_inputs $untied_inputs $other_ties $high_flop_pins $driven_outputs \
            $foreign_tie_loads $clock_pins $scan_pins $shared_pins]]
        foreach term [$inst getITerms] {
            set port [$term getMTerm]
            if {[$port getSigType] in {POWER GROUND}} continue
            set pin $name/[$port getName]
            set net [$term getNet]
            set direction [$port getIoType]

            # Look at every other pin on the net
            set others {}
            if {$net ne "NULL"} {
                set net_name [$net getName]
                if {[dict exists $clock_nets $net_name]} {
                    lappend clock_pins "$pin on $net_name"
                }
                if {[dict exists $scan_nets $net_name]} {
                    lappend scan_pins "$pin on $net_name"
                }
                foreach other [$net getITerms] {
                    if {[$other getInst] eq $inst} continue
                    set other_name [[$other getInst] getName]
                    if {![dict exists $cluster_of $other_name]} {
                        lappend shared_pins "$pin on $net_name with [plain $other_name]/[[$other getMTerm] getName]"
                    }
                    lappend others $other
                }
                foreach other [$net getBTerms] {
                    lappend shared_pins "$pin on $net_name with port [$other getName]"
                    lappend others $other
                }
            }

            # Ties drive inputs of their own cluster only
            if {$role eq "tie"} {
                if {$net eq "NULL"} continue
                foreach other [$net getITerms] {
                    if {[$other getInst] eq $inst} continue
                    set load_name [[$other getInst] getName]
                    if {![dict exists $cluster_of $load_name] || [dict get $cluster_of $load_name] ne $cluster} {
                        lappend foreign_tie_loads "$pin drives [plain $load_name]/[[$other getMTerm] getName]"
                    }
                }
                lappend tie_loads [llength $others]
                continue
            }

            if {$direction eq "OUTPUT"} {
                incr outputs
                if {[llength $others]} {
                    lappend driven_outputs "$pin on [$net getName] with [llength $others] other pins"
                }
                continue
            }
            incr inputs
            if {$net eq "NULL"} {
                lappend open_inputs $pin
                continue
            }

            # Find the single driver of an input net
            set drivers {}
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    lappend drivers $other
                }
            }
            if {[llength $drivers] != 1 || [llength [$net getBTerms]]} {
                lappend untied_inputs "$pin on [$net getName], [llength $drivers] drivers, [llength [$net getBTerms]] ports"
                continue
            }
            set driver [[lindex $drivers 0] getInst]
            set driver_master [[$driver getMaster] getName]
            if {![regexp {^TIE(LO|HI)} $driver_master]} {
                lappend untied_inputs "$pin on [$net getName] driven by [plain [$driver getName]] ($driver_master)"
                continue
            }
            if {$role eq "flop" && ![string match TIELO* $driver_master]} {
                lappend high_flop_pins "$pin tied high by [plain [$driver getName]]"
            }
            set driver_name [$driver getName]
            if {[dict exists $cluster_of $driver_name] && [dict get $cluster_of $driver_name] eq $cluster} {
                incr own_ties
            } else {
                lappend other_ties "$pin tied by [plain $driver_name] ($driver_master)"
            }
        }
        set misses_after [llength [concat $open_inputs $untied_inputs $other_ties $high_flop_pins $driven_outputs \
            $foreign_tie_loads $clock_pins $scan_pins $shared_pins]]
        if {$misses_after > $misses_before} {
            dict set changed $name [expr {$misses_after - $misses_before}]
        }
    }
    set largest_tie_load [expr {[llength $tie_loads] ? [tcl::mathfunc::max {*}$tie_loads] : 0}]
    set idle_ties [llength [lsearch -all -exact $tie_loads 0]]
    puts "  spare inputs $inputs, tied in their own cluster $own_ties; spare outputs $outputs"
    puts "  tie cells [llength $tie_loads] with nets, up to $largest_tie_load inputs each, $idle_ties without loads"
    if {$patch ne ""} {
        puts "  used spares left to the patch check: $skipped_used; other spares that differ from 1.2: [dict size $changed]"
    }
    show_some "inputs open" $open_inputs
    show_some "inputs not driven by exactly one tie cell" $untied_inputs
    show_some "inputs tied outside their cluster" $other_ties
    show_some "flop inputs tied high" $high_flop_pins
    show_some "outputs not open" $driven_outputs
    show_some "tie loads outside the tie's cluster" $foreign_tie_loads
    show_some "pins on clock nets" $clock_pins
    show_some "pins on scan nets" $scan_pins
    show_some "pins sharing a net with logic or a port" $shared_pins

    set tie_misses {}
    foreach {items text} [list $open_inputs "inputs open" $untied_inputs "inputs not tied" \
            $other_ties "inputs tied outside their cluster" $high_flop_pins "flop inputs tied high" \
            $driven_outputs "outputs not open" $foreign_tie_loads "tie loads outside the cluster" \
            $clock_pins "pins on clock nets" $scan_pins "pins on scan nets" \
            $shared_pins "pins sharing a net with logic or a port"] {
        if {[llength $items]} {
            lappend tie_misses "[llength $items] $text"
        }
    }
    if {$spare_count == 0} {
        lappend tie_misses "no spare cells to check"
    }
    if {[llength $tie_misses]} {
        puts "FAIL spare-ties: [join $tie_misses {, }]"
        lappend failures ties
    } else {
        set used_text [expr {$patch ne "" ? ", $skipped_used used spares left to the patch check" : ""}]
        puts "PASS spare-ties: $inputs inputs tied in their own cluster, $outputs outputs open,\
            none on a clock, scan or logic net$used_text"
    }
}

# Find an input's own tie cell
proc own_tie {term cluster} {
    global cluster_of
    set net [$term getNet]
    if {$net eq "NULL"} {
        return "open"
    }
    set drivers {}
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            lappend drivers [$other getInst]
        }
    }
    if {[llength $drivers] != 1 || [llength [$net getBTerms]]} {
        return "on [$net getName] with [llength $drivers] drivers and [llength [$net getBTerms]] ports"
    }
    set driver [lindex $drivers 0]
    set driver_name [$driver getName]
    if {![regexp {^TIE(LO|HI)} [[$driver getMaster] getName]] || ![dict exists $cluster_of $driver_name] \
            || [dict get $cluster_of $driver_name] ne $cluster} {
        return "on [$net getName] driven by [plain $driver_name]"
    }
    return ""
}

# Place a pin by its shapes
proc pin_point {term} {
    lassign [$term getAvgXY] found x y
    if {!$found} {
        set box [[$term getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

# Check used spares against the patch
if {"patch" in $parts} {
    puts "spare_report: checking the used spares against $patch"
    set file_misses {}
    set connection_misses {}
    set break_misses {}
    set used_touch {}
    set net_misses {}
    show_some "patch lines unparsed" $patch_unparsed

    # Check new nets and unused spares
    foreach net_name $patch_nets {
        if {[$block findNet $net_name] eq "NULL"} {
            lappend net_misses "$net_name not in the database"
        }
    }
    set other_cells [dict create]
    foreach name [lsort -unique [concat [lmap row $breaks {lindex $row 0}] [dict keys $joins]]] {
        if {![string match spare_* $name]} {
            dict set other_cells $name 1
        } elseif {![dict exists $used $name]} {
            lappend file_misses "$name changed by the patch but in no use row"
        }
    }

    # Check breaks off tie nets
    set tie_breaks 0
    foreach row $breaks {
        lassign $row name port net_name number
        if {![dict exists $used $name]} continue
        if {![dict exists $cluster_of $name]} continue
        set cluster [dict get $cluster_of $name]
        set inst [$block findInst $name]
        set term [$inst findITerm $port]
        if {$term eq "NULL"} {
            lappend break_misses "$name/$port broken at line $number, no such pin"
            continue
        }
        if {![regexp "^spare_${cluster}_tie\\d+_low\$" $net_name]} {
            lappend break_misses "$name/$port broken from $net_name, not a tie net of $cluster"
            continue
        }
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            lappend break_misses "$name/$port broken from $net_name, which the database no longer holds"
            continue
        }
        if {[$term getNet] eq $net} {
            lappend break_misses "$name/$port still on $net_name"
            continue
        }
        incr tie_breaks
    }

    # Check pins of used spares
    set joined_pins 0
    set tied_inputs 0
    set open_outputs 0
    set reach_nets {}
    foreach name [lsort [dict keys $used]] {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![dict exists $cluster_of $name]} {
            lappend connection_misses "$name used at line [dict get $used $name], not a spare of the database"
            continue
        }
        set cluster [dict get $cluster_of $name]
        if {[$inst isDoNotTouch]} {
            lappend used_touch "$name used with dont_touch"
        }
        set pin_joins [expr {[dict exists $joins $name] ? [dict get $joins $name] : {}}]
        if {![dict size $pin_joins]} {
            lappend connection_misses "$name used, but the patch joins none of its pins"
        }
        dict for {port net_name} $pin_joins {
            if {[$inst findITerm $port] eq "NULL"} {
                lappend connection_misses "$name/$port joined to $net_name, no such pin"
            } elseif {[list $name $net_name] ni $reach_nets} {
                lappend reach_nets [list $name $net_name]
            }
        }
        foreach term [signal_terms $inst INPUT] {
            set port [[$term getMTerm] getName]
            set net [$term getNet]
            set where [expr {$net eq "NULL" ? "open" : "on [$net getName]"}]
            if {[dict exists $pin_joins $port]} {
                set wanted [dict get $pin_joins $port]
                if {$net eq "NULL" || [$net getName] ne $wanted} {
                    lappend connection_misses "$name/$port $where, the patch joins it to $wanted"
                } else {
                    incr joined_pins
                }
                continue
            }
            set reason [own_tie $term $cluster]
            if {$reason ne ""} {
                lappend connection_misses "$name/$port not joined by the patch and not tied in $cluster: $reason"
            } else {
                incr tied_inputs
            }
        }
        foreach term [signal_terms $inst OUTPUT] {
            set port [[$term getMTerm] getName]
            set net [$term getNet]
            if {[dict exists $pin_joins $port]} {
                set wanted [dict get $pin_joins $port]
                if {$net eq "NULL" || [$net getName] ne $wanted} {
                    lappend connection_misses "$name/$port [expr {$net eq "NULL" ? "open" : "on [$net getName]"}],\
                        the patch joins it to $wanted"
                } else {
                    incr joined_pins
                }
                continue
            }
            if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                lappend connection_misses "$name/$port not joined by the patch, but on [$net getName] with other pins"
            } else {
                incr open_outputs
            }
        }
    }

    # Write nearest logic pins
    set reach_file $out_dir/patch_reach.tsv
    set handle [open $reach_file w]
    puts $handle "# Generated by scripts/spare_report.tcl from $origin"
    puts $handle [join {spare cluster net spare_pin logic_pins nearest_pin dx_um dy_um} \t]
    foreach pair $reach_nets {
        lassign $pair name net_name
        set inst [$block findInst $name]
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            lappend connection_misses "$name joins $net_name, which the database does not hold"
            puts $handle [join [list $name [dict get $cluster_of $name] $net_name - missing - - -] \t]
            continue
        }
        set logic {}
        foreach term [$net getITerms] {
            if {![string match spare_* [[$term getInst] getName]]} {
                lappend logic [list "[plain [[$term getInst] getName]]/[[$term getMTerm] getName]" {*}[pin_point $term]]
            }
        }
        foreach port [$net getBTerms] {
            lassign [$port getFirstPinLocation] found x y
            if {$found} {
                lappend logic [list "port [$port getName]" $x $y]
            }
        }
        set best ""
        dict for {port joined} [dict get $joins $name] {
            if {$joined ne $net_name || [$inst findITerm $port] eq "NULL"} continue
            lassign [pin_point [$inst findITerm $port]] spare_x spare_y
            foreach point $logic {
                lassign $point logic_pin x y
                set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $port $logic_pin [um [expr {$x - $spare_x}]] [um [expr {$y - $spare_y}]]]
                }
            }
            if {$best eq ""} {
                set best [list 0 $port - - -]
            }
        }
        lassign $best distance port logic_pin dx dy
        puts $handle [join [list $name [dict get $cluster_of $name] $net_name $port [llength $logic] $logic_pin $dx $dy] \t]
    }
    close $handle
    puts "spare_report: wrote [llength $reach_nets] nets of used spares to $reach_file"

    # Write spare states
    set spare_file $out_dir/patch_spares.tsv
    set handle [open $spare_file w]
    puts $handle "# Generated by scripts/spare_report.tcl from $origin"
    puts $handle [join {spare cluster type set label master role state} \t]
    foreach name [lsort [dict keys $cluster_of]] {
        set inst [$block findInst $name]
        set cluster [dict get $cluster_of $name]
        set state [expr {[dict exists $used $name] ? "used" : [dict exists $changed $name] ? "changed" : "free"}]
        puts $handle [join [list $name $cluster [dict get $type_of $cluster] [dict get $set_of $cluster] \
            [string range $name [string length spare_${cluster}_] end] [[$inst getMaster] getName] \
            [spare_role $inst] $state] \t]
    }
    close $handle
    puts "spare_report: wrote [dict size $cluster_of] spares to $spare_file"

    set unlisted [lsort [dict keys $changed]]
    puts "  used spares [dict size $used]: $joined_pins pins joined as listed, $tied_inputs inputs still tied,\
        $open_outputs outputs open"
    puts "  spare pins broken off their tie nets as listed: $tie_breaks; rows on [dict size $other_cells] other cells\
        are not checked here"
    show_some "patch rows that do not fit" $file_misses
    show_some "new nets missing" $net_misses
    show_some "used spare pins that differ from the patch" $connection_misses
    show_some "breaks that differ from the patch" $break_misses
    show_some "used spares with dont_touch" $used_touch
    show_some "spares that differ from 1.2 and are in no use row" $unlisted

    set patch_misses {}
    if {[llength $unlisted]} {
        lappend patch_misses "[llength $unlisted] spares changed but in no use row ([join [lrange $unlisted 0 4] {, }])"
    }
    foreach {items text} [list $patch_unparsed "patch lines unparsed" $file_misses "patch rows that do not fit" \
            $net_misses "new nets missing" $connection_misses "used spare pins differ from the patch" \
            $break_misses "breaks differ from the patch" $used_touch "used spares with dont_touch"] {
        if {[llength $items]} {
            lappend patch_misses "[llength $items] $text"
        }
    }
    if {![dict size $used]} {
        lappend patch_misses "no use row in $patch"
    }
    if {"ties" ni $parts} {
        lappend patch_misses "spares not checked against 1.2 without the tie part"
    }
    if {[llength $patch_misses]} {
        puts "FAIL spare-patch: [join $patch_misses {, }]"
        lappend failures patch
    } else {
        puts "PASS spare-patch: [dict size $used] used spares joined as the patch lists, their other inputs tied and\
            outputs open, dont_touch cleared; $tie_breaks tie connections broken as listed; no other spare changed"
    }
}

# Write the standard cells and the cluster boxes for the distance check
if {"reach" in $parts} {
    set cell_file $out_dir/reach_cells.tsv
    set handle [open $cell_file w]
    puts $handle "# Generated by scripts/spare_report.tcl from $origin"
    puts $handle [join {cell master x_um y_um placed} \t]
    set cells 0
    set left_out 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match spare_* [$inst getName]]} {
            incr left_out
            continue
        }

        # Leave out fillers, taps and decaps, which have no signal pins
        if {![llength [signal_terms $inst INPUT]] && ![llength [signal_terms $inst OUTPUT]]} {
            incr left_out
            continue
        }
        set box [$inst getBBox]
        set placed [expr {[$inst getPlacementStatus] ni {NONE UNPLACED}}]
        puts $handle [join [list [plain [$inst getName]] [$master getName] [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [um [expr {([$box yMin] + [$box yMax]) / 2}]] $placed] \t]
        incr cells
    }
    close $handle
    puts "spare_report: wrote $cells standard cells to $cell_file, $left_out macros, spares and physical cells left out"

    set cluster_file $out_dir/reach_clusters.tsv
    set handle [open $cluster_file w]
    puts $handle "# Generated by scripts/spare_report.tcl from $origin"
    puts $handle [join {cluster type x_min_um y_min_um x_max_um y_max_um} \t]
    foreach cluster [lsort [dict keys $members]] {
        puts $handle [join [concat $cluster [dict get $type_of $cluster] \
            [lmap value [dict get $extent $cluster] {um $value}]] \t]
    }
    close $handle
    puts "spare_report: wrote [dict size $members] cluster boxes to $cluster_file"
}

# Find the buffers, inverters and clock gates that drive register clock pins
proc is_repeater {master} {
    global repeater
    set name [$master getName]
    if {![dict exists $repeater $name]} {
        set inputs 0
        set outputs 0
        foreach port [$master getMTerms] {
            if {[$port getSigType] in {POWER GROUND}} continue
            switch [$port getIoType] {
                INPUT {incr inputs}
                OUTPUT {incr outputs}
            }
        }
        dict set repeater $name [expr {![$master isBlock] && ![$master isSequential] && $inputs == 1 && $outputs == 1}]
    }
    return [dict get $repeater $name]
}
set repeater [dict create]

# The dividers feed the divided clocks, so they are no leaf sinks of clk_core
set registers [dict create]
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}
set dividers [dict create]
foreach clock {clk_half clk_qtr} {
    foreach source [get_property [get_clocks $clock] sources] {
        foreach cell [get_fanin -to $source -flat -only_cells -trace_arcs all] {
            if {[dict exists $registers [get_full_name $cell]]} {
                dict set dividers [get_full_name $cell] 1
            }
        }
    }
}

set leaves {}
set buffer_leaves 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set gate [string match ICG* [$master getName]]
    if {(!$gate && ![is_repeater $master]) || [string match spare_* [$inst getName]]} continue
    set output [lindex [signal_terms $inst OUTPUT] 0]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    set sinks {}
    foreach term [$net getITerms] {
        set load [$term getInst]
        if {![regexp {^(DFF|SDF|DHL|DLL)} [[$load getMaster] getName]] || [[$term getMTerm] getName] ne "CLK"} continue
        if {[string match spare_* [$load getName]] || [dict exists $dividers [plain [$load getName]]]} continue
        lappend sinks $term
    }
    if {[llength $sinks]} {
        lappend leaves [list $inst $output $sinks $gate]
        incr buffer_leaves [expr {!$gate}]
    }
}
puts "spare_report: $buffer_leaves buffers and inverters and [expr {[llength $leaves] - $buffer_leaves}] clock gates\
    drive register clock pins; dividers left out: [join [lsort [dict keys $dividers]] {, }]"

# State the leaf part as not applicable before the clock tree, and fail a built tree without parasitics
if {"leaves" ni $parts} {
    if {$buffer_leaves} {
        puts "FAIL spare-leaves $corner: the database has a clock tree ($buffer_leaves leaf buffers), so the leaf list\
            needs its SPEF"
        exit 1
    }
    puts "spare-leaves: not applicable: no clock tree in $database, so no leaf buffer drives a register clock pin"
    exit [expr {[llength $failures] ? 1 : 0}]
}
puts "spare_report: finding free clock leaves"
set_propagated_clock [all_clocks]

# Read the extracted wires if given, else estimate them from the placement
set routed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$spef ne ""} {
    if {!$routed} {
        puts "FAIL spare-leaves $corner: $spef given for a database without routed wires"
        exit 1
    }
    if {![file readable $spef]} {
        puts "FAIL spare-leaves $corner: cannot read $spef"
        exit 1
    }
    read_spef $spef
    set parasitics "extracted, read from $spef"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
puts "spare_report: parasitics $parasitics"
set leaf_misses {}
if {!$buffer_leaves} {
    lappend leaf_misses "no leaf buffer drives a register clock pin"
}

set clock_nets [dict create]
foreach net [sta::find_all_clk_nets] {
    dict set clock_nets [$net getName] 1
}

# Check that the SPEF covers every clock net. A SPEF older than the
# database leaves the changed nets without wire load, which hides clock delay.
if {$spef ne ""} {
    set annotation_file $out_dir/annotation_$corner.txt
    tee -file $annotation_file -quiet {report_parasitic_annotation -report_unannotated}
    set bare_clock_nets {}
    set handle [open $annotation_file]
    foreach line [split [read $handle] \n] {
        if {![string match " *" $line]} continue
        set pin [get_pins -quiet [string trim $line]]
        if {![llength $pin]} {
            lappend leaf_misses "unannotated driver [string trim $line] not found"
            continue
        }
        set nets [get_nets -quiet -of_objects $pin]
        if {![llength $nets]} continue
        set net [sta::sta_to_db_net $nets]
        if {$net ne "NULL" && [dict exists $clock_nets [$net getName]]} {
            lappend bare_clock_nets [$net getName]
        }
    }
    close $handle
    if {[llength $bare_clock_nets]} {
        lappend leaf_misses "[llength $bare_clock_nets] clock nets not in the SPEF, first [lindex $bare_clock_nets 0]"
    }
}

# A SPEF of the base fits the patched block only while the patch leaves every
# clock net alone
if {$spef ne "" && $patch ne ""} {
    set patched_clock_nets {}
    foreach net_name [lsort -unique [concat [lmap row $breaks {lindex $row 2}] \
            [concat {*}[lmap {name pins} $joins {dict values $pins}]]]] {
        if {[dict exists $clock_nets $net_name]} {
            lappend patched_clock_nets $net_name
        }
    }
    if {[llength $patched_clock_nets]} {
        lappend leaf_misses "[llength $patched_clock_nets] clock nets changed by the patch since $spef,\
            first [lindex $patched_clock_nets 0]"
    } else {
        puts "spare_report: patch changes no clock net, so $spef still fits the clock wires"
    }
}

# Tell whether a clock gate stands anywhere between a clock port and a cell's output,
# through buffers, the dividers and the scan clock muxes
proc gated {inst} {
    global gated_above clock_nets
    set name [$inst getName]
    if {[dict exists $gated_above $name]} {
        return [dict get $gated_above $name]
    }
    dict set gated_above $name 0
    set result [string match ICG* [[$inst getMaster] getName]]
    foreach term [signal_terms $inst INPUT] {
        if {$result} break
        set net [$term getNet]
        if {$net eq "NULL" || ![dict exists $clock_nets [$net getName]]} continue
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [gated [$driver getInst]]} {
            set result 1
        }
    }
    dict set gated_above $name $result
    return $result
}
set gated_above [dict create]

# Sort the leaves by domain and keep the free ones with their sink arrivals,
# late at SS for setup and early at FF for hold
set arrival [expr {$corner eq "FF" ? "arrival_min_rise" : "arrival_max_rise"}]
set free_leaves [dict create]
set gated_count [dict create]
foreach leaf $leaves {
    lassign $leaf inst output sinks gate
    set name [plain [$inst getName]]
    set output_pin $name/[[$output getMTerm] getName]

    # Take the domain from the clocks at the leaf's output
    set clocks {}
    foreach clock [get_property [get_pins $output_pin] clocks] {
        if {[get_name $clock] in $domains} {
            lappend clocks [get_name $clock]
        }
    }
    set clocks [lsort -unique $clocks]
    if {[llength $clocks] != 1} {
        lappend leaf_misses "$output_pin carries clocks {$clocks}"
        continue
    }
    set domain [lindex $clocks 0]
    if {[gated $inst]} {
        dict incr gated_count $domain
        continue
    }

    set values {}
    set points {}
    foreach term $sinks {
        set pin [plain [[$term getInst] getName]]/CLK
        set value [get_property [get_pins $pin] $arrival]
        if {![string is double -strict $value]} {
            lappend leaf_misses "no clock arrival at $pin"
            continue
        }
        lappend values $value
        set box [[$term getInst] getBBox]
        lappend points [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {![llength $values]} continue
    set box [$inst getBBox]
    lappend points [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    set values [lsort -real $values]
    dict lappend free_leaves $domain [list $name [[$inst getMaster] getName] [[$output getNet] getName] \
        [llength $sinks] [lindex $values 0] [lindex $values end] $points]
}

puts [format "  %-9s %11s %12s" domain "free leaves" "gated leaves"]
foreach domain $domains {
    set free [expr {[dict exists $free_leaves $domain] ? [llength [dict get $free_leaves $domain]] : 0}]
    set gated [expr {[dict exists $gated_count $domain] ? [dict get $gated_count $domain] : 0}]
    puts [format "  %-9s %11d %12d" $domain $free $gated]
    if {!$free} {
        lappend leaf_misses "no free leaf in $domain"
    }
}

# Name the nearest free leaf of each domain for every cluster, by the Manhattan
# distance from the cluster's centre to the leaf buffer or one of its sinks
set leaf_file $out_dir/leaves_$corner.tsv
set handle [open $leaf_file w]
puts $handle "# Generated by scripts/spare_report.tcl from $origin, $corner, func, $arrival, parasitics $parasitics"
puts $handle [join {cluster domain leaf_buffer leaf_master leaf_net distance_um sinks arrival_first_ps arrival_last_ps} \t]
foreach cluster [lsort [dict keys $members]] {
    lassign [dict get $extent $cluster] x_min y_min x_max y_max
    set x [expr {($x_min + $x_max) / 2}]
    set y [expr {($y_min + $y_max) / 2}]
    foreach domain $domains {
        if {![dict exists $free_leaves $domain]} continue
        set best ""
        foreach leaf [dict get $free_leaves $domain] {
            foreach {point_x point_y} [lindex $leaf 6] {
                set distance [expr {abs($point_x - $x) + abs($point_y - $y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $leaf
                    set best_distance $distance
                }
            }
        }
        lassign $best name master net_name count earliest latest
        puts $handle [join [list $cluster $domain $name $master $net_name [um $best_distance] $count \
            [format %.1f $earliest] [format %.1f $latest]] \t]
    }
}
close $handle
puts "spare_report: wrote $leaf_file"

if {![dict size $members]} {
    lappend leaf_misses "no clusters to name leaves for"
}
show_some "leaf misses at $corner" $leaf_misses
if {[llength $leaf_misses]} {
    puts "FAIL spare-leaves $corner: [llength $leaf_misses] misses, first [lindex $leaf_misses 0]"
    exit 1
}
puts "spare_report: $corner leaves named for [dict size $members] clusters"
exit [expr {[llength $failures] ? 1 : 0}]
