// Peak tracker of one pair: running maximum over the lags as they complete, with the lags on each side.
// The first lag inside the limit always loads the maximum, and a later lag replaces it only when larger,
// so a tie keeps the lowest lag. The lag after the maximum is kept as it arrives. Which lane holds the
// pair in a pass is registered while the lanes take their last product, one cycle ahead of the update.
module part_peak #(
    parameter int PAIR   = 0,
    parameter int LANES  = 12,
    parameter int PASSES = 23
) (
    input  logic                   clk,
    input  logic                   lane_clk,
    input  logic [LANES-1:0][20:0] sums,
    input  logic [PASSES-1:0]      select,
    input  logic [3:0]             lag_limit,
    output logic [4:0]             peak,
    output logic signed [20:0]     c_minus,
    output logic signed [20:0]     c_zero,
    output logic signed [20:0]     c_plus
);

    // whether a lane works on this pair in a pass
    function automatic logic holds_pair(input int pass, input int lane);
        return (pass * LANES + lane < sos_pkg::JOBS) && (sos_pkg::job_pair(LANES, pass * LANES + lane) == PAIR);
    endfunction

    // passes in which a lane works on this pair
    function automatic logic [PASSES-1:0] lane_passes(input int lane);
        logic [PASSES-1:0] passes;
        passes = '0;
        for (int p = 0; p < PASSES; p++) begin
            passes[p] = holds_pair(p, lane);
        end
        return passes;
    endfunction

    // lanes that ever work on this pair
    function automatic int source_count();
        int count;
        count = 0;
        for (int l = 0; l < LANES; l++) begin
            if (lane_passes(l) != '0) begin
                count++;
            end
        end
        return count;
    endfunction

    function automatic int first_source();
        for (int l = 0; l < LANES; l++) begin
            if (lane_passes(l) != '0) begin
                return l;
            end
        end
        return 0;
    endfunction

    localparam int SOURCES = source_count();
    localparam int SOURCE  = first_source();

    logic [LANES-1:0]   from_lane;
    logic [4:0]         lag_next;
    logic [4:0]         lag;
    logic [3:0]         limit;
    logic [4:0]         lowest;
    logic [4:0]         highest;
    logic               first_lag;
    logic               later_lag;
    logic               after_peak;
    logic               hit;
    logic signed [20:0] value;
    logic signed [20:0] previous;

    for (genvar l = 0; l < LANES; l++) begin : g_source
        localparam logic [PASSES-1:0] PASSES_OF_LANE = lane_passes(l);
        if (PASSES_OF_LANE != '0) begin : g_used
            always_ff @(posedge lane_clk) begin
                from_lane[l] <= |(select & PASSES_OF_LANE);
            end
        end else begin : g_unused
            assign from_lane[l] = 1'b0;
        end
    end

    // this pair's lag in each pass, 0 where no lane holds it
    function automatic logic [PASSES-1:0][4:0] pass_lags();
        pass_lags = '0;
        for (int p = 0; p < PASSES; p++) begin
            for (int l = 0; l < LANES; l++) begin
                if (holds_pair(p, l)) begin
                    pass_lags[p] = 5'(sos_pkg::job_lag(LANES, p * LANES + l));
                end
            end
        end
    endfunction

    localparam logic [PASSES-1:0][4:0] PASS_LAG = pass_lags();

    always_comb begin
        lag_next = '0;
        for (int p = 0; p < PASSES; p++) begin
            if (select[p]) begin
                lag_next = lag_next | PASS_LAG[p];
            end
        end
    end

    // The lag comparisons are registered with the lane choice, since the peak
    // and the limit hold still until the update.
    assign limit   = (lag_limit > 4'd8) ? 4'd8 : lag_limit;
    assign lowest  = 5'd8 - {1'b0, limit};
    assign highest = 5'd8 + {1'b0, limit};

    always_ff @(posedge lane_clk) begin
        lag        <= lag_next;
        first_lag  <= (lag_next == lowest);
        later_lag  <= (lag_next > lowest) && (lag_next <= highest);
        after_peak <= (lag_next == peak + 5'd1);
    end

    // A pair with one source lane takes its sum unmasked.
    if (SOURCES == 1) begin : g_one_source
        assign value = sums[SOURCE];
    end else begin : g_sources
        always_comb begin
            value = '0;
            for (int l = 0; l < LANES; l++) begin
                if (from_lane[l]) begin
                    value = value | sums[l];
                end
            end
        end
    end

    assign hit = |from_lane;

    always_ff @(posedge clk) begin
        if (hit) begin
            previous <= value;
            if (after_peak) begin
                c_plus <= value;
            end
            if (first_lag || (later_lag && (value > c_zero))) begin
                peak    <= lag;
                c_zero  <= value;
                c_minus <= previous;
            end
        end
    end

endmodule
