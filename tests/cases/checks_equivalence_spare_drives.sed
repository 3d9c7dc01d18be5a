# Moves the first B input of a gate from its net to the spare NAND's output, after checks_equivalence_spares.sed
0,/^    \.B(_[0-9]*_),$/s//    .B(spare_nand2_0_y),/
