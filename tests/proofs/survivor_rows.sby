[tasks]
prove
bad

[options]
mode prove

[engines]
abc pdr

[script]
prove: read_slang cascabel_pkg.sv decode_sequencer.sv viterbi_traceback.sv lsig_check.sv duration_divider.sv survivor_rows.sv
bad: read_slang -D BAD cascabel_pkg.sv decode_sequencer.sv viterbi_traceback.sv lsig_check.sv duration_divider.sv survivor_rows.sv
prep -top survivor_rows

[files]
../../rtl/cascabel_pkg.sv
../../rtl/decode_sequencer.sv
../../rtl/lsig_check.sv
../../rtl/duration_divider.sv
../../rtl/viterbi_traceback.sv
survivor_rows.sv
