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

    // Job order of a window, 16 pairs at 17 lags, LANES jobs a pass. With eight lanes the first
    // 17 passes take pairs 0 to 7 at every lag and the last 17 pairs 8 to 15, so a pass uses
    // elements 0 to 8 or 8 to 16 alone and the rest of the row need not be read or shifted.
    // Any other lane count keeps the lag-major order. Every pair gets its lags in rising order.
    parameter int JOBS = 16 * LAGS;

    function automatic int job_pair(int lanes, int job);
        return (lanes == 8) ? (job / 136) * 8 + job % 8 : job % 16;
    endfunction

    function automatic int job_lag(int lanes, int job);
        return (lanes == 8) ? (job % 136) / 8 : job / 16;
    endfunction

    // elements of the row that the lanes use in a pass
    function automatic logic [16:0] pass_elements(int lanes, int pass);
        logic [16:0] elements;
        elements = '0;
        for (int l = 0; l < lanes; l++) begin
            if (pass * lanes + l < JOBS) begin
                elements[job_pair(lanes, pass * lanes + l)]     = 1'b1;
                elements[job_pair(lanes, pass * lanes + l) + 1] = 1'b1;
            end
        end
        return elements;
    endfunction

    // The history does not refill between passes, so an element must be shifted in the pass
    // before the one that uses it as well. A pass of 31 reads renews all 17 rows.
    function automatic logic [16:0] shift_elements(int lanes, int pass);
        return pass_elements(lanes, pass) | pass_elements(lanes, pass + 1);
    endfunction

    // The history's clock gate of each element column: elements 0 to 7, element 8, elements 9 to 16
    function automatic int element_group(int element);
        return (element < 8) ? 0 : (element == 8) ? 1 : 2;
    endfunction

    // The SRAM that holds each element of the row: four elements to a bank. Element 16 is the
    // eastern neighbor's element 0, read in the same step from its bank 0, so bank 0 serves it.
    function automatic int element_bank(int element);
        return (element % 16) / 4;
    endfunction

    // History column groups that a pass shifts
    function automatic logic [2:0] shift_groups(int lanes, int pass);
        logic [16:0] elements;
        logic [2:0]  groups;
        elements = shift_elements(lanes, pass);
        groups   = '0;
        for (int e = 0; e < 17; e++) begin
            if (elements[e]) begin
                groups[element_group(e)] = 1'b1;
            end
        end
        return groups;
    endfunction

    // Column groups that need each bank read
    function automatic logic [2:0] bank_groups(int bank);
        logic [2:0] groups;
        groups = '0;
        for (int e = 0; e < 17; e++) begin
            if (element_bank(e) == bank) begin
                groups[element_group(e)] = 1'b1;
            end
        end
        return groups;
    endfunction

    // The pass in which the energy squarer takes each element: the first pass after the
    // previous element's in which the lanes use it, so its history column is current.
    function automatic int energy_pass(int lanes, int element);
        logic [16:0] elements;
        int next;
        int found;
        next  = 0;
        found = 0;
        for (int pass = 0; pass < 64; pass++) begin
            elements = pass_elements(lanes, pass);
            if ((next <= element) && elements[next]) begin
                if (next == element) begin
                    found = pass;
                end
                next++;
            end
        end
        return found;
    endfunction

    // records and results
    parameter int RECORD_FIFO_DEPTH = 16;

endpackage
