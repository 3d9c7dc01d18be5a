// Core end of the freeze handshake.
// A request flips the toggle that the ring end synchronizes. The ring's answer toggle comes back through
// a sync_2ff, and its edge gives one answer pulse with the legal bit. Both ends are reset by either reset,
// so a ring reset clears pending without an answer, which the sequencer takes as a cancelled freeze.
module top_freeze_core (
    input  logic clk,
    input  logic rst_n,

    input  logic request,
    output logic request_toggle,
    output logic pending,

    input  logic answer_toggle,
    input  logic answer_legal_ring,
    output logic answer,
    output logic answer_legal
);

    logic answer_sync;
    logic answer_seen;
    logic new_answer;

    sync_2ff u_sync_answer (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (answer_toggle),
        .q     (answer_sync)
    );

    assign new_answer = answer_sync != answer_seen;

    // request
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_toggle <= 1'b0;
            pending        <= 1'b0;
        end else if (request) begin
            request_toggle <= !request_toggle;
            pending        <= 1'b1;
        end else if (new_answer) begin
            pending        <= 1'b0;
        end
    end

    // answer
    // The ring's legal bit has been still for two synchronizer stages when the toggle edge is seen.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            answer_seen  <= 1'b0;
            answer       <= 1'b0;
            answer_legal <= 1'b0;
        end else begin
            answer_seen  <= answer_sync;
            answer       <= new_answer && pending;
            answer_legal <= new_answer && answer_legal_ring;
        end
    end

endmodule
