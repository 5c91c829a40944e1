# Cascabel-DFS sign-off configuration

include = ["signoff/cascabel_dfs.limits.toml", "signoff/cascabel_dfs.power.toml", "signoff/cascabel_dfs.common.toml"]
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# Folder that make views writes; -D views=FOLDER reads another
[vars]
views = "build/views"

# Committed hand-off views against the ones that make views builds from this database
[[rebuilt]]
committed = "views/cascabel_dfs.lef"
built = "$views/cascabel_dfs.lef"

[[rebuilt]]
committed = "views/cascabel_dfs_func_SS_late.lib"
built = "$views/cascabel_dfs_func_SS_late.lib"

[[rebuilt]]
committed = "views/cascabel_dfs_func_SS_early.lib"
built = "$views/cascabel_dfs_func_SS_early.lib"

[[rebuilt]]
committed = "views/cascabel_dfs_func_FF_late.lib"
built = "$views/cascabel_dfs_func_FF_late.lib"

[[rebuilt]]
committed = "views/cascabel_dfs_func_FF_early.lib"
built = "$views/cascabel_dfs_func_FF_early.lib"

[[rebuilt]]
committed = "views/cascabel_dfs_shift_SS_late.lib"
built = "$views/cascabel_dfs_shift_SS_late.lib"

[[rebuilt]]
committed = "views/cascabel_dfs_shift_SS_early.lib"
built = "$views/cascabel_dfs_shift_SS_early.lib"

[[rebuilt]]
committed = "views/cascabel_dfs_shift_FF_late.lib"
built = "$views/cascabel_dfs_shift_FF_late.lib"

[[rebuilt]]
committed = "views/cascabel_dfs_shift_FF_early.lib"
built = "$views/cascabel_dfs_shift_FF_early.lib"

[[rebuilt]]
committed = "views/cascabel_dfs_func_handoff.sdc"
built = "$views/cascabel_dfs_func_handoff.sdc"

[[rebuilt]]
committed = "views/cascabel_dfs_shift_handoff.sdc"
built = "$views/cascabel_dfs_shift_handoff.sdc"
