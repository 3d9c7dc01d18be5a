// Square of an unsigned integer as a truncated float, two stages
module fp_square #(
    parameter int WIDTH = 19
) (
    input  logic             clk,
    input  logic [WIDTH-1:0] x,
    output logic [31:0]      y
);

    localparam int PW = 2 * WIDTH;

    logic [PW-1:2] square_high;
    logic [PW-1:2] product_high;
    logic          product_odd;
    logic [PW-1:0] product_q;
    logic [5:0]    lead;
    logic [22:0]   fraction;

    // Bit 1 of a square is always 0, so it is not kept.
    assign square_high = (PW-2)'(({{WIDTH{1'b0}}, x} * {{WIDTH{1'b0}}, x}) >> 2);

    always_ff @(posedge clk) begin
        product_high <= square_high;
        product_odd  <= x[0];
    end

    assign product_q = {product_high, 1'b0, product_odd};

    always_comb begin
        lead = 6'd0;
        for (int i = 0; i < PW; i++) begin
            if (product_q[i]) begin
                lead = 6'(i);
            end
        end
    end

    assign fraction = 23'((product_q << (6'(PW - 1) - lead)) >> (PW - 24));

    assign y[31] = 1'b0;

    always_ff @(posedge clk) begin
        if (product_q == '0) begin
            y[30:0] <= 31'd0;
        end else begin
            y[30:0] <= {8'd127 + {2'b00, lead}, fraction};
        end
    end

endmodule
