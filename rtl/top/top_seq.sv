// Frame sequencer of the top, on the ungated core clock.
// Each partition wakes on its stream's first valid beat: its root gate opens, and once its reset
// synchronizer has seen enough gated edges the partition is armed. The first wake of a frame requests the
// settings freeze. With all four transmits taken, the freeze answered and the previous frame's results
// written, one load pulse goes to every level, then windows 0 to count-1 run in all four partitions together.
// After the last window a partition is disarmed at once, so its next transmit can start while the divider
// and record FIFO finish, but its clock stops only once every record has been taken.
module top_seq (
    input  logic       clk,
    input  logic       rst_n,

    input  logic [3:0] smp_valid,
    input  logic [3:0] smp_ready,
    output logic [3:0] part_clock_en,
    output logic       band_clock_en,

    output logic [3:0] ctl_arm,
    input  logic [3:0] ctl_captured,
    output logic       ctl_load,
    output logic       ctl_win_start,
    output logic [5:0] ctl_win_index,
    input  logic [3:0] ctl_win_done,
    input  logic [5:0] set_count,

    output logic       freeze_request,
    input  logic       freeze_pending,
    input  logic       freeze_answer,
    input  logic       freeze_legal,

    output logic       frame_start,
    output logic       window_busy,
    input  logic       prof_room,
    input  logic       res_frame_room,
    input  logic       records_drained,
    input  logic       frame_done,
    input  logic       active
);

    typedef enum logic [2:0] {
        FRAME_IDLE,
        FRAME_CAPTURE,
        FRAME_SETTLE,
        FRAME_START,
        FRAME_WINDOWS,
        FRAME_DRAIN
    } frame_state_t;

    typedef enum logic [2:0] {
        PART_OFF,
        PART_IDLE,
        PART_WAKE,
        PART_CAPTURE,
        PART_HELD
    } part_state_t;

    // Two gated edges release a partition's reset_sync. The arm register is set at the third, so the
    // partition's port register takes it at the fourth with one edge to spare.
    localparam logic [1:0] ARM_AFTER_EDGES = 2'd2;

    logic [3:0]   valid_q;
    logic [3:0]   captured_q;
    logic [3:0]   done_q;
    logic         frame_done_q;

    frame_state_t frame_state;
    frame_state_t frame_next;
    part_state_t  part_state [4];
    part_state_t  part_next [4];
    logic [1:0]   live [4];

    logic [3:0]   wake;
    logic [3:0]   arm_next;
    logic [3:0]   held;
    logic         disarm;
    logic         load_next;
    logic         frame_start_next;
    logic         window_start_next;
    logic         window_end;
    logic         last_window;
    logic         frame_done_edge;

    logic         draining;
    logic         first_wake;
    logic         next_woken;
    logic         freeze_waiting;
    logic         freeze_granted;
    logic         results_due;
    logic [1:0]   settle;
    logic [5:0]   window_index;
    logic [3:0]   done_mask;

    // partition inputs
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_q      <= '0;
            captured_q   <= '0;
            done_q       <= '0;
            frame_done_q <= 1'b0;
        end else begin
            valid_q      <= smp_valid;
            captured_q   <= ctl_captured;
            done_q       <= ctl_win_done;
            frame_done_q <= frame_done;
        end
    end

    // The band clock may stop with frame_done still high, so only its rising edge counts.
    assign frame_done_edge = frame_done && !frame_done_q;

    // partition states
    always_comb begin
        for (int i = 0; i < 4; i++) begin
            part_next[i] = part_state[i];
            wake[i]      = 1'b0;
            arm_next[i]  = 1'b0;
            held[i]      = part_state[i] == PART_HELD;
            case (part_state[i])
                PART_OFF: begin
                    if (valid_q[i]) begin
                        part_next[i] = PART_WAKE;
                        wake[i]      = 1'b1;
                    end
                end
                PART_IDLE: begin
                    if (valid_q[i]) begin
                        part_next[i] = PART_WAKE;
                        wake[i]      = 1'b1;
                    end else if (!smp_ready[i] && !draining) begin
                        part_next[i] = PART_OFF;
                    end
                end
                PART_WAKE: begin
                    if (live[i] >= ARM_AFTER_EDGES) begin
                        part_next[i] = PART_CAPTURE;
                        arm_next[i]  = 1'b1;
                    end
                end
                PART_CAPTURE: begin
                    if (captured_q[i]) begin
                        part_next[i] = PART_HELD;
                    end
                end
                PART_HELD: begin
                    if (disarm) begin
                        part_next[i] = PART_IDLE;
                    end
                end
                default: begin
                    part_next[i] = PART_OFF;
                end
            endcase
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < 4; i++) begin
                part_state[i] <= PART_OFF;
                live[i]       <= '0;
            end
            part_clock_en <= '0;
            ctl_arm       <= '0;
        end else begin
            for (int i = 0; i < 4; i++) begin
                part_state[i]    <= part_next[i];
                part_clock_en[i] <= part_next[i] != PART_OFF;
                if (part_clock_en[i] && live[i] != 2'd3) begin
                    live[i] <= live[i] + 2'd1;
                end
            end
            ctl_arm <= arm_next;
        end
    end

    // frame state
    assign last_window = ctl_win_index == set_count - 6'd1;
    assign draining    = frame_state == FRAME_DRAIN;
    assign first_wake  = |wake && (frame_state == FRAME_IDLE || (draining && !next_woken));
    assign window_end  = window_busy && ((done_mask | done_q) == 4'hf);

    always_comb begin
        frame_next        = frame_state;
        disarm            = 1'b0;
        load_next         = 1'b0;
        frame_start_next  = 1'b0;
        window_start_next = 1'b0;
        case (frame_state)
            FRAME_IDLE: begin
                if (|wake) begin
                    frame_next = FRAME_CAPTURE;
                end
            end
            FRAME_CAPTURE: begin
                if (&held && !freeze_waiting && !results_due) begin
                    frame_next = FRAME_SETTLE;
                    load_next  = freeze_granted;
                end
            end
            FRAME_SETTLE: begin
                if (settle == 2'd0) begin
                    frame_next = FRAME_START;
                end
            end
            FRAME_START: begin
                if (res_frame_room && prof_room) begin
                    frame_next       = FRAME_WINDOWS;
                    frame_start_next = 1'b1;
                end
            end
            FRAME_WINDOWS: begin
                if (window_end && last_window) begin
                    frame_next = FRAME_DRAIN;
                    disarm     = 1'b1;
                end else if ((window_end || !window_busy) && prof_room) begin
                    window_start_next = 1'b1;
                end
            end
            FRAME_DRAIN: begin
                if (records_drained) begin
                    frame_next = (next_woken || |wake) ? FRAME_CAPTURE : FRAME_IDLE;
                end
            end
            default: begin
                frame_next = FRAME_IDLE;
            end
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_state    <= FRAME_IDLE;
            band_clock_en  <= 1'b0;
            freeze_request <= 1'b0;
            ctl_load       <= 1'b0;
            frame_start    <= 1'b0;
            settle         <= '0;
        end else begin
            frame_state    <= frame_next;
            band_clock_en  <= frame_next != FRAME_IDLE || active;
            freeze_request <= first_wake;
            ctl_load       <= load_next;
            frame_start    <= frame_start_next;
            if (frame_state != FRAME_SETTLE) begin
                settle <= 2'd1;
            end else if (settle != 2'd0) begin
                settle <= settle - 2'd1;
            end
        end
    end

    // freeze answer
    // A cleared pending flag without an answer pulse is a freeze cancelled by a ring reset: the frame
    // then runs without a load pulse.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            freeze_waiting <= 1'b0;
            freeze_granted <= 1'b0;
        end else if (first_wake) begin
            freeze_waiting <= 1'b1;
            freeze_granted <= 1'b0;
        end else if (freeze_waiting && !freeze_request && !freeze_pending) begin
            freeze_waiting <= 1'b0;
            freeze_granted <= freeze_answer && freeze_legal;
        end
    end

    // next frame woken while this one drains
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_woken <= 1'b0;
        end else if (!draining) begin
            next_woken <= 1'b0;
        end else if (|wake) begin
            next_woken <= 1'b1;
        end
    end

    // results outstanding from the previous frame
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            results_due <= 1'b0;
        end else if (frame_start_next) begin
            results_due <= 1'b1;
        end else if (frame_done_edge) begin
            results_due <= 1'b0;
        end
    end

    // windows
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ctl_win_start <= 1'b0;
            ctl_win_index <= '0;
            window_busy   <= 1'b0;
            window_index  <= '0;
            done_mask     <= '0;
        end else begin
            ctl_win_start <= window_start_next;
            if (frame_start_next) begin
                window_index <= '0;
            end else if (window_start_next) begin
                window_index <= window_index + 6'd1;
            end
            if (window_start_next) begin
                ctl_win_index <= window_index;
                window_busy   <= 1'b1;
                done_mask     <= '0;
            end else if (window_end) begin
                window_busy   <= 1'b0;
            end else if (window_busy) begin
                done_mask     <= done_mask | done_q;
            end
        end
    end

    // A partition clock never stops while its stream is offered ready, or beats would be lost.
    for (genvar i = 0; i < 4; i++) begin : g_check
        assert property (@(posedge clk) disable iff (!rst_n) !part_clock_en[i] |-> !smp_ready[i]);
        assert property (@(posedge clk) disable iff (!rst_n) ctl_arm[i] |-> part_clock_en[i]);
    end

    assert property (@(posedge clk) disable iff (!rst_n) ctl_load |-> !window_busy);
    assert property (@(posedge clk) disable iff (!rst_n) ctl_win_start |-> frame_state == FRAME_WINDOWS);

endmodule
