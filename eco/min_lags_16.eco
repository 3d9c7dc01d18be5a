# Release 1.2: a window is fitted on 16 weighted lags or more (eco/min_lags_16.patch)
# win_few's next value is the a22oi _68785_ inverted: win_few where the load enable is low (A side), and the
# comparison where it is high (B side). weighted < 16 is NOR(weighted[4], weighted[5]) on a spare, and the
# B side takes it with the enable itself (_11517_). The old comparison's NOR4 (_68784_) is left unread.
gate nor2 eco_win_few_16 A=u_datapath.u_profile.weighted[4] B=u_datapath.u_profile.weighted[5]
connect _68785_/B1 _11517_
connect _68785_/B2 eco_win_few_16
