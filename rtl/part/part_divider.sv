// Serial divider: turns each pair of the bank into a record while the next window correlates.
// Per pair it forms num and D from the three correlations around the peak, then takes eight
// restoring steps of one compare-subtract each for q = (|num| * 256) // D, and pushes the record
// once the FIFO has room. An interior peak has |num| <= D/2, so eight quotient bits cover q.
module part_divider (
    input  logic        clk,
    input  logic        gclk,
    input  logic        rst_n,
    input  logic        copy,
    input  logic [3:0]  lag_limit,
    output logic        bank_busy,
    output logic [3:0]  pair,
    input  logic [4:0]  pair_peak,
    input  logic [20:0] pair_minus,
    input  logic [20:0] pair_zero,
    input  logic [20:0] pair_plus,
    input  logic [12:0] pair_weight,
    input  logic        fifo_full,
    output logic        push,
    output logic [31:0] record
);

    typedef enum logic [1:0] {
        IDLE,
        LOAD,
        STEP,
        PUSH
    } state_t;

    state_t             state;
    logic [2:0]         step;
    logic signed [21:0] minus;
    logic signed [21:0] zero;
    logic signed [21:0] plus;
    logic signed [21:0] num;
    logic signed [23:0] half_den;
    logic signed [24:0] den_next;
    logic [21:0]        magnitude;
    logic [3:0]         limit;
    logic [4:0]         lowest;
    logic [4:0]         highest;
    logic               skip_next;
    logic [23:0]        remainder;
    logic [24:0]        den;
    logic [7:0]         quotient;
    logic               negative;
    logic [4:0]         peak;
    logic [12:0]        weight;
    logic               skip;
    logic [24:0]        doubled;
    logic               fits;
    logic [4:0]         peak_lag;
    logic signed [15:0] centre;
    logic signed [15:0] lag;

    // pair setup
    assign minus     = 22'(signed'(pair_minus));
    assign zero      = 22'(signed'(pair_zero));
    assign plus      = 22'(signed'(pair_plus));
    assign num       = minus - plus;
    assign half_den  = 24'(2 * zero) - 24'(minus) - 24'(plus);
    assign den_next  = {half_den, 1'b0};
    assign magnitude = num[21] ? 22'(-num) : 22'(num);
    assign limit     = (lag_limit > 4'd8) ? 4'd8 : lag_limit;
    assign lowest    = 5'd8 - {1'b0, limit};
    assign highest   = 5'd8 + {1'b0, limit};
    assign skip_next = (pair_peak == lowest) || (pair_peak == highest) || (den_next <= 25'sd0);

    // restoring step
    assign doubled = {remainder, 1'b0};
    assign fits    = (doubled >= den);

    always_ff @(posedge gclk) begin
        case (state)
            LOAD: begin
                remainder <= {2'd0, magnitude};
                den       <= den_next;
                quotient  <= '0;
                negative  <= num[21];
                peak      <= pair_peak;
                weight    <= pair_weight;
                skip      <= skip_next;
            end
            STEP: begin
                if (fits) begin
                    remainder <= 24'(doubled - den);
                    quotient  <= {quotient[6:0], 1'b1};
                end else begin
                    remainder <= doubled[23:0];
                    quotient  <= {quotient[6:0], 1'b0};
                end
            end
            default: begin
            end
        endcase
    end

    // pair and step counting
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state     <= IDLE;
            step      <= '0;
            pair      <= '0;
            bank_busy <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (copy) begin
                        state     <= LOAD;
                        pair      <= '0;
                        bank_busy <= 1'b1;
                    end
                end
                LOAD: begin
                    state <= STEP;
                    step  <= '0;
                end
                STEP: begin
                    step <= step + 3'd1;
                    if (step == 3'd7) begin
                        state <= PUSH;
                    end
                end
                PUSH: begin
                    if (!fifo_full) begin
                        pair <= pair + 4'd1;
                        if (pair == 4'd15) begin
                            state     <= IDLE;
                            bank_busy <= 1'b0;
                        end else begin
                            state <= LOAD;
                        end
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // record
    assign peak_lag = peak - 5'd8;
    assign centre   = {{3{peak_lag[4]}}, peak_lag, 8'd0};

    always_comb begin
        if (skip) begin
            lag = centre;
        end else if (negative) begin
            lag = centre + 16'(quotient);
        end else begin
            lag = centre - 16'(quotient);
        end
    end

    assign push   = (state == PUSH) && !fifo_full;
    assign record = {3'd0, skip ? 13'd0 : weight, lag};

endmodule
