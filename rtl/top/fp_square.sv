// Square of an unsigned integer as a truncated float, two stages
module fp_square #(
    parameter int WIDTH = 19
) (
    input  logic             clk,
    input  logic [WIDTH-1:0] x,
    output logic [31:0]      y
);

    localparam int PW = 2 * WIDTH;

    logic [PW-1:0] product_q;
    logic [5:0]    lead;
    logic [22:0]   fraction;

    always_ff @(posedge clk) begin
        product_q <= x * x;
    end

    always_comb begin
        lead = 6'd0;
        for (int i = 0; i < PW; i++) begin
            if (product_q[i]) begin
                lead = 6'(i);
            end
        end
    end

    assign fraction = 23'((product_q << (6'(PW - 1) - lead)) >> (PW - 24));

    always_ff @(posedge clk) begin
        if (product_q == '0) begin
            y <= 32'd0;
        end else begin
            y <= {1'b0, 8'd127 + {2'b00, lead}, fraction};
        end
    end

endmodule
