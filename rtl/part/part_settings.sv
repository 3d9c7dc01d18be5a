// Core copy of the partition settings, loaded from the frozen ring registers by ctl_load
module part_settings (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        ctl_load,
    input  logic [25:0] frozen,
    output logic [9:0]  win_start,
    output logic [7:0]  win_hop,
    output logic [3:0]  lag_limit,
    output logic [8:0]  op_shift
);

    localparam logic [8:0] DEF_SHIFT_SELECT = 9'd1 << ((sos_pkg::DEF_OP_SHIFT > 4'd8) ? 4'd8 : sos_pkg::DEF_OP_SHIFT);

    logic       load;
    logic [3:0] frozen_shift;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load <= 1'b0;
        end else begin
            load <= ctl_load;
        end
    end

    // The operand shift is kept as a one-hot amount of 0 to 8, since it steers every operand.
    assign frozen_shift = frozen[25:22];

    // The frozen word crosses from ring_clk. It is still by the time the top sends
    // ctl_load, which follows the freeze answer through a synchronizer.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            win_start <= sos_pkg::DEF_WIN_START;
            win_hop   <= sos_pkg::DEF_WIN_HOP;
            lag_limit <= sos_pkg::DEF_LAG_LIMIT;
            op_shift  <= DEF_SHIFT_SELECT;
        end else if (load) begin
            win_start <= frozen[9:0];
            win_hop   <= frozen[17:10];
            lag_limit <= frozen[21:18];
            op_shift  <= 9'd1 << ((frozen_shift > 4'd8) ? 4'd8 : frozen_shift);
        end
    end

endmodule
