// Window energies: one squarer-accumulator on the reference row takes element p during pass p,
// and the end of pass p+1 turns E[p] and E[p+1] into the weight of pair p.
module part_energy (
    input  logic                   clk,
    input  logic                   gclk_pass,
    input  logic [16:0][7:0]       centre,
    input  logic [16:0]            select,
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

    always_comb begin
        tap_next = '0;
        for (int e = 0; e < 17; e++) begin
            if (select[e]) begin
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
        if (done_pass < 6'd17) begin
            previous <= energy;
        end
        for (int p = 0; p < 16; p++) begin
            if (done_pass == 6'(p + 1)) begin
                weight[p] <= pair_weight;
            end
        end
    end

endmodule
