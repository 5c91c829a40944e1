# Cascabel-DFS flow settings

set design_name cascabel_dfs
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set threads 8

# Cell flavours, flops and clock buffers from the first
set vt_flavours {LVT RVT SLVT}

proc vt_tag {flavour} {
    return [string map {VT ""} $flavour]
}

# Liberty by corner
set corners {SS FF}
foreach corner $corners {
    set std_libs($corner) {}
    foreach flavour $vt_flavours {
        foreach group {SEQ INVBUF SIMPLE AO OA} {
            set pattern asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*
            set found [lsort [glob -nocomplain -directory $lib_dir $pattern]]
            # The kit has a second, newer SIMPLE RVT view at FF only; keep the set consistent.
            lappend std_libs($corner) [lindex $found 0]
        }
    }
}

# Macros, all with typical-only views
set macro_masters {fakeram_256x64 fakeram7_64x256 fakeram7_64x28 fakeregfile_64x64}
set macro_libs {}
set macro_lefs {}
foreach master $macro_masters {
    lappend macro_libs $lib_dir/$master.lib
    lappend macro_lefs $platform_dir/lef/$master.lef
}
set macro_derate 0.10

# Physical views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set std_lefs {}
foreach flavour $vt_flavours {
    lappend std_lefs $platform_dir/lef/asap7sc7p5t_28_[vt_tag $flavour]_1x_220121a.lef
}
set site asap7sc7p5t

# Cells kept out of mapping and repair
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Synthesis
set flop_flavour [lindex $vt_flavours 0]
set tie_high "TIEHIx1_ASAP7_75t_[vt_tag $flop_flavour] H"
set tie_low "TIELOx1_ASAP7_75t_[vt_tag $flop_flavour] L"
set abc_driver BUFx2_ASAP7_75t_[vt_tag $flop_flavour]
set abc_load_ff 3.898
# ABC sees no clock-to-output, setup, uncertainty, derate or wire, which take about 290 ps of the 893
set abc_period_ps 600
set half_rate_modules {decode_sequencer viterbi_acs best_state_search viterbi_traceback lsig_check duration_divider}
set adder_map kogge-stone

# Floorplan. The outline was fixed at RTL freeze, so that a netlist change cannot move it:
# the specification's floorplan section derives it from 54% of the core at 1.5 to 1.
set target_utilization 0.54
set aspect_ratio 1.5
set core_width_um 191.754
set core_height_um 128.250
set die_width_um 196.074
set die_height_um 132.570
set macro_halo_um 2.0
set macro_channel_um 10.0
set tap_cell TAPCELL_ASAP7_75t_[vt_tag $flop_flavour]
set tap_distance_um 25
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Routing
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M5

# Placement and repair
set place_density 0.62
set hold_margin_ps 10
set setup_margin_ps 0
# Legalization took up to 7 ps from repaired paths, so repair at placement to twice that
set place_setup_margin_ps 15

# Clock tree in SLVT, which shortens every stage by 11 to 18%, so that the divided
# trees, three cells longer at the root, fit the core's insertion window
set clock_flavour SLVT
set clock_buffer BUFx12_ASAP7_75t_[vt_tag $clock_flavour]
set clock_buffer_list [lmap size {4 8 12} {format BUFx%d_ASAP7_75t_%s $size [vt_tag $clock_flavour]}]
set clock_root_buffer BUFx8_ASAP7_75t_[vt_tag $clock_flavour]
set clock_trunk_buffer BUFx16f_ASAP7_75t_[vt_tag $clock_flavour]
set clock_delay_buffer BUFx2_ASAP7_75t_L

# Scan
set scan_cell SDFHx1_ASAP7_75t_[vt_tag $flop_flavour]
set scan_chains {clk_core clk_core clk_core clk_core clk_half clk_qtr clk_fab clk_ring}
