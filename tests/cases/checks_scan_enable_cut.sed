# Ties the scan enable of the first flop in the netlist to 0
0,/\.SCE([^)]*)/s//.SCE(1'b0)/
