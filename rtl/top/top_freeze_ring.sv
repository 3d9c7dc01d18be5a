// Ring end of the freeze handshake.
// A new request toggle from the core sends one ring_freeze pulse to all five levels when a set has been
// loaded since the last ring reset. Every level registers the pulse and copies at the following edge. The
// answer toggles one edge after the copy and carries the legality of the top's frozen set.
module top_freeze_ring (
    input  logic ring_clk,
    input  logic rst_n,

    input  logic request_toggle,
    input  logic loaded,
    input  logic frozen_legal,

    output logic ring_freeze,
    output logic verdict,
    output logic answer_toggle,
    output logic answer_legal
);

    logic request_sync;
    logic request_seen;
    logic new_request;
    logic copying;
    logic copied;

    sync_2ff u_sync_request (
        .clk   (ring_clk),
        .rst_n (rst_n),
        .d     (request_toggle),
        .q     (request_sync)
    );

    assign new_request = request_sync != request_seen;

    // freeze pulse, then the levels' copy edge
    always_ff @(posedge ring_clk or negedge rst_n) begin
        if (!rst_n) begin
            request_seen <= 1'b0;
            ring_freeze  <= 1'b0;
            copying      <= 1'b0;
            copied       <= 1'b0;
        end else begin
            request_seen <= request_sync;
            ring_freeze  <= new_request && loaded;
            copying      <= ring_freeze;
            copied       <= copying;
        end
    end

    // answer
    // The legal bit changes at the same edge as the toggle. The core samples it two synchronizer
    // stages later, when it has long settled.
    always_ff @(posedge ring_clk or negedge rst_n) begin
        if (!rst_n) begin
            answer_toggle <= 1'b0;
            answer_legal  <= 1'b0;
            verdict       <= 1'b0;
        end else if (new_request && !loaded) begin
            answer_toggle <= !answer_toggle;
            answer_legal  <= 1'b0;
            verdict       <= 1'b0;
        end else if (copied) begin
            answer_toggle <= !answer_toggle;
            answer_legal  <= frozen_legal;
            verdict       <= 1'b1;
        end else begin
            verdict       <= 1'b0;
        end
    end

endmodule
