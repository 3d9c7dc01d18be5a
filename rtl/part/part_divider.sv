// Serial divider: turns each pair of the bank into a record while the next window correlates.
// Per pair it takes the three correlations around the peak from the bank, forms num and D over two
// cycles, then eight restoring steps of one compare-subtract each give q = (|num| * 256) // D.
// An interior peak has |num| <= D/2, so eight quotient bits cover q, and the remainder stays below D.
// The record is pushed once the FIFO has room, 12 cycles per pair without a wait.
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

    typedef enum logic [2:0] {
        IDLE,
        LOAD,
        PREPARE,
        MAGNITUDE,
        STEP,
        PUSH
    } state_t;

    state_t             state;
    logic [2:0]         step;
    logic [4:0]         peak;
    logic signed [20:0] c_minus;
    logic signed [20:0] c_zero;
    logic signed [20:0] c_plus;
    logic [12:0]        weight;
    logic signed [21:0] num;
    logic signed [22:0] half_den;
    logic [3:0]         limit;
    logic [4:0]         lowest;
    logic [4:0]         highest;
    logic [21:0]        remainder;
    logic [21:0]        den;
    logic [7:0]         quotient;
    logic               negative;
    logic               skip;
    logic [22:0]        doubled;
    logic               fits;
    logic [4:0]         peak_lag;
    logic signed [15:0] centre;
    logic signed [15:0] lag;

    assign limit   = (lag_limit > 4'd8) ? 4'd8 : lag_limit;
    assign lowest  = 5'd8 - {1'b0, limit};
    assign highest = 5'd8 + {1'b0, limit};

    // restoring step
    assign doubled = {remainder, 1'b0};
    assign fits    = (doubled >= 23'(den));

    always_ff @(posedge gclk) begin
        case (state)
            LOAD: begin
                peak    <= pair_peak;
                c_minus <= pair_minus;
                c_zero  <= pair_zero;
                c_plus  <= pair_plus;
                weight  <= pair_weight;
            end
            PREPARE: begin
                num      <= 22'(c_minus) - 22'(c_plus);
                half_den <= 23'(2 * c_zero) - 23'(c_minus) - 23'(c_plus);
            end
            MAGNITUDE: begin
                remainder <= num[21] ? 22'(-num) : 22'(num);
                den       <= {half_den[20:0], 1'b0};
                quotient  <= '0;
                negative  <= num[21];
                skip      <= (peak == lowest) || (peak == highest) || (half_den <= 23'sd0);
            end
            STEP: begin
                if (fits) begin
                    remainder <= 22'(doubled - 23'(den));
                    quotient  <= {quotient[6:0], 1'b1};
                end else begin
                    remainder <= doubled[21:0];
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
                    state <= PREPARE;
                end
                PREPARE: begin
                    state <= MAGNITUDE;
                end
                MAGNITUDE: begin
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
