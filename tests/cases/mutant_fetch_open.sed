# Survivor 109 of release 1.3's draw in part_window_seq.sv: read_pipe[2] stuck at 1 in the fetch gate's enable
s/^    assign fetch_enable    = read_pipe\[1\] || read_pipe\[2\];$/    assign fetch_enable    = read_pipe[1] || 1'b1;/
