# Cascabel-DFS power grid

source flow/lib/stage.tcl
load_stage 2_floorplan

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid, with the block's supply pins on the M7 straps
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the V6 cuts at 80 nm, since pdngen's default array leaves 34 nm where the rules want 45.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# Cross every macro's M4 supply pins with M5 straps
set halo [list $macro_halo_um $macro_halo_um $macro_halo_um $macro_halo_um]
define_pdn_grid -name macros -macro -cells [lsearch -all -inline -not $macro_masters fakeram7_64x28] \
    -voltage_domains CORE -orient {R0 MY} -halo $halo
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# Give the 6 um span macros a dense M5 and M6 stack of their own over the whole macro and halo
define_pdn_grid -name spans -macro -cells fakeram7_64x28 -voltage_domains CORE -orient {R0 MY} -halo $halo \
    -grid_over_boundary
add_pdn_stripe -grid spans -layer M5 -width 0.216 -spacing 0.072 -pitch 1.35 -offset 0.5
add_pdn_stripe -grid spans -layer M6 -width 0.544 -spacing 0.096 -pitch 1.35 -offset 0.3
add_pdn_connect -grid spans -layers {M2 M5}
add_pdn_connect -grid spans -layers {M4 M5}
add_pdn_connect -grid spans -layers {M5 M6}
add_pdn_connect -grid spans -layers {M6 M7} -cut_pitch {0.34 0.08}

# Reinforce M7 over the east column
# The span macros sit up to 20 um along M7 from the nearest M8 feed of each net, and a macro grid on M7
# would cut the pin straps. A second core grid without pins therefore adds five strap pairs between
# every two pin pairs, from the pin pair west of the spans to the east edge.
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set span_x {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x28"} {
        lappend span_x [[$inst getBBox] xMin]
    }
}
set span_x [tcl::mathfunc::min {*}$span_x]
set first_pair [expr {int(floor((($span_x - [$core xMin]) / double($dbu) - 2.0) / 10.8))}]
define_pdn_grid -name east -voltage_domains CORE
foreach step {1.8 3.6 5.4 7.2 9.0} {
    set offset [expr {2.0 + $first_pair * 10.8 + $step}]
    set count [expr {int(ceil(([$core dx] / double($dbu) - $offset) / 10.8))}]
    add_pdn_stripe -grid east -layer M7 -width 0.544 -spacing 0.32 -pitch 10.8 -offset $offset \
        -number_of_straps $count
}
add_pdn_connect -grid east -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# Check every supply net
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $report_dir/grid_$net.rpt
}

save_stage 3_pdn
