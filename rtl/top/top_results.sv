// Result buffer of two frames in u_mem_res (words 0 to 47 and 48 to 95 by frame parity) and the
// result stream. Results are written by window and read back in window order, one in flight.
module top_results (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [5:0]  set_count,
    input  logic        frame_start,

    // result writes, seen at their grant
    input  logic        wr_grant,
    input  logic [5:0]  wr_index,
    input  logic        wr_parity,

    output logic        rd_req,
    output logic [7:0]  rd_addr,
    input  logic        rd_grant,
    input  logic [63:0] rm_rdata_q,

    output logic [63:0] res_data,
    output logic        res_valid,
    input  logic        res_ready,

    output logic        res_frame_room,
    output logic        frame_done,
    output logic        busy
);

    logic [1:0]      frames_open;
    logic            start_parity;
    logic [1:0][5:0] frame_count;
    logic [6:0]      waiting;
    logic            rd_parity;
    logic [5:0]      rd_index;
    logic [2:0]      flight;
    logic            out_last;
    logic            read_last;
    logic            sent;
    logic            sent_last;

    assign read_last = rd_index == frame_count[rd_parity] - 6'd1;
    assign sent      = res_valid && res_ready;
    assign sent_last = sent && out_last;

    // frames held or in production
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frames_open    <= 2'd0;
            start_parity   <= 1'b0;
            res_frame_room <= 1'b1;
        end else begin
            frames_open    <= frames_open + {1'b0, frame_start} - {1'b0, sent_last};
            res_frame_room <= frames_open + {1'b0, frame_start} - {1'b0, sent_last} < 2'd2;
            if (frame_start) begin
                start_parity <= !start_parity;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (frame_start) begin
            frame_count[start_parity] <= set_count;
        end
    end

    // written, not yet read
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            waiting    <= 7'd0;
            frame_done <= 1'b0;
        end else begin
            waiting    <= waiting + {6'd0, wr_grant} - {6'd0, rd_grant};
            frame_done <= wr_grant && wr_index == frame_count[wr_parity] - 6'd1;
        end
    end

    // read pointer and output register; a read granted in cycle g is in rm_rdata_q at g + 3
    assign rd_req  = waiting != 7'd0 && flight == 3'd0 && !res_valid;
    assign rd_addr = {1'b0, rd_parity ? 7'd48 + {1'b0, rd_index} : {1'b0, rd_index}};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_parity <= 1'b0;
            rd_index  <= 6'd0;
            flight    <= 3'd0;
            res_valid <= 1'b0;
            res_data  <= 64'd0;
            out_last  <= 1'b0;
        end else begin
            flight <= {flight[1:0], rd_grant};
            if (rd_grant) begin
                out_last <= read_last;
                if (read_last) begin
                    rd_parity <= !rd_parity;
                    rd_index  <= 6'd0;
                end else begin
                    rd_index <= rd_index + 6'd1;
                end
            end
            if (flight[2]) begin
                res_valid <= 1'b1;
                res_data  <= rm_rdata_q;
            end else if (sent) begin
                res_valid <= 1'b0;
            end
        end
    end

    assign busy = waiting != 7'd0 || flight != 3'd0 || res_valid;

endmodule
