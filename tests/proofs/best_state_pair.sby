[tasks]
prove
bad

[options]
mode prove
prove: depth 4
bad: depth 8

[engines]
smtbmc yices

[script]
read_slang best_state_search.sv --top best_state_search
rename best_state_search best_state_mutant
# Cell $96 is the compare of pair 24 (states 48 and 49), cell $0 that of pair 0.
# The bad task clears bit 9 of state 1's metric at pair 0, which lets state 1
# beat state 0 within the first steps of a subchannel.
dump best_state_mutant/c:$96 best_state_mutant/c:$0
prove: mutate -mode const0 -module best_state_mutant -cell $96 -port A -portbit 1
bad: mutate -mode const0 -module best_state_mutant -cell $0 -port A -portbit 9
read_slang viterbi_acs.sv best_state_search.sv best_state_pair.sv --top best_state_pair
prep -top best_state_pair

[files]
../../rtl/viterbi_acs.sv
../../rtl/best_state_search.sv
best_state_pair.sv
