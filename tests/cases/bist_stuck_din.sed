# BIST case: hold the top BIST data bit of the first macro in the netlist
# low, so that March C- reads back a 0 where it wrote a 1.
0,/\.A_BIST_DIN({/s/\.A_BIST_DIN({[^,]*,/.A_BIST_DIN({1'b0,/
