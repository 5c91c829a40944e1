# Hold the delayed energies' clock gate open, which the gate activity report must catch
s/\.enable      (rd_f || core_rst),/.enable      (1'b1),/
