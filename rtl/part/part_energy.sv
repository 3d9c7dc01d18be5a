// Window energies: one squarer-accumulator on the reference row takes each element during one pass
// in which the lanes use it (sos_pkg::energy_pass), and the end of element p+1's pass turns E[p] and
// E[p+1] into the weight of pair p.
module part_energy #(
    parameter int LANES  = 12,
    parameter int PASSES = 23
) (
    input  logic                   clk,
    input  logic                   gclk_pass,
    input  logic [16:0][7:0]       centre,
    input  logic [PASSES-1:0]      select,
    input  logic                   first,
    input  logic [5:0]             done_pass,
    output logic [15:0][12:0]      weight
);

    logic signed [7:0]  tap;
    logic [7:0]         tap_next;
    logic               tap_first;
    logic               clear;
    logic [14:0]        square;
    logic [19:0]        energy;
    logic [19:0]        previous;
    logic [19:0]        smaller;
    logic [12:0]        pair_weight;

    function automatic logic [16:0][5:0] element_passes();
        for (int e = 0; e < 17; e++) begin
            element_passes[e] = 6'(sos_pkg::energy_pass(LANES, e));
        end
    endfunction

    localparam logic [16:0][5:0] ELEMENT_PASS = element_passes();

    always_comb begin
        tap_next = '0;
        for (int e = 0; e < 17; e++) begin
            if (select[ELEMENT_PASS[e]]) begin
                tap_next = tap_next | centre[e];
            end
        end
    end

    always_ff @(posedge clk) begin
        tap       <= tap_next;
        tap_first <= first;
    end

    // square of at most 2^14, sum of 32 at most 2^19
    always_ff @(posedge clk) begin
        square <= 15'(tap * tap);
        clear  <= tap_first;
    end

    always_ff @(posedge clk) begin
        if (clear) begin
            energy <= {5'd0, square};
        end else begin
            energy <= energy + {5'd0, square};
        end
    end

    // pair weights, at the end of each pass
    assign smaller     = (energy < previous) ? energy : previous;
    assign pair_weight = 13'(smaller >> 7);

    always_ff @(posedge gclk_pass) begin
        for (int e = 0; e < 17; e++) begin
            if (done_pass == ELEMENT_PASS[e]) begin
                previous <= energy;
            end
        end
        for (int p = 0; p < 16; p++) begin
            if (done_pass == ELEMENT_PASS[p + 1]) begin
                weight[p] <= pair_weight;
            end
        end
    end

endmodule
