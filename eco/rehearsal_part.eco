# Metal-only ECO change: "gate FUNCTION OUTPUT_NET PIN=NET ..." puts a new gate on a free spare, "connect INSTANCE/PIN NET" moves an input pin
# Rehearsal: two spare inverters in series ahead of u_history.taps[1368] on net _08944_ (setup +6.39 ns, hold +0.280 ns in the released partition)
gate inv eco_taps1368_inverted A=_08944_
gate inv eco_taps1368 A=eco_taps1368_inverted
connect u_history.taps[1368]$_DFF_P_/D eco_taps1368
