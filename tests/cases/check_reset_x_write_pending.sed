/^    if (rst) begin$/,/^    end else begin$/s/^      write_pending <= 1'b0;$/      write_pending <= write_pending;/
