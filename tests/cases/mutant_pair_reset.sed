# Survivor 108 of release 1.3's draw in part_divider.sv: the pair counter left out of the core reset
/^            pair      <= '0;$/d
