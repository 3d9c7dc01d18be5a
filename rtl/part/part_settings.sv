// Core copy of the partition settings, loaded from the frozen ring registers by ctl_load
module part_settings (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        ctl_load,
    input  logic [25:0] frozen,
    output logic [9:0]  win_start,
    output logic [7:0]  win_hop,
    output logic [3:0]  lag_limit,
    output logic [3:0]  op_shift
);

    logic load;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load <= 1'b0;
        end else begin
            load <= ctl_load;
        end
    end

    // The frozen word crosses from ring_clk. It is still by the time the top sends
    // ctl_load, which follows the freeze answer through a synchronizer.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            win_start <= sos_pkg::DEF_WIN_START;
            win_hop   <= sos_pkg::DEF_WIN_HOP;
            lag_limit <= sos_pkg::DEF_LAG_LIMIT;
            op_shift  <= sos_pkg::DEF_OP_SHIFT;
        end else if (load) begin
            win_start <= frozen[9:0];
            win_hop   <= frozen[17:10];
            lag_limit <= frozen[21:18];
            op_shift  <= frozen[25:22];
        end
    end

endmodule
