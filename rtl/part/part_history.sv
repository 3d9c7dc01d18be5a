// Operand history of 17 rows by 17 elements, each column group clocked only on a shift that it needs
module part_history (
    input  logic [2:0]             group_clk,
    input  logic                   ascending,
    input  logic [16:0][7:0]       row,
    output logic [16:0][16:0][7:0] taps
);

    // Position 8 holds the reference row r and position 8+l holds row r+l. Rows enter at
    // position 16 while the reference row climbs, and at position 0 while it falls.
    for (genvar e = 0; e < 17; e++) begin : g_column
        localparam int GROUP = sos_pkg::element_group(e);

        always_ff @(posedge group_clk[GROUP]) begin
            for (int position = 0; position < 17; position++) begin
                if (ascending) begin
                    taps[position][e] <= (position == 16) ? row[e] : taps[position + 1][e];
                end else begin
                    taps[position][e] <= (position == 0) ? row[e] : taps[position - 1][e];
                end
            end
        end
    end

endmodule
