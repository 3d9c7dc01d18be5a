# Survivor 100 of release 1.3's draw in part_divider.sv: fifo_full stuck at 0 where the divider's pair counter waits for room
s/^                    if (!fifo_full) begin$/                    if (!1'b0) begin/
