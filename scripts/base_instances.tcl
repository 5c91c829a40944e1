# Base-layer instance list

read_db $::env(DATABASE)
set block [ord::get_db_block]
set lines {}
foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    lappend lines [format "%s %s %d %d %s" [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
}

# Write them sorted by name, one a line
set handle [open $::env(OUTPUT) w]
puts $handle [join [lsort $lines] \n]
close $handle
puts "base_instances: [llength $lines] instances written to $::env(OUTPUT)"
