module hf_inject_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  input  logic        cfg_enable,
  input  logic        cfg_pin,
  input  logic [7:0]  cfg_backoff,

  input  logic [63:0] in_tdata,
  input  logic        in_tvalid,
  output logic        in_tready,
  input  logic        in_tlast,
  input  logic [5:0]  in_tdest,

  output logic [63:0] head_data,
  output logic        head_valid,
  output logic        head_last,
  input  logic        pop,
  input  logic        discard,

  output logic        req_valid,
  output logic [5:0]  req_dest,
  input  logic        req_ready,
  input  logic        rsp_valid,
  input  logic        rsp_ack,

  output logic        busy,
  output logic        word_sent,
  output logic        nack_received
);

  typedef enum logic [2:0] {
    IDLE,
    REQUEST,
    WAIT,
    BACKOFF,
    STREAM
  } state_t;

  state_t      state;
  state_t      state_next;
  logic [7:0]  backoff_count;

  logic        accept;
  logic        take;
  logic [7:0]  occupancy;
  logic [7:0]  occupancy_next;
  logic        last_pending;
  logic        last_pending_next;
  logic        ready;

  logic        beat_valid;
  logic        beat_last;
  logic [63:0] beat_data;
  logic        beat_clk;

  logic [7:0]  write_pointer;
  logic [7:0]  read_pointer;
  logic [6:0]  last_address;
  logic        last_stored;
  logic        unread;
  logic        issue_with_take;
  logic        issue_without_take;
  logic        read_issue;
  logic        read_last;
  logic [63:0] sram_data;

  logic        flight_valid;
  logic        flight_last;

  logic        h_valid;
  logic        s_valid;
  logic        h_last;
  logic        s_last;
  logic [63:0] h_data;
  logic [63:0] s_data;
  logic        h_valid_next;
  logic        s_valid_next;
  logic        h_last_next;
  logic        s_last_next;
  logic        h_load;
  logic        s_load;
  logic        h_from_s;
  logic        h_clk;
  logic        s_clk;

  // a registered ready still shows its old value in the first cycle of reset
  assign in_tready = ready & !rst;
  assign accept = in_tvalid & in_tready;
  assign take = pop & head_valid;

  // stream control
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (accept && cfg_pin)
          state_next = STREAM;
        else if (accept)
          state_next = REQUEST;
      end
      REQUEST: begin
        if (req_ready)
          state_next = WAIT;
      end
      WAIT: begin
        if (rsp_valid && rsp_ack)
          state_next = STREAM;
        else if (rsp_valid && cfg_backoff == 8'd0)
          state_next = REQUEST;
        else if (rsp_valid)
          state_next = BACKOFF;
      end
      BACKOFF: begin
        if (backoff_count == 8'd1)
          state_next = REQUEST;
      end
      STREAM: begin
        if (take && h_last)
          state_next = IDLE;
      end
      default: state_next = IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      backoff_count <= '0;
    end else begin
      state <= state_next;
      if (state == WAIT && rsp_valid)
        backoff_count <= cfg_backoff;
      else if (state == BACKOFF)
        backoff_count <= backoff_count - 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && accept)
      req_dest <= in_tdest;
  end

  assign req_valid = (state == REQUEST);
  assign busy = (state != IDLE);

  // input flow control
  // every accepted beat counts until its word has left the head, so the
  // buffer never holds more than 128 unread words and never aliases
  assign occupancy_next = occupancy + {7'd0, accept} - {7'd0, take};
  assign last_pending_next = (last_pending & !(take & h_last)) | (accept & in_tlast);

  always_ff @(posedge clk) begin
    if (rst) begin
      occupancy <= '0;
      last_pending <= 1'b0;
      ready <= 1'b0;
    end else begin
      occupancy <= occupancy_next;
      last_pending <= last_pending_next;
      ready <= cfg_enable & !last_pending_next & (occupancy_next != 8'd128);
    end
  end

  // beat register
  hf_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (accept | rst),
    .test_enable (test_mode),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= in_tdata;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      beat_last <= 1'b0;
    end else begin
      beat_valid <= accept;
      beat_last <= accept & in_tlast;
    end
  end

  // buffer
  // a read is issued only when its word will find room in the queue, and
  // this cycle's pop counts, so inj_pop reaches the macro read enable
  assign unread = (write_pointer != read_pointer);
  assign issue_with_take = unread & !(s_valid & flight_valid);
  assign issue_without_take = unread & (!h_valid | (!s_valid & !flight_valid));
  assign read_issue = take ? issue_with_take : issue_without_take;
  assign read_last = last_stored & (read_pointer[6:0] == last_address);

  hf_sram u_buffer (
    .clk           (clk),
    .read_enable   (read_issue),
    .read_address  (read_pointer[6:0]),
    .read_data     (sram_data),
    .write_enable  (beat_valid),
    .write_address (write_pointer[6:0]),
    .write_data    (beat_data)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      last_stored <= 1'b0;
      flight_valid <= 1'b0;
      flight_last <= 1'b0;
    end else begin
      if (beat_valid)
        write_pointer <= write_pointer + 8'd1;
      if (read_issue)
        read_pointer <= read_pointer + 8'd1;
      if (beat_valid && beat_last)
        last_stored <= 1'b1;
      else if (flight_valid && flight_last)
        last_stored <= 1'b0;
      flight_valid <= read_issue;
      flight_last <= unread & read_last;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && beat_last)
      last_address <= write_pointer[6:0];
  end

  // head queue
  always_comb begin
    if (take) begin
      h_load = 1'b1;
      s_load = s_valid & flight_valid;
      h_valid_next = s_valid | flight_valid;
      s_valid_next = s_valid & flight_valid;
      h_last_next = s_valid ? s_last : flight_last;
    end else begin
      h_load = !h_valid & flight_valid;
      s_load = h_valid & !s_valid & flight_valid;
      h_valid_next = h_valid | flight_valid;
      s_valid_next = s_valid | (h_valid & flight_valid);
      h_last_next = h_valid ? h_last : flight_last;
    end
  end

  assign s_last_next = s_load ? flight_last : s_last;
  assign h_from_s = take & s_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      h_valid <= 1'b0;
      s_valid <= 1'b0;
      h_last <= 1'b0;
      s_last <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      h_valid <= h_valid_next;
      s_valid <= s_valid_next;
      h_last <= h_last_next;
      s_last <= s_last_next;
      head_valid <= h_valid_next & (state_next == STREAM);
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

  assign head_data = h_data;
  assign head_last = h_last;

  // counter events
  always_ff @(posedge clk) begin
    if (rst) begin
      word_sent <= 1'b0;
      nack_received <= 1'b0;
    end else begin
      word_sent <= take & !discard;
      nack_received <= (state == WAIT) & rsp_valid & !rsp_ack;
    end
  end

  // checks
  always @(posedge clk) begin
    if (!rst)
      buffer_no_collision: assert (!(read_issue && beat_valid && read_pointer[6:0] == write_pointer[6:0]));
    if (!rst)
      queue_no_overflow: assert (!(h_valid && s_valid && flight_valid && !take));
  end

endmodule
