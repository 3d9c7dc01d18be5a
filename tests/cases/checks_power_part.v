module sos_part (clk, d, q);
 input clk;
 input d;
 output q;

 sg13g2_dfrbpq_1 held (.CLK(clk), .D(d), .Q(q), .RESET_B(1'b1));
endmodule
