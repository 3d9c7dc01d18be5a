// 16-bit sample to 8-bit correlator operand: arithmetic right shift by the one-hot amount, then saturation
module part_operand (
    input  logic        [15:0] sample,
    input  logic        [8:0]  shift,
    output logic signed [7:0]  operand
);

    logic signed [15:0] value;
    logic        [15:0] shifted;
    logic               fits;

    assign value = sample;

    always_comb begin
        shifted = '0;
        for (int k = 0; k < 9; k++) begin
            if (shift[k]) begin
                shifted = shifted | 16'(value >>> k);
            end
        end
    end

    assign fits = (shifted[15:7] == 9'h000) || (shifted[15:7] == 9'h1ff);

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
