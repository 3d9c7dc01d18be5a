# Metal-only ECO change: "gate FUNCTION OUTPUT_NET PIN=NET ..." puts a new gate on a free spare, "connect INSTANCE/PIN NET" moves an input pin
# Rehearsal: two spare inverters in series ahead of u_history.taps[9] on net _05332_ (setup +5.65 ns, hold +0.256 ns in the released partition)
gate inv eco_taps9_inverted A=_05332_
gate inv eco_taps9 A=eco_taps9_inverted
connect u_history.taps[9]$_DFF_P_/D eco_taps9
