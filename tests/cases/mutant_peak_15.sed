# Survivor 105 of release 1.3's draw in part_peak.sv: the lane choice of tracker 15 alone stuck at 1
s/^                from_lane\[l\] <= |(select & PASSES_OF_LANE);$/                from_lane[l] <= (PAIR == 15) || |(select \& PASSES_OF_LANE);/
