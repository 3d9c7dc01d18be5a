// Record FIFO of 16 entries: 15 stored words and the lag_data register, which always holds the oldest.
// lag_ready is registered on the way in, so a record leaves at an edge where lag_valid and the
// registered lag_ready are both 1.
module part_record_fifo (
    input  logic        clk,
    input  logic        gclk,
    input  logic        rst_n,
    input  logic        push,
    input  logic [31:0] record,
    output logic        full,
    output logic        active,
    output logic [31:0] lag_data,
    output logic        lag_valid,
    input  logic        lag_ready
);

    localparam int STORED = 15;

    logic        ready;
    logic        pop;
    logic [4:0]  count;
    logic [3:0]  write_index;
    logic [3:0]  read_index;
    logic [31:0] stored [STORED];
    logic        store_write;
    logic        store_read;
    logic        head_load;
    logic [31:0] oldest_stored;
    logic [31:0] head_next;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready <= 1'b0;
        end else begin
            ready <= lag_ready;
        end
    end

    assign pop    = lag_valid && ready;
    assign full   = (count == 5'd16);
    assign active = push || pop;

    // The head register takes the push only when it is, or is about to be, the oldest entry.
    assign store_read  = pop && (count > 5'd1);
    assign store_write = push && (count > 5'd1 || (count == 5'd1 && !pop));
    assign head_load   = store_read || (push && (count == 5'd0 || (count == 5'd1 && pop)));
    assign head_next   = store_read ? oldest_stored : record;

    always_comb begin
        oldest_stored = '0;
        for (int i = 0; i < STORED; i++) begin
            if (read_index == 4'(i)) begin
                oldest_stored = stored[i];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count       <= '0;
            write_index <= '0;
            read_index  <= '0;
            lag_valid   <= 1'b0;
        end else begin
            count     <= count + {4'd0, push} - {4'd0, pop};
            lag_valid <= (count + {4'd0, push} - {4'd0, pop}) != 5'd0;
            if (store_write) begin
                write_index <= (write_index == 4'(STORED - 1)) ? 4'd0 : write_index + 4'd1;
            end
            if (store_read) begin
                read_index <= (read_index == 4'(STORED - 1)) ? 4'd0 : read_index + 4'd1;
            end
        end
    end

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            lag_data <= '0;
        end else if (head_load) begin
            lag_data <= head_next;
        end
    end

    always_ff @(posedge gclk) begin
        if (store_write) begin
            stored[write_index] <= record;
        end
    end

endmodule
