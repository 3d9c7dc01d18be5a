# Metal-only ECO change: "gate FUNCTION OUTPUT_NET PIN=NET ..." puts a new gate on a free spare, "connect INSTANCE/PIN NET" moves an input pin
# Rehearsal: two spare inverters in series ahead of u_peak_bank.held_weight[100] on the register net u_energy.weight[100],
# whose name comes from the RTL (setup +8.430 ns, hold +0.171 ns on the flow's extraction of the layout of 7781a68's RTL)
gate inv eco_weight100_inverted A=u_energy.weight[100]
gate inv eco_weight100 A=eco_weight100_inverted
connect u_peak_bank.held_weight[100]$_DFF_P_/D eco_weight100
