# ECO stream to GDS

set root [pwd]
source $root/flow/cascabel_dfs/setup.tcl
set stream_dir $::env(STREAM_DIR)
file mkdir $stream_dir
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Write the database's DEF, after the case when one is given
if {[info exists ::env(DATABASE)] && $::env(DATABASE) ne ""} {
    read_db $::env(DATABASE)
    if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
        puts "eco_stream: applying $::env(CASE)"
        source $::env(CASE)
    }
    set def_file $stream_dir/$design_name.def
    write_def $def_file
    puts "eco_stream: wrote $def_file"
} else {
    set def_file $::env(DEF)
}

# Point KLayout at the LEFs by absolute path, as the finishing stage does
set lefs [concat [list $tech_lef] $std_lefs $macro_lefs]
set handle [open $platform_dir/KLayout/asap7.lyt]
set tech [read $handle]
close $handle
set lef_entries [join [lmap lef $lefs {format "<lef-files>%s</lef-files>" [file normalize $lef]}] ""]
regsub {<lef-files>.*?</lef-files>} $tech $lef_entries tech
set lyt_file $stream_dir/$design_name.lyt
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

# Merge with the finishing stage's command, then clear the dates
set gds_file $stream_dir/$design_name.gds
set ::env(GDS_ALLOW_EMPTY) "^([join $empty_masters |])$"
puts "eco_stream: streaming $def_file"
exec klayout -zz -rd design_name=$design_name -rd in_def=$def_file \
    -rd in_files=[join $gds_files " "] -rd seal_file= -rd out_file=$gds_file \
    -rd tech_file=$lyt_file -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
exec python3 $root/scripts/gds_clear_dates.py $gds_file >@ stdout 2>@ stderr
puts "eco_stream: wrote $gds_file"
