# Cascabel-DFS revision 2 netlist patch

source flow/lib/stage.tcl
set base_db $::env(BASE_DB)
set patch_file $::env(PATCH_FILE)
read_db $base_db
set block [ord::get_db_block]

# Read the patch rows
set handle [open $patch_file]
set rows {}
set line_number 0
while {[gets $handle line] >= 0} {
    incr line_number
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
    set fields [split $line "\t"]
    if {[llength $fields] < 4} {
        error "patch: line $line_number has fewer than four fields"
    }
    lassign $fields action instance pin net
    if {$action ni {net use break join}} {
        error "patch: line $line_number has an unknown action $action"
    }
    lappend rows [list $line_number $action $instance $pin $net]
}
close $handle
puts "patch: [llength $rows] rows from $patch_file"

# Names with brackets are held escaped in the database, as in the DEF
proc patch_db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc patch_inst {line_number name} {
    set inst [[ord::get_db_block] findInst [patch_db_name $name]]
    if {$inst eq "NULL"} {
        error "patch: line $line_number names no instance $name"
    }
    return $inst
}

proc patch_iterm {line_number name pin} {
    set iterm [[patch_inst $line_number $name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "patch: line $line_number names no pin $name/$pin"
    }
    return $iterm
}

proc patch_net {line_number name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "patch: line $line_number names no net $name"
    }
    return $net
}

# Create the new nets and free the used spares
set created 0
set used {}
foreach row $rows {
    lassign $row line_number action instance pin net
    if {$action eq "net"} {
        if {[$block findNet $net] ne "NULL"} {
            error "patch: line $line_number adds net $net, which exists"
        }
        odb::dbNet_create $block $net
        incr created
    } elseif {$action eq "use"} {
        set inst [patch_inst $line_number $instance]
        if {![string match spare_* $instance]} {
            error "patch: line $line_number uses $instance, which is no spare cell"
        }
        $inst setDoNotTouch 0
        lappend used $instance
    }
}
puts "patch: $created nets added, [llength $used] spare cells used"

# Clear dont_touch on every net that loses or gains a pin, tie nets among them
set touched {}
foreach row $rows {
    lassign $row line_number action instance pin net
    if {$action in {break join}} {
        set net_object [patch_net $line_number $net]
        if {[$net_object isDoNotTouch]} {
            puts "patch: clearing dont_touch on $net"
            $net_object setDoNotTouch 0
        }
        if {$net ni $touched} {
            lappend touched $net
        }
    }
}

# Break and join pins in the file's order
set breaks 0
set joins 0
foreach row $rows {
    lassign $row line_number action instance pin net
    if {$action eq "break"} {
        set iterm [patch_iterm $line_number $instance $pin]
        set current [$iterm getNet]
        if {$current eq "NULL" || [$current getName] ne $net} {
            set on [expr {$current eq "NULL" ? "no net" : [$current getName]}]
            error "patch: line $line_number breaks $instance/$pin from $net, but it is on $on"
        }
        $iterm disconnect
        incr breaks
    } elseif {$action eq "join"} {
        set iterm [patch_iterm $line_number $instance $pin]
        if {[$iterm getNet] ne "NULL"} {
            error "patch: line $line_number joins $instance/$pin to $net, but it is on [[$iterm getNet] getName]"
        }
        $iterm connect [patch_net $line_number $net]
        incr joins
    }
}
puts "patch: $breaks pins broken, $joins pins joined, [llength $touched] nets touched"

# Check every used spare's inputs and outputs
foreach name $used {
    foreach iterm [[$block findInst [patch_db_name $name]] getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
            if {[$iterm getNet] eq "NULL"} {
                set kind [expr {[$iterm isOutputSignal] ? "output" : "input"}]
                if {$kind eq "input"} {
                    error "patch: $name/[[$iterm getMTerm] getName] is left open"
                }
            }
        }
    }
}

# Write the patched database, its DEF and the patch's net list
set out_dir $::env(OUT_DIR)
write_db $out_dir/11_patch.odb
write_def $out_dir/11_patch.def
set handle [open $out_dir/patch_nets.txt w]
puts $handle [join [lsort $touched] "\n"]
close $handle
puts "patch: wrote $out_dir/11_patch.odb, 11_patch.def and patch_nets.txt"
