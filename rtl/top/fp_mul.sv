// Truncating float multiplier of the fit. A narrow b carries its sign, exponent and the top
// NARROW-1 fraction bits, for operands whose lower fraction bits are zero.
module fp_mul #(
    parameter int NARROW = 24,
    parameter int STAGES = 2
) (
    input  logic        clk,
    input  logic [31:0] a,
    input  logic [NARROW+7:0] b,
    output logic [31:0] y
);

    localparam int PW = 24 + NARROW;

    logic [23:0]       mant_a;
    logic [NARROW-1:0] mant_b;
    logic [24:0]       product;
    logic signed [9:0] exp_sum;
    logic              zero;
    logic              sign;

    logic [24:0]       product_s;
    logic signed [9:0] exp_sum_s;
    logic              zero_s;
    logic              sign_s;

    logic              top;
    logic [22:0]       fraction;
    logic signed [9:0] exp_out;

    // stage 1: mantissa product, of which truncation keeps the top 25 bits
    assign mant_a  = {1'b1, a[22:0]};
    assign mant_b  = {1'b1, b[NARROW-2:0]};
    assign product = 25'(({{NARROW{1'b0}}, mant_a} * {24'd0, mant_b}) >> (PW - 25));
    assign exp_sum = $signed({2'b00, a[30:23]}) + $signed({2'b00, b[NARROW+6:NARROW-1]}) - 10'sd127;
    assign zero    = a[30:23] == 8'd0 || b[NARROW+6:NARROW-1] == 8'd0;
    assign sign    = a[31] ^ b[NARROW+7];

    if (STAGES == 2) begin : g_two
        always_ff @(posedge clk) begin
            product_s <= product;
            exp_sum_s <= exp_sum;
            zero_s    <= zero;
            sign_s    <= sign;
        end
    end else begin : g_one
        assign product_s = product;
        assign exp_sum_s = exp_sum;
        assign zero_s    = zero;
        assign sign_s    = sign;
    end

    // last stage: one-bit normalize and pack
    assign top      = product_s[24];
    assign fraction = top ? product_s[23:1] : product_s[22:0];
    assign exp_out  = exp_sum_s + $signed({9'd0, top});

    always_ff @(posedge clk) begin
        if (zero_s || exp_out < 10'sd1) begin
            y <= 32'd0;
        end else if (exp_out > 10'sd255) begin
            y <= {sign_s, 31'h7FFFFFFF};
        end else begin
            y <= {sign_s, exp_out[7:0], fraction};
        end
    end

endmodule
