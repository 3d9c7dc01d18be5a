// 16-bit sample to 8-bit correlator operand: arithmetic right shift, then saturation
module part_operand (
    input  logic        [15:0] sample,
    input  logic        [3:0]  shift,
    output logic signed [7:0]  operand
);

    logic signed [15:0] value;
    logic        [3:0]  amount;
    logic signed [15:0] shifted;
    logic               fits;

    assign value   = sample;
    assign amount  = (shift > 4'd8) ? 4'd8 : shift;
    assign shifted = value >>> amount;
    assign fits    = (shifted[15:7] == 9'h000) || (shifted[15:7] == 9'h1ff);

    always_comb begin
        if (fits) begin
            operand = shifted[7:0];
        end else if (shifted[15]) begin
            operand = -8'sd128;
        end else begin
            operand = 8'sd127;
        end
    end

endmodule
