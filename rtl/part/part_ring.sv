// Settings ring segment of a partition: shift register, holding and frozen registers
module part_ring (
    input  logic        clk,
    input  logic        gclk,
    input  logic        rst_n,
    input  logic        ring_in,
    input  logic        ring_shift,
    input  logic        ring_update,
    input  logic        ring_freeze,
    output logic        ring_out,
    output logic        busy,
    output logic [25:0] frozen
);

    localparam logic [25:0] HOLD_RESET = {sos_pkg::DEF_OP_SHIFT, sos_pkg::DEF_LAG_LIMIT,
                                          sos_pkg::DEF_WIN_HOP, sos_pkg::DEF_WIN_START};

    logic        shift_cmd;
    logic        update_cmd;
    logic        freeze_cmd;
    logic [25:0] chain;
    logic [25:0] holding;

    // commands, acted on one ring_clk cycle after the pins
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shift_cmd  <= 1'b0;
            update_cmd <= 1'b0;
            freeze_cmd <= 1'b0;
        end else begin
            shift_cmd  <= ring_shift;
            update_cmd <= ring_update;
            freeze_cmd <= ring_freeze;
        end
    end

    assign busy = shift_cmd || update_cmd || freeze_cmd;

    // shift register; bit 25 is the register of ring_in
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            chain <= '0;
        end else if (shift_cmd && update_cmd) begin
            chain <= holding;
        end else if (shift_cmd) begin
            chain <= {ring_in, chain[25:1]};
        end
    end

    assign ring_out = chain[0];

    // holding registers
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            holding <= HOLD_RESET;
        end else if (update_cmd && !shift_cmd) begin
            holding <= chain;
        end
    end

    // Frozen registers have no reset, because a ring reset must leave the copy that a
    // pending load pulse will take. An update at the freeze edge leaves the old holding value.
    always_ff @(posedge gclk) begin
        if (freeze_cmd) begin
            frozen <= holding;
        end
    end

endmodule
