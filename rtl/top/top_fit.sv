// Fit engine datapath. Two narrow and two full multipliers, four adders, a reciprocal and a
// squarer run one statically scheduled fit step template for four contexts, each context's
// step spanning 28 cycles and the contexts staggered by 7, so every unit serves one operation
// of each phase. A context's state (A, B, C, J and P) and its long-lived step values (v0 to v2,
// element) stay in its own registers, and every other value is consumed within 7 cycles of
// being made, from a unit output or a shared hold register. The state is read through
// registered ports that take the value being written in the same cycle, so a unit's operand
// comes from a flop rather than through a context multiplexer.
module top_fit (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [3:0]       set_fit_mem,

    input  logic [2:0]       phase,
    input  logic [1:0]       slot,
    input  logic [3:0]       step,
    input  logic [3:0]       prev_step,
    input  logic [3:0]       prev_load,
    input  logic [3:0][5:0]  step_num,
    input  logic [3:0][18:0] anchor,
    input  logic [3:0]       few,

    input  logic             sw_load,
    input  logic             sw_cold,
    input  logic [1:0]       sw_ctx,
    input  logic [4:0]       sw_count,
    input  logic [9:0]       sw_centre,
    input  logic [31:0]      const_a0,
    input  logic [31:0]      const_p00,
    input  logic [31:0]      const_p11,

    input  logic [63:0]      rm_rdata_q,
    input  logic [63:0]      fm_rdata_q,

    // spare adder slot for the end-of-window unit
    input  logic             add_req,
    input  logic [31:0]      add_a,
    input  logic [31:0]      add_b,
    output logic             add_take,
    output logic             add_done,
    output logic [31:0]      add_y,

    output logic [31:0]      rd_a,
    output logic [31:0]      rd_b,
    output logic [31:0]      rd_c,
    output logic [31:0]      rd_j,
    output logic [63:0]      store_data
);

    localparam logic [31:0] ONE        = 32'h3F800000;
    localparam logic [7:0]  COLD_SCALE = 8'd51;

    // context state
    logic [31:0] p00 [4];
    logic [31:0] p01 [4];
    logic [31:0] p02 [4];
    logic [31:0] p11 [4];
    logic [31:0] p12 [4];
    logic [31:0] p22 [4];
    logic [31:0] fa [4];
    logic [31:0] fb [4];
    logic [31:0] fc [4];
    logic [31:0] fj [4];
    logic [31:0] v0 [4];
    logic [31:0] v1 [4];
    logic [31:0] v2 [4];
    logic [31:0] p00_next [4];
    logic [31:0] p01_next [4];
    logic [31:0] p02_next [4];
    logic [31:0] p11_next [4];
    logic [31:0] p12_next [4];
    logic [31:0] p22_next [4];
    logic [31:0] fa_next [4];
    logic [31:0] fb_next [4];
    logic [31:0] fc_next [4];
    logic [31:0] fj_next [4];
    logic [31:0] v0_next [4];
    logic [31:0] v1_next [4];
    logic [31:0] v2_next [4];
    logic [12:0] elem_w [4];
    logic [18:0] elem_t [4];

    logic [1:0]  c0;
    logic [1:0]  c1;
    logic [1:0]  c2;
    logic [1:0]  c3;
    logic [2:0]  phase_next;
    logic [1:0]  slot_next;
    logic [2:0]  phase_after;
    logic [1:0]  slot_after;
    logic [6:0]  hot;
    logic [1:0]  sel_p00;
    logic [1:0]  sel_p02;
    logic [1:0]  sel_row;
    logic [1:0]  sel_ab;
    logic [1:0]  sel_c;
    logic [1:0]  sel_j;
    logic [1:0]  sel_v;
    logic [1:0]  sel_v2;

    logic [31:0] rd_p00;
    logic [31:0] rd_p01;
    logic [31:0] rd_p02;
    logic [31:0] rd_p11;
    logic [31:0] rd_p12;
    logic [31:0] rd_p22;
    logic [31:0] rd_v0;
    logic [31:0] rd_v1;
    logic [31:0] rd_v2;

    logic [31:0] nm0_a;
    logic [15:0] nm0_code;
    logic [19:0] nm0_b;
    logic [31:0] nm0_y;
    logic [31:0] nm1_a;
    logic [8:0]  nm1_code;
    logic [13:0] nm1_b;
    logic [31:0] nm1_y;
    logic [31:0] fm0_a;
    logic [31:0] fm0_b;
    logic [31:0] fm0_y;
    logic [31:0] fm1_a;
    logic [31:0] fm1_b;
    logic [31:0] fm1_y;
    logic [31:0] ad0_a;
    logic [31:0] ad0_b;
    logic [31:0] ad0_y;
    logic [31:0] ad1_a;
    logic [31:0] ad1_b;
    logic [31:0] ad1_y;
    logic [31:0] ad2_a;
    logic [31:0] ad2_b;
    logic [31:0] ad2_y;
    logic [31:0] ad3_a;
    logic [31:0] ad3_b;
    logic [31:0] ad3_y;
    logic [31:0] rc_y;
    logic [31:0] sq_y;

    logic [31:0] hold_ms0;
    logic [31:0] hold_h;
    logic [31:0] hold_g;
    logic [31:0] hold_k0;
    logic [31:0] hold_k1;
    logic [31:0] hold_k2;
    logic [31:0] hold_err;
    logic [31:0] hold_e2;

    logic        load_mul;
    logic        load_p22;
    logic [31:0] load_k;
    logic [30:0] load_c;
    logic [18:0] sq_x;
    logic [31:0] element;
    logic        take_1;
    logic        take_2;

    // Narrow operands are kept as {zero, lead, fraction}, the value being 1.fraction * 2^lead,
    // so that no register bit is constant; the exponent is put back at the multiplier.
    function automatic logic [15:0] small_code(input logic [12:0] n);
        logic [3:0]  lead;
        logic [10:0] fraction;
        lead = 4'd0;
        for (int i = 0; i < 13; i++) begin
            if (n[i]) begin
                lead = 4'(i);
            end
        end
        fraction = 11'((n << (4'd12 - lead)) >> 1);
        return {n == 13'd0, lead, fraction};
    endfunction

    // u = 2e - 63
    function automatic logic [5:0] position(input logic [5:0] e);
        if (e[5]) begin
            return {e[4:0], 1'b1};
        end
        return 6'd63 - {e[4:0], 1'b0};
    endfunction

    // U as {sign, lead, fraction}; |u| is never 0
    function automatic logic [8:0] unit_u(input logic [5:0] e);
        logic [5:0] n;
        logic [2:0] lead;
        n = position(e);
        lead = 3'd0;
        for (int i = 0; i < 6; i++) begin
            if (n[i]) begin
                lead = 3'(i);
            end
        end
        return {!e[5], lead, 5'(n << (3'd5 - lead))};
    endfunction

    function automatic logic [15:0] unit_u2(input logic [5:0] e);
        logic [11:0] square;
        square = position(e) * position(e);
        return small_code({1'b0, square});
    endfunction

    assign c0 = slot;
    assign c1 = slot - 2'd1;
    assign c2 = slot - 2'd2;
    assign c3 = slot - 2'd3;

    // One-hot phase, and the read ports' contexts two cycles ahead, because each port
    // register loads in the cycle before its read.
    assign phase_next  = (phase == 3'd6) ? 3'd0 : phase + 3'd1;
    assign slot_next   = (phase == 3'd6) ? slot + 2'd1 : slot;
    assign phase_after = (phase_next == 3'd6) ? 3'd0 : phase_next + 3'd1;
    assign slot_after  = (phase_next == 3'd6) ? slot_next + 2'd1 : slot_next;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hot     <= 7'd1;
            sel_p00 <= 2'd0;
            sel_p02 <= 2'd0;
            sel_row <= 2'd0;
            sel_ab  <= 2'd0;
            sel_c   <= 2'd3;
            sel_j   <= 2'd3;
            sel_v   <= 2'd1;
            sel_v2  <= 2'd1;
        end else begin
            hot     <= 7'd1 << phase_next;
            sel_p00 <= (phase_after == 3'd5) ? slot_after - 2'd3 : slot_after;
            sel_p02 <= (phase_after == 3'd6) ? slot_after - 2'd3 : slot_after;
            sel_row <= slot_after;
            sel_ab  <= (phase_after == 3'd4) ? slot_after - 2'd1 : slot_after;
            sel_j   <= (phase_after == 3'd1) ? slot_after - 2'd1 : slot_after;
            sel_v   <= slot_after - 2'd3;
            sel_v2  <= (phase_after == 3'd3) ? slot_after - 2'd1 : slot_after - 2'd3;
            case (phase_after)
                3'd0: sel_c <= slot_after - 2'd2;
                3'd1: sel_c <= slot_after - 2'd1;
                default: sel_c <= slot_after;
            endcase
        end
    end

    // read ports, each serving one context a cycle
    always_ff @(posedge clk) begin
        rd_p00 <= p00_next[sel_p00];
        rd_p01 <= p01_next[sel_p00];
        rd_p02 <= p02_next[sel_p02];
        rd_p11 <= p11_next[sel_p02];
        rd_p12 <= p12_next[sel_row];
        rd_p22 <= p22_next[sel_row];
        rd_a   <= fa_next[sel_ab];
        rd_b   <= fb_next[sel_ab];
        rd_c   <= fc_next[sel_c];
        rd_j   <= fj_next[sel_j];
        rd_v0  <= v0_next[sel_v];
        rd_v1  <= v1_next[sel_v];
        rd_v2  <= v2_next[sel_v2];
    end

    // narrow operands, registered a cycle ahead
    always_ff @(posedge clk) begin
        (* parallel_case *) case (1'b1)
            hot[3]: nm0_code <= unit_u2(step_num[c1]);
            hot[4]: nm0_code <= small_code(elem_w[c1]);
            hot[6]: nm0_code <= small_code(elem_w[c2]);
            default: nm0_code <= unit_u2(step_num[c0]);
        endcase
        if (hot[3]) begin
            nm1_code <= unit_u(step_num[c1]);
        end else begin
            nm1_code <= unit_u(step_num[c0]);
        end
    end

    assign nm0_b = {1'b0, nm0_code[15] ? 8'd0 : 8'd127 + {4'd0, nm0_code[14:11]}, nm0_code[10:0]};
    assign nm1_b = {nm1_code[8], 8'd127 + {5'd0, nm1_code[7:5]}, nm1_code[4:0]};

    // wide operands of the narrow multipliers
    always_comb begin
        (* parallel_case *) case (1'b1)
            hot[0]: nm0_a = rc_y;
            hot[1]: nm0_a = rd_p00;
            hot[2]: nm0_a = rd_p01;
            hot[3]: nm0_a = rd_p02;
            hot[4]: nm0_a = rd_a;
            default: nm0_a = ad0_y;
        endcase
        (* parallel_case *) case (1'b1)
            hot[0]: nm1_a = ad1_y;
            hot[1]: nm1_a = rd_p01;
            hot[2]: nm1_a = rd_p11;
            hot[3]: nm1_a = rd_p12;
            default: nm1_a = rd_b;
        endcase
    end

    fp_mul #(.NARROW(12), .STAGES(1)) u_nm0 (.clk(clk), .a(nm0_a), .b(nm0_b), .y(nm0_y));
    fp_mul #(.NARROW(6), .STAGES(1)) u_nm1 (.clk(clk), .a(nm1_a), .b(nm1_b), .y(nm1_y));

    // adder 0: v0, s, h and d
    always_comb begin
        (* parallel_case *) case (1'b1)
            hot[0]: begin
                ad0_a = ad0_y;
                ad0_b = rd_c;
            end
            hot[1]: begin
                ad0_a = hold_ms0;
                ad0_b = nm1_y;
            end
            hot[3]: begin
                ad0_a = ad0_y;
                ad0_b = rd_v2;
            end
            hot[4]: begin
                ad0_a = ad0_y;
                ad0_b = rd_p02;
            end
            hot[6]: begin
                ad0_a = ONE;
                ad0_b = nm0_y;
            end
            default: begin
                ad0_a = nm0_y;
                ad0_b = nm1_y;
            end
        endcase
    end

    // adder 1: v1, v2, err and the end-of-window unit's sums
    always_comb begin
        (* parallel_case *) case (1'b1)
            hot[0]: begin
                ad1_a = sq_y;
                ad1_b = {!hold_h[31], hold_h[30:0]};
            end
            hot[5]: begin
                ad1_a = ad1_y;
                ad1_b = rd_p12;
            end
            hot[6]: begin
                ad1_a = ad1_y;
                ad1_b = rd_p22;
            end
            hot[3], hot[4]: begin
                ad1_a = nm0_y;
                ad1_b = nm1_y;
            end
            default: begin
                ad1_a = add_a;
                ad1_b = add_b;
            end
        endcase
    end

    // adders 2 and 3: state updates, differences on the covariance
    always_comb begin
        (* parallel_case *) case (1'b1)
            hot[5]: begin
                ad2_a = rd_p00;
                ad3_a = rd_p01;
            end
            hot[6]: begin
                ad2_a = rd_p02;
                ad3_a = rd_p11;
            end
            hot[0]: begin
                ad2_a = rd_p12;
                ad3_a = rd_p22;
            end
            hot[1]: begin
                ad2_a = rd_a;
                ad3_a = rd_b;
            end
            default: begin
                ad2_a = rd_c;
                ad3_a = rd_j;
            end
        endcase
        if (hot[5] || hot[6] || hot[0]) begin
            ad2_b = {!fm0_y[31], fm0_y[30:0]};
            ad3_b = {!fm1_y[31], fm1_y[30:0]};
        end else begin
            ad2_b = fm0_y;
            ad3_b = fm1_y;
        end
    end

    fp_add u_ad0 (.clk(clk), .a(ad0_a), .b(ad0_b), .y(ad0_y));
    fp_add u_ad1 (.clk(clk), .a(ad1_a), .b(ad1_b), .y(ad1_y));
    fp_add u_ad2 (.clk(clk), .a(ad2_a), .b(ad2_b), .y(ad2_y));
    fp_add u_ad3 (.clk(clk), .a(ad3_a), .b(ad3_b), .y(ad3_y));

    // full multipliers: gains, covariance and state products
    // In a load turn the covariance products become P * -2^-m, which the adders turn into the
    // widening P + fscale(P, -m). A cold window's products are zero but the last, C * -C 2^-51,
    // which makes its P22 = fscale(fmul(C, C), -51) from a cleared register.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_mul <= 1'b0;
            load_p22 <= 1'b0;
        end else begin
            load_mul <= sw_load && (sw_count == 5'd23 || sw_count == 5'd24 || sw_count == 5'd25);
            load_p22 <= sw_load && sw_cold && sw_count == 5'd25;
        end
    end

    assign load_k   = sw_cold ? 32'd0 : {1'b1, 8'd127 - {4'd0, set_fit_mem}, 23'd0};

    always_comb begin
        (* parallel_case *) case (1'b1)
            hot[0]: begin
                fm0_a = hold_k2;
                fm0_b = hold_err;
                fm1_a = hold_g;
                fm1_b = hold_e2;
            end
            hot[1]: begin
                fm0_a = rd_v0;
                fm0_b = nm0_y;
                fm1_a = rd_v1;
                fm1_b = nm0_y;
            end
            hot[2]: begin
                fm0_a = rd_v2;
                fm0_b = hold_g;
                fm1_a = ad1_y;
                fm1_b = ad1_y;
            end
            hot[3]: begin
                fm0_a = fm0_y;
                fm0_b = rd_v0;
                fm1_a = fm0_y;
                fm1_b = rd_v1;
            end
            hot[4]: begin
                fm0_a = hold_k0;
                fm0_b = rd_v2;
                fm1_a = hold_k1;
                fm1_b = rd_v1;
            end
            hot[5]: begin
                fm0_a = hold_k1;
                fm0_b = rd_v2;
                fm1_a = hold_k2;
                fm1_b = rd_v2;
            end
            default: begin
                fm0_a = hold_k0;
                fm0_b = hold_err;
                fm1_a = hold_k1;
                fm1_b = hold_err;
            end
        endcase
        if (load_mul) begin
            fm0_a = fm_rdata_q[31:0];
            fm0_b = load_k;
            fm1_a = fm_rdata_q[63:32];
            fm1_b = load_k;
            if (load_p22) begin
                fm1_a = {1'b0, load_c};
                fm1_b = {1'b1, load_c[30:23] - COLD_SCALE, load_c[22:0]};
            end
        end
    end

    fp_mul #(.NARROW(24), .STAGES(2)) u_fm0 (.clk(clk), .a(fm0_a), .b(fm0_b), .y(fm0_y));
    fp_mul #(.NARROW(24), .STAGES(2)) u_fm1 (.clk(clk), .a(fm1_a), .b(fm1_b), .y(fm1_y));

    // reciprocal of d and square of t; a cold load squares Tc = 128 c_w for its C
    fp_recip u_rc (.clk(clk), .rst_n(rst_n), .start(hot[1]), .x(ad0_y), .y(rc_y));

    always_ff @(posedge clk) begin
        if (sw_load && sw_count == 5'd18) begin
            sq_x <= {2'd0, sw_centre, 7'd0};
        end else begin
            sq_x <= elem_t[c2];
        end
        if (sw_load && sw_count == 5'd21) begin
            load_c <= sq_y[30:0];
        end
    end

    fp_square #(.WIDTH(19)) u_sq (.clk(clk), .x(sq_x), .y(sq_y));

    // hold registers, each rewritten by the next context seven cycles later
    always_ff @(posedge clk) begin
        (* parallel_case *) case (1'b1)
            hot[0]: hold_ms0 <= nm0_y;
            hot[1]: hold_g   <= nm0_y;
            hot[2]: begin
                hold_h   <= ad0_y;
                hold_err <= ad1_y;
            end
            hot[3]: begin
                hold_k0 <= fm0_y;
                hold_k1 <= fm1_y;
            end
            hot[4]: begin
                hold_k2 <= fm0_y;
                hold_e2 <= fm1_y;
            end
            default: begin
            end
        endcase
    end

    // step values of each context
    assign element = step_num[c0][0] ? rm_rdata_q[63:32] : rm_rdata_q[31:0];

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            v0_next[i] = v0[i];
            v1_next[i] = v1[i];
            v2_next[i] = v2[i];
        end
        if (hot[6]) begin
            v0_next[c0] = ad0_y;
        end
        if (hot[0]) begin
            v1_next[c1] = ad1_y;
        end
        if (hot[1]) begin
            v2_next[c1] = ad1_y;
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < 4; i++) begin
            v0[i] <= v0_next[i];
            v1[i] <= v1_next[i];
            v2[i] <= v2_next[i];
        end
        if (hot[3] && step[c0]) begin
            elem_w[c0] <= few[c0] ? 13'd0 : element[31:19];
            elem_t[c0] <= element[18:0] + anchor[c0];
        end
    end

    // state writes of the step and the widening, and the load of a new window
    always_comb begin
        for (int i = 0; i < 4; i++) begin
            p00_next[i] = p00[i];
            p01_next[i] = p01[i];
            p02_next[i] = p02[i];
            p11_next[i] = p11[i];
            p12_next[i] = p12[i];
            p22_next[i] = p22[i];
            fa_next[i]  = fa[i];
            fb_next[i]  = fb[i];
            fc_next[i]  = fc[i];
            fj_next[i]  = fj[i];
        end
        if (hot[0] && (prev_step[c0] || prev_load[c0])) begin
            p00_next[c0] = ad2_y;
            p01_next[c0] = ad3_y;
        end
        if (hot[1] && (prev_step[c0] || prev_load[c0])) begin
            p02_next[c0] = ad2_y;
            p11_next[c0] = ad3_y;
        end
        if (hot[2] && (prev_step[c0] || prev_load[c0])) begin
            p12_next[c0] = ad2_y;
            p22_next[c0] = ad3_y;
        end
        if (hot[3] && prev_step[c0]) begin
            fa_next[c0] = ad2_y;
            fb_next[c0] = ad3_y;
        end
        if (hot[4] && prev_step[c0]) begin
            fc_next[c0] = ad2_y;
            fj_next[c0] = ad3_y;
        end
        if (sw_load) begin
            case (sw_count)
                5'd22: begin
                    fa_next[sw_ctx] = sw_cold ? const_a0 : fm_rdata_q[31:0];
                    fb_next[sw_ctx] = sw_cold ? 32'd0 : fm_rdata_q[63:32];
                end
                5'd23: begin
                    fc_next[sw_ctx] = sw_cold ? {1'b0, load_c} : fm_rdata_q[31:0];
                    fj_next[sw_ctx] = 32'd0;
                end
                5'd24: begin
                    p00_next[sw_ctx] = sw_cold ? const_p00 : fm_rdata_q[31:0];
                    p01_next[sw_ctx] = sw_cold ? 32'd0 : fm_rdata_q[63:32];
                end
                5'd25: begin
                    p02_next[sw_ctx] = sw_cold ? 32'd0 : fm_rdata_q[31:0];
                    p11_next[sw_ctx] = sw_cold ? const_p11 : fm_rdata_q[63:32];
                end
                5'd26: begin
                    p12_next[sw_ctx] = sw_cold ? 32'd0 : fm_rdata_q[31:0];
                    p22_next[sw_ctx] = sw_cold ? 32'd0 : fm_rdata_q[63:32];
                end
                default: begin
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < 4; i++) begin
            p00[i] <= p00_next[i];
            p01[i] <= p01_next[i];
            p02[i] <= p02_next[i];
            p11[i] <= p11_next[i];
            p12[i] <= p12_next[i];
            p22[i] <= p22_next[i];
            fa[i]  <= fa_next[i];
            fb[i]  <= fb_next[i];
            fc[i]  <= fc_next[i];
            fj[i]  <= fj_next[i];
        end
    end

    // stored words, read one cycle before each fit memory write
    always_comb begin
        (* parallel_case *) case (1'b1)
            hot[1]: store_data = {32'd0, rd_c};
            hot[3]: store_data = {rd_p01, rd_p00};
            hot[4]: store_data = {rd_p22, rd_p12};
            hot[5]: store_data = {rd_p11, rd_p02};
            default: store_data = {rd_b, rd_a};
        endcase
    end

    // spare adder slot: phase 1 of adder 1, result two cycles later
    assign add_take = hot[1] && add_req;
    assign add_done = take_2;
    assign add_y    = ad1_y;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            take_1 <= 1'b0;
            take_2 <= 1'b0;
        end else begin
            take_1 <= add_take;
            take_2 <= take_1;
        end
    end

endmodule
