// Peak tracker of one pair: running maximum over the lags as they complete, with the lags on each side.
// The first lag in_range the limit always loads the maximum, and a later lag replaces it only when larger,
// so a tie keeps the lowest lag. The lag after the maximum is kept as it arrives.
module part_peak #(
    parameter int PAIR   = 0,
    parameter int LANES  = 12,
    parameter int PASSES = 23
) (
    input  logic                              clk,
    input  logic [LANES-1:0][20:0]            sums,
    input  logic [5:0]                        done_pass,
    input  logic [3:0]                        lag_limit,
    output logic [4:0]                        peak,
    output logic signed [20:0]                c_minus,
    output logic signed [20:0]                c_zero,
    output logic signed [20:0]                c_plus
);

    localparam int JOBS = 16 * 17;

    logic [LANES-1:0]   from_lane;
    logic               hit;
    logic signed [20:0] value;
    logic [4:0]         lag;
    logic [3:0]         limit;
    logic [4:0]         lowest;
    logic [4:0]         highest;
    logic               in_range;
    logic signed [20:0] previous;

    // which lane finished this pair in the pass just done
    always_comb begin
        from_lane = '0;
        lag       = '0;
        for (int p = 0; p < PASSES; p++) begin
            for (int l = 0; l < LANES; l++) begin
                if ((p * LANES + l < JOBS) && ((p * LANES + l) % 16 == PAIR) && (done_pass == 6'(p))) begin
                    from_lane[l] = 1'b1;
                    lag          = 5'((p * LANES + l) / 16);
                end
            end
        end
    end

    always_comb begin
        value = '0;
        for (int l = 0; l < LANES; l++) begin
            if (from_lane[l]) begin
                value = sums[l];
            end
        end
    end

    assign hit     = |from_lane;
    assign limit   = (lag_limit > 4'd8) ? 4'd8 : lag_limit;
    assign lowest  = 5'd8 - {1'b0, limit};
    assign highest = 5'd8 + {1'b0, limit};
    assign in_range  = (lag >= lowest) && (lag <= highest);

    always_ff @(posedge clk) begin
        if (hit) begin
            previous <= value;
            if (lag == peak + 5'd1) begin
                c_plus <= value;
            end
            if (in_range && ((lag == lowest) || (value > c_zero))) begin
                peak    <= lag;
                c_zero  <= value;
                c_minus <= previous;
            end
        end
    end

endmodule
