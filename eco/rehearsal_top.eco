# Metal-only ECO change: "gate FUNCTION OUTPUT_NET PIN=NET ..." puts a new gate on a free spare, "connect INSTANCE/PIN NET" moves an input pin
# Rehearsal: two spare inverters in series ahead of u_datapath.u_fit.take_2 on the register net u_datapath.u_fit.take_1,
# whose name comes from the RTL (setup +8.691 ns, hold +0.167 ns on the flow's extraction of the layout of 7781a68's RTL)
gate inv eco_take2_inverted A=u_datapath.u_fit.take_1
gate inv eco_take2 A=eco_take2_inverted
connect u_datapath.u_fit.take_2$_DFF_PP0_/D eco_take2
