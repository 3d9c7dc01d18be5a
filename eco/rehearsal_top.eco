# Metal-only ECO change: "gate FUNCTION OUTPUT_NET PIN=NET ..." puts a new gate on a free spare, "connect INSTANCE/PIN NET" moves an input pin
# Rehearsal: two spare inverters in series ahead of u_datapath.u_fit_seq.step_num[2] on net _05171_ (setup +3.70 ns, hold +0.280 ns in the released top)
gate inv eco_step_num2_inverted A=_05171_
gate inv eco_step_num2 A=eco_step_num2_inverted
connect u_datapath.u_fit_seq.step_num[2]$_DFFE_PP0P_/D eco_step_num2
