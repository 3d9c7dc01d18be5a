// Operand history of 17 rows by 17 elements; clocked only on a shift
module part_history (
    input  logic                   clk,
    input  logic                   ascending,
    input  logic [16:0][7:0]       row,
    output logic [16:0][16:0][7:0] taps
);

    // Position 8 holds the reference row r and position 8+l holds row r+l. Rows enter at
    // position 16 while the reference row climbs, and at position 0 while it falls.
    always_ff @(posedge clk) begin
        if (ascending) begin
            taps <= {row, taps[16:1]};
        end else begin
            taps <= {taps[15:0], row};
        end
    end

endmodule
