// Window and fit cycle counters, copied once a frame for the ring capture
module top_status (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        status_rst_n,

    input  logic        window_start,
    input  logic        window_busy,
    input  logic        frame_start,
    input  logic        fit_busy,
    input  logic        frame_done,

    output logic [15:0] status_window_cycles,
    output logic [15:0] status_fit_cycles
);

    logic [15:0] window_cycles;
    logic [15:0] fit_cycles;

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

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fit_cycles <= '0;
        end else if (frame_start) begin
            fit_cycles <= '0;
        end else if (fit_busy && fit_cycles != 16'hffff) begin
            fit_cycles <= fit_cycles + 16'd1;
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
            status_fit_cycles    <= fit_cycles;
        end
    end

endmodule
