// Peak tracker checks of the partition, bound into every sos_part
module sos_peak_checks #(
    parameter int LANES = 8
) (
    input logic        core_in_reset,
    input logic        scan_en,
    input logic        pass_clk,
    input logic [5:0]  done_pass,
    input logic [15:0] taking
);

    // pairs that a lane works on in each pass, from the job order
    function automatic logic [63:0][15:0] pass_pairs();
        pass_pairs = '0;
        for (int pass = 0; pass < 64; pass++) begin
            for (int l = 0; l < LANES; l++) begin
                if (pass * LANES + l < sos_pkg::JOBS) begin
                    pass_pairs[pass][sos_pkg::job_pair(LANES, pass * LANES + l)] = 1'b1;
                end
            end
        end
    endfunction

    localparam logic [63:0][15:0] PASS_PAIRS = pass_pairs();

    // The trackers take a sum at each rising edge of their gated clock outside reset and scan,
    // and the pass that has reached them is done_pass at that edge.
    for (genvar p = 0; p < 16; p++) begin : g_pair
        assert property (@(posedge pass_clk) !core_in_reset && !scan_en && taking[p] |-> PASS_PAIRS[done_pass][p])
            else $error("tracker %0d took a sum at the end of pass %0d where no lane held its pair", p, $sampled(done_pass));

        assert property (@(posedge pass_clk) !core_in_reset && !scan_en && PASS_PAIRS[done_pass][p] |-> taking[p])
            else $error("tracker %0d took no sum at the end of pass %0d where a lane held its pair", p, $sampled(done_pass));
    end

endmodule

bind sos_part sos_peak_checks #(
    .LANES (LANES)
) u_peak_checks (
    .core_in_reset (core_in_reset),
    .scan_en       (scan_en),
    .pass_clk      (pass_clk),
    .done_pass     (done_pass),
    .taking        ({g_peak[15].u_peak.hit, g_peak[14].u_peak.hit, g_peak[13].u_peak.hit, g_peak[12].u_peak.hit,
                     g_peak[11].u_peak.hit, g_peak[10].u_peak.hit, g_peak[9].u_peak.hit, g_peak[8].u_peak.hit,
                     g_peak[7].u_peak.hit, g_peak[6].u_peak.hit, g_peak[5].u_peak.hit, g_peak[4].u_peak.hit,
                     g_peak[3].u_peak.hit, g_peak[2].u_peak.hit, g_peak[1].u_peak.hit, g_peak[0].u_peak.hit})
);
