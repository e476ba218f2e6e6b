bind context_store reset_start u_reset_start (.clk(clk), .rst_n(rst_n));
