# Drops res_valid from the reset branch of top_results.sv
/^            res_valid <= 1'b0;$/d
