# Cascabel-DFS ECO

source flow/lib/stage.tcl
load_stage 7_clock

# Apply no change yet; write the database under the ECO's name
save_stage 8_eco
