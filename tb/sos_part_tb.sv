// Testbench of one sos_part at its own ports: records under back-pressure and across a core reset
`timescale 1ns/1ps

module sos_part_tb;

    import sos_pkg::*;

    localparam int  BEATS        = 4 * SAMPLES;
    localparam int  WINDOWS      = 3;
    localparam int  RECORDS      = 16 * WINDOWS;
    localparam int  WINDOW_LIMIT = 4000;
    localparam int  HOLD_CYCLES  = 2500;
    localparam int  RESET_DELAY  = 100;
    localparam real CLK_NS       = 9.708;
    localparam real RING_NS      = 40.0;
    localparam real RST_NS       = 40.0;
    localparam real RING_RST_NS  = 160.0;
    localparam real WATCHDOG_NS  = 1.0e6;

    // Clocks

    logic clk      = 1'b0;
    logic ring_clk = 1'b0;

    initial begin
        #0.1;
        forever #(CLK_NS / 2.0) clk = ~clk;
    end

    initial begin
        #3.3;
        forever #(RING_NS / 2.0) ring_clk = ~ring_clk;
    end

    // Design

    logic        rst_n         = 1'b1;
    logic        ring_rst_n    = 1'b1;
    logic [63:0] smp_data      = '0;
    logic        smp_valid     = 1'b0;
    logic        smp_ready;
    logic [15:0] nbr_out;
    logic        ctl_arm       = 1'b0;
    logic        ctl_captured;
    logic        ctl_win_start = 1'b0;
    logic [5:0]  ctl_win_index = '0;
    logic        ctl_win_done;
    logic [31:0] lag_data;
    logic        lag_valid;
    logic        lag_ready     = 1'b1;
    logic        ring_out;
    logic [4:0]  scan_out;

    // The eastern neighbor is a copy of this partition, which reads the same rows in the same cycles.
    sos_part dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .ring_clk      (ring_clk),
        .ring_rst_n    (ring_rst_n),
        .smp_data      (smp_data),
        .smp_valid     (smp_valid),
        .smp_ready     (smp_ready),
        .nbr_out       (nbr_out),
        .nbr_in        (nbr_out),
        .ctl_arm       (ctl_arm),
        .ctl_captured  (ctl_captured),
        .ctl_load      (1'b0),
        .ctl_win_start (ctl_win_start),
        .ctl_win_index (ctl_win_index),
        .ctl_win_done  (ctl_win_done),
        .ring_freeze   (1'b0),
        .lag_data      (lag_data),
        .lag_valid     (lag_valid),
        .lag_ready     (lag_ready),
        .ring_in       (1'b0),
        .ring_out      (ring_out),
        .ring_shift    (1'b0),
        .ring_update   (1'b0),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (5'b0),
        .scan_out      (scan_out)
    );

    // Failures

    int errors = 0;

    function automatic void fail(string text);
        errors++;
        $error("%s", text);
    endfunction

    initial begin
        #(WATCHDOG_NS);
        fail($sformatf("watchdog: the run did not end by %0.0f ns", WATCHDOG_NS));
        $finish;
    end

    // Samples

    logic [63:0] random_state = 64'h2545_f491_4f6c_dd1d;

    function automatic logic [63:0] random64();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 7;
        random_state ^= random_state << 17;
        return random_state;
    endfunction

    // Records
    // A record moves at an edge where lag_valid and the lag_ready sampled one edge earlier are
    // both 1. Everything is driven and read at the falling edge of clk, so the partition's own
    // register of lag_ready is copied here at the rising edge.

    logic        ready_registered = 1'b0;
    logic [31:0] taken [$];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            ready_registered <= 1'b0;
        else
            ready_registered <= lag_ready;
    end

    always @(negedge clk) begin
        if (rst_n && lag_valid && ready_registered)
            taken.push_back(lag_data);
    end

    // Outputs in reset and nbr_out between reads
    // The core reset clears nbr_out, and only a read reaching the read registers loads it, so it
    // must hold still from the end of a window, or from a reset, until the next window starts.

    bit          window_open = 1'b0;
    logic [15:0] nbr_held    = '0;

    always @(negedge clk) begin
        if (!rst_n) begin
            if (nbr_out !== '0)
                fail($sformatf("nbr_out reads %h in a core reset", nbr_out));
            if (smp_ready !== 1'b0 || lag_valid !== 1'b0 || ctl_captured !== 1'b0 || ctl_win_done !== 1'b0)
                fail($sformatf("smp_ready, lag_valid, ctl_captured and ctl_win_done read %b%b%b%b in a core reset",
                               smp_ready, lag_valid, ctl_captured, ctl_win_done));
            nbr_held = '0;
        end else if (window_open) begin
            nbr_held = nbr_out;
        end else if (nbr_out !== nbr_held) begin
            fail($sformatf("nbr_out changed from %h to %h with no window running", nbr_held, nbr_out));
            nbr_held = nbr_out;
        end
        if (ctl_win_done)
            window_open = 1'b0;
    end

    // Steps

    bit captured = 1'b0;

    always @(posedge clk) begin
        if (ctl_captured)
            captured = 1'b1;
    end

    task automatic cycles(int count);
        repeat (count) @(negedge clk);
    endtask

    // The reset falls a quarter cycle after a rising edge, so that it has settled at the next read.
    task automatic core_reset();
        @(posedge clk);
        #(CLK_NS / 4.0);
        rst_n = 1'b0;
        window_open = 1'b0;
        #(RST_NS);
        rst_n = 1'b1;
    endtask

    task automatic send_transmit();
        int beat = 0;

        @(negedge clk);
        ctl_arm = 1'b1;
        @(negedge clk);
        ctl_arm = 1'b0;
        while (beat < BEATS) begin
            @(negedge clk);
            smp_valid = 1'b1;
            smp_data  = random64();
            if (smp_ready)
                beat++;
        end
        @(negedge clk);
        smp_valid = 1'b0;
        for (int waited = 0; waited < 100 && !captured; waited++)
            @(negedge clk);
        if (!captured)
            fail("ctl_captured did not follow the last beat within 100 cycles");
        captured = 1'b0;
    endtask

    task automatic start_window(int index);
        @(negedge clk);
        ctl_win_start = 1'b1;
        ctl_win_index = 6'(index);
        window_open   = 1'b1;
        @(negedge clk);
        ctl_win_start = 1'b0;
    endtask

    task automatic finish_window(int index, string run);
        int waited = 0;

        while (window_open && waited < WINDOW_LIMIT) begin
            @(negedge clk);
            waited++;
        end
        if (window_open)
            fail($sformatf("%s: window %0d gave no ctl_win_done within %0d cycles", run, index, WINDOW_LIMIT));
    endtask

    task automatic collect(int windows, string run);
        int waited = 0;

        while (taken.size() < 16 * windows && waited < WINDOW_LIMIT) begin
            @(negedge clk);
            waited++;
        end
        cycles(50);
        $display("%s: %0d records by %0.1f ns", run, taken.size(), $realtime);
        if (taken.size() != 16 * windows)
            fail($sformatf("%s gave %0d records for %0d windows instead of %0d", run, taken.size(), windows, 16 * windows));
    endtask

    function automatic void compare(string run, logic [31:0] expected [$]);
        for (int i = 0; i < taken.size() && i < expected.size(); i++) begin
            if (taken[i] !== expected[i]) begin
                fail($sformatf("%s: record %0d (window %0d, pair %0d) is %h, expected %h as in the free run",
                               run, i, i / 16, i % 16, taken[i], expected[i]));
                return;
            end
        end
    endfunction

    // Run

    logic [63:0] transmit_seed;
    logic [31:0] free_records [$];

    initial begin
        #0.05;
        rst_n      = 1'b0;
        ring_rst_n = 1'b0;
        #(RST_NS);
        rst_n = 1'b1;
        #(RING_RST_NS - RST_NS);
        ring_rst_n = 1'b1;
        cycles(4);
        $display("run records, clk %0.3f ns, %0d lanes", CLK_NS, LANES);

        transmit_seed = random_state;
        send_transmit();
        cycles(20);

        // Free run: every record is taken as it comes.
        lag_ready = 1'b1;
        for (int w = 0; w < WINDOWS; w++) begin
            start_window(w);
            finish_window(w, "free run");
        end
        collect(WINDOWS, "free run");
        free_records = taken;
        taken.delete();

        // Held run: the same windows with lag_ready low. Window 0's records fill the record FIFO, so
        // the divider must wait in window 1, and window 2 cannot be copied for it until records leave.
        lag_ready = 1'b0;
        for (int w = 0; w < WINDOWS - 1; w++) begin
            start_window(w);
            finish_window(w, "held run");
        end
        start_window(WINDOWS - 1);
        cycles(HOLD_CYCLES);
        if (!window_open)
            fail("held run: window 2 finished while window 0's records filled the record FIFO");
        lag_ready = 1'b1;
        finish_window(WINDOWS - 1, "held run");
        collect(WINDOWS, "held run");
        compare("held run", free_records);
        taken.delete();

        // Core reset while the divider works through window 0's records, about 8 pairs in. The
        // records not yet taken are lost, and nbr_out must read 0 until the next window starts.
        start_window(0);
        finish_window(0, "reset run");
        cycles(RESET_DELAY);
        core_reset();
        cycles(20);
        if (taken.size() == 0 || taken.size() >= 16)
            fail($sformatf("reset run: %0d records taken before the reset, expected some of window 0's 16", taken.size()));
        taken.delete();

        // The same transmit again must give window 0's records as before the reset.
        random_state = transmit_seed;
        send_transmit();
        cycles(20);
        start_window(0);
        finish_window(0, "after the reset");
        collect(1, "after the reset");
        compare("after the reset", free_records);

        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d errors", errors);
        $finish;
    end

endmodule
