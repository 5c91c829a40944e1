# Cascabel-DFS synthesis

package require json
yosys -import

set root [pwd]
set out_dir $::env(OUT_DIR)
source $root/flow/cascabel_dfs/setup.tcl

# Read the design list
set handle [open $::env(DESIGN_JSON)]
set design [json::json2dict [read $handle]]
close $handle
set top [dict get $design top]
set sources {}
foreach file [dict get $design files] {
    lappend sources $root/$file
}

# Unpack the slow corner's Liberty, since ABC reads no gzip
file mkdir $out_dir/lib
set slow_libs {}
foreach lib $std_libs(SS) {
    set plain $out_dir/lib/[file rootname [file tail $lib]]
    if {[file extension $lib] ne ".gz"} {
        set plain $out_dir/lib/[file tail $lib]
    }
    if {![file exists $plain]} {
        exec gzip -dcf $lib > $plain
    }
    lappend slow_libs $plain
}
set flop_lib [lsearch -inline $slow_libs *SEQ_${flop_flavour}_*]

set lib_args {}
foreach lib $slow_libs {
    lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}

# Read kit cells and macros as black boxes
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty -lib -overwrite -setattr liberty_cell $lib
}

# Elaborate
read_slang -D SYNTHESIS --ignore-assertions --top $top {*}$sources
setattr -unset init
hierarchy -check -top $top

# Map each register array to flops word by word, before the generic pass can merge its
# words into wider ones, so that every flop keeps the RTL's name of its word and bit
# (merged, u_mask_engine.acc[1][0] held the RTL's acc[8][0]).
yosys proc
memory -nomap -nowiden
memory_map
opt_clean

# Generic synthesis, flattened, with parallel-prefix carries and Booth multipliers instead of
# the kit's full-adder map, and no built-in ABC pass. State machines keep the RTL's
# encoding, so that each state register is compared with its own RTL register.
# Ripple carries through MAJ cells missed 893 ps by 190 ps.
synth -top $top -flatten -noabc -nofsm -booth -extra-map +/choices/$adder_map.v
opt -purge

# Name each flop after the register it holds
splitnets -driver
yosys rename -wire t:\$_*DFF*

# Map flops to the first flavour, DFFHQN with its scan twin
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# Map logic for delay over every flavour
set constraints $out_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $abc_driver"
puts $handle "set_load $abc_load_ff"
close $handle
setundef -zero

# Map the half-rate decoder in a pass of its own. Mapped together, its deeper logic set
# ABC's delay target, and ABC traded the core clock's prefix carries back to ripple chains.
set half_cells {}
foreach module $half_rate_modules {
    lappend half_cells a:src=*/$module.sv:*
}
select -set half_rate {*}$half_cells
abc {*}$lib_args {*}$dont_use_args -constr $constraints -D $abc_period_ps @half_rate
abc {*}$lib_args {*}$dont_use_args -constr $constraints -D $abc_period_ps @half_rate %n

# Clean up and tie constants, one tie cell a pin, since a shared TIEHI drove 31 pins at 1.3 ns of slew
splitnets
opt_clean -purge
hilomap -hicell {*}$tie_high -locell {*}$tie_low

# Check and report
tee -o $out_dir/synth_check.txt check
set stat_args $lib_args
foreach lib $macro_libs {
    lappend stat_args -liberty $lib
}
tee -o $out_dir/synth_stat.txt stat {*}$stat_args
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
