// Four-state check that no control output of sos_top or its partitions is unknown after reset
`timescale 1ns/1ps

module reset_state_tb;

    localparam real CLK_NS = 9.708;
    localparam real RING_NS = 40.0;

    logic clk = 1'b0;
    logic ring_clk = 1'b0;
    logic rst_n = 1'b1;
    logic ring_rst_n = 1'b1;
    logic [3:0] smp_valid = '0;
    logic res_ready = 1'b0;
    bit   reset_seen = 1'b0;

    wire [3:0] smp_ready;
    wire       res_valid;
    wire       ring_out;
    wire [4:0] scan_out;

    initial forever #(CLK_NS / 2.0) clk = ~clk;
    initial begin
        #3.3;
        forever #(RING_NS / 2.0) ring_clk = ~ring_clk;
    end

    sos_top dut (
        .clk(clk), .rst_n(rst_n), .ring_clk(ring_clk), .ring_rst_n(ring_rst_n),
        .smp0_data(64'h0004_0003_0002_0001), .smp0_valid(smp_valid[0]), .smp0_ready(smp_ready[0]),
        .smp1_data(64'h0004_0003_0002_0001), .smp1_valid(smp_valid[1]), .smp1_ready(smp_ready[1]),
        .smp2_data(64'h0004_0003_0002_0001), .smp2_valid(smp_valid[2]), .smp2_ready(smp_ready[2]),
        .smp3_data(64'h0004_0003_0002_0001), .smp3_valid(smp_valid[3]), .smp3_ready(smp_ready[3]),
        .res_data(), .res_valid(res_valid), .res_ready(res_ready),
        .ring_in(1'b0), .ring_out(ring_out), .ring_shift(1'b0), .ring_update(1'b0),
        .scan_en(1'b0), .test_mode(1'b0), .scan_in(5'b0), .scan_out(scan_out)
    );

    // Watched outputs
    // The partitions' own control outputs are read at their ports inside the top.
    localparam int WATCHED = 4 + 1 + 1 + 5 + 4 * 10;
    string names [WATCHED];
    logic  values [WATCHED];
    bit    core_clock [WATCHED];
    realtime first_unknown [WATCHED];

    `define PART_OUTPUTS(I, AT) \
        names[AT + 0] = `"u_part``I.smp_ready`"; values[AT + 0] = dut.u_part``I.smp_ready; \
        names[AT + 1] = `"u_part``I.ctl_captured`"; values[AT + 1] = dut.u_part``I.ctl_captured; \
        names[AT + 2] = `"u_part``I.ctl_win_done`"; values[AT + 2] = dut.u_part``I.ctl_win_done; \
        names[AT + 3] = `"u_part``I.lag_valid`"; values[AT + 3] = dut.u_part``I.lag_valid; \
        names[AT + 4] = `"u_part``I.scan_out[0]`"; values[AT + 4] = dut.u_part``I.scan_out[0]; \
        names[AT + 5] = `"u_part``I.scan_out[1]`"; values[AT + 5] = dut.u_part``I.scan_out[1]; \
        names[AT + 6] = `"u_part``I.scan_out[2]`"; values[AT + 6] = dut.u_part``I.scan_out[2]; \
        names[AT + 7] = `"u_part``I.scan_out[3]`"; values[AT + 7] = dut.u_part``I.scan_out[3]; \
        names[AT + 8] = `"u_part``I.scan_out[4]`"; values[AT + 8] = dut.u_part``I.scan_out[4]; \
        names[AT + 9] = `"u_part``I.ring_out`"; values[AT + 9] = dut.u_part``I.ring_out;

    function automatic void sample();
        for (int i = 0; i < 4; i++) begin
            names[i] = $sformatf("smp%0d_ready", i);
            values[i] = smp_ready[i];
        end
        names[4] = "res_valid";
        values[4] = res_valid;
        names[5] = "ring_out";
        values[5] = ring_out;
        for (int k = 0; k < 5; k++) begin
            names[6 + k] = $sformatf("scan_out[%0d]", k);
            values[6 + k] = scan_out[k];
        end
        `PART_OUTPUTS(0, 11)
        `PART_OUTPUTS(1, 21)
        `PART_OUTPUTS(2, 31)
        `PART_OUTPUTS(3, 41)
    endfunction

    function automatic void check(bit on_core_clock);
        sample();
        for (int i = 0; i < WATCHED; i++)
            if (core_clock[i] == on_core_clock && $isunknown(values[i]) && first_unknown[i] < 0)
                first_unknown[i] = $realtime;
    endfunction

    // Chain 4 and the ring ports belong to ring_clk, the rest to clk
    initial begin
        sample();
        for (int i = 0; i < WATCHED; i++) begin
            first_unknown[i] = -1;
            core_clock[i] = !(has_suffix(names[i], "ring_out") || has_suffix(names[i], "scan_out[4]"));
        end
    end

    function automatic bit has_suffix(string text, string suffix);
        return text.len() >= suffix.len() && text.substr(text.len() - suffix.len(), text.len() - 1) == suffix;
    endfunction

    // Outputs must be known from the first edge after the resets are asserted
    bit [3:0] woken = '0;
    always @(posedge clk) begin
        #1;
        if (!rst_n || reset_seen)
            check(1'b1);
        woken |= smp_valid & smp_ready;
    end
    always @(posedge ring_clk) begin
        #1;
        if (!ring_rst_n || reset_seen)
            check(1'b0);
    end

    // Both resets at their minimum lengths from power-up, then idle, then all four streams wake
    initial begin
        #0.05;
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        #40.0;
        rst_n = 1'b1;
        reset_seen = 1'b1;
        #120.0;
        ring_rst_n = 1'b1;
        #(200 * CLK_NS);
        smp_valid = 4'hf;
        res_ready = 1'b1;
        #(400 * CLK_NS);
        report();
    end

    task automatic report();
        int failures = 0;
        for (int i = 0; i < WATCHED; i++)
            if (first_unknown[i] >= 0) begin
                failures++;
                $display("FAIL %s: unknown at %0.1f ns", names[i], first_unknown[i]);
            end
        // The wake shows that the run went past reset with the partitions clocked
        for (int i = 0; i < 4; i++)
            if (!woken[i]) begin
                failures++;
                $display("FAIL smp%0d_ready: never 1 in the %0.0f ns after smp%0d_valid rose", i, 400 * CLK_NS, i);
            end
        if (failures == 0)
            $display("RESET STATE PASS: %0d control outputs known from the first edge after reset to %0.0f ns, all four streams woken",
                     WATCHED, $realtime);
        else
            $error("RESET STATE FAIL: %0d of %0d control outputs unknown after reset", failures, WATCHED);
        $finish;
    endtask

endmodule
