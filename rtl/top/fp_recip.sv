// Truncating float reciprocal, restoring division at four quotient bits a cycle.
// An operand given with start is answered in y six cycles later, and the unit takes
// a new operand every sixth cycle at most.
module fp_recip (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic [31:0] x,
    output logic [31:0] y
);

    localparam int BITS = 4;

    logic [2:0]  round;
    logic        busy;
    logic [22:0] divisor;
    logic [24:0] remainder;
    logic [22-BITS:0] quotient;
    logic        sign;
    logic        zero_in;
    logic        exact;
    logic signed [9:0] exp_out;

    logic [23:0] divisor_use;
    logic [24:0] remainder_use;
    logic [24:0] partial [BITS+1];
    logic [BITS-1:0] digits;
    logic [22:0] quotient_next;

    // The first round works on the new operand, the five others on the held remainder. The
    // leading quotient bit is always 1 and is not kept.
    assign divisor_use   = start ? {1'b1, x[22:0]} : {1'b1, divisor};
    assign remainder_use = start ? 25'h0800000 : remainder;

    always_comb begin
        partial[0] = remainder_use;
        for (int i = 0; i < BITS; i++) begin
            logic [25:0] twice;
            logic [25:0] trial;
            twice = {partial[i], 1'b0};
            trial = twice - {2'b00, divisor_use};
            digits[BITS-1-i] = !trial[25];
            partial[i+1] = trial[25] ? twice[24:0] : trial[24:0];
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
            remainder <= partial[BITS];
            quotient  <= {{(20-BITS){1'b0}}, digits[BITS-2:0]};
            sign      <= x[31];
            zero_in   <= x[30:23] == 8'd0;
            exact     <= x[22:0] == 23'd0;
            exp_out   <= (x[22:0] == 23'd0) ? 10'sd254 - $signed({2'b00, x[30:23]})
                                            : 10'sd253 - $signed({2'b00, x[30:23]});
        end else if (busy) begin
            remainder <= partial[BITS];
            quotient  <= quotient_next[22-BITS:0];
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
