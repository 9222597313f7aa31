module hf_regs (
  input  logic              clk,
  input  logic              rst,
  input  logic              rst_first,
  input  logic              router_rst,
  input  logic              router_rst_ahead,

  input  logic [11:2]       axil_awaddr,
  input  logic              axil_awvalid,
  output logic              axil_awready,
  input  logic [13:0]       axil_wdata,
  input  logic [1:0]        axil_wstrb,
  input  logic              axil_wvalid,
  output logic              axil_wready,
  output logic [1:0]        axil_bresp,
  output logic              axil_bvalid,
  input  logic              axil_bready,
  input  logic [11:2]       axil_araddr,
  input  logic              axil_arvalid,
  output logic              axil_arready,
  output logic [31:0]       axil_rdata,
  output logic [1:0]        axil_rresp,
  output logic              axil_rvalid,
  input  logic              axil_rready,

  input  logic [3:0]        link_up,
  input  logic [3:0]        inj_busy,
  input  logic [3:0]        ej_busy,
  input  logic [3:0][31:0]  inj_words,
  input  logic [3:0][31:0]  inj_nacks,
  input  logic [3:0][31:0]  ej_words,
  input  logic [3:0][31:0]  ej_streams,
  input  logic [3:0][31:0]  ej_aborts,

  output logic              cfg_enable,
  output logic [2:0]        cfg_x,
  output logic [2:0]        cfg_y,
  output logic [7:0]        cfg_backoff,
  output logic [3:0]        cfg_inj_pin,
  output logic [19:0]       cfg_pin_enable,
  output logic [19:0][2:0]  cfg_pin_port,
  output logic [19:0][1:0]  cfg_pin_lane,
  output logic [19:0][5:0]  cfg_pin_tid
);

  localparam logic [31:0] ID_VALUE = 32'h4846_0001;
  localparam logic [1:0]  OKAY = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;

  // word addresses
  localparam logic [9:0] ID_WORD = 10'h000;
  localparam logic [9:0] CTRL_WORD = 10'h001;
  localparam logic [9:0] COORD_WORD = 10'h002;
  localparam logic [9:0] BACKOFF_WORD = 10'h003;
  localparam logic [9:0] STATUS_WORD = 10'h004;
  localparam logic [9:0] INJ_PIN_WORD = 10'h005;
  localparam logic [9:0] PIN_WORD = 10'h010;
  localparam logic [9:0] COUNTER_WORD = 10'h040;
  localparam logic [9:0] ABORT_WORD = 10'h050;

  logic        router_blocked;
  logic        port_reset;
  logic        aw_held;
  logic        w_held;
  logic [9:0]  held_word;
  logic [13:0] held_data;
  logic [1:0]  held_strb;
  logic        aw_take;
  logic        w_take;
  logic        aw_have;
  logic        w_have;
  logic        write_fire;
  logic [9:0]  write_word;
  logic [13:0] write_data;
  logic [1:0]  write_strb;
  logic        write_known;
  logic        write_pending;
  logic        read_pending;
  logic        ar_take;
  logic [9:0]  read_word;
  logic [31:0] read_value;
  logic        read_known;
  logic [9:0]  pin_offset;
  logic [9:0]  read_pin_offset;

  // handshakes
  // router_blocked covers both rclk cycles of the coming pclk cycle, so the
  // port is closed for every pclk cycle in which the rclk reset is active
  // without an rclk path to the AXI outputs. A response held across an rclk
  // reset is presented again once the reset ends.
  always_ff @(posedge clk) begin
    router_blocked <= router_rst_ahead;
  end

  assign port_reset = rst | router_blocked;

  assign axil_awready = !port_reset & !aw_held & !write_pending;
  assign axil_wready = !port_reset & !w_held & !write_pending;
  assign axil_arready = !port_reset & !read_pending;
  // the response valids follow the first reset stage, so that they are low
  // from the first edge that samples prst_n low
  assign axil_bvalid = write_pending & !port_reset & !rst_first;
  assign axil_rvalid = read_pending & !port_reset & !rst_first;

  assign aw_take = axil_awvalid & axil_awready;
  assign w_take = axil_wvalid & axil_wready;
  assign ar_take = axil_arvalid & axil_arready;

  assign aw_have = aw_held | aw_take;
  assign w_have = w_held | w_take;
  assign write_fire = aw_have & w_have;

  assign write_word = aw_held ? held_word : axil_awaddr;
  assign write_data = w_held ? held_data : axil_wdata;
  assign write_strb = w_held ? held_strb : axil_wstrb;
  assign read_word = axil_araddr;

  always_ff @(posedge clk) begin
    if (rst) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      write_pending <= 1'b0;
      axil_bresp <= OKAY;
    end else begin
      aw_held <= aw_have & !write_fire;
      w_held <= w_have & !write_fire;
      if (write_fire)
        write_pending <= 1'b1;
      else if (axil_bvalid && axil_bready)
        write_pending <= 1'b0;
      if (write_fire)
        axil_bresp <= write_known ? OKAY : SLVERR;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_take)
      held_word <= axil_awaddr;
    if (w_take)
      held_data <= axil_wdata;
    if (w_take)
      held_strb <= axil_wstrb;
  end

  // write decode
  assign pin_offset = write_word - PIN_WORD;

  always_comb begin
    write_known = 1'b0;
    if (write_word <= INJ_PIN_WORD)
      write_known = 1'b1;
    if (write_word >= PIN_WORD && write_word < PIN_WORD + 10'd20)
      write_known = 1'b1;
    if (write_word >= COUNTER_WORD && write_word < ABORT_WORD + 10'd4)
      write_known = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_enable <= 1'b0;
      cfg_x <= '0;
      cfg_y <= '0;
      cfg_backoff <= 8'd16;
      cfg_inj_pin <= '0;
      cfg_pin_enable <= '0;
      cfg_pin_port <= '0;
      cfg_pin_lane <= '0;
      cfg_pin_tid <= '0;
    end else if (write_fire) begin
      if (write_word == CTRL_WORD && write_strb[0])
        cfg_enable <= write_data[0];
      if (write_word == COORD_WORD && write_strb[0])
        cfg_x <= write_data[2:0];
      if (write_word == COORD_WORD && write_strb[0])
        cfg_y <= write_data[5:3];
      if (write_word == BACKOFF_WORD && write_strb[0])
        cfg_backoff <= write_data[7:0];
      if (write_word == INJ_PIN_WORD && write_strb[0])
        cfg_inj_pin <= write_data[3:0];
      for (int i = 0; i < 20; i++) begin
        if (pin_offset == i[9:0] && write_strb[0]) begin
          cfg_pin_enable[i] <= write_data[0];
          cfg_pin_port[i] <= write_data[3:1];
          cfg_pin_lane[i] <= write_data[5:4];
        end
        if (pin_offset == i[9:0] && write_strb[1])
          cfg_pin_tid[i] <= write_data[13:8];
      end
    end
  end

  // read decode
  assign read_pin_offset = read_word - PIN_WORD;

  always_comb begin
    read_value = '0;
    read_known = 1'b1;
    case (read_word)
      ID_WORD: read_value = ID_VALUE;
      CTRL_WORD: read_value = {31'd0, cfg_enable};
      COORD_WORD: read_value = {26'd0, cfg_y, cfg_x};
      BACKOFF_WORD: read_value = {24'd0, cfg_backoff};
      STATUS_WORD: read_value = {19'd0, router_rst, ej_busy, inj_busy, link_up};
      INJ_PIN_WORD: read_value = {28'd0, cfg_inj_pin};
      default: read_known = 1'b0;
    endcase
    for (int i = 0; i < 20; i++) begin
      if (read_pin_offset == i[9:0]) begin
        read_value = {18'd0, cfg_pin_tid[i], 2'd0, cfg_pin_lane[i], cfg_pin_port[i], cfg_pin_enable[i]};
        read_known = 1'b1;
      end
    end
    if (read_word[9:4] == COUNTER_WORD[9:4]) begin
      read_known = 1'b1;
      case (read_word[1:0])
        2'd0: read_value = inj_words[read_word[3:2]];
        2'd1: read_value = inj_nacks[read_word[3:2]];
        2'd2: read_value = ej_words[read_word[3:2]];
        default: read_value = ej_streams[read_word[3:2]];
      endcase
    end
    if (read_word[9:2] == ABORT_WORD[9:2]) begin
      read_known = 1'b1;
      read_value = ej_aborts[read_word[1:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      axil_rdata <= '0;
      axil_rresp <= OKAY;
    end else begin
      if (ar_take)
        read_pending <= 1'b1;
      else if (axil_rvalid && axil_rready)
        read_pending <= 1'b0;
      if (ar_take)
        axil_rdata <= read_value;
      if (ar_take)
        axil_rresp <= read_known ? OKAY : SLVERR;
    end
  end

endmodule
