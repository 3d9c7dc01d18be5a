# Adds spare cells as a layout leaves them: tie cells, a NAND and a scan flop with clock and reset
# tied, every output open
0,/^ wire /{
/^ wire /i\
 wire spare_high_0;\
 wire spare_low_0;\
 wire spare_nand2_0_y;\
 wire spare_flop_0_q;
}
/^endmodule$/i\
 sg13g2_tiehi spare_tiehi_0 (.L_HI(spare_high_0));\
 sg13g2_tielo spare_tielo_0 (.L_LO(spare_low_0));\
 sg13g2_nand2_1 spare_nand2_0 (.A(spare_high_0),\
    .B(spare_low_0),\
    .Y(spare_nand2_0_y));\
 sg13g2_sdfrbpq_1 spare_flop_0 (.CLK(spare_low_0),\
    .D(spare_high_0),\
    .RESET_B(spare_low_0),\
    .SCD(spare_low_0),\
    .SCE(spare_low_0),\
    .Q(spare_flop_0_q));
