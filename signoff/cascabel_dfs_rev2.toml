# Cascabel-DFS revision 2 sign-off configuration

include = ["signoff/cascabel_dfs_rev2.limits.toml", "signoff/cascabel_dfs.power.toml", "signoff/cascabel_dfs.common.toml"]
name = "cascabel_dfs_rev2"
design = "build/eco/src/design.json"

[files]
synth = "build/eco/flow/1_synth.v"
odb = "$odb"
gds = "build/eco/flow/final.gds"

# -D odb=FILE judges another database, such as the patched one before routing
[vars]
views = "build/eco/views"
odb = "build/eco/flow/final.odb"

# A metal-only change: every cell of the rebuilt 1.2 base keeps its name, master, place and orientation
[frozen]
start = "build/flow/final.odb"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "revision 2 changes only wiring and spare cells of the taped-out 1.2 base layers"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# the patch's 44 nets: 17 new, 17 of 1.2 that gain or lose a pin, and 10 spare tie nets that lose pins
[[goal]]
figure = "nets_rerouted"
max = 44

# Committed revision 2 hand-off views against the ones that make eco-views builds from the ECO's database

[[rebuilt]]
committed = "views/rev2/cascabel_dfs.lef"
built = "$views/cascabel_dfs.lef"

[[rebuilt]]
committed = "views/rev2/cascabel_dfs_func_SS_late.lib"
built = "$views/cascabel_dfs_func_SS_late.lib"

[[rebuilt]]
committed = "views/rev2/cascabel_dfs_func_SS_early.lib"
built = "$views/cascabel_dfs_func_SS_early.lib"

[[rebuilt]]
committed = "views/rev2/cascabel_dfs_func_FF_late.lib"
built = "$views/cascabel_dfs_func_FF_late.lib"

[[rebuilt]]
committed = "views/rev2/cascabel_dfs_func_FF_early.lib"
built = "$views/cascabel_dfs_func_FF_early.lib"

[[rebuilt]]
committed = "views/rev2/cascabel_dfs_shift_SS_late.lib"
built = "$views/cascabel_dfs_shift_SS_late.lib"

[[rebuilt]]
committed = "views/rev2/cascabel_dfs_shift_SS_early.lib"
built = "$views/cascabel_dfs_shift_SS_early.lib"

[[rebuilt]]
committed = "views/rev2/cascabel_dfs_shift_FF_late.lib"
built = "$views/cascabel_dfs_shift_FF_late.lib"

[[rebuilt]]
committed = "views/rev2/cascabel_dfs_shift_FF_early.lib"
built = "$views/cascabel_dfs_shift_FF_early.lib"

[[rebuilt]]
committed = "views/rev2/cascabel_dfs_func_SS_handoff.sdc"
built = "$views/cascabel_dfs_func_SS_handoff.sdc"

[[rebuilt]]
committed = "views/rev2/cascabel_dfs_func_TT_handoff.sdc"
built = "$views/cascabel_dfs_func_TT_handoff.sdc"

[[rebuilt]]
committed = "views/rev2/cascabel_dfs_func_FF_handoff.sdc"
built = "$views/cascabel_dfs_func_FF_handoff.sdc"

[[rebuilt]]
committed = "views/rev2/cascabel_dfs_shift_SS_handoff.sdc"
built = "$views/cascabel_dfs_shift_SS_handoff.sdc"

[[rebuilt]]
committed = "views/rev2/cascabel_dfs_shift_TT_handoff.sdc"
built = "$views/cascabel_dfs_shift_TT_handoff.sdc"

[[rebuilt]]
committed = "views/rev2/cascabel_dfs_shift_FF_handoff.sdc"
built = "$views/cascabel_dfs_shift_FF_handoff.sdc"
