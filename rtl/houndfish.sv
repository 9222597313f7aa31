module houndfish #(
  parameter int LANES = 4
) (
  input  logic          rclk,
  input  logic          pclk,
  input  logic          sclk,
  input  logic          rrst_n,
  input  logic          prst_n,
  input  logic          srst_n,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [17:0]   scan_in,
  output logic [17:0]   scan_out,

  output logic [255:0]  n_data_out,
  output logic [LANES-1:0] n_valid_out,
  output logic [LANES-1:0] n_last_out,
  input  logic [LANES-1:0] n_credit_in,
  input  logic [255:0]  n_data_in,
  input  logic [LANES-1:0] n_valid_in,
  input  logic [LANES-1:0] n_last_in,
  output logic [LANES-1:0] n_credit_out,
  output logic [13:0]   n_req_out,
  output logic          n_req_valid_out,
  input  logic          n_req_credit_in,
  input  logic [13:0]   n_req_in,
  input  logic          n_req_valid_in,
  output logic          n_req_credit_out,
  output logic [2:0]    n_rsp_out,
  output logic          n_rsp_valid_out,
  input  logic          n_rsp_credit_in,
  input  logic [2:0]    n_rsp_in,
  input  logic          n_rsp_valid_in,
  output logic          n_rsp_credit_out,
  output logic          n_link_up_out,
  input  logic          n_link_up_in,

  output logic [255:0]  e_data_out,
  output logic [LANES-1:0] e_valid_out,
  output logic [LANES-1:0] e_last_out,
  input  logic [LANES-1:0] e_credit_in,
  input  logic [255:0]  e_data_in,
  input  logic [LANES-1:0] e_valid_in,
  input  logic [LANES-1:0] e_last_in,
  output logic [LANES-1:0] e_credit_out,
  output logic [13:0]   e_req_out,
  output logic          e_req_valid_out,
  input  logic          e_req_credit_in,
  input  logic [13:0]   e_req_in,
  input  logic          e_req_valid_in,
  output logic          e_req_credit_out,
  output logic [2:0]    e_rsp_out,
  output logic          e_rsp_valid_out,
  input  logic          e_rsp_credit_in,
  input  logic [2:0]    e_rsp_in,
  input  logic          e_rsp_valid_in,
  output logic          e_rsp_credit_out,
  output logic          e_link_up_out,
  input  logic          e_link_up_in,

  output logic [255:0]  s_data_out,
  output logic [LANES-1:0] s_valid_out,
  output logic [LANES-1:0] s_last_out,
  input  logic [LANES-1:0] s_credit_in,
  input  logic [255:0]  s_data_in,
  input  logic [LANES-1:0] s_valid_in,
  input  logic [LANES-1:0] s_last_in,
  output logic [LANES-1:0] s_credit_out,
  output logic [13:0]   s_req_out,
  output logic          s_req_valid_out,
  input  logic          s_req_credit_in,
  input  logic [13:0]   s_req_in,
  input  logic          s_req_valid_in,
  output logic          s_req_credit_out,
  output logic [2:0]    s_rsp_out,
  output logic          s_rsp_valid_out,
  input  logic          s_rsp_credit_in,
  input  logic [2:0]    s_rsp_in,
  input  logic          s_rsp_valid_in,
  output logic          s_rsp_credit_out,
  output logic          s_link_up_out,
  input  logic          s_link_up_in,

  output logic [255:0]  w_data_out,
  output logic [LANES-1:0] w_valid_out,
  output logic [LANES-1:0] w_last_out,
  input  logic [LANES-1:0] w_credit_in,
  input  logic [255:0]  w_data_in,
  input  logic [LANES-1:0] w_valid_in,
  input  logic [LANES-1:0] w_last_in,
  output logic [LANES-1:0] w_credit_out,
  output logic [13:0]   w_req_out,
  output logic          w_req_valid_out,
  input  logic          w_req_credit_in,
  input  logic [13:0]   w_req_in,
  input  logic          w_req_valid_in,
  output logic          w_req_credit_out,
  output logic [2:0]    w_rsp_out,
  output logic          w_rsp_valid_out,
  input  logic          w_rsp_credit_in,
  input  logic [2:0]    w_rsp_in,
  input  logic          w_rsp_valid_in,
  output logic          w_rsp_credit_out,
  output logic          w_link_up_out,
  input  logic          w_link_up_in,

  input  logic [255:0]  ls_in_tdata,
  input  logic [3:0]    ls_in_tvalid,
  output logic [3:0]    ls_in_tready,
  input  logic [3:0]    ls_in_tlast,
  input  logic [23:0]   ls_in_tdest,
  output logic [255:0]  ls_out_tdata,
  output logic [3:0]    ls_out_tvalid,
  input  logic [3:0]    ls_out_tready,
  output logic [3:0]    ls_out_tlast,
  output logic [23:0]   ls_out_tid,
  output logic [3:0]    ls_out_tuser,

  input  logic [11:0]   axil_awaddr,
  input  logic          axil_awvalid,
  output logic          axil_awready,
  input  logic [31:0]   axil_wdata,
  input  logic [3:0]    axil_wstrb,
  input  logic          axil_wvalid,
  output logic          axil_wready,
  output logic [1:0]    axil_bresp,
  output logic          axil_bvalid,
  input  logic          axil_bready,
  input  logic [11:0]   axil_araddr,
  input  logic          axil_arvalid,
  output logic          axil_arready,
  output logic [31:0]   axil_rdata,
  output logic [1:0]    axil_rresp,
  output logic          axil_rvalid,
  input  logic          axil_rready,

  input  logic [259:0]  sb_data_in,
  output logic [259:0]  sb_data_out
);

  localparam int WIDTH = 256 / LANES;
  localparam int MESH = 4 * LANES;
  localparam int COUNT = MESH + 4;

  logic                                rrst;
  logic                                rrst_ahead;
  logic                                rrst_first;
  logic                                prst;
  logic                                prst_first;
  logic                                srst;

  logic                                cfg_enable;
  logic [2:0]                          cfg_x;
  logic [2:0]                          cfg_y;
  logic [7:0]                          cfg_backoff;
  logic [3:0]                          cfg_inj_pin;
  logic [19:0]                         cfg_pin_enable;
  logic [19:0][2:0]                    cfg_pin_port;
  logic [19:0][1:0]                    cfg_pin_lane;
  logic [19:0][5:0]                    cfg_pin_tid;

  logic [3:0]                          link_up;
  logic [3:0]                          link_up_next;
  logic [3:0][LANES-1:0]               rx_valid;
  logic [3:0][LANES-1:0]               rx_last;
  logic [3:0][LANES-1:0][WIDTH-1:0]    rx_data;
  logic [3:0][LANES-1:0]               rx_credit;
  logic [3:0]                          rx_req_valid;
  logic [3:0][13:0]                    rx_req;
  logic [3:0]                          rx_req_credit;
  logic [3:0]                          rx_rsp_valid;
  logic [3:0][2:0]                     rx_rsp;
  logic [3:0]                          rx_rsp_credit;
  logic [3:0][LANES-1:0]               tx_valid;
  logic [3:0][LANES-1:0]               tx_last;
  logic [3:0][LANES-1:0][WIDTH-1:0]    tx_data;
  logic [3:0][LANES-1:0]               tx_credit;
  logic [3:0][LANES-1:0]               tx_resent;
  logic [3:0]                          tx_req_valid;
  logic [3:0][13:0]                    tx_req;
  logic [3:0]                          tx_req_credit;
  logic [3:0]                          tx_rsp_valid;
  logic [3:0][2:0]                     tx_rsp;
  logic [3:0]                          tx_rsp_credit;

  logic [COUNT-1:0]                    head_present;
  logic [COUNT-1:0]                    head_valid;
  logic [COUNT-1:0]                    head_last;
  logic [COUNT-1:0][WIDTH-1:0]         head_data;
  logic [COUNT-1:0]                    pop;

  logic [COUNT-1:0]                    allocatable;
  logic [COUNT-1:0]                    reserved;
  logic [COUNT-1:0]                    cancel;
  logic [COUNT-1:0]                    orphan;
  logic [COUNT-1:0][2:0]               owner_port;
  logic [COUNT-1:0][1:0]               owner_lane;
  logic [COUNT-1:0]                    grant;
  logic [4:0][2:0]                     grant_port;
  logic [4:0][1:0]                     grant_lane;
  logic [COUNT-1:0]                    commit;
  logic [COUNT-1:0]                    free;
  logic [COUNT-1:0]                    credit_return;
  logic [COUNT-1:0]                    resent;
  logic [COUNT-1:0]                    credit_ok;
  logic [COUNT-1:0]                    abort;
  logic [COUNT-1:0]                    pinned;
  logic [COUNT-1:0]                    select_set;
  logic [COUNT-1:0][2:0]               select_port;
  logic [COUNT-1:0][1:0]               select_lane;
  logic [COUNT-1:0]                    select_clear;
  logic [COUNT-1:0]                    teardown;
  logic [COUNT-1:0]                    entered;
  logic [COUNT-1:0]                    stream_end;
  logic [COUNT-1:0]                    x_valid;
  logic [COUNT-1:0]                    x_last;
  logic [COUNT-1:0][WIDTH-1:0]         x_data;

  logic [3:0][63:0]                    inj_head_data;
  logic [3:0]                          inj_head_valid;
  logic [3:0]                          inj_head_last;
  logic [3:0]                          inj_pop;
  logic [3:0]                          inj_discard;
  logic [3:0]                          inj_req_valid;
  logic [3:0][5:0]                     inj_req_dest;
  logic [3:0]                          inj_req_ready;
  logic [3:0]                          inj_rsp_valid;
  logic [3:0]                          inj_rsp_ack;
  logic [3:0]                          ej_valid;
  logic [3:0][63:0]                    ej_data;
  logic [3:0]                          ej_last;
  logic [3:0]                          ej_abort;
  logic [3:0]                          ej_credit;
  logic [3:0]                          ej_tid_load;
  logic [3:0]                          ej_cut;
  logic [5:0]                          ej_tid;
  logic [3:0]                          ej_busy;
  logic [3:0]                          inj_busy;
  logic [3:0]                          inj_word;
  logic [3:0]                          inj_nack;
  logic [3:0]                          ej_beat;
  logic [3:0]                          ej_stream;
  logic [3:0]                          ej_abort_beat;
  logic [3:0][31:0]                    inj_words;
  logic [3:0][31:0]                    inj_nacks;
  logic [3:0][31:0]                    ej_words;
  logic [3:0][31:0]                    ej_streams;
  logic [3:0][31:0]                    ej_aborts;

  // scan chains are stitched by the flow
  assign scan_out = '0;

  // resets
  hf_reset_sync u_rclk_reset (
    .clk       (rclk),
    .rst_n     (rrst_n),
    .rst       (rrst),
    .rst_first (rrst_first),
    .rst_ahead (rrst_ahead)
  );

  hf_reset_sync u_pclk_reset (
    .clk       (pclk),
    .rst_n     (prst_n),
    .rst       (prst),
    .rst_first (prst_first),
    .rst_ahead ()
  );

  hf_reset_sync u_sclk_reset (
    .clk       (sclk),
    .rst_n     (srst_n),
    .rst       (srst),
    .rst_first (),
    .rst_ahead ()
  );

  // mesh edges
  hf_port_regs #(
    .LANES (LANES)
  ) u_n_port (
    .clk            (rclk),
    .rst            (rrst),
    .rst_ahead      (rrst_ahead),
    .test_mode      (test_mode),
    .cfg_enable     (cfg_enable),
    .data_out       (n_data_out),
    .valid_out      (n_valid_out),
    .last_out       (n_last_out),
    .credit_in      (n_credit_in),
    .data_in        (n_data_in),
    .valid_in       (n_valid_in),
    .last_in        (n_last_in),
    .credit_out     (n_credit_out),
    .req_out        (n_req_out),
    .req_valid_out  (n_req_valid_out),
    .req_credit_in  (n_req_credit_in),
    .req_in         (n_req_in),
    .req_valid_in   (n_req_valid_in),
    .req_credit_out (n_req_credit_out),
    .rsp_out        (n_rsp_out),
    .rsp_valid_out  (n_rsp_valid_out),
    .rsp_credit_in  (n_rsp_credit_in),
    .rsp_in         (n_rsp_in),
    .rsp_valid_in   (n_rsp_valid_in),
    .rsp_credit_out (n_rsp_credit_out),
    .link_up_out    (n_link_up_out),
    .link_up_in     (n_link_up_in),
    .link_up        (link_up[0]),
    .link_up_next   (link_up_next[0]),
    .rx_valid       (rx_valid[0]),
    .rx_last        (rx_last[0]),
    .rx_data        (rx_data[0]),
    .rx_credit      (rx_credit[0]),
    .rx_req_valid   (rx_req_valid[0]),
    .rx_req         (rx_req[0]),
    .rx_req_credit  (rx_req_credit[0]),
    .rx_rsp_valid   (rx_rsp_valid[0]),
    .rx_rsp         (rx_rsp[0]),
    .rx_rsp_credit  (rx_rsp_credit[0]),
    .tx_valid       (tx_valid[0]),
    .tx_last        (tx_last[0]),
    .tx_data        (tx_data[0]),
    .tx_credit      (tx_credit[0]),
    .tx_pinned      (pinned[0*LANES +: LANES]),
    .tx_resent      (tx_resent[0]),
    .tx_req_valid   (tx_req_valid[0]),
    .tx_req         (tx_req[0]),
    .tx_req_credit  (tx_req_credit[0]),
    .tx_rsp_valid   (tx_rsp_valid[0]),
    .tx_rsp         (tx_rsp[0]),
    .tx_rsp_credit  (tx_rsp_credit[0])
  );

  hf_port_regs #(
    .LANES (LANES)
  ) u_e_port (
    .clk            (rclk),
    .rst            (rrst),
    .rst_ahead      (rrst_ahead),
    .test_mode      (test_mode),
    .cfg_enable     (cfg_enable),
    .data_out       (e_data_out),
    .valid_out      (e_valid_out),
    .last_out       (e_last_out),
    .credit_in      (e_credit_in),
    .data_in        (e_data_in),
    .valid_in       (e_valid_in),
    .last_in        (e_last_in),
    .credit_out     (e_credit_out),
    .req_out        (e_req_out),
    .req_valid_out  (e_req_valid_out),
    .req_credit_in  (e_req_credit_in),
    .req_in         (e_req_in),
    .req_valid_in   (e_req_valid_in),
    .req_credit_out (e_req_credit_out),
    .rsp_out        (e_rsp_out),
    .rsp_valid_out  (e_rsp_valid_out),
    .rsp_credit_in  (e_rsp_credit_in),
    .rsp_in         (e_rsp_in),
    .rsp_valid_in   (e_rsp_valid_in),
    .rsp_credit_out (e_rsp_credit_out),
    .link_up_out    (e_link_up_out),
    .link_up_in     (e_link_up_in),
    .link_up        (link_up[1]),
    .link_up_next   (link_up_next[1]),
    .rx_valid       (rx_valid[1]),
    .rx_last        (rx_last[1]),
    .rx_data        (rx_data[1]),
    .rx_credit      (rx_credit[1]),
    .rx_req_valid   (rx_req_valid[1]),
    .rx_req         (rx_req[1]),
    .rx_req_credit  (rx_req_credit[1]),
    .rx_rsp_valid   (rx_rsp_valid[1]),
    .rx_rsp         (rx_rsp[1]),
    .rx_rsp_credit  (rx_rsp_credit[1]),
    .tx_valid       (tx_valid[1]),
    .tx_last        (tx_last[1]),
    .tx_data        (tx_data[1]),
    .tx_credit      (tx_credit[1]),
    .tx_pinned      (pinned[1*LANES +: LANES]),
    .tx_resent      (tx_resent[1]),
    .tx_req_valid   (tx_req_valid[1]),
    .tx_req         (tx_req[1]),
    .tx_req_credit  (tx_req_credit[1]),
    .tx_rsp_valid   (tx_rsp_valid[1]),
    .tx_rsp         (tx_rsp[1]),
    .tx_rsp_credit  (tx_rsp_credit[1])
  );

  hf_port_regs #(
    .LANES (LANES)
  ) u_s_port (
    .clk            (rclk),
    .rst            (rrst),
    .rst_ahead      (rrst_ahead),
    .test_mode      (test_mode),
    .cfg_enable     (cfg_enable),
    .data_out       (s_data_out),
    .valid_out      (s_valid_out),
    .last_out       (s_last_out),
    .credit_in      (s_credit_in),
    .data_in        (s_data_in),
    .valid_in       (s_valid_in),
    .last_in        (s_last_in),
    .credit_out     (s_credit_out),
    .req_out        (s_req_out),
    .req_valid_out  (s_req_valid_out),
    .req_credit_in  (s_req_credit_in),
    .req_in         (s_req_in),
    .req_valid_in   (s_req_valid_in),
    .req_credit_out (s_req_credit_out),
    .rsp_out        (s_rsp_out),
    .rsp_valid_out  (s_rsp_valid_out),
    .rsp_credit_in  (s_rsp_credit_in),
    .rsp_in         (s_rsp_in),
    .rsp_valid_in   (s_rsp_valid_in),
    .rsp_credit_out (s_rsp_credit_out),
    .link_up_out    (s_link_up_out),
    .link_up_in     (s_link_up_in),
    .link_up        (link_up[2]),
    .link_up_next   (link_up_next[2]),
    .rx_valid       (rx_valid[2]),
    .rx_last        (rx_last[2]),
    .rx_data        (rx_data[2]),
    .rx_credit      (rx_credit[2]),
    .rx_req_valid   (rx_req_valid[2]),
    .rx_req         (rx_req[2]),
    .rx_req_credit  (rx_req_credit[2]),
    .rx_rsp_valid   (rx_rsp_valid[2]),
    .rx_rsp         (rx_rsp[2]),
    .rx_rsp_credit  (rx_rsp_credit[2]),
    .tx_valid       (tx_valid[2]),
    .tx_last        (tx_last[2]),
    .tx_data        (tx_data[2]),
    .tx_credit      (tx_credit[2]),
    .tx_pinned      (pinned[2*LANES +: LANES]),
    .tx_resent      (tx_resent[2]),
    .tx_req_valid   (tx_req_valid[2]),
    .tx_req         (tx_req[2]),
    .tx_req_credit  (tx_req_credit[2]),
    .tx_rsp_valid   (tx_rsp_valid[2]),
    .tx_rsp         (tx_rsp[2]),
    .tx_rsp_credit  (tx_rsp_credit[2])
  );

  hf_port_regs #(
    .LANES (LANES)
  ) u_w_port (
    .clk            (rclk),
    .rst            (rrst),
    .rst_ahead      (rrst_ahead),
    .test_mode      (test_mode),
    .cfg_enable     (cfg_enable),
    .data_out       (w_data_out),
    .valid_out      (w_valid_out),
    .last_out       (w_last_out),
    .credit_in      (w_credit_in),
    .data_in        (w_data_in),
    .valid_in       (w_valid_in),
    .last_in        (w_last_in),
    .credit_out     (w_credit_out),
    .req_out        (w_req_out),
    .req_valid_out  (w_req_valid_out),
    .req_credit_in  (w_req_credit_in),
    .req_in         (w_req_in),
    .req_valid_in   (w_req_valid_in),
    .req_credit_out (w_req_credit_out),
    .rsp_out        (w_rsp_out),
    .rsp_valid_out  (w_rsp_valid_out),
    .rsp_credit_in  (w_rsp_credit_in),
    .rsp_in         (w_rsp_in),
    .rsp_valid_in   (w_rsp_valid_in),
    .rsp_credit_out (w_rsp_credit_out),
    .link_up_out    (w_link_up_out),
    .link_up_in     (w_link_up_in),
    .link_up        (link_up[3]),
    .link_up_next   (link_up_next[3]),
    .rx_valid       (rx_valid[3]),
    .rx_last        (rx_last[3]),
    .rx_data        (rx_data[3]),
    .rx_credit      (rx_credit[3]),
    .rx_req_valid   (rx_req_valid[3]),
    .rx_req         (rx_req[3]),
    .rx_req_credit  (rx_req_credit[3]),
    .rx_rsp_valid   (rx_rsp_valid[3]),
    .rx_rsp         (rx_rsp[3]),
    .rx_rsp_credit  (rx_rsp_credit[3]),
    .tx_valid       (tx_valid[3]),
    .tx_last        (tx_last[3]),
    .tx_data        (tx_data[3]),
    .tx_credit      (tx_credit[3]),
    .tx_pinned      (pinned[3*LANES +: LANES]),
    .tx_resent      (tx_resent[3]),
    .tx_req_valid   (tx_req_valid[3]),
    .tx_req         (tx_req[3]),
    .tx_req_credit  (tx_req_credit[3]),
    .tx_rsp_valid   (tx_rsp_valid[3]),
    .tx_rsp         (tx_rsp[3]),
    .tx_rsp_credit  (tx_rsp_credit[3])
  );

  // mesh input lanes
  for (genvar i = 0; i < MESH; i++) begin : g_buffer
    hf_lane_buffer #(
      .WIDTH (WIDTH)
    ) u_buffer (
      .clk          (rclk),
      .rst          (rrst),
      .test_mode    (test_mode),
      .flush        (!link_up[i / LANES]),
      .in_valid     (rx_valid[i / LANES][i % LANES]),
      .in_last      (rx_last[i / LANES][i % LANES]),
      .in_data      (rx_data[i / LANES][i % LANES]),
      .pop          (pop[i]),
      .head_present (head_present[i]),
      .head_valid   (head_valid[i]),
      .head_last    (head_last[i]),
      .head_data    (head_data[i]),
      .credit       (tx_credit[i / LANES][i % LANES])
    );

    assign credit_return[i] = rx_credit[i / LANES][i % LANES];
    assign resent[i] = tx_resent[i / LANES][i % LANES];
    assign tx_valid[i / LANES][i % LANES] = x_valid[i];
    assign tx_last[i / LANES][i % LANES] = x_last[i];
    assign tx_data[i / LANES][i % LANES] = x_data[i];
  end

  // local lanes are 64 bits wide and fill the low end of a wider crossbar lane
  for (genvar k = 0; k < 4; k++) begin : g_local
    assign head_present[MESH + k] = inj_head_valid[k];
    assign head_valid[MESH + k] = inj_head_valid[k];
    assign head_last[MESH + k] = inj_head_last[k];
    assign head_data[MESH + k] = WIDTH'(inj_head_data[k]);
    assign credit_return[MESH + k] = ej_credit[k];
    assign resent[MESH + k] = 1'b0;
    assign ej_valid[k] = x_valid[MESH + k];
    assign ej_last[k] = x_last[MESH + k] & x_valid[MESH + k];
    assign ej_abort[k] = x_last[MESH + k] & !x_valid[MESH + k];
    assign ej_data[k] = x_data[MESH + k][63:0];
  end

  assign inj_pop = pop[COUNT-1:MESH];

  // router core
  hf_crossbar #(
    .LANES (LANES)
  ) u_crossbar (
    .clk           (rclk),
    .rst           (rrst),
    .test_mode     (test_mode),
    .link_up       (link_up),
    .head_present  (head_present),
    .head_valid    (head_valid),
    .head_last     (head_last),
    .head_data     (head_data),
    .pop           (pop),
    .local_discard (inj_discard),
    .credit_ok     (credit_ok),
    .abort         (abort),
    .pinned        (pinned),
    .select_set    (select_set),
    .select_port   (select_port),
    .select_lane   (select_lane),
    .select_clear  (select_clear),
    .teardown      (teardown),
    .entered       (entered),
    .stream_end    (stream_end),
    .x_valid       (x_valid),
    .x_last        (x_last),
    .x_data        (x_data)
  );

  hf_lane_table #(
    .LANES (LANES)
  ) u_lane_table (
    .clk            (rclk),
    .rst            (rrst),
    .link_up        (link_up),
    .link_up_next   (link_up_next),
    .cfg_pin_enable (cfg_pin_enable),
    .cfg_pin_port   (cfg_pin_port),
    .cfg_pin_lane   (cfg_pin_lane),
    .grant          (grant),
    .grant_port     (grant_port),
    .grant_lane     (grant_lane),
    .commit         (commit),
    .free           (free),
    .allocatable    (allocatable),
    .reserved       (reserved),
    .cancel         (cancel),
    .orphan         (orphan),
    .owner_port     (owner_port),
    .owner_lane     (owner_lane),
    .entered        (entered),
    .stream_end     (stream_end),
    .credit_return  (credit_return),
    .resent         (resent),
    .credit_ok      (credit_ok),
    .abort          (abort),
    .pinned         (pinned),
    .select_set     (select_set),
    .select_port    (select_port),
    .select_lane    (select_lane),
    .select_clear   (select_clear),
    .teardown       (teardown),
    .ejection_busy  (ej_busy),
    .ejection_cut   (ej_cut)
  );

  hf_setup_router #(
    .LANES (LANES)
  ) u_setup_router (
    .clk           (rclk),
    .rst           (rrst),
    .cfg_x         (cfg_x),
    .cfg_y         (cfg_y),
    .link_up       (link_up),
    .rx_req_valid  (rx_req_valid),
    .rx_req        (rx_req),
    .rx_req_credit (rx_req_credit),
    .rx_rsp_valid  (rx_rsp_valid),
    .rx_rsp        (rx_rsp),
    .rx_rsp_credit (rx_rsp_credit),
    .tx_req_valid  (tx_req_valid),
    .tx_req        (tx_req),
    .tx_req_credit (tx_req_credit),
    .tx_rsp_valid  (tx_rsp_valid),
    .tx_rsp        (tx_rsp),
    .tx_rsp_credit (tx_rsp_credit),
    .inj_req_valid (inj_req_valid),
    .inj_req_dest  (inj_req_dest),
    .inj_req_ready (inj_req_ready),
    .inj_rsp_valid (inj_rsp_valid),
    .inj_rsp_ack   (inj_rsp_ack),
    .ej_tid_load   (ej_tid_load),
    .ej_tid        (ej_tid),
    .allocatable   (allocatable),
    .reserved      (reserved),
    .cancel        (cancel),
    .orphan        (orphan),
    .owner_port    (owner_port),
    .owner_lane    (owner_lane),
    .grant         (grant),
    .grant_port    (grant_port),
    .grant_lane    (grant_lane),
    .commit        (commit),
    .free          (free)
  );

  // stream port, registers and sample bus
  hf_local_port u_local_port (
    .clk               (rclk),
    .rst               (rrst),
    .rst_first         (rrst_first),
    .test_mode         (test_mode),
    .cfg_enable        (cfg_enable),
    .cfg_backoff       (cfg_backoff),
    .cfg_inj_pin       (cfg_inj_pin),
    .cfg_ej_pin_tid    (cfg_pin_tid[19:16]),
    .ls_in_tdata       (ls_in_tdata),
    .ls_in_tvalid      (ls_in_tvalid),
    .ls_in_tready      (ls_in_tready),
    .ls_in_tlast       (ls_in_tlast),
    .ls_in_tdest       (ls_in_tdest),
    .ls_out_tdata      (ls_out_tdata),
    .ls_out_tvalid     (ls_out_tvalid),
    .ls_out_tready     (ls_out_tready),
    .ls_out_tlast      (ls_out_tlast),
    .ls_out_tid        (ls_out_tid),
    .ls_out_tuser      (ls_out_tuser),
    .inj_head_data     (inj_head_data),
    .inj_head_valid    (inj_head_valid),
    .inj_head_last     (inj_head_last),
    .inj_pop           (inj_pop),
    .inj_discard       (inj_discard),
    .inj_req_valid     (inj_req_valid),
    .inj_req_dest      (inj_req_dest),
    .inj_req_ready     (inj_req_ready),
    .inj_rsp_valid     (inj_rsp_valid),
    .inj_rsp_ack       (inj_rsp_ack),
    .ej_valid          (ej_valid),
    .ej_data           (ej_data),
    .ej_last           (ej_last),
    .ej_abort          (ej_abort),
    .ej_credit         (ej_credit),
    .ej_tid_load       (ej_tid_load),
    .ej_tid            (ej_tid),
    .ej_cut            (ej_cut),
    .inj_busy          (inj_busy),
    .inj_word          (inj_word),
    .inj_nack          (inj_nack),
    .ej_beat           (ej_beat),
    .ej_stream         (ej_stream),
    .ej_abort_beat     (ej_abort_beat)
  );

  hf_counters u_counters (
    .clk           (rclk),
    .rst           (rrst),
    .inj_word      (inj_word),
    .inj_nack      (inj_nack),
    .ej_beat       (ej_beat),
    .ej_stream     (ej_stream),
    .ej_abort_beat (ej_abort_beat),
    .inj_words     (inj_words),
    .inj_nacks     (inj_nacks),
    .ej_words      (ej_words),
    .ej_streams    (ej_streams),
    .ej_aborts     (ej_aborts)
  );

  hf_regs u_regs (
    .clk              (pclk),
    .rst              (prst),
    .rst_first        (prst_first),
    .router_rst       (rrst),
    .router_rst_ahead (rrst_ahead),
    .axil_awaddr      (axil_awaddr[11:2]),
    .axil_awvalid     (axil_awvalid),
    .axil_awready     (axil_awready),
    .axil_wdata       (axil_wdata[13:0]),
    .axil_wstrb       (axil_wstrb[1:0]),
    .axil_wvalid      (axil_wvalid),
    .axil_wready      (axil_wready),
    .axil_bresp       (axil_bresp),
    .axil_bvalid      (axil_bvalid),
    .axil_bready      (axil_bready),
    .axil_araddr      (axil_araddr[11:2]),
    .axil_arvalid     (axil_arvalid),
    .axil_arready     (axil_arready),
    .axil_rdata       (axil_rdata),
    .axil_rresp       (axil_rresp),
    .axil_rvalid      (axil_rvalid),
    .axil_rready      (axil_rready),
    .link_up          (link_up),
    .inj_busy         (inj_busy),
    .ej_busy          (ej_busy),
    .inj_words        (inj_words),
    .inj_nacks        (inj_nacks),
    .ej_words         (ej_words),
    .ej_streams       (ej_streams),
    .ej_aborts        (ej_aborts),
    .cfg_enable       (cfg_enable),
    .cfg_x            (cfg_x),
    .cfg_y            (cfg_y),
    .cfg_backoff      (cfg_backoff),
    .cfg_inj_pin      (cfg_inj_pin),
    .cfg_pin_enable   (cfg_pin_enable),
    .cfg_pin_port     (cfg_pin_port),
    .cfg_pin_lane     (cfg_pin_lane),
    .cfg_pin_tid      (cfg_pin_tid)
  );

  hf_sample_stage u_sample_stage (
    .clk      (sclk),
    .rst      (srst),
    .data_in  (sb_data_in),
    .data_out (sb_data_out)
  );

endmodule
