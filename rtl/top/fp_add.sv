// Truncating float adder of the fit, two stages
module fp_add (
    input  logic        clk,
    input  logic [31:0] a,
    input  logic [31:0] b,
    output logic [31:0] y
);

    logic [30:0] key_a;
    logic [30:0] key_b;
    logic        swap;
    logic [31:0] greater;
    logic [31:0] lesser;
    logic [7:0]  exp_small;
    logic [7:0]  shift;
    logic [4:0]  shift_cut;
    logic [24:0] big_mant;
    logic [24:0] small_mant;
    logic [24:0] aligned;
    logic [24:0] lost_mask;
    logic        sticky;
    logic        subtract;
    logic [25:0] sum;

    logic [25:0] sum_q;
    logic [7:0]  exp_q;
    logic        sign_q;

    logic [4:0]  lead;
    logic [22:0] fraction;
    logic signed [9:0] exp_out;

    // stage 1: order by magnitude, align with one guard bit and a sticky bit, add
    assign key_a = (a[30:23] == 8'd0) ? 31'd0 : a[30:0];
    assign key_b = (b[30:23] == 8'd0) ? 31'd0 : b[30:0];
    assign swap  = key_b > key_a;
    assign greater   = swap ? b : a;
    assign lesser = swap ? a : b;

    assign exp_small  = lesser[30:23];
    assign shift      = greater[30:23] - exp_small;
    assign shift_cut  = (shift > 8'd25) ? 5'd25 : shift[4:0];
    assign big_mant   = {greater[30:23] != 8'd0, greater[22:0], 1'b0};
    assign small_mant = (exp_small == 8'd0) ? 25'd0 : {1'b1, lesser[22:0], 1'b0};
    assign aligned    = small_mant >> shift_cut;
    assign lost_mask  = ~({25{1'b1}} << shift_cut);
    assign sticky     = |(small_mant & lost_mask);
    assign subtract   = greater[31] ^ lesser[31];

    // For a difference the lost bits round the subtrahend up, so the result is the floor of the exact one.
    always_comb begin
        if (subtract) begin
            sum = {1'b0, big_mant} - {1'b0, aligned} - {25'd0, sticky};
        end else begin
            sum = {1'b0, big_mant} + {1'b0, aligned};
        end
    end

    always_ff @(posedge clk) begin
        sum_q  <= sum;
        exp_q  <= greater[30:23];
        sign_q <= greater[31];
    end

    // stage 2: normalize and pack
    always_comb begin
        lead = 5'd0;
        for (int i = 0; i < 26; i++) begin
            if (sum_q[i]) begin
                lead = 5'(i);
            end
        end
    end

    assign fraction = 23'((sum_q << (5'd25 - lead)) >> 2);
    assign exp_out  = $signed({2'b00, exp_q}) + $signed({5'd0, lead}) - 10'sd24;

    always_ff @(posedge clk) begin
        if (sum_q == 26'd0 || exp_out < 10'sd1) begin
            y <= 32'd0;
        end else if (exp_out > 10'sd255) begin
            y <= {sign_q, 31'h7FFFFFFF};
        end else begin
            y <= {sign_q, exp_out[7:0], fraction};
        end
    end

endmodule
