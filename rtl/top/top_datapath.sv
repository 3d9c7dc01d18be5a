// Datapath of the top: profile, fit engine, end-of-window unit and result buffer, with the
// access order of u_mem_res and the status that the sequencer and the band clock follow.
module top_datapath (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [9:0]       set_start,
    input  logic [7:0]       set_hop,
    input  logic [5:0]       set_count,
    input  logic [9:0]       set_pitch,
    input  logic [3:0]       set_fit_mem,
    input  logic             cold_all,
    input  logic             frame_start,
    input  logic             win_issued,
    input  logic [3:0][31:0] lag_data,
    input  logic [3:0]       lag_valid,
    output logic [3:0]       lag_ready,
    output logic             prof_room,
    output logic             res_frame_room,
    output logic             records_drained,
    output logic             frame_done,
    output logic             fit_busy,
    output logic [2:0]       fit_windows,
    output logic             active,
    output logic             fm_en,
    output logic             fm_we,
    output logic [7:0]       fm_addr,
    output logic [63:0]      fm_wdata,
    input  logic [63:0]      fm_rdata,
    output logic             rm_en,
    output logic             rm_we,
    output logic [7:0]       rm_addr,
    output logic [63:0]      rm_wdata,
    input  logic [63:0]      rm_rdata,
    output logic [63:0]      res_data,
    output logic             res_valid,
    input  logic             res_ready
);

    // profile to fit
    logic             win_ready;
    logic [1:0]       win_slot;
    logic [5:0]       win_index;
    logic             win_parity;
    logic             win_few;
    logic [17:0]      win_wsum;
    logic [18:0]      win_anchor;
    logic [2:0]       win_seq;
    logic [9:0]       win_centre;
    logic             win_take;
    logic             claim;
    logic             drained;
    logic             profile_busy;
    logic             slot_release;
    logic [1:0]       slot_released;
    logic             pw_req;
    logic [7:0]       pw_addr;
    logic [63:0]      pw_data;

    // fit control to fit datapath
    logic [2:0]       phase;
    logic [1:0]       slot;
    logic [3:0]       step;
    logic [3:0]       prev_step;
    logic [3:0]       prev_load;
    logic [3:0][5:0]  step_num;
    logic [3:0][18:0] anchor;
    logic [3:0]       few;
    logic             sw_load;
    logic             sw_cold;
    logic [1:0]       sw_ctx;
    logic [4:0]       sw_count;
    logic [9:0]       sw_centre;
    logic             el_req;
    logic [7:0]       el_addr;
    logic [63:0]      store_data;
    logic             fit_live;
    logic [2:0]       live_count;

    // fit to end-of-window unit
    logic             end_ready;
    logic             hand_start;
    logic             hand_ab;
    logic             hand_cj;
    logic [5:0]       hand_index;
    logic             hand_parity;
    logic             hand_few;
    logic [17:0]      hand_wsum;
    logic [31:0]      rd_a;
    logic [31:0]      rd_b;
    logic [31:0]      rd_c;
    logic [31:0]      rd_j;
    logic [31:0]      const_a0;
    logic [31:0]      const_p00;
    logic [31:0]      const_p11;
    logic             const_ok;
    logic             add_req;
    logic [31:0]      add_a;
    logic [31:0]      add_b;
    logic             add_take;
    logic             add_done;
    logic [31:0]      add_y;
    logic             speed_busy;

    // results
    logic             res_req;
    logic [5:0]       res_index;
    logic             res_parity;
    logic [63:0]      res_word;
    logic             rd_req;
    logic [7:0]       rd_addr;
    logic             results_busy;

    logic [63:0]      rm_rdata_q;
    logic [63:0]      fm_rdata_q;
    logic             grant_wr;
    logic             grant_rd;
    logic             grant_pw;

    logic [2:0]       issued;
    logic [2:0]       claimed;
    logic [2:0]       drained_count;
    logic [2:0]       pending;

    top_profile u_profile (
        .clk           (clk),
        .rst_n         (rst_n),
        .set_start     (set_start),
        .set_hop       (set_hop),
        .set_count     (set_count),
        .lag_data      (lag_data),
        .lag_valid     (lag_valid),
        .lag_ready     (lag_ready),
        .slot_release  (slot_release),
        .slot_released (slot_released),
        .pw_req        (pw_req),
        .pw_addr       (pw_addr),
        .pw_data       (pw_data),
        .pw_grant      (grant_pw),
        .win_ready     (win_ready),
        .win_slot      (win_slot),
        .win_index     (win_index),
        .win_parity    (win_parity),
        .win_few       (win_few),
        .win_wsum      (win_wsum),
        .win_anchor    (win_anchor),
        .win_seq       (win_seq),
        .win_centre    (win_centre),
        .win_take      (win_take),
        .claim         (claim),
        .drained       (drained),
        .busy          (profile_busy)
    );

    top_fit_seq u_fit_seq (
        .clk           (clk),
        .rst_n         (rst_n),
        .cold_all      (cold_all),
        .win_ready     (win_ready),
        .win_slot      (win_slot),
        .win_index     (win_index),
        .win_parity    (win_parity),
        .win_few       (win_few),
        .win_wsum      (win_wsum),
        .win_anchor    (win_anchor),
        .win_seq       (win_seq),
        .win_centre    (win_centre),
        .win_take      (win_take),
        .const_ok      (const_ok),
        .phase         (phase),
        .slot          (slot),
        .step          (step),
        .prev_step     (prev_step),
        .prev_load     (prev_load),
        .step_num      (step_num),
        .anchor        (anchor),
        .few           (few),
        .sw_load       (sw_load),
        .sw_cold       (sw_cold),
        .sw_ctx        (sw_ctx),
        .sw_count      (sw_count),
        .sw_centre     (sw_centre),
        .end_ready     (end_ready),
        .hand_start    (hand_start),
        .hand_ab       (hand_ab),
        .hand_cj       (hand_cj),
        .hand_index    (hand_index),
        .hand_parity   (hand_parity),
        .hand_few      (hand_few),
        .hand_wsum     (hand_wsum),
        .slot_release  (slot_release),
        .slot_released (slot_released),
        .el_req        (el_req),
        .el_addr       (el_addr),
        .fm_en         (fm_en),
        .fm_we         (fm_we),
        .fm_addr       (fm_addr),
        .fm_wdata      (fm_wdata),
        .store_data    (store_data),
        .busy          (fit_live),
        .live_count    (live_count)
    );

    top_fit u_fit (
        .clk         (clk),
        .rst_n       (rst_n),
        .set_fit_mem (set_fit_mem),
        .phase       (phase),
        .slot        (slot),
        .step        (step),
        .prev_step   (prev_step),
        .prev_load   (prev_load),
        .step_num    (step_num),
        .anchor      (anchor),
        .few         (few),
        .sw_load     (sw_load),
        .sw_cold     (sw_cold),
        .sw_ctx      (sw_ctx),
        .sw_count    (sw_count),
        .sw_centre   (sw_centre),
        .const_a0    (const_a0),
        .const_p00   (const_p00),
        .const_p11   (const_p11),
        .rm_rdata_q  (rm_rdata_q),
        .fm_rdata_q  (fm_rdata_q),
        .add_req     (add_req),
        .add_a       (add_a),
        .add_b       (add_b),
        .add_take    (add_take),
        .add_done    (add_done),
        .add_y       (add_y),
        .rd_a        (rd_a),
        .rd_b        (rd_b),
        .rd_c        (rd_c),
        .rd_j        (rd_j),
        .store_data  (store_data)
    );

    top_speed u_speed (
        .clk         (clk),
        .rst_n       (rst_n),
        .set_pitch   (set_pitch),
        .hand_start  (hand_start),
        .hand_ab     (hand_ab),
        .hand_cj     (hand_cj),
        .hand_index  (hand_index),
        .hand_parity (hand_parity),
        .hand_few    (hand_few),
        .hand_wsum   (hand_wsum),
        .rd_a        (rd_a),
        .rd_b        (rd_b),
        .rd_c        (rd_c),
        .rd_j        (rd_j),
        .end_ready   (end_ready),
        .const_a0    (const_a0),
        .const_p00   (const_p00),
        .const_p11   (const_p11),
        .const_ok    (const_ok),
        .add_req     (add_req),
        .add_a       (add_a),
        .add_b       (add_b),
        .add_take    (add_take),
        .add_done    (add_done),
        .add_y       (add_y),
        .res_req     (res_req),
        .res_index   (res_index),
        .res_parity  (res_parity),
        .res_word    (res_word),
        .res_grant   (grant_wr),
        .busy        (speed_busy)
    );

    top_results u_results (
        .clk            (clk),
        .rst_n          (rst_n),
        .set_count      (set_count),
        .frame_start    (frame_start),
        .wr_grant       (grant_wr),
        .wr_index       (res_index),
        .wr_parity      (res_parity),
        .rd_req         (rd_req),
        .rd_addr        (rd_addr),
        .rd_grant       (grant_rd),
        .rm_rdata_q     (rm_rdata_q),
        .res_data       (res_data),
        .res_valid      (res_valid),
        .res_ready      (res_ready),
        .res_frame_room (res_frame_room),
        .frame_done     (frame_done),
        .busy           (results_busy)
    );

    // read registers at the SRAM pins
    always_ff @(posedge clk) begin
        rm_rdata_q <= rm_rdata;
        fm_rdata_q <= fm_rdata;
    end

    // u_mem_res: the fit's element reads are fixed by its schedule, the others wait
    assign grant_wr = res_req && !el_req;
    assign grant_rd = rd_req && !el_req && !res_req;
    assign grant_pw = pw_req && !el_req && !res_req && !rd_req;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rm_en    <= 1'b0;
            rm_we    <= 1'b0;
            rm_addr  <= 8'd0;
            rm_wdata <= 64'd0;
        end else begin
            rm_en <= el_req || grant_wr || grant_rd || grant_pw;
            rm_we <= grant_wr || grant_pw;
            if (el_req) begin
                rm_addr <= el_addr;
            end else if (grant_wr) begin
                rm_addr  <= {1'b0, res_parity ? 7'd48 + {1'b0, res_index} : {1'b0, res_index}};
                rm_wdata <= res_word;
            end else if (grant_rd) begin
                rm_addr <= rd_addr;
            end else if (grant_pw) begin
                rm_addr  <= pw_addr;
                rm_wdata <= pw_data;
            end
        end
    end

    // window accounting: issued, given a profile slot, and drained of records
    assign pending = issued - claimed;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issued          <= 3'd0;
            claimed         <= 3'd0;
            drained_count   <= 3'd0;
            prof_room       <= 1'b1;
            records_drained <= 1'b1;
            fit_busy        <= 1'b0;
            fit_windows     <= 3'd0;
            active          <= 1'b0;
        end else begin
            issued          <= issued + {2'd0, win_issued};
            claimed         <= claimed + {2'd0, claim};
            drained_count   <= drained_count + {2'd0, drained};
            prof_room       <= pending + {2'd0, win_issued} - {2'd0, claim} < 3'd2;
            records_drained <= issued + {2'd0, win_issued} == drained_count + {2'd0, drained};
            fit_busy        <= fit_live || speed_busy;
            fit_windows     <= live_count;
            active          <= issued != drained_count || win_issued || profile_busy || fit_live
                               || speed_busy || !end_ready || results_busy;
        end
    end

endmodule
