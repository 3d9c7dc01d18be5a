// Truncating float reciprocal by restoring division, two radix-4 quotient digits a cycle. Each
// digit compares four times the remainder with D, 2D and 3D at once, so a cycle holds two carry
// chains in a row rather than four. An operand given with start is answered in y six cycles
// later, and the unit takes a new operand every sixth cycle at most.
module fp_recip (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic [31:0] x,
    output logic [31:0] y
);

    localparam int DIGITS = 2;

    logic [2:0]  round;
    logic        busy;
    logic [22:0] divisor;
    logic [25:0] triple;
    logic [24:0] remainder;
    logic [18:0] quotient;
    logic        sign;
    logic        zero_in;
    logic        exact;
    logic signed [9:0] exp_out;

    logic [23:0] divisor_use;
    logic [25:0] triple_use;
    logic [24:0] remainder_use;
    logic [24:0] partial [DIGITS+1];
    logic [3:0]  digits;
    logic [22:0] quotient_next;

    // The first round works on the new operand, the five others on the held remainder. The
    // leading quotient bit is always 1 and is not kept.
    assign divisor_use   = start ? {1'b1, x[22:0]} : {1'b1, divisor};
    assign triple_use    = start ? {2'b01, x[22:0]} + {1'b1, x[22:0], 1'b0} : triple;
    assign remainder_use = start ? 25'h0800000 : remainder;

    // The remainder stays below D (equal to it only for an exact power of two), so 4w and 3D
    // both fit in 26 bits and the differences in 28.
    always_comb begin
        partial[0] = remainder_use;
        for (int i = 0; i < DIGITS; i++) begin
            logic [27:0] four;
            logic [27:0] less_one;
            logic [27:0] less_two;
            logic [27:0] less_three;
            four       = {1'b0, partial[i], 2'b00};
            less_one   = four - {4'd0, divisor_use};
            less_two   = four - {3'd0, divisor_use, 1'b0};
            less_three = four - {2'd0, triple_use};
            if (!less_three[27]) begin
                digits[3-2*i -: 2] = 2'd3;
                partial[i+1] = less_three[24:0];
            end else if (!less_two[27]) begin
                digits[3-2*i -: 2] = 2'd2;
                partial[i+1] = less_two[24:0];
            end else if (!less_one[27]) begin
                digits[3-2*i -: 2] = 2'd1;
                partial[i+1] = less_one[24:0];
            end else begin
                digits[3-2*i -: 2] = 2'd0;
                partial[i+1] = four[24:0];
            end
        end
    end

    assign quotient_next = {quotient, digits};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            round <= 3'd0;
            busy  <= 1'b0;
        end else if (start) begin
            round <= 3'd1;
            busy  <= 1'b1;
        end else if (busy) begin
            round <= round + 3'd1;
            busy  <= round != 3'd5;
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            divisor   <= x[22:0];
            triple    <= triple_use;
            remainder <= partial[DIGITS];
            quotient  <= {16'd0, digits[2:0]};
            sign      <= x[31];
            zero_in   <= x[30:23] == 8'd0;
            exact     <= x[22:0] == 23'd0;
            exp_out   <= (x[22:0] == 23'd0) ? 10'sd254 - $signed({2'b00, x[30:23]})
                                            : 10'sd253 - $signed({2'b00, x[30:23]});
        end else if (busy) begin
            remainder <= partial[DIGITS];
            quotient  <= quotient_next[18:0];
        end
    end

    // pack after the last round
    always_ff @(posedge clk) begin
        if (busy && round == 3'd5) begin
            if (zero_in) begin
                y <= 32'h7FFFFFFF;
            end else if (exp_out < 10'sd1) begin
                y <= 32'd0;
            end else if (exact) begin
                y <= {sign, exp_out[7:0], 23'd0};
            end else begin
                y <= {sign, exp_out[7:0], quotient_next};
            end
        end
    end

endmodule
