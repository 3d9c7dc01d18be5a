// Divider's copy of the trackers and weights of one window, so the next window can reuse the trackers
module part_peak_bank (
    input  logic                   clk,
    input  logic [15:0][4:0]       peak,
    input  logic [15:0][20:0]      c_minus,
    input  logic [15:0][20:0]      c_zero,
    input  logic [15:0][20:0]      c_plus,
    input  logic [15:0][12:0]      weight,
    input  logic [3:0]             pair,
    output logic [4:0]             pair_peak,
    output logic [20:0]            pair_minus,
    output logic [20:0]            pair_zero,
    output logic [20:0]            pair_plus,
    output logic [12:0]            pair_weight
);

    logic [15:0][4:0]  held_peak;
    logic [15:0][20:0] held_minus;
    logic [15:0][20:0] held_zero;
    logic [15:0][20:0] held_plus;
    logic [15:0][12:0] held_weight;

    always_ff @(posedge clk) begin
        held_peak   <= peak;
        held_minus  <= c_minus;
        held_zero   <= c_zero;
        held_plus   <= c_plus;
        held_weight <= weight;
    end

    assign pair_peak   = held_peak[pair];
    assign pair_minus  = held_minus[pair];
    assign pair_zero   = held_zero[pair];
    assign pair_plus   = held_plus[pair];
    assign pair_weight = held_weight[pair];

endmodule
