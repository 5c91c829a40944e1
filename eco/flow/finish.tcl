# Cascabel-DFS revision 2 finishing

source flow/lib/stage.tcl
read_db $out_dir/12_route.odb

# Keep the base's fill: no cell is added, so the database is written as routed
save_stage final
write_def $out_dir/final.def
puts "finish: wrote $out_dir/final.def"

# Point KLayout's reader at the LEFs by absolute path, as the base's finishing does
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

# Stream with the same cell GDS and empty macros as the base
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
set ::env(GDS_ALLOW_EMPTY) "^([join $empty_masters |])$"
exec klayout -zz -rd design_name=$design_name -rd in_def=$out_dir/final.def \
    -rd in_files=[join $gds_files " "] -rd seal_file= -rd out_file=$out_dir/final.gds \
    -rd tech_file=$lyt_file -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
exec python3 $root/scripts/gds_clear_dates.py $out_dir/final.gds >@ stdout 2>@ stderr
puts "finish: wrote $out_dir/final.gds"
