module sos_top (clk, d, q);
 input clk;
 input d;
 output q;
 wire into_part;
 wire from_part;

 sg13g2_buf_1 feed (.A(d), .X(into_part));
 sos_part u_part0 (.clk(clk), .d(into_part), .q(from_part));
 sg13g2_inv_1 drive (.A(from_part), .Y(q));
endmodule
