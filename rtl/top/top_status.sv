// Window and fit cycle counters, copied once a frame for the ring capture
module top_status (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        status_rst_n,

    input  logic        window_start,
    input  logic        window_busy,
    input  logic        frame_start,
    input  logic [2:0]  fit_windows,
    input  logic        frame_done,

    output logic [15:0] status_window_cycles,
    output logic [15:0] status_fit_cycles
);

    logic [15:0] window_cycles;
    logic [17:0] fit_window_cycles;
    logic [18:0] fit_sum;

    // counters
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_cycles <= '0;
        end else if (window_start) begin
            window_cycles <= 16'd1;
        end else if (window_busy && window_cycles != 16'hffff) begin
            window_cycles <= window_cycles + 16'd1;
        end
    end

    // The fit interleaves four windows, so its cost is the window-cycles over four.
    assign fit_sum = {1'b0, fit_window_cycles} + {16'd0, fit_windows};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fit_window_cycles <= '0;
        end else if (frame_start) begin
            fit_window_cycles <= '0;
        end else if (fit_sum[18]) begin
            fit_window_cycles <= '1;
        end else begin
            fit_window_cycles <= fit_sum[17:0];
        end
    end

    // status copies
    // These belong to the ring's status bits, so a ring reset clears them and a core reset leaves them.
    always_ff @(posedge clk or negedge status_rst_n) begin
        if (!status_rst_n) begin
            status_window_cycles <= '0;
            status_fit_cycles    <= '0;
        end else if (frame_done) begin
            status_window_cycles <= window_cycles;
            status_fit_cycles    <= fit_window_cycles[17:2];
        end
    end

endmodule
