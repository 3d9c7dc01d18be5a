// Turn control of the fit engine. Four contexts take turns of 28 cycles, one starting every
// 7 cycles, and each turn is a fit step, a switch (store the finished window, hand it to the
// end-of-window unit, load the next one and widen its covariance) or idle. Only one switch runs
// at a time, because the fit memory accesses of two overlapping switches would collide.
module top_fit_seq (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               cold_all,

    // profiled window
    input  logic               win_ready,
    input  logic [1:0]         win_slot,
    input  logic [5:0]         win_index,
    input  logic               win_parity,
    input  logic               win_few,
    input  logic [17:0]        win_wsum,
    input  logic [18:0]        win_anchor,
    input  logic [2:0]         win_seq,
    input  logic [9:0]         win_centre,
    output logic               win_take,

    input  logic               const_ok,

    // schedule
    output logic [2:0]         phase,
    output logic [1:0]         slot,
    output logic [3:0]         step,
    output logic [3:0]         prev_step,
    output logic [3:0]         prev_load,
    output logic [3:0][5:0]    step_num,
    output logic [3:0][18:0]   anchor,
    output logic [3:0]         few,

    // switch turn
    output logic               sw_load,
    output logic               sw_cold,
    output logic [1:0]         sw_ctx,
    output logic [4:0]         sw_count,
    output logic [9:0]         sw_centre,

    // end-of-window unit
    input  logic               end_ready,
    output logic               hand_start,
    output logic               hand_ab,
    output logic               hand_cj,
    output logic [5:0]         hand_index,
    output logic               hand_parity,
    output logic               hand_few,
    output logic [17:0]        hand_wsum,

    // profile slots and memories
    output logic               slot_release,
    output logic [1:0]         slot_released,
    output logic               el_req,
    output logic [7:0]         el_addr,
    output logic               fm_en,
    output logic               fm_we,
    output logic [7:0]         fm_addr,
    output logic [63:0]        fm_wdata,
    input  logic [63:0]        store_data,

    output logic               busy,
    output logic [2:0]         live_count
);

    logic [3:0]         live;
    logic [3:0]         load;
    logic [3:0][1:0]    ctx_slot;
    logic [3:0][5:0]    ctx_index;
    logic [3:0]         ctx_parity;
    logic [3:0][17:0]   ctx_wsum;
    logic [3:0][2:0]    ctx_seq;
    logic [47:0]        warm;
    logic [2:0]         hand_next;

    logic               sw_busy;
    logic               sw_store;
    logic               sw_few;
    logic [5:0]         sw_old;
    logic [5:0]         sw_new;

    logic               decide;
    logic [1:0]         next;
    logic               finished;
    logic               sw_free;
    logic               do_step;
    logic               do_store;
    logic               do_load;
    logic               win_warm;
    logic [7:0]         old_base;
    logic [7:0]         new_base;

    // turn clock
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= 3'd0;
            slot  <= 2'd0;
        end else if (phase == 3'd6) begin
            phase <= 3'd0;
            slot  <= slot + 2'd1;
        end else begin
            phase <= phase + 3'd1;
        end
    end

    // turn decision, in the last cycle before the context's turn
    assign decide   = phase == 3'd6;
    assign next     = slot + 2'd1;
    assign finished = live[next] && step_num[next] == 6'd63;
    assign sw_free  = !sw_busy || sw_count == 5'd27;
    assign do_step  = live[next] && step_num[next] != 6'd63;
    assign do_store = finished && sw_free && end_ready && ctx_seq[next] == hand_next;
    assign win_warm = win_index < 6'd48 && warm[win_index];
    assign do_load  = win_ready && sw_free && (win_warm || const_ok) && (!live[next] || do_store);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            live       <= '0;
            step       <= '0;
            load       <= '0;
            prev_step  <= '0;
            prev_load  <= '0;
            step_num   <= '0;
            few        <= '0;
            hand_next  <= 3'd0;
            win_take   <= 1'b0;
            hand_start <= 1'b0;
        end else begin
            win_take   <= 1'b0;
            hand_start <= 1'b0;
            if (decide) begin
                step[next]      <= do_step;
                load[next]      <= do_load;
                prev_step[next] <= step[next];
                prev_load[next] <= load[next];
                if (do_step) begin
                    step_num[next] <= step_num[next] + 6'd1;
                end
                if (do_store) begin
                    live[next] <= 1'b0;
                    hand_start <= 1'b1;
                    hand_next  <= hand_next + 3'd1;
                end
                if (do_load) begin
                    live[next]     <= 1'b1;
                    step_num[next] <= 6'd0;
                    few[next]      <= win_few;
                    win_take       <= 1'b1;
                end
            end
        end
    end

    // window of each context
    always_ff @(posedge clk) begin
        if (decide && do_load) begin
            ctx_slot[next]   <= win_slot;
            ctx_index[next]  <= win_index;
            ctx_parity[next] <= win_parity;
            ctx_wsum[next]   <= win_wsum;
            ctx_seq[next]    <= win_seq;
            anchor[next]     <= win_anchor;
        end
    end

    // The handed-off window's fields are read before the decision edge overwrites them.
    always_ff @(posedge clk) begin
        if (decide && do_store) begin
            hand_index  <= ctx_index[next];
            hand_parity <= ctx_parity[next];
            hand_few    <= few[next];
            hand_wsum   <= ctx_wsum[next];
        end
    end

    // Warm windows, marked from the hand-off a cycle after the store decision. The next
    // decision that reads them comes seven cycles later.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            warm <= '0;
        end else if (cold_all) begin
            warm <= '0;
        end else if (hand_start && !hand_few) begin
            warm[hand_index] <= 1'b1;
        end
    end

    // switch turn
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sw_busy  <= 1'b0;
            sw_count <= 5'd0;
            sw_store <= 1'b0;
            sw_load  <= 1'b0;
        end else if (decide && (do_store || do_load)) begin
            sw_busy  <= 1'b1;
            sw_count <= 5'd0;
            sw_store <= do_store;
            sw_load  <= do_load;
        end else if (sw_busy) begin
            sw_busy  <= sw_count != 5'd27;
            sw_count <= sw_count + 5'd1;
        end
    end

    // A switch's fields are taken at every decision that finds the switch free, whether or not
    // a switch starts, which keeps the load decision off their enables.
    always_ff @(posedge clk) begin
        if (decide && sw_free) begin
            sw_ctx   <= next;
            sw_few   <= few[next];
            sw_old   <= ctx_index[next];
            sw_new   <= win_index;
            sw_cold   <= !win_warm;
            sw_centre <= win_centre;
        end
    end

    assign hand_ab = sw_busy && sw_store && sw_count == 5'd6;
    assign hand_cj = sw_busy && sw_store && sw_count == 5'd8;

    // Fit memory, five words a window: {P01,P00}, {P11,P02}, {P22,P12}, {B,A}, {0,C}.
    // Stores read the state in the cycle before the access, loads land in the state two
    // cycles after it.
    assign old_base = {2'b00, sw_old} + {sw_old, 2'b00};
    assign new_base = {2'b00, sw_new} + {sw_new, 2'b00};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fm_en   <= 1'b0;
            fm_we   <= 1'b0;
            fm_addr <= 8'd0;
        end else begin
            fm_en <= 1'b0;
            fm_we <= 1'b0;
            if (sw_busy && sw_store && !sw_few) begin
                case (sw_count)
                    5'd3: begin
                        fm_en   <= 1'b1;
                        fm_we   <= 1'b1;
                        fm_addr <= old_base;
                    end
                    5'd4: begin
                        fm_en   <= 1'b1;
                        fm_we   <= 1'b1;
                        fm_addr <= old_base + 8'd2;
                    end
                    5'd5: begin
                        fm_en   <= 1'b1;
                        fm_we   <= 1'b1;
                        fm_addr <= old_base + 8'd1;
                    end
                    5'd6: begin
                        fm_en   <= 1'b1;
                        fm_we   <= 1'b1;
                        fm_addr <= old_base + 8'd3;
                    end
                    5'd8: begin
                        fm_en   <= 1'b1;
                        fm_we   <= 1'b1;
                        fm_addr <= old_base + 8'd4;
                    end
                    default: begin
                    end
                endcase
            end
            if (sw_busy && sw_load && !sw_cold) begin
                case (sw_count)
                    5'd19: begin
                        fm_en   <= 1'b1;
                        fm_addr <= new_base + 8'd3;
                    end
                    5'd20: begin
                        fm_en   <= 1'b1;
                        fm_addr <= new_base + 8'd4;
                    end
                    5'd21: begin
                        fm_en   <= 1'b1;
                        fm_addr <= new_base;
                    end
                    5'd22: begin
                        fm_en   <= 1'b1;
                        fm_addr <= new_base + 8'd1;
                    end
                    5'd23: begin
                        fm_en   <= 1'b1;
                        fm_addr <= new_base + 8'd2;
                    end
                    default: begin
                    end
                endcase
            end
        end
    end

    always_ff @(posedge clk) begin
        fm_wdata <= store_data;
    end

    // element read of each step and slot release after the last one
    assign el_req  = phase == 3'd0 && step[slot];
    assign el_addr = {1'b1, ctx_slot[slot], step_num[slot][5:1]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_release <= 1'b0;
        end else begin
            slot_release <= phase == 3'd3 && step[slot] && step_num[slot] == 6'd63;
        end
    end

    always_ff @(posedge clk) begin
        slot_released <= ctx_slot[slot];
    end

    assign busy       = |live;
    assign live_count = 3'(live[0]) + 3'(live[1]) + 3'(live[2]) + 3'(live[3]);

    // Settings change only between frames, when every window has been stored.
    assert property (@(posedge clk) disable iff (!rst_n) cold_all |-> !busy);

endmodule
