// One correlator lane: tap registers and a signed 8x8 multiply-accumulate
module part_lane #(
    parameter int LANE   = 0,
    parameter int LANES  = 12,
    parameter int PASSES = 23
) (
    input  logic                   clk,
    input  logic [16:0][16:0][7:0] history,
    input  logic [5:0]             pass,
    input  logic                   first,
    output logic signed [20:0]     sum
);

    localparam int JOBS = 16 * 17;

    logic [7:0]         reference_choice [PASSES];
    logic [7:0]         neighbor_choice  [PASSES];
    logic [7:0]         reference_next;
    logic [7:0]         neighbor_next;
    logic signed [7:0]  reference_tap;
    logic signed [7:0]  neighbor_tap;
    logic signed [15:0] product;

    // Job pass*LANES+LANE is pair job%16 at lag index job/16. The reference is at position 8 and
    // the neighbor at the lag's position, so each pass picks one fixed pair of taps.
    for (genvar p = 0; p < PASSES; p++) begin : g_job
        localparam int JOB = p * LANES + LANE;
        if (JOB < JOBS) begin : g_used
            assign reference_choice[p] = history[8][JOB % 16];
            assign neighbor_choice[p]  = history[JOB / 16][JOB % 16 + 1];
        end else begin : g_idle
            assign reference_choice[p] = '0;
            assign neighbor_choice[p]  = '0;
        end
    end

    always_comb begin
        reference_next = '0;
        neighbor_next  = '0;
        for (int p = 0; p < PASSES; p++) begin
            if (pass == 6'(p)) begin
                reference_next = reference_choice[p];
                neighbor_next  = neighbor_choice[p];
            end
        end
    end

    always_ff @(posedge clk) begin
        reference_tap <= reference_next;
        neighbor_tap  <= neighbor_next;
    end

    // multiply-accumulate
    assign product = reference_tap * neighbor_tap;

    always_ff @(posedge clk) begin
        if (first) begin
            sum <= 21'(product);
        end else begin
            sum <= sum + 21'(product);
        end
    end

endmodule
