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

# Give the 6 um span macros M6 straps of their own, since the core's 5.4 um pitch can miss one of them.
define_pdn_grid -name spans -macro -cells fakeram7_64x28 -voltage_domains CORE -orient {R0 MY} -halo $halo
add_pdn_stripe -grid spans -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_stripe -grid spans -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.5
add_pdn_connect -grid spans -layers {M4 M5}
add_pdn_connect -grid spans -layers {M5 M6}
add_pdn_connect -grid spans -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# Check every supply net
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $report_dir/grid_$net.rpt
}

save_stage 3_pdn
