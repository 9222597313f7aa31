/u_regs\/write_pending\$/,/;/s/\.SI([^)]*)/.SI(1'b0)/
