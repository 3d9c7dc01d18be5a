// SRAM access and read path: one access register set for the four SRAMs, the read registers at the SRAM pins,
// and the operand row for the history. Element 0 of u_mem0's read register is also nbr_out, so the neighbor's
// element 16 and our own row both reach the history four cycles after the read address.
module part_row_fetch (
    input  logic                  clk,
    input  logic                  gclk,
    input  logic                  rst_n,
    input  logic                  write_valid,
    input  logic [9:0]            write_row,
    input  logic [1:0]            write_beat,
    input  logic                  read_valid,
    input  logic [3:0]            read_banks,
    input  logic [9:0]            read_row,
    input  logic [8:0]            op_shift,
    output logic [3:0]            mem_en,
    output logic                  mem_we,
    output logic [9:0]            mem_addr,
    input  logic [3:0][63:0]      mem_rdata,
    input  logic [15:0]           nbr_in,
    output logic [15:0]           nbr_out,
    output logic [16:0][7:0]      row
);

    logic [15:1][15:0] sample;
    logic [15:0]       neighbor;
    logic [15:0][7:0]  own;
    logic [15:0][7:0]  own_next;
    logic [15:0]       sample_word [16];

    // access registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mem_en   <= '0;
            mem_we   <= 1'b0;
            mem_addr <= '0;
        end else begin
            mem_we <= write_valid;
            if (write_valid) begin
                mem_en   <= 4'b0001 << write_beat;
                mem_addr <= write_row;
            end else if (read_valid) begin
                mem_en   <= read_banks;
                mem_addr <= read_row;
            end else begin
                mem_en   <= 4'b0000;
            end
        end
    end

    // read registers, right at the SRAM pins
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            nbr_out <= '0;
        end else begin
            nbr_out <= mem_rdata[0][15:0];
        end
    end

    for (genvar e = 1; e < 16; e++) begin : g_sample
        always_ff @(posedge gclk) begin
            sample[e] <= mem_rdata[sos_pkg::element_bank(e)][16 * (e % 4) +: 16];
        end
    end

    // operands of the own row, in step with the neighbor's port register
    assign sample_word[0] = nbr_out;
    for (genvar e = 1; e < 16; e++) begin : g_word
        assign sample_word[e] = sample[e];
    end

    for (genvar e = 0; e < 16; e++) begin : g_own
        part_operand u_operand (
            .sample  (sample_word[e]),
            .shift   (op_shift),
            .operand (own_next[e])
        );
    end

    always_ff @(posedge gclk) begin
        own      <= own_next;
        neighbor <= nbr_in;
    end

    // element 16 from the eastern neighbor
    part_operand u_neighbor_operand (
        .sample  (neighbor),
        .shift   (op_shift),
        .operand (row[16])
    );

    assign row[15:0] = own;

endmodule
