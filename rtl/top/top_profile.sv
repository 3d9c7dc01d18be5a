// Profile of one window at a time. The 64 records are drained in partition order into a small
// FIFO, and each pair's lag is summed into the cumulative profile T, written two elements to a
// word into a free profile slot. A weight-0 lag is held back as the count of a zero run, which
// the next weighted lag closes with the substituted value before its own element is written.
module top_profile (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [9:0]       set_start,
    input  logic [7:0]       set_hop,
    input  logic [5:0]       set_count,

    input  logic [3:0][31:0] lag_data,
    input  logic [3:0]       lag_valid,
    output logic [3:0]       lag_ready,

    input  logic             slot_release,
    input  logic [1:0]       slot_released,

    output logic             pw_req,
    output logic [7:0]       pw_addr,
    output logic [63:0]      pw_data,
    input  logic             pw_grant,

    output logic             win_ready,
    output logic [1:0]       win_slot,
    output logic [5:0]       win_index,
    output logic             win_parity,
    output logic             win_few,
    output logic [17:0]      win_wsum,
    output logic [18:0]      win_anchor,
    output logic [2:0]       win_seq,
    output logic [9:0]       win_centre,
    input  logic             win_take,

    output logic             claim,
    output logic             drained,
    output logic             busy
);

    localparam int DEPTH = 4;

    typedef enum logic [1:0] {
        IDLE,
        DRAIN,
        FINISH
    } state_t;

    state_t      state;
    logic [3:0]  slot_busy;
    logic [1:0]  slot;
    logic [1:0]  free_slot;
    logic        any_free;
    logic [5:0]  index;
    logic        parity;
    logic [2:0]  seq;
    logic [9:0]  centre;

    // intake
    logic [1:0]  part;
    logic [3:0]  taken;
    logic [3:0]  ready_prev;
    logic        take;
    logic [28:0] take_data;
    logic [4:0]  taken_after;
    logic        part_done;
    logic        intake_done;

    logic [28:0] fifo [DEPTH];
    logic [1:0]  fifo_rd;
    logic [1:0]  fifo_wr;
    logic [2:0]  fifo_count;
    logic [2:0]  fifo_after;
    logic        pop;
    logic [12:0] head_w;
    logic signed [15:0] head_lag;

    // substitution and cumulative sum
    logic [6:0]  pair;
    logic [5:0]  run;
    logic [5:0]  run_left;
    logic signed [15:0] run_tau;
    logic signed [15:0] last_lag;
    logic        have_last;
    logic [5:0]  element;
    logic signed [18:0] total;
    logic signed [18:0] lowest;
    logic [5:0]  weighted;
    logic [17:0] wsum;

    logic        emit;
    logic [12:0] emit_w;
    logic signed [15:0] emit_tau;
    logic signed [18:0] emit_t;
    logic signed [15:0] mean;
    logic        elem_ready;

    // words
    logic [31:0] even;
    logic [6:0]  pw_word;
    logic        word_pending;
    logic        words_done;

    // slots
    always_comb begin
        free_slot = 2'd0;
        any_free  = 1'b0;
        for (int i = 3; i >= 0; i--) begin
            if (!slot_busy[i]) begin
                free_slot = 2'(i);
                any_free  = 1'b1;
            end
        end
    end

    // A window is claimed once its first record waits, so an idle slot is never held.
    assign claim = state == IDLE && any_free && lag_valid[0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_busy <= '0;
        end else begin
            for (int i = 0; i < 4; i++) begin
                if (claim && free_slot == 2'(i)) begin
                    slot_busy[i] <= 1'b1;
                end else if (slot_release && slot_released == 2'(i)) begin
                    slot_busy[i] <= 1'b0;
                end
            end
        end
    end

    // record intake, 16 a partition; a record moves one cycle after the ready that allowed it
    assign take        = lag_valid[part] && ready_prev[part];
    assign take_data   = lag_data[part][28:0];
    assign taken_after = {1'b0, taken} + {4'd0, take};
    assign part_done   = taken_after == 5'd16;
    assign fifo_after  = fifo_count + {2'd0, take} - {2'd0, pop};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lag_ready  <= '0;
            ready_prev <= '0;
            part        <= 2'd0;
            taken       <= 4'd0;
            drained     <= 1'b0;
            intake_done <= 1'b0;
        end else begin
            ready_prev <= lag_ready;
            drained    <= 1'b0;
            lag_ready  <= '0;
            if (claim) begin
                intake_done <= 1'b0;
            end else if (state == DRAIN && !intake_done) begin
                if (part_done) begin
                    taken <= 4'd0;
                    part  <= part + 2'd1;
                    if (part == 2'd3) begin
                        drained     <= 1'b1;
                        intake_done <= 1'b1;
                    end
                end else begin
                    taken <= taken_after[3:0];
                    if (taken_after + {4'd0, lag_ready[part]} < 5'd16 && fifo_after + {2'd0, lag_ready[part]} < 3'(DEPTH)) begin
                        lag_ready[part] <= 1'b1;
                    end
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fifo_rd    <= 2'd0;
            fifo_wr    <= 2'd0;
            fifo_count <= 3'd0;
        end else begin
            fifo_count <= fifo_after;
            if (take) begin
                fifo_wr <= fifo_wr + 2'd1;
            end
            if (pop) begin
                fifo_rd <= fifo_rd + 2'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (take) begin
            fifo[fifo_wr] <= take_data;
        end
    end

    assign head_w   = fifo[fifo_rd][28:16];
    assign head_lag = fifo[fifo_rd][15:0];

    // One element a cycle. A weighted lag that closes a zero run first sets up the run and then
    // waits at the FIFO head until the run's elements are out.
    assign mean = 16'((17'(last_lag) + 17'(head_lag)) >>> 1);

    always_comb begin
        emit     = 1'b0;
        pop      = 1'b0;
        emit_w   = 13'd0;
        emit_tau = run_tau;
        if (state == DRAIN && elem_ready) begin
            if (run_left != 6'd0) begin
                emit = 1'b1;
            end else if (fifo_count != 3'd0) begin
                if (pair == 7'd63) begin
                    pop = run == 6'd0;
                end else if (head_w == 13'd0) begin
                    pop = 1'b1;
                end else if (run == 6'd0) begin
                    pop      = 1'b1;
                    emit     = 1'b1;
                    emit_w   = head_w;
                    emit_tau = head_lag;
                end
            end
        end
    end

    assign emit_t = total + 19'(emit_tau);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair      <= 7'd0;
            run       <= 6'd0;
            run_left  <= 6'd0;
            have_last <= 1'b0;
            element   <= 6'd1;
            weighted  <= 6'd0;
            wsum      <= 18'd0;
        end else if (claim) begin
            pair      <= 7'd0;
            run       <= 6'd0;
            run_left  <= 6'd0;
            have_last <= 1'b0;
            element   <= 6'd1;
            weighted  <= 6'd0;
            wsum      <= 18'd0;
        end else if (state == DRAIN && elem_ready) begin
            if (run_left != 6'd0) begin
                run_left <= run_left - 6'd1;
            end else if (fifo_count != 3'd0) begin
                if (pair == 7'd63) begin
                    // trailing zeros take the last weighted lag, or 0 without one
                    if (run != 6'd0) begin
                        run      <= 6'd0;
                        run_left <= run;
                    end else begin
                        pair <= 7'd64;
                    end
                end else if (head_w == 13'd0) begin
                    run  <= run + 6'd1;
                    pair <= pair + 7'd1;
                end else if (run != 6'd0) begin
                    run      <= 6'd0;
                    run_left <= run;
                end else begin
                    pair      <= pair + 7'd1;
                    have_last <= 1'b1;
                    weighted  <= weighted + 6'd1;
                    wsum      <= wsum + 18'(head_w);
                end
            end
            if (emit) begin
                element <= element + 6'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (claim) begin
            total  <= 19'sd0;
            lowest <= 19'sd0;
        end else if (emit) begin
            total <= emit_t;
            if (emit_t < lowest) begin
                lowest <= emit_t;
            end
        end
        if (state == DRAIN && elem_ready && run_left == 6'd0 && fifo_count != 3'd0) begin
            if (pair == 7'd63 && run != 6'd0) begin
                run_tau <= have_last ? last_lag : 16'sd0;
            end else if (pair != 7'd63 && head_w != 13'd0 && run != 6'd0) begin
                run_tau <= have_last ? mean : head_lag;
            end
        end
        if (emit && run_left == 6'd0) begin
            last_lag <= head_lag;
        end
    end

    // pairs of elements into words; element 0 (T = 0, no step) opens the first word
    assign elem_ready = !word_pending || pw_grant;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_pending <= 1'b0;
            words_done   <= 1'b0;
        end else if (claim) begin
            word_pending <= 1'b0;
            words_done   <= 1'b0;
        end else begin
            if (pw_grant) begin
                word_pending <= 1'b0;
                if (pw_word[4:0] == 5'd31) begin
                    words_done <= 1'b1;
                end
            end
            if (emit && element[0]) begin
                word_pending <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (claim) begin
            even <= 32'd0;
        end else if (emit && !element[0]) begin
            even <= {emit_w, emit_t};
        end
        if (emit && element[0]) begin
            pw_data <= {emit_w, emit_t, even};
            pw_word <= {slot, element[5:1]};
        end
    end

    assign pw_req  = word_pending;
    assign pw_addr = {1'b1, pw_word};

    // window centre
    always_ff @(posedge clk) begin
        if (claim) begin
            centre <= (index == 6'd0) ? set_start + 10'd16 : centre + {2'd0, set_hop};
        end
    end

    // window sequence
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state     <= IDLE;
            slot      <= 2'd0;
            index     <= 6'd0;
            parity    <= 1'b0;
            seq       <= 3'd0;
            win_ready <= 1'b0;
        end else begin
            if (win_take) begin
                win_ready <= 1'b0;
            end
            case (state)
                IDLE: begin
                    if (claim) begin
                        state <= DRAIN;
                        slot  <= free_slot;
                    end
                end
                DRAIN: begin
                    if (pair == 7'd64 && words_done && !word_pending) begin
                        state <= FINISH;
                    end
                end
                default: begin
                    if (!win_ready) begin
                        state     <= IDLE;
                        win_ready <= 1'b1;
                        seq       <= seq + 3'd1;
                        if (index == set_count - 6'd1) begin
                            index  <= 6'd0;
                            parity <= !parity;
                        end else begin
                            index <= index + 6'd1;
                        end
                    end
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (state == FINISH && !win_ready) begin
            win_slot   <= slot;
            win_index  <= index;
            win_parity <= parity;
            win_few    <= weighted < 6'd16;
            win_wsum   <= wsum;
            win_anchor <= 19'({2'd0, centre, 7'd0} - lowest);
            win_seq    <= seq;
            win_centre <= centre;
        end
    end

    assign busy = state != IDLE || win_ready;

endmodule
