// Divider reset checks of the partition, bound into every sos_part
module sos_divider_checks (
    input logic       clk,
    input logic       core_in_reset,
    input logic [2:0] state,
    input logic [2:0] step,
    input logic [3:0] pair,
    input logic       bank_busy
);

    // The core reset clears the divider's control registers at once, and scan chains 0 and 1 end
    // on bits of the pair counter, so each must read 0 at every edge of the reset.
    assert property (@(posedge clk) core_in_reset |-> pair == '0)
        else $error("divider's pair counter reads %0d in a core reset", $sampled(pair));

    assert property (@(posedge clk) core_in_reset |-> step == '0)
        else $error("divider's step counter reads %0d in a core reset", $sampled(step));

    assert property (@(posedge clk) core_in_reset |-> state == '0)
        else $error("divider's state reads %0d in a core reset", $sampled(state));

    assert property (@(posedge clk) core_in_reset |-> !bank_busy)
        else $error("divider holds the bank in a core reset");

endmodule

bind sos_part sos_divider_checks u_divider_checks (
    .clk           (clk),
    .core_in_reset (core_in_reset),
    .state         (u_divider.state),
    .step          (u_divider.step),
    .pair          (u_divider.pair),
    .bank_busy     (bank_busy)
);
