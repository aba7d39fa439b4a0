# the scan input of the first scan flop in the netlist is tied low
0,/\.SI([^)]*)/s/\.SI([^)]*)/.SI(1'b0)/
