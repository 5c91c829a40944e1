# Cascabel-DFS four-antenna derivative flow settings

# Start from the two-antenna block's settings, which the flow tree links as cascabel_dfs_base; every
# script runs in the tree
source flow/cascabel_dfs_base/setup.tcl

set design_name cascabel_dfs4

# Outline from the derivative's first synthesis: 8,239.6 um2 of cells and 5,476.9 um2 of macros
# at 54% give 25,395.7 um2 of core, 482 rows high and 3,614 sites wide near 1.5 to 1, with the
# two-antenna block's eight-row margin to the die edge
set core_width_um 195.156
set core_height_um 130.140
set die_width_um 199.476
set die_height_um 134.460

# Two-antenna core width, from which the history block and everything east of it move east
set base_core_width_um 191.754

# North-west region of the header capture, as core offsets from the north-west corner
# (west edge, east edge, distance of its south and north edges below the north edge), empty for none
set capture_region {}

# Repair setup with 10 ps to spare after the clock tree and at global route, since the extracted wires of
# run N2 read up to 80 ps slower than the global route's estimate on the channelizer's wide nets
set setup_margin_ps 10
