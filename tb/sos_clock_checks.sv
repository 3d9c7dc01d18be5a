// Clock gate checks of the partition, bound into every sos_part
module sos_clock_checks (
    input logic clk,
    input logic scan_en,
    input logic core_in_reset,
    input logic multiply_step,
    input logic copy,
    input logic lane_clk,
    input logic bank_clk,
    input logic history_shift,
    input logic [5:0] history_pass,
    input logic [2:0] history_clk
);

    // multiply steps by stage
    logic [6:0] stage;

    always_ff @(posedge clk or posedge core_in_reset) begin
        if (core_in_reset) begin
            stage <= '0;
        end else begin
            stage <= {stage[5:0], multiply_step};
        end
    end

    // edges due at the last rising edge
    logic lanes_due;
    logic bank_due;

    // History groups at 8 lanes: elements 0 to 7 in the fill and passes 0 to 16, element 8 in
    // every pass, elements 9 to 16 in passes 16 to 33
    logic [2:0] history_due;

    always_ff @(posedge clk) begin
        lanes_due      <= stage[4] || stage[5] || stage[6] || core_in_reset || scan_en;
        bank_due       <= copy || core_in_reset || scan_en;
        history_due[0] <= (history_shift && (history_pass <= 6'd16)) || core_in_reset || scan_en;
        history_due[1] <= history_shift || core_in_reset || scan_en;
        history_due[2] <= (history_shift && (history_pass >= 6'd16)) || core_in_reset || scan_en;
    end

    // A gated clock that passed the last rising edge is still high when clk falls, so the
    // assertions sample both gated clocks just before the falling edge.
    assert property (@(negedge clk) lane_clk |-> lanes_due)
        else $error("lanes' gated clock ran with no multiply step in stages 4 to 6 and no reset");

    assert property (@(negedge clk) lanes_due |-> lane_clk)
        else $error("lanes' gated clock stopped at a multiply step in stages 4 to 6 or in reset");

    assert property (@(negedge clk) bank_clk |-> bank_due)
        else $error("bank's gated clock ran with no copy and no reset");

    assert property (@(negedge clk) bank_due |-> bank_clk)
        else $error("bank's gated clock stopped at a copy or in reset");

    for (genvar g = 0; g < 3; g++) begin : g_history
        assert property (@(negedge clk) history_clk[g] |-> history_due[g])
            else $error("history group %0d's gated clock ran with no row due for it and no reset", g);

        assert property (@(negedge clk) history_due[g] |-> history_clk[g])
            else $error("history group %0d's gated clock stopped at a row due for it or in reset", g);
    end

endmodule

bind sos_part sos_clock_checks u_clock_checks (
    .clk           (clk),
    .scan_en       (scan_en),
    .core_in_reset (core_in_reset),
    .multiply_step (u_window_seq.step_mac),
    .copy          (copy),
    .lane_clk      (lane_clk),
    .bank_clk      (bank_clk),
    .history_shift (u_window_seq.read_pipe[3]),
    .history_pass  (u_window_seq.pass_pipe[3]),
    .history_clk   (history_clk)
);
