# Survivor 96 of release 1.3's draw in sos_part.sv: shift_groups[2] stuck at 1 in the enable of history group 2 alone
s/^            \.enable  ((shift && shift_groups\[g\]) || core_in_reset),$/            .enable  ((shift \&\& (shift_groups[g] || (g == 2))) || core_in_reset),/
