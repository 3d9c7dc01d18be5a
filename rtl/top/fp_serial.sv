// Serial float unit of the end-of-window work: multiply (radix 4), reciprocal and square root
// (restoring, one bit a cycle), each truncated like the fit's pipelined units. An operation
// given with start ends with a one-cycle done, when y holds the result.
module fp_serial (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic [1:0]  op,         // 0 multiply, 1 reciprocal, 2 square root
    input  logic [31:0] a,
    input  logic [31:0] b,
    output logic        done,
    output logic [31:0] y
);

    localparam logic [1:0] OP_MUL   = 2'd0;
    localparam logic [1:0] OP_RECIP = 2'd1;

    logic [1:0]  op_q;
    logic        busy;
    logic [4:0]  count;
    logic [23:0] high;
    logic [23:0] low;
    logic [22:0] operand;
    logic [25:0] triple;
    logic [24:0] radicand;
    logic [24:0] remainder;
    logic        sign;
    logic        zero;
    logic        special;
    logic signed [9:0] exp_out;

    logic [25:0] mul_addend;
    logic [25:0] mul_sum;
    logic [25:0] div_twice;
    logic        div_fits;
    logic [24:0] div_rest;
    logic [26:0] sqrt_in;
    logic [26:0] sqrt_trial;
    logic        sqrt_fits;
    logic [24:0] sqrt_rest;
    logic        last;
    logic [24:0] product;
    logic [22:0] ratio;
    logic [22:0] root;

    // one iteration of each operation
    always_comb begin
        case (low[1:0])
            2'd0: mul_addend = 26'd0;
            2'd1: mul_addend = {3'b001, operand};
            2'd2: mul_addend = {2'b01, operand, 1'b0};
            default: mul_addend = triple;
        endcase
    end

    assign mul_sum    = {2'b00, high} + mul_addend;
    assign div_twice  = {remainder, 1'b0};
    assign div_fits   = div_twice >= {3'b001, operand};
    assign div_rest   = 25'(div_twice - {3'b001, operand});
    assign sqrt_in    = {remainder, radicand[24:23]};
    assign sqrt_trial = {1'b0, low, 2'b01};
    assign sqrt_fits  = sqrt_in >= sqrt_trial;
    assign sqrt_rest  = 25'(sqrt_in - sqrt_trial);

    assign last = (op_q == OP_MUL) ? count == 5'd11 : count == 5'd23;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy  <= 1'b0;
            count <= 5'd0;
            done  <= 1'b0;
        end else begin
            done <= busy && last;
            if (start) begin
                busy  <= 1'b1;
                count <= 5'd0;
            end else if (busy) begin
                busy  <= !last;
                count <= count + 5'd1;
            end
        end
    end

    // operand set-up
    always_ff @(posedge clk) begin
        if (start) begin
            op_q      <= op;
            high      <= 24'd0;
            remainder <= 25'h0800000;
            radicand  <= a[23] ? {1'b0, 1'b1, a[22:0]} : {1'b1, a[22:0], 1'b0};
            sign      <= (op == OP_MUL) ? a[31] ^ b[31] : a[31];
            special   <= a[22:0] == 23'd0;
            case (op)
                OP_MUL: begin
                    operand <= a[22:0];
                    triple  <= {2'b01, a[22:0]} + {1'b1, a[22:0], 1'b0};
                    low     <= {1'b1, b[22:0]};
                    zero    <= a[30:23] == 8'd0 || b[30:23] == 8'd0;
                    exp_out <= $signed({2'b00, a[30:23]}) + $signed({2'b00, b[30:23]}) - 10'sd127;
                end
                OP_RECIP: begin
                    operand <= a[22:0];
                    low     <= 24'd0;
                    zero    <= a[30:23] == 8'd0;
                    exp_out <= (a[22:0] == 23'd0) ? 10'sd254 - $signed({2'b00, a[30:23]})
                                                  : 10'sd253 - $signed({2'b00, a[30:23]});
                end
                default: begin
                    low       <= 24'd0;
                    remainder <= 25'd0;
                    zero      <= a[30:23] == 8'd0 || a[31];
                    exp_out   <= a[23] ? ($signed({2'b00, a[30:23]}) + 10'sd127) >>> 1
                                       : ($signed({2'b00, a[30:23]}) + 10'sd126) >>> 1;
                end
            endcase
        end else if (busy) begin
            case (op_q)
                OP_MUL: begin
                    high <= mul_sum[25:2];
                    low  <= {mul_sum[1:0], low[23:2]};
                end
                OP_RECIP: begin
                    remainder <= div_fits ? div_rest : div_twice[24:0];
                    low       <= {low[22:0], div_fits};
                end
                default: begin
                    remainder <= sqrt_fits ? sqrt_rest : sqrt_in[24:0];
                    low       <= {low[22:0], sqrt_fits};
                    radicand  <= {radicand[22:0], 2'b00};
                end
            endcase
        end
    end

    // pack, from the last iteration's combinational result
    assign product = mul_sum[25:1];
    assign ratio   = {low[21:0], div_fits};
    assign root    = {low[21:0], sqrt_fits};

    always_ff @(posedge clk) begin
        if (busy && last) begin
            case (op_q)
                OP_MUL: begin
                    if (zero || exp_out + $signed({9'd0, product[24]}) < 10'sd1) begin
                        y <= 32'd0;
                    end else if (exp_out + $signed({9'd0, product[24]}) > 10'sd255) begin
                        y <= {sign, 31'h7FFFFFFF};
                    end else if (product[24]) begin
                        y <= {sign, 8'(exp_out + 10'sd1), product[23:1]};
                    end else begin
                        y <= {sign, exp_out[7:0], product[22:0]};
                    end
                end
                OP_RECIP: begin
                    if (zero) begin
                        y <= 32'h7FFFFFFF;
                    end else if (exp_out < 10'sd1) begin
                        y <= 32'd0;
                    end else if (special) begin
                        y <= {sign, exp_out[7:0], 23'd0};
                    end else begin
                        y <= {sign, exp_out[7:0], ratio};
                    end
                end
                default: begin
                    y <= zero ? 32'd0 : {1'b0, exp_out[7:0], root};
                end
            endcase
        end
    end

endmodule
