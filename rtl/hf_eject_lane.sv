module hf_eject_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_first,
  input  logic        test_mode,
  input  logic [5:0]  cfg_pin_tid,

  input  logic        word_valid,
  input  logic [63:0] word_data,
  input  logic        word_last,
  input  logic        word_abort,
  output logic        credit,
  input  logic        tid_load,
  input  logic [5:0]  tid,
  input  logic        stream_cut,

  output logic [63:0] out_tdata,
  output logic        out_tvalid,
  input  logic        out_tready,
  output logic        out_tlast,
  output logic [5:0]  out_tid,
  output logic        out_tuser,

  output logic        stream_ended,
  output logic        abort_sent
);

  logic         write_enable;
  logic [63:0]  write_data;
  logic         write_end;
  logic [8:0]   write_pointer;
  logic [8:0]   read_pointer;
  logic         end_stored;
  logic         end_abort;
  logic [7:0]   end_address;
  logic         unread;
  logic         issue_with_take;
  logic         issue_without_take;
  logic         read_issue;
  logic         read_end;
  logic         read_abort;
  logic [63:0]  low_data;
  logic [63:0]  high_data;
  logic [63:0]  sram_data;

  logic         flight_valid;
  logic         flight_high;
  logic         flight_end;
  logic         flight_abort;

  logic         take;
  logic         h_valid;
  logic         s_valid;
  logic         h_end;
  logic         s_end;
  logic         h_abort;
  logic         s_abort;
  logic [63:0]  h_data;
  logic [63:0]  s_data;
  logic         h_valid_next;
  logic         s_valid_next;
  logic         h_end_next;
  logic         s_end_next;
  logic         h_abort_next;
  logic         s_abort_next;
  logic         h_load;
  logic         s_load;
  logic         h_from_s;
  logic         h_clk;
  logic         s_clk;

  logic [5:0]   stream_tid;
  logic         dynamic_stream;
  logic         stream_open;
  logic [5:0]   open_tid;

  // buffer write
  // an abort marker is stored as a word of zeros because the X register
  // data is not loaded for it
  assign write_enable = word_valid | word_abort;
  assign write_data = word_data & {64{word_valid}};
  assign write_end = (word_valid & word_last) | word_abort;

  // one end address is enough because the lane table admits no word after
  // an end until the buffer is empty, for pinned lanes as well
  always_ff @(posedge clk) begin
    if (write_end) begin
      end_address <= write_pointer[7:0];
      end_abort <= word_abort;
    end
  end

  // buffer read
  assign take = h_valid & out_tready;

  // a read is issued only when its word will find room in the queue, and
  // this cycle's beat counts, so tready reaches the macro read enable and
  // selects between two decisions made from flops. The end match is taken
  // without read_issue to keep tready out of the compare, and is used only
  // with flight_valid.
  assign unread = (write_pointer != read_pointer);
  assign issue_with_take = unread & !(s_valid & flight_valid);
  assign issue_without_take = unread & (!h_valid | (!s_valid & !flight_valid));
  assign read_issue = take ? issue_with_take : issue_without_take;

  assign read_end = end_stored & (read_pointer[7:0] == end_address);
  assign read_abort = read_end & end_abort;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      end_stored <= 1'b0;
      flight_valid <= 1'b0;
      flight_end <= 1'b0;
      flight_abort <= 1'b0;
    end else begin
      if (write_enable)
        write_pointer <= write_pointer + 9'd1;
      if (read_issue)
        read_pointer <= read_pointer + 9'd1;
      if (write_end)
        end_stored <= 1'b1;
      else if (flight_valid && flight_end)
        end_stored <= 1'b0;
      flight_valid <= read_issue;
      flight_end <= unread & read_end;
      flight_abort <= unread & read_abort;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue)
      flight_high <= read_pointer[7];
  end

  hf_sram u_low (
    .clk           (clk),
    .read_enable   (read_issue & !read_pointer[7]),
    .read_address  (read_pointer[6:0]),
    .read_data     (low_data),
    .write_enable  (write_enable & !write_pointer[7]),
    .write_address (write_pointer[6:0]),
    .write_data    (write_data)
  );

  hf_sram u_high (
    .clk           (clk),
    .read_enable   (read_issue & read_pointer[7]),
    .read_address  (read_pointer[6:0]),
    .read_data     (high_data),
    .write_enable  (write_enable & write_pointer[7]),
    .write_address (write_pointer[6:0]),
    .write_data    (write_data)
  );

  assign sram_data = flight_high ? high_data : low_data;

  // output queue, head is the stream register
  always_comb begin
    if (take) begin
      h_load = 1'b1;
      s_load = s_valid & flight_valid;
      h_valid_next = s_valid | flight_valid;
      s_valid_next = s_valid & flight_valid;
      h_end_next = s_valid ? s_end : flight_end;
      h_abort_next = s_valid ? s_abort : flight_abort;
    end else begin
      h_load = !h_valid & flight_valid;
      s_load = h_valid & !s_valid & flight_valid;
      h_valid_next = h_valid | flight_valid;
      s_valid_next = s_valid | (h_valid & flight_valid);
      h_end_next = h_valid ? h_end : flight_end;
      h_abort_next = h_valid ? h_abort : flight_abort;
    end
  end

  assign s_end_next = s_load ? flight_end : s_end;
  assign s_abort_next = s_load ? flight_abort : s_abort;
  assign h_from_s = take & s_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      h_valid <= 1'b0;
      s_valid <= 1'b0;
      h_end <= 1'b0;
      s_end <= 1'b0;
      h_abort <= 1'b0;
      s_abort <= 1'b0;
    end else begin
      h_valid <= h_valid_next;
      s_valid <= s_valid_next;
      h_end <= h_end_next;
      s_end <= s_end_next;
      h_abort <= h_abort_next;
      s_abort <= s_abort_next;
    end
  end

  hf_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (h_load | rst),
    .test_enable (test_mode),
    .gated_clk   (h_clk)
  );

  hf_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (s_load | rst),
    .test_enable (test_mode),
    .gated_clk   (s_clk)
  );

  always_ff @(posedge h_clk) begin
    h_data <= h_from_s ? s_data : sram_data;
  end

  always_ff @(posedge s_clk) begin
    s_data <= sram_data;
  end

  assign out_tdata = h_data;
  // tvalid follows the first reset stage, so that it is low from the first
  // edge that samples rrst_n low
  assign out_tvalid = h_valid & !rst & !rst_first;
  assign out_tlast = h_end;
  assign out_tuser = h_abort;

  // stream source
  // the source is fixed at the stream's first word, so a PIN register
  // written or cleared meanwhile applies from the lane's next stream. The
  // buffer holds one stream at a time, so one source register is enough.
  always_ff @(posedge clk) begin
    if (rst) begin
      stream_tid <= '0;
      dynamic_stream <= 1'b0;
      stream_open <= 1'b0;
      open_tid <= '0;
      out_tid <= '0;
    end else begin
      if (tid_load)
        stream_tid <= tid;
      if (tid_load)
        dynamic_stream <= 1'b1;
      else if (take && h_end)
        dynamic_stream <= 1'b0;
      if (tid_load)
        stream_open <= 1'b0;
      else if (write_enable)
        stream_open <= !write_end;
      else if (stream_cut)
        stream_open <= 1'b0;
      if (write_enable && !stream_open)
        open_tid <= dynamic_stream ? stream_tid : cfg_pin_tid;
      if (!h_valid || out_tready)
        out_tid <= open_tid;
    end
  end

  // credit and counter events
  always_ff @(posedge clk) begin
    if (rst) begin
      credit <= 1'b0;
      stream_ended <= 1'b0;
      abort_sent <= 1'b0;
    end else begin
      credit <= take;
      stream_ended <= take & h_end;
      abort_sent <= take & h_abort;
    end
  end

  // checks
  always @(posedge clk) begin
    if (!rst)
      buffer_no_collision: assert (!(read_issue && write_enable && read_pointer[7:0] == write_pointer[7:0]));
    if (!rst)
      queue_no_overflow: assert (!(h_valid && s_valid && flight_valid && !take));
    if (!rst)
      single_stream_end: assert (!(write_end && end_stored));
  end

endmodule
