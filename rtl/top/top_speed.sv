// End-of-window work: average speed, zero-offset time, local speed and quality of one window at
// a time, in window order, from the final A, B, C and J that the fit hands over. A small program
// runs the serial float unit and borrows a spare adder slot of the fit. Between windows it also
// works out the cold-start constants of the pitch in force.
module top_speed (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [9:0]  set_pitch,

    input  logic        hand_start,
    input  logic        hand_ab,
    input  logic        hand_cj,
    input  logic [5:0]  hand_index,
    input  logic        hand_parity,
    input  logic        hand_few,
    input  logic [17:0] hand_wsum,
    input  logic [31:0] rd_a,
    input  logic [31:0] rd_b,
    input  logic [31:0] rd_c,
    input  logic [31:0] rd_j,
    output logic        end_ready,

    output logic [31:0] const_a0,
    output logic [31:0] const_p00,
    output logic [31:0] const_p11,
    output logic        const_ok,

    output logic        add_req,
    output logic [31:0] add_a,
    output logic [31:0] add_b,
    input  logic        add_take,
    input  logic        add_done,
    input  logic [31:0] add_y,

    output logic        res_req,
    output logic [5:0]  res_index,
    output logic        res_parity,
    output logic [63:0] res_word,
    input  logic        res_grant,

    output logic        busy
);

    localparam logic [31:0] ONE       = 32'h3F800000;
    localparam logic signed [7:0] COLD_SHIFT = -8'sd51;
    localparam logic [31:0] R_24640   = 32'h382A392F;
    localparam logic [31:0] F_15876   = 32'h46781000;
    localparam logic [31:0] F_65535   = 32'h477FFF00;

    localparam logic [1:0] OP_MUL   = 2'd0;
    localparam logic [1:0] OP_RECIP = 2'd1;
    localparam logic [1:0] OP_SQRT  = 2'd2;
    localparam logic [1:0] OP_ADD   = 2'd3;

    typedef enum logic [2:0] {
        IDLE,
        INPUT,
        ISSUE,
        WAIT,
        WRITE
    } state_t;

    state_t      state;
    logic        constants;
    logic [4:0]  pc;
    logic [9:0]  const_pitch;

    logic [31:0] reg_a;
    logic [31:0] reg_b;
    logic [31:0] reg_c;
    logic [31:0] reg_j;
    logic [31:0] reg_v;
    logic [31:0] reg_zt;
    logic [31:0] reg_q;
    logic [31:0] reg_t;
    logic [31:0] prev_zt;
    logic [31:0] prev_q;
    logic [5:0]  index;
    logic        parity;
    logic [17:0] wsum;

    logic [15:0] avg;
    logic [15:0] local_speed;
    logic [15:0] zero_time;
    logic [15:0] quality;
    logic        bad;
    logic        no_local;

    logic [1:0]  op;
    logic [31:0] op_a;
    logic [31:0] op_b;
    logic        serial_start;
    logic        serial_done;
    logic [31:0] serial_y;
    logic [31:0] result;
    logic        result_done;
    logic        first;
    logic [4:0]  pc_next;
    logic [31:0] pitch_float;
    logic [31:0] wsum_float;
    logic [16:0] to_int;

    // itof of an integer below 2^18, and the specification's fscale and ftou
    function automatic logic [31:0] int_float(input logic [17:0] n);
        logic [4:0]  lead;
        logic [22:0] fraction;
        lead = 5'd0;
        for (int i = 0; i < 18; i++) begin
            if (n[i]) begin
                lead = 5'(i);
            end
        end
        fraction = 23'({n, 23'd0} >> lead);
        if (n == 18'd0) begin
            return 32'd0;
        end
        return {1'b0, 8'd127 + {3'd0, lead}, fraction};
    endfunction

    function automatic logic [31:0] scale(input logic [31:0] x, input logic signed [7:0] k);
        logic signed [9:0] e;
        e = $signed({2'b00, x[30:23]}) + 10'(k);
        if (x[30:23] == 8'd0 || e < 10'sd1) begin
            return 32'd0;
        end
        if (e > 10'sd255) begin
            return {x[31], 31'h7FFFFFFF};
        end
        return {x[31], e[7:0], x[22:0]};
    endfunction

    // {saturated, value} of ftou(x * 2^-down), fscale's flush to zero included
    function automatic logic [16:0] ftou(input logic [31:0] x, input logic [2:0] down);
        logic signed [9:0] e;
        logic [15:0]       whole;
        e = $signed({2'b00, x[30:23]}) - $signed({7'd0, down});
        whole = 16'({1'b1, x[22:0]} >> (10'sd150 - e));
        if (x[30:23] == 8'd0 || e < 10'sd1) begin
            return 17'd0;
        end
        if (x[31]) begin
            return {e >= 10'sd127, 16'd0};
        end
        if (e >= 10'sd143) begin
            return {1'b1, 16'hFFFF};
        end
        if (e < 10'sd127) begin
            return 17'd0;
        end
        return {1'b0, whole};
    endfunction

    // x <= 0, from its sign and exponent
    function automatic logic le_zero(input logic [8:0] sign_exp);
        return sign_exp[7:0] == 8'd0 || sign_exp[8];
    endfunction

    // The pitch changes only with a load pulse, when no window is in this unit, and its
    // constants start two cycles later, so its float form can wait a cycle in a register.
    always_ff @(posedge clk) begin
        pitch_float <= scale(int_float({6'd0, set_pitch, 2'b00} + {8'd0, set_pitch}), 8'sd13);
    end

    assign wsum_float  = int_float(wsum);
    assign first       = index == 6'd0;

    // program: operation and operands of each step
    always_comb begin
        op   = OP_MUL;
        op_a = reg_t;
        op_b = reg_t;
        if (constants) begin
            case (pc)
                5'd0: begin
                    op_a = pitch_float;
                    op_b = R_24640;
                end
                5'd1: begin
                    op_a = reg_t;
                    op_b = reg_t;
                end
                5'd2: begin
                    op_a = const_a0;
                    op_b = const_a0;
                end
                default: begin
                    op_a = const_p00;
                    op_b = F_15876;
                end
            endcase
        end else begin
            case (pc)
                5'd0: begin
                    op   = OP_SQRT;
                    op_a = reg_a;
                end
                5'd1: begin
                    op   = OP_RECIP;
                    op_a = reg_t;
                end
                5'd2: begin
                    op_a = pitch_float;
                    op_b = reg_t;
                end
                5'd3: begin
                    op   = OP_RECIP;
                    op_a = scale(reg_a, 8'sd2);
                end
                5'd4: begin
                    op_a = reg_b;
                    op_b = reg_b;
                end
                5'd5: begin
                    op_a = reg_b;
                    op_b = reg_t;
                end
                5'd6: begin
                    op   = OP_ADD;
                    op_a = reg_c;
                    op_b = {!reg_t[31], reg_t[30:0]};
                end
                5'd7: begin
                    op   = OP_SQRT;
                    op_a = reg_t;
                end
                5'd8: begin
                    op_a = reg_v;
                    op_b = reg_v;
                end
                5'd9: begin
                    op_a = reg_t;
                    op_b = reg_zt;
                end
                5'd10: begin
                    op   = OP_ADD;
                    op_a = reg_q;
                    op_b = {!prev_q[31], prev_q[30:0]};
                end
                5'd11: begin
                    op   = OP_ADD;
                    op_a = reg_zt;
                    op_b = {!prev_zt[31], prev_zt[30:0]};
                end
                5'd12: begin
                    op   = OP_RECIP;
                    op_a = reg_t;
                end
                5'd13: begin
                    op_a = reg_b;
                    op_b = reg_t;
                end
                5'd14: begin
                    op   = OP_SQRT;
                    op_a = reg_t;
                end
                5'd15: begin
                    op_a = wsum_float;
                    op_b = scale(reg_c, 8'sd8);
                end
                5'd16: begin
                    op   = OP_RECIP;
                    op_a = reg_t;
                end
                5'd17: begin
                    op_a = reg_j;
                    op_b = reg_t;
                end
                5'd18: begin
                    op   = OP_ADD;
                    op_a = ONE;
                    op_b = reg_t;
                end
                5'd19: begin
                    op   = OP_RECIP;
                    op_a = reg_t;
                end
                default: begin
                    op_a = F_65535;
                    op_b = reg_t;
                end
            endcase
        end
    end

    // the local speed steps are left out for the first window of a frame
    assign pc_next = (!constants && first && pc == 5'd9) ? 5'd15 : pc + 5'd1;

    assign serial_start = state == ISSUE && op != OP_ADD;
    assign result       = (op == OP_ADD) ? add_y : serial_y;
    assign result_done  = (op == OP_ADD) ? add_done : serial_done;
    assign to_int       = ftou(result, (pc == 5'd7) ? 3'd4 : 3'd0);

    fp_serial u_serial (
        .clk   (clk),
        .rst_n (rst_n),
        .start (serial_start),
        .op    (op),
        .a     (op_a),
        .b     (op_b),
        .done  (serial_done),
        .y     (serial_y)
    );

    // sequence
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state       <= IDLE;
            constants   <= 1'b0;
            pc          <= 5'd0;
            const_ok    <= 1'b0;
            const_pitch <= 10'd0;
            res_req     <= 1'b0;
        end else begin
            if (set_pitch != const_pitch) begin
                const_ok <= 1'b0;
            end
            case (state)
                IDLE: begin
                    pc <= 5'd0;
                    if (hand_start) begin
                        state     <= INPUT;
                        constants <= 1'b0;
                    end else if (!const_ok) begin
                        state       <= ISSUE;
                        constants   <= 1'b1;
                        const_pitch <= set_pitch;
                    end
                end
                INPUT: begin
                    if (hand_cj) begin
                        state <= ISSUE;
                    end
                end
                ISSUE: begin
                    if (op != OP_ADD || add_take) begin
                        state <= WAIT;
                    end
                end
                WAIT: begin
                    if (result_done) begin
                        if (constants && pc == 5'd3) begin
                            state    <= IDLE;
                            const_ok <= set_pitch == const_pitch;
                        end else if (!constants && pc == 5'd20) begin
                            state   <= WRITE;
                            res_req <= 1'b1;
                        end else begin
                            state <= ISSUE;
                            pc    <= pc_next;
                        end
                    end
                end
                default: begin
                    if (res_grant) begin
                        state   <= IDLE;
                        res_req <= 1'b0;
                    end
                end
            endcase
        end
    end

    // The fit takes a sum at its own phase, from registered operands.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            add_req <= 1'b0;
        end else begin
            add_req <= state == ISSUE && op == OP_ADD && !add_take;
        end
    end

    always_ff @(posedge clk) begin
        add_a <= op_a;
        add_b <= op_b;
    end

    assign end_ready = state == IDLE && const_ok;
    assign busy      = state != IDLE && !constants;

    // window inputs and step results
    always_ff @(posedge clk) begin
        if (hand_start) begin
            index  <= hand_index;
            parity <= hand_parity;
            wsum   <= hand_wsum;
        end
        if (hand_ab) begin
            reg_a <= rd_a;
            reg_b <= rd_b;
        end
        if (hand_cj) begin
            reg_c <= rd_c;
            reg_j <= rd_j;
        end

        // results of each step
        if (state == INPUT && hand_cj) begin
            bad      <= hand_few || le_zero(reg_a[31:23]) || le_zero(rd_c[31:23]);
            no_local <= 1'b0;
        end
        // every step leaves its result in reg_t, but B * B, which must not overwrite 1 / 4A
        if (state == WAIT && result_done) begin
            if (constants || pc != 5'd4) begin
                reg_t <= result;
            end
            if (constants) begin
                case (pc)
                    5'd1: const_a0 <= result;
                    5'd2: const_p00 <= scale(result, COLD_SHIFT);
                    5'd3: const_p11 <= result;
                    default: begin
                    end
                endcase
            end else begin
                case (pc)
                    5'd2: begin
                        reg_v <= result;
                        avg   <= to_int[15:0];
                        if (first) begin
                            local_speed <= to_int[15:0];
                        end
                        if (to_int[16]) begin
                            bad <= 1'b1;
                        end
                    end
                    5'd4: reg_b <= result;
                    5'd6: begin
                        if (le_zero(result[31:23])) begin
                            bad <= 1'b1;
                        end
                    end
                    5'd7: begin
                        reg_zt    <= result;
                        zero_time <= to_int[15:0];
                        if (to_int[16]) begin
                            bad <= 1'b1;
                        end
                    end
                    5'd9: reg_q <= result;
                    5'd10: begin
                        reg_b <= result;
                        if (result[30:23] != 8'd0 && result[31]) begin
                            no_local <= 1'b1;
                        end
                    end
                    5'd11: begin
                        if (le_zero(result[31:23])) begin
                            no_local <= 1'b1;
                        end
                    end
                    5'd14: begin
                        local_speed <= no_local ? 16'd0 : to_int[15:0];
                        if (no_local || to_int[16]) begin
                            bad <= 1'b1;
                        end
                    end
                    5'd20: begin
                        quality <= (bad || to_int[16]) ? 16'd0 : to_int[15:0];
                        if (le_zero(reg_a[31:23])) begin
                            avg <= 16'hFFFF;
                        end
                        prev_zt <= reg_zt;
                        prev_q  <= reg_q;
                    end
                    default: begin
                    end
                endcase
            end
        end
    end

    assign res_word   = {quality, zero_time, local_speed, avg};
    assign res_index  = index;
    assign res_parity = parity;

endmodule
