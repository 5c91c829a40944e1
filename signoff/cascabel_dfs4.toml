# Cascabel-DFS four-antenna derivative sign-off configuration

include = ["signoff/cascabel_dfs4.limits.toml", "signoff/cascabel_dfs4.power.toml", "signoff/cascabel_dfs.common.toml"]
name = "cascabel_dfs4"
design = "dfs4/design.json"

[files]
synth = "build/dfs4/flow/1_synth.v"
odb = "$odb"
gds = "build/dfs4/flow/final.gds"

# Folder that make dfs4-views writes, and the database; -D views=FOLDER or -D odb=FILE reads another
[vars]
views = "build/dfs4/views"
odb = "build/dfs4/flow/final.odb"

# Committed hand-off views against the ones that make dfs4-views builds from this database
[[rebuilt]]
committed = "views/dfs4/cascabel_dfs4.lef"
built = "$views/cascabel_dfs4.lef"

[[rebuilt]]
committed = "views/dfs4/cascabel_dfs4_func_SS_late.lib"
built = "$views/cascabel_dfs4_func_SS_late.lib"

[[rebuilt]]
committed = "views/dfs4/cascabel_dfs4_func_SS_early.lib"
built = "$views/cascabel_dfs4_func_SS_early.lib"

[[rebuilt]]
committed = "views/dfs4/cascabel_dfs4_func_FF_late.lib"
built = "$views/cascabel_dfs4_func_FF_late.lib"

[[rebuilt]]
committed = "views/dfs4/cascabel_dfs4_func_FF_early.lib"
built = "$views/cascabel_dfs4_func_FF_early.lib"

[[rebuilt]]
committed = "views/dfs4/cascabel_dfs4_shift_SS_late.lib"
built = "$views/cascabel_dfs4_shift_SS_late.lib"

[[rebuilt]]
committed = "views/dfs4/cascabel_dfs4_shift_SS_early.lib"
built = "$views/cascabel_dfs4_shift_SS_early.lib"

[[rebuilt]]
committed = "views/dfs4/cascabel_dfs4_shift_FF_late.lib"
built = "$views/cascabel_dfs4_shift_FF_late.lib"

[[rebuilt]]
committed = "views/dfs4/cascabel_dfs4_shift_FF_early.lib"
built = "$views/cascabel_dfs4_shift_FF_early.lib"

[[rebuilt]]
committed = "views/dfs4/cascabel_dfs4_func_SS_handoff.sdc"
built = "$views/cascabel_dfs4_func_SS_handoff.sdc"

[[rebuilt]]
committed = "views/dfs4/cascabel_dfs4_func_TT_handoff.sdc"
built = "$views/cascabel_dfs4_func_TT_handoff.sdc"

[[rebuilt]]
committed = "views/dfs4/cascabel_dfs4_func_FF_handoff.sdc"
built = "$views/cascabel_dfs4_func_FF_handoff.sdc"

[[rebuilt]]
committed = "views/dfs4/cascabel_dfs4_shift_SS_handoff.sdc"
built = "$views/cascabel_dfs4_shift_SS_handoff.sdc"

[[rebuilt]]
committed = "views/dfs4/cascabel_dfs4_shift_TT_handoff.sdc"
built = "$views/cascabel_dfs4_shift_TT_handoff.sdc"

[[rebuilt]]
committed = "views/dfs4/cascabel_dfs4_shift_FF_handoff.sdc"
built = "$views/cascabel_dfs4_shift_FF_handoff.sdc"
