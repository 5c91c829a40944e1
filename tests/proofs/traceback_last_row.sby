[tasks]
prove
bad

[options]
mode prove

[engines]
abc pdr

[script]
prove: read_slang viterbi_traceback.sv traceback_last_row.sv
bad: read_slang -D BAD viterbi_traceback.sv traceback_last_row.sv
prep -top traceback_last_row

[files]
../../rtl/viterbi_traceback.sv
traceback_last_row.sv
