// Sample capture: takes one transmit of 4,096 beats after ctl_arm and writes each beat to the SRAM of its beat number.
// smp_ready is registered and the partition sees smp_valid one cycle late, so a beat is taken when the registered
// valid meets the ready that was driven a cycle earlier. Ready stays high only while the beats taken plus the one
// that may be in flight leave room in the transmit.
module part_capture (
    input  logic        clk,
    input  logic        gclk,
    input  logic        rst_n,
    input  logic [63:0] smp_data,
    input  logic        smp_valid,
    output logic        smp_ready,
    input  logic        ctl_arm,
    output logic        ctl_captured,
    output logic        capturing,
    output logic        write_valid,
    output logic [9:0]  write_row,
    output logic [1:0]  write_beat,
    output logic [63:0] write_data
);

    localparam logic [12:0] TRANSMIT_BEATS = 13'd4096;

    logic        arm;
    logic        valid;
    logic        ready_sent;
    logic [63:0] data;
    logic [12:0] taken;
    logic        take;
    logic        last_beat;
    logic        start;
    logic        capturing_next;
    logic [12:0] taken_next;
    logic [12:0] promised;

    // port registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            arm        <= 1'b0;
            valid      <= 1'b0;
            ready_sent <= 1'b0;
        end else begin
            arm        <= ctl_arm;
            valid      <= smp_valid;
            ready_sent <= smp_ready;
        end
    end

    always_ff @(posedge gclk) begin
        data <= smp_data;
    end

    // beat accounting
    assign take           = valid && ready_sent;
    assign last_beat      = take && (taken == TRANSMIT_BEATS - 13'd1);
    assign start          = arm && !capturing;
    assign capturing_next = start || (capturing && !last_beat);
    assign taken_next     = start ? 13'd0 : taken + {12'd0, take};
    assign promised       = taken_next + {12'd0, smp_ready};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capturing    <= 1'b0;
            taken        <= '0;
            smp_ready    <= 1'b0;
            ctl_captured <= 1'b0;
        end else begin
            capturing    <= capturing_next;
            taken        <= taken_next;
            smp_ready    <= capturing_next && (promised < TRANSMIT_BEATS);
            ctl_captured <= last_beat;
        end
    end

    // write request, registered again at the SRAM pins
    assign write_valid = take;
    assign write_row   = taken[11:2];
    assign write_beat  = taken[1:0];

    always_ff @(posedge gclk) begin
        if (take) begin
            write_data <= data;
        end
    end

endmodule
