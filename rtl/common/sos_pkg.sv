// Shared sizes, setting defaults and ring layout of Siberut-SOS
package sos_pkg;

    // Correlator lanes per partition, 8 to 16. Eight lanes give the smallest
    // partition (30,736 cells against 33,625 at twelve) and still meet the
    // window budget (8 x 1,116 = 8,928 of 9,600 cycles).
    parameter int LANES = 8;

    // array and windows
    parameter int ELEMENTS      = 64;
    parameter int PART_ELEMENTS = 16;
    parameter int PAIRS         = 63;
    parameter int SAMPLES       = 1024;
    parameter int WINDOW_LEN    = 32;
    parameter int MAX_LAG       = 8;
    parameter int LAGS          = 2 * MAX_LAG + 1;
    parameter int MAX_WINDOWS   = 48;

    // setting defaults after reset
    parameter logic [9:0] DEF_WIN_START = 10'd8;
    parameter logic [7:0] DEF_WIN_HOP   = 8'd20;
    parameter logic [5:0] DEF_WIN_COUNT = 6'd48;
    parameter logic [3:0] DEF_LAG_LIMIT = 4'd8;
    parameter logic [3:0] DEF_OP_SHIFT  = 4'd8;
    parameter logic [9:0] DEF_PITCH_UM  = 10'd300;
    parameter logic [3:0] DEF_FIT_MEM   = 4'd4;

    // ring segment lengths
    parameter int TOP_HOLD_BITS = 42;
    parameter int TOP_SEG_BITS  = 76;
    parameter int PART_SEG_BITS = 26;
    parameter int RING_BITS     = TOP_SEG_BITS + 4 * PART_SEG_BITS;

    // records and results
    parameter int RECORD_FIFO_DEPTH = 16;

endpackage
