// Window sequencer: turns ctl_win_start into the fixed read and multiply schedule of one window.
// The history is filled with rows b-8 to b+8, then every pass of 32 cycles reads the next 31 rows in the
// opposite direction of the pass before, so the history never refills. Each cycle's step is carried down
// a pipeline that matches the read latency, the tap registers and the accumulators, and the window ends
// once the last pass has reached the peak trackers and they have been copied for the divider.
module part_window_seq #(
    parameter int LANES  = 12,
    parameter int PASSES = 23
) (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              ctl_win_start,
    input  logic [5:0]        ctl_win_index,
    output logic              ctl_win_done,
    input  logic [9:0]        win_start,
    input  logic [7:0]        win_hop,
    output logic              read_valid,
    output logic [3:0]        read_banks,
    output logic [9:0]        read_row,
    output logic              fetch_enable,
    output logic              shift,
    output logic [2:0]        shift_groups,
    output logic              shift_ascending,
    output logic              lane_enable,
    output logic [PASSES-1:0] tap_select,
    output logic              tap_first,
    output logic              pass_done,
    output logic [PASSES-1:0] done_select,
    output logic [5:0]        done_pass,
    input  logic              bank_busy,
    output logic              copy
);

    typedef enum logic [2:0] {
        IDLE,
        FILL,
        RUN,
        DRAIN,
        HANDOFF
    } state_t;

    localparam logic [5:0] LAST_PASS = 6'(PASSES - 1);

    logic       start;
    logic [5:0] index;
    state_t     state;
    logic [3:0] fill_count;
    logic [5:0] pass;
    logic [4:0] cycle;
    logic [9:0] first_row;
    logic       step_read;
    logic       step_mac;
    logic       step_descending;
    logic [9:0] row_step;
    logic       final_pass_done;

    logic [2:0] step_groups;

    // step pipeline, index = cycles after the read address
    logic [3:0]      read_pipe;
    logic [3:0][2:0] groups_pipe;
    logic [3:0]      descending_pipe;
    logic [6:0]      mac_pipe;
    logic [4:0]      first_pipe;
    logic [7:0]      last_pipe;
    logic [7:0][5:0] pass_pipe;

    // port registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start <= 1'b0;
            index <= '0;
        end else begin
            start <= ctl_win_start;
            index <= ctl_win_index;
        end
    end

    // schedule position
    assign first_row       = win_start + 10'(win_hop * index) - 10'd8;
    assign step_mac        = (state == RUN);
    assign step_descending = (state == RUN) && pass[0];
    assign step_read       = (state == FILL) || ((state == RUN) && ((cycle != 5'd0) || (pass == 6'd0)));

    // A pass that starts with no read turns the row pointer round: from b+40 to b+22, or from b-9 to b+9.
    always_comb begin
        if (step_read) begin
            row_step = step_descending ? 10'h3ff : 10'd1;
        end else begin
            row_step = pass[0] ? -10'd18 : 10'd18;
        end
    end

    assign final_pass_done = last_pipe[7] && (pass_pipe[7] == LAST_PASS);
    assign copy            = (state == HANDOFF) && !bank_busy;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state        <= IDLE;
            fill_count   <= '0;
            pass         <= '0;
            cycle        <= '0;
            read_row     <= '0;
            ctl_win_done <= 1'b0;
        end else begin
            ctl_win_done <= copy;
            case (state)
                IDLE: begin
                    if (start) begin
                        state      <= FILL;
                        fill_count <= '0;
                        pass       <= '0;
                        cycle      <= '0;
                        read_row   <= first_row;
                    end
                end
                FILL: begin
                    read_row   <= read_row + row_step;
                    fill_count <= fill_count + 4'd1;
                    if (fill_count == 4'd15) begin
                        state <= RUN;
                    end
                end
                RUN: begin
                    read_row <= read_row + row_step;
                    cycle    <= cycle + 5'd1;
                    if (cycle == 5'd31) begin
                        pass <= pass + 6'd1;
                        if (pass == LAST_PASS) begin
                            state <= DRAIN;
                        end
                    end
                end
                DRAIN: begin
                    if (final_pass_done) begin
                        state <= HANDOFF;
                    end
                end
                HANDOFF: begin
                    if (!bank_busy) begin
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    assign read_valid = step_read;

    // History column groups that a step shifts, and the SRAMs that hold them (sos_pkg::bank_groups)
    function automatic logic [PASSES-1:0][2:0] pass_groups();
        for (int p = 0; p < PASSES; p++) begin
            pass_groups[p] = sos_pkg::shift_groups(LANES, p);
        end
    endfunction

    localparam logic [PASSES-1:0][2:0] GROUPS = pass_groups();

    always_comb begin
        step_groups = '0;
        for (int p = 0; p < PASSES; p++) begin
            if (pass == 6'(p)) begin
                step_groups = GROUPS[p];
            end
        end
    end

    for (genvar b = 0; b < 4; b++) begin : g_bank
        localparam logic [2:0] BANK_GROUPS = sos_pkg::bank_groups(b);
        assign read_banks[b] = step_read && |(step_groups & BANK_GROUPS);
    end

    // step pipeline
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pipe       <= '0;
            groups_pipe     <= '0;
            descending_pipe <= '0;
            mac_pipe        <= '0;
            first_pipe      <= '0;
            last_pipe       <= '0;
            pass_pipe       <= '0;
        end else begin
            read_pipe       <= {read_pipe[2:0], step_read};
            groups_pipe     <= {groups_pipe[2:0], step_groups};
            descending_pipe <= {descending_pipe[2:0], step_descending};
            mac_pipe        <= {mac_pipe[5:0], step_mac};
            first_pipe      <= {first_pipe[3:0], step_mac && (cycle == 5'd0)};
            last_pipe       <= {last_pipe[6:0], step_mac && (cycle == 5'd31)};
            pass_pipe       <= {pass_pipe[6:0], pass};
        end
    end

    // The pass number is decoded into registers ahead of the taps and the trackers' lane
    // selection, since every lane and every tracker selects by it.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tap_select  <= '0;
            done_select <= '0;
        end else begin
            for (int p = 0; p < PASSES; p++) begin
                tap_select[p]  <= (pass_pipe[3] == 6'(p));
                done_select[p] <= (pass_pipe[5] == 6'(p));
            end
        end
    end

    // read registers at 2, operands at 3, history at 4, taps at 5, products at 6, sums at 7, trackers at 8
    assign fetch_enable    = read_pipe[1] || read_pipe[2];
    assign shift           = read_pipe[3];
    assign shift_groups    = groups_pipe[3];
    assign shift_ascending = !descending_pipe[3];
    assign lane_enable     = mac_pipe[4] || mac_pipe[5] || mac_pipe[6];
    assign tap_first       = first_pipe[4];
    assign pass_done       = last_pipe[7];
    assign done_pass       = pass_pipe[7];

endmodule
