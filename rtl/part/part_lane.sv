// One correlator lane: tap registers, a signed 8x8 multiplier and a 21-bit accumulator
module part_lane #(
    parameter int LANE   = 0,
    parameter int LANES  = 12,
    parameter int PASSES = 23
) (
    input  logic                   clk,
    input  logic [16:0][16:0][7:0] history,
    input  logic [PASSES-1:0]      select,
    input  logic                   first,
    output logic signed [20:0]     sum
);

    logic [7:0]         reference_next;
    logic [7:0]         neighbor_next;
    logic signed [7:0]  reference_tap;
    logic signed [7:0]  neighbor_tap;
    logic               tap_first;
    logic signed [15:0] product;
    logic               clear;

    // Job pass*LANES+LANE takes its pair and lag from the package's job order. The reference is at
    // position 8 and the neighbor at the lag's position, so each pass picks one fixed pair of taps.
    function automatic logic [PASSES-1:0][9:0] pass_taps();
        for (int p = 0; p < PASSES; p++) begin
            pass_taps[p] = {5'(sos_pkg::job_pair(LANES, p * LANES + LANE)), 5'(sos_pkg::job_lag(LANES, p * LANES + LANE))};
        end
    endfunction

    localparam logic [PASSES-1:0][9:0] TAPS = pass_taps();

    always_comb begin
        reference_next = '0;
        neighbor_next  = '0;
        for (int p = 0; p < PASSES; p++) begin
            if ((p * LANES + LANE < sos_pkg::JOBS) && select[p]) begin
                reference_next = reference_next | history[8][TAPS[p][9:5]];
                neighbor_next  = neighbor_next | history[TAPS[p][4:0]][TAPS[p][9:5] + 5'd1];
            end
        end
    end

    always_ff @(posedge clk) begin
        reference_tap <= reference_next;
        neighbor_tap  <= neighbor_next;
        tap_first     <= first;
    end

    // multiply, then accumulate
    always_ff @(posedge clk) begin
        product <= reference_tap * neighbor_tap;
        clear   <= tap_first;
    end

    always_ff @(posedge clk) begin
        if (clear) begin
            sum <= 21'(product);
        end else begin
            sum <= sum + 21'(product);
        end
    end

endmodule
