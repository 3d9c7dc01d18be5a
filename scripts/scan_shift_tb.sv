// Scan shift through every chain of a stitched netlist
`timescale 1ns/1ps

module scan_shift_tb;

    localparam int CHAINS = 5;
    localparam real PERIOD_NS = 40.0;

    logic clk = 1'b0;
    logic ring_clk = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    // Both clocks at the tester's 40 ns, half a period apart, since they stay asynchronous in shift
    initial forever #(PERIOD_NS / 2.0) clk = ~clk;
    initial begin
        #(PERIOD_NS / 4.0);
        forever #(PERIOD_NS / 2.0) ring_clk = ~ring_clk;
    end

    // Shift mode: resets released, every gate open, every reset synchronizer bypassed
`ifdef SCAN_TOP
    sos_top dut (
        .clk(clk), .rst_n(1'b1), .ring_clk(ring_clk), .ring_rst_n(1'b1),
        .smp0_data(64'd0), .smp0_valid(1'b0), .smp0_ready(),
        .smp1_data(64'd0), .smp1_valid(1'b0), .smp1_ready(),
        .smp2_data(64'd0), .smp2_valid(1'b0), .smp2_ready(),
        .smp3_data(64'd0), .smp3_valid(1'b0), .smp3_ready(),
        .res_data(), .res_valid(), .res_ready(1'b0),
        .ring_in(1'b0), .ring_out(), .ring_shift(1'b0), .ring_update(1'b0),
        .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)
    );
`else
    sos_part dut (
        .clk(clk), .rst_n(1'b1), .ring_clk(ring_clk), .ring_rst_n(1'b1),
        .smp_data(64'd0), .smp_valid(1'b0), .smp_ready(),
        .nbr_in(16'd0), .nbr_out(),
        .ctl_arm(1'b0), .ctl_captured(), .ctl_load(1'b0), .ctl_win_start(1'b0), .ctl_win_index(6'd0),
        .ctl_win_done(), .ring_freeze(1'b0),
        .lag_data(), .lag_valid(), .lag_ready(1'b0),
        .ring_in(1'b0), .ring_out(), .ring_shift(1'b0), .ring_update(1'b0),
        .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)
    );
`endif

    int failures = 0;

    // Bit n of the stream enters at shift edge n: the chain's length in zeros, then
    // as many ones, then alternating bits, then zeros again to push them out.
    function automatic logic stream_bit(int n, int length);
        case (n / length)
            0: return 1'b0;
            1: return 1'b1;
            2: return 1'(n % 2);
            default: return 1'b0;
        endcase
    endfunction

    // After edge n the last flop holds the bit that entered at edge n - length + 1
    task automatic shift_chain(int k, int length);
        int mismatches = 0;
        int first_one = -1;
        int first_bad = -1;
        logic seen;
        for (int n = 0; n < 4 * length; n++) begin
            if (k == CHAINS - 1) @(negedge ring_clk); else @(negedge clk);
            scan_in[k] = stream_bit(n, length);
            if (k == CHAINS - 1) @(posedge ring_clk); else @(posedge clk);
            #(PERIOD_NS / 8.0);
            if (n < length - 1)
                continue;
            seen = scan_out[k];
            if (seen === 1'b1 && first_one < 0)
                first_one = n;
            if (seen !== stream_bit(n - length + 1, length)) begin
                mismatches++;
                if (first_bad < 0)
                    first_bad = n;
            end
        end
        if (mismatches == 0) begin
            $display("PASS scan_chain_%0d: %0d flops, zeros, ones and alternating bits out intact after %0d shifts",
                     k, length, length);
        end else begin
            failures++;
            $display("FAIL scan_chain_%0d: %0d flops, %0d of %0d bits wrong from shift %0d, first one out after %0d shifts",
                     k, length, mismatches, 3 * length + 1, first_bad, first_one < 0 ? -1 : first_one - length + 1);
        end
    endtask

    int lengths [CHAINS];

    initial begin
        for (int k = 0; k < CHAINS; k++)
            if (!$value$plusargs($sformatf("length%0d=%%d", k), lengths[k]) || lengths[k] < 1)
                $fatal(1, "FAIL scan_shift: no length for chain %0d", k);
        fork
            shift_chain(0, lengths[0]);
            shift_chain(1, lengths[1]);
            shift_chain(2, lengths[2]);
            shift_chain(3, lengths[3]);
            shift_chain(4, lengths[4]);
        join
        if (failures == 0)
            $display("SCAN SHIFT PASS");
        else
            $error("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
        $finish;
    end

endmodule
