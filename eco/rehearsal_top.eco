# Metal-only ECO change: "gate FUNCTION OUTPUT_NET PIN=NET ..." puts a new gate on a free spare, "connect INSTANCE/PIN NET" moves an input pin
# Rehearsal: two spare inverters in series ahead of u_datapath.u_fit.u_rc.quotient[3] on net _29080_ (setup +3.90 ns, hold +0.273 ns in the released top)
gate inv eco_quotient3_inverted A=_29080_
gate inv eco_quotient3 A=eco_quotient3_inverted
connect u_datapath.u_fit.u_rc.quotient[3]$_DFFE_PP_/D eco_quotient3
