# Cascabel-DFS finishing

source flow/lib/stage.tcl
read_db $out_dir/10_eco.odb

# Narrow the clk_core pin to its layer's minimum width. At twice that width its top and bottom edges
# break M5.W.3, where the router reaches the pin by a via to M6 and no M5 wire merges with them.
set block [ord::get_db_block]
foreach bpin [[$block findBTerm clk_core] getBPins] {
    foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set half [expr {[$layer getWidth] / 2}]
        set bottom [$box yMin]
        set top [$box yMax]
        odb::dbBox_destroy $box
        odb::dbBox_create $bpin $layer [expr {$x - $half}] $bottom [expr {$x + $half}] $top
        puts "finish: clk_core pin narrowed to [expr {2 * $half}] dbu on [$layer getName]"
    }
}

# Fill every row with plain fillers of each flavour, since the placer matches a
# gap's implant. Decap cells placed after routing break spacing to the wires.
set fillers {}
foreach flavour $vt_flavours {
    lappend fillers FILLER_ASAP7_75t_[vt_tag $flavour] FILLERxp5_ASAP7_75t_[vt_tag $flavour]
}
filler_placement $fillers
check_placement -verbose
global_connect

# Write the final database and DEF
save_stage final
write_def $out_dir/final.def
puts "finish: wrote $out_dir/final.def"

# Point KLayout's reader at the LEFs by absolute path. Relative paths count from
# the DEF's folder, and a wrong one loses every via with only a warning.
set lefs [concat [list $tech_lef] $std_lefs $macro_lefs]
set handle [open $platform_dir/KLayout/asap7.lyt]
set tech [read $handle]
close $handle
set lef_entries [join [lmap lef $lefs {format "<lef-files>%s</lef-files>" [file normalize $lef]}] ""]
regsub {<lef-files>.*?</lef-files>} $tech $lef_entries tech
set lyt_file $out_dir/final.lyt
set handle [open $lyt_file w]
puts -nonewline $handle $tech
close $handle

# Collect the cells' GDS and any macro GDS that the kit ships
set gds_files [lmap flavour $vt_flavours {format %s/gds/asap7sc7p5t_28_%s_220121a.gds $platform_dir [vt_tag $flavour]}]
set empty_masters {}
foreach master $macro_masters {
    set found [glob -nocomplain $platform_dir/gds/$master.gds]
    if {[llength $found]} {
        lappend gds_files {*}$found
    } else {
        lappend empty_masters $master
    }
}

# Let the merge accept the macros without GDS as empty cells. signoff then
# reads them as black boxes, and any other empty cell still stops the merge.
puts "finish: macros without GDS: $empty_masters"
set ::env(GDS_ALLOW_EMPTY) "^([join $empty_masters |])$"
exec klayout -zz -rd design_name=$design_name -rd in_def=$out_dir/final.def \
    -rd in_files=[join $gds_files " "] -rd seal_file= -rd out_file=$out_dir/final.gds \
    -rd tech_file=$lyt_file -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# Clear the write dates that the GDS writer stamps, so that a rebuild of the
# same commit gives the same bytes
exec python3 $root/scripts/gds_clear_dates.py $out_dir/final.gds >@ stdout 2>@ stderr
puts "finish: wrote $out_dir/final.gds"
