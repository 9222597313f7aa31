`timescale 1ns/1ps

`include "tb/hf_vip_axil.sv"
`include "tb/hf_vip_mesh.sv"
`include "tb/hf_vip_stream.sv"

module houndfish_tb;

  import hf_ref_pkg::*;
  import hf_score_pkg::*;
  import hf_mesh_pkg::*;
  import hf_stream_pkg::*;
  import hf_axil_pkg::*;

  localparam bit [11:0] ID = 12'h000;
  localparam bit [11:0] CTRL = 12'h004;
  localparam bit [11:0] COORD = 12'h008;
  localparam bit [11:0] BACKOFF = 12'h00C;
  localparam bit [11:0] STATUS = 12'h010;
  localparam bit [11:0] INJ_PIN = 12'h014;

  real period_ns;
  real sclk_ns;
  string test;
  int seed;
  int limit;

  logic rclk;
  logic pclk;
  logic sclk;
  logic rrst_n;
  logic prst_n;
  logic srst_n;
  logic [17:0] scan_out;

  // mesh ports by number
  logic [255:0] data_out [4];
  logic [3:0] valid_out [4];
  logic [3:0] last_out [4];
  logic [3:0] credit_in [4];
  logic [255:0] data_in [4];
  logic [3:0] valid_in [4];
  logic [3:0] last_in [4];
  logic [3:0] credit_out [4];
  logic [13:0] req_out [4];
  logic req_valid_out [4];
  logic req_credit_in [4];
  logic [13:0] req_in [4];
  logic req_valid_in [4];
  logic req_credit_out [4];
  logic [2:0] rsp_out [4];
  logic rsp_valid_out [4];
  logic rsp_credit_in [4];
  logic [2:0] rsp_in [4];
  logic rsp_valid_in [4];
  logic rsp_credit_out [4];
  logic link_up_out [4];
  logic link_up_in [4];

  logic [255:0] ls_in_tdata;
  logic [3:0] ls_in_tvalid;
  logic [3:0] ls_in_tready;
  logic [3:0] ls_in_tlast;
  logic [23:0] ls_in_tdest;
  logic [255:0] ls_out_tdata;
  logic [3:0] ls_out_tvalid;
  logic [3:0] ls_out_tready;
  logic [3:0] ls_out_tlast;
  logic [23:0] ls_out_tid;
  logic [3:0] ls_out_tuser;

  logic [11:0] axil_awaddr;
  logic axil_awvalid;
  logic axil_awready;
  logic [31:0] axil_wdata;
  logic [3:0] axil_wstrb;
  logic axil_wvalid;
  logic axil_wready;
  logic [1:0] axil_bresp;
  logic axil_bvalid;
  logic axil_bready;
  logic [11:0] axil_araddr;
  logic axil_arvalid;
  logic axil_arready;
  logic [31:0] axil_rdata;
  logic [1:0] axil_rresp;
  logic axil_rvalid;
  logic axil_rready;

  logic [259:0] sb_data_in;
  logic [259:0] sb_data_out;

  houndfish dut (
    .rclk(rclk),
    .pclk(pclk),
    .sclk(sclk),
    .rrst_n(rrst_n),
    .prst_n(prst_n),
    .srst_n(srst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(18'd0),
    .scan_out(scan_out),

    .n_data_out(data_out[N]),
    .n_valid_out(valid_out[N]),
    .n_last_out(last_out[N]),
    .n_credit_in(credit_in[N]),
    .n_data_in(data_in[N]),
    .n_valid_in(valid_in[N]),
    .n_last_in(last_in[N]),
    .n_credit_out(credit_out[N]),
    .n_req_out(req_out[N]),
    .n_req_valid_out(req_valid_out[N]),
    .n_req_credit_in(req_credit_in[N]),
    .n_req_in(req_in[N]),
    .n_req_valid_in(req_valid_in[N]),
    .n_req_credit_out(req_credit_out[N]),
    .n_rsp_out(rsp_out[N]),
    .n_rsp_valid_out(rsp_valid_out[N]),
    .n_rsp_credit_in(rsp_credit_in[N]),
    .n_rsp_in(rsp_in[N]),
    .n_rsp_valid_in(rsp_valid_in[N]),
    .n_rsp_credit_out(rsp_credit_out[N]),
    .n_link_up_out(link_up_out[N]),
    .n_link_up_in(link_up_in[N]),

    .e_data_out(data_out[E]),
    .e_valid_out(valid_out[E]),
    .e_last_out(last_out[E]),
    .e_credit_in(credit_in[E]),
    .e_data_in(data_in[E]),
    .e_valid_in(valid_in[E]),
    .e_last_in(last_in[E]),
    .e_credit_out(credit_out[E]),
    .e_req_out(req_out[E]),
    .e_req_valid_out(req_valid_out[E]),
    .e_req_credit_in(req_credit_in[E]),
    .e_req_in(req_in[E]),
    .e_req_valid_in(req_valid_in[E]),
    .e_req_credit_out(req_credit_out[E]),
    .e_rsp_out(rsp_out[E]),
    .e_rsp_valid_out(rsp_valid_out[E]),
    .e_rsp_credit_in(rsp_credit_in[E]),
    .e_rsp_in(rsp_in[E]),
    .e_rsp_valid_in(rsp_valid_in[E]),
    .e_rsp_credit_out(rsp_credit_out[E]),
    .e_link_up_out(link_up_out[E]),
    .e_link_up_in(link_up_in[E]),

    .s_data_out(data_out[S]),
    .s_valid_out(valid_out[S]),
    .s_last_out(last_out[S]),
    .s_credit_in(credit_in[S]),
    .s_data_in(data_in[S]),
    .s_valid_in(valid_in[S]),
    .s_last_in(last_in[S]),
    .s_credit_out(credit_out[S]),
    .s_req_out(req_out[S]),
    .s_req_valid_out(req_valid_out[S]),
    .s_req_credit_in(req_credit_in[S]),
    .s_req_in(req_in[S]),
    .s_req_valid_in(req_valid_in[S]),
    .s_req_credit_out(req_credit_out[S]),
    .s_rsp_out(rsp_out[S]),
    .s_rsp_valid_out(rsp_valid_out[S]),
    .s_rsp_credit_in(rsp_credit_in[S]),
    .s_rsp_in(rsp_in[S]),
    .s_rsp_valid_in(rsp_valid_in[S]),
    .s_rsp_credit_out(rsp_credit_out[S]),
    .s_link_up_out(link_up_out[S]),
    .s_link_up_in(link_up_in[S]),

    .w_data_out(data_out[W]),
    .w_valid_out(valid_out[W]),
    .w_last_out(last_out[W]),
    .w_credit_in(credit_in[W]),
    .w_data_in(data_in[W]),
    .w_valid_in(valid_in[W]),
    .w_last_in(last_in[W]),
    .w_credit_out(credit_out[W]),
    .w_req_out(req_out[W]),
    .w_req_valid_out(req_valid_out[W]),
    .w_req_credit_in(req_credit_in[W]),
    .w_req_in(req_in[W]),
    .w_req_valid_in(req_valid_in[W]),
    .w_req_credit_out(req_credit_out[W]),
    .w_rsp_out(rsp_out[W]),
    .w_rsp_valid_out(rsp_valid_out[W]),
    .w_rsp_credit_in(rsp_credit_in[W]),
    .w_rsp_in(rsp_in[W]),
    .w_rsp_valid_in(rsp_valid_in[W]),
    .w_rsp_credit_out(rsp_credit_out[W]),
    .w_link_up_out(link_up_out[W]),
    .w_link_up_in(link_up_in[W]),

    .ls_in_tdata(ls_in_tdata),
    .ls_in_tvalid(ls_in_tvalid),
    .ls_in_tready(ls_in_tready),
    .ls_in_tlast(ls_in_tlast),
    .ls_in_tdest(ls_in_tdest),
    .ls_out_tdata(ls_out_tdata),
    .ls_out_tvalid(ls_out_tvalid),
    .ls_out_tready(ls_out_tready),
    .ls_out_tlast(ls_out_tlast),
    .ls_out_tid(ls_out_tid),
    .ls_out_tuser(ls_out_tuser),

    .axil_awaddr(axil_awaddr),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_wdata(axil_wdata),
    .axil_wstrb(axil_wstrb),
    .axil_wvalid(axil_wvalid),
    .axil_wready(axil_wready),
    .axil_bresp(axil_bresp),
    .axil_bvalid(axil_bvalid),
    .axil_bready(axil_bready),
    .axil_araddr(axil_araddr),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp),
    .axil_rvalid(axil_rvalid),
    .axil_rready(axil_rready),

    .sb_data_in(sb_data_in),
    .sb_data_out(sb_data_out)
  );

  // pclk toggles on every rclk rising edge, so their rising edges align
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.925926;
    sclk_ns = 1.017253;
    rclk = 0;
    pclk = 0;
    sclk = 0;
    forever begin
      #(period_ns / 2);
      rclk = 1;
      pclk = ~pclk;
      #(period_ns / 2);
      rclk = 0;
    end
  end

  initial begin
    #0.37;
    forever begin
      #(sclk_ns / 2);
      sclk = ~sclk;
    end
  end

  // reset windows in rclk cycles
  int rrst_request;
  int rrst_low_t;
  int rrst_high_t;
  int prst_request;
  int prst_low_t;
  int prst_high_t;

  function automatic bit rclk_in_reset(int cycle);
    return cycle >= rrst_low_t + 2 && cycle < rrst_high_t + 2;
  endfunction

  function automatic bit rclk_outputs_off(int cycle);
    return cycle >= rrst_low_t + 3 && cycle < rrst_high_t + 2;
  endfunction

  // pclk cycle starting at rclk cycle first lies in an internal reset
  function automatic bit axil_blocked(int first);
    return first >= rrst_low_t + 3 && first + 1 < rrst_high_t + 2 ||
           first >= prst_low_t + 6 && first + 1 < prst_high_t + 4;
  endfunction

  // pclk cycle starting at rclk cycle first follows an edge that sampled
  // prst_n low, up to the end of the pclk internal reset
  function automatic bit axil_resetting(int first);
    return prst_low_t > 1 && first >= prst_low_t + 2 && first + 1 < prst_high_t + 4;
  endfunction

  // link tracking
  int link_high [4];
  int link_fall_at [4];
  bit [7:0] out_history [4];
  bit [7:0] in_history [4];
  bit enable_seen;
  int enable_changed;

  task automatic drive_phase();
    if (rrst_request > 0) begin
      rrst_n = 0;
      rrst_low_t = now;
      rrst_high_t = now + rrst_request;
      rrst_request = 0;
    end
    if (now == rrst_high_t)
      rrst_n = 1;
    if (pclk && prst_request > 0) begin
      prst_n = 0;
      prst_low_t = now;
      prst_high_t = now + 2 * prst_request;
      prst_request = 0;
    end
    if (pclk && now >= prst_high_t)
      prst_n = 1;

    for (int p = 0; p < 4; p++) begin
      neighbour[p].garbage = now >= rrst_low_t + 3 && now <= rrst_high_t + 2 && rrst_low_t >= 0;
      neighbour[p].drive();
      data_in[p] = neighbour[p].data_in;
      valid_in[p] = neighbour[p].valid_in;
      last_in[p] = neighbour[p].last_in;
      credit_in[p] = neighbour[p].credit_in;
      req_in[p] = neighbour[p].req_in;
      req_valid_in[p] = neighbour[p].req_valid_in;
      req_credit_in[p] = neighbour[p].req_credit_in;
      rsp_in[p] = neighbour[p].rsp_in;
      rsp_valid_in[p] = neighbour[p].rsp_valid_in;
      rsp_credit_in[p] = neighbour[p].rsp_credit_in;
      link_up_in[p] = neighbour[p].link_up_in;
    end

    source.drive();
    ls_in_tdata = source.tdata;
    ls_in_tvalid = source.tvalid;
    ls_in_tlast = source.tlast;
    ls_in_tdest = source.tdest;

    sink.drive();
    ls_out_tready = sink.tready;

    if (pclk) begin
      axil.drive();
      axil_awaddr = axil.awaddr;
      axil_awvalid = axil.awvalid;
      axil_wdata = axil.wdata;
      axil_wstrb = axil.wstrb;
      axil_wvalid = axil.wvalid;
      axil_bready = axil.bready;
      axil_araddr = axil.araddr;
      axil_arvalid = axil.arvalid;
      axil_rready = axil.rready;
    end
  endtask

  task automatic sample_phase();
    bit off = rclk_outputs_off(now);

    if (now == rrst_low_t + 3)
      board.rclk_reset();
    if (now == rrst_high_t + 2)
      model.rclk_reset_end();
    if (now == prst_low_t + 4)
      model.pclk_reset();

    // valid outputs low from the first edge that samples rrst_n low
    if (rrst_low_t > 1 && now >= rrst_low_t + 1 && now < rrst_high_t + 2) begin
      for (int p = 0; p < 4; p++)
        if (valid_out[p] !== 0 || last_out[p] !== 0 || credit_out[p] !== 0 || req_valid_out[p] !== 0 ||
            req_credit_out[p] !== 0 || rsp_valid_out[p] !== 0 || rsp_credit_out[p] !== 0 || link_up_out[p] !== 0)
          fail($sformatf("port %s drives a valid, credit or link-up output after an rclk edge sampled rrst_n low",
                         port_name(p)));
      if (ls_out_tvalid !== 0)
        fail($sformatf("ls_out_tvalid is %b after an rclk edge sampled rrst_n low", ls_out_tvalid));
    end

    // quiet during rclk reset
    if (off) begin
      for (int p = 0; p < 4; p++)
        if (valid_out[p] !== 0 || last_out[p] !== 0 || credit_out[p] !== 0 || req_valid_out[p] !== 0 ||
            req_credit_out[p] !== 0 || rsp_valid_out[p] !== 0 || rsp_credit_out[p] !== 0 || link_up_out[p] !== 0)
          fail($sformatf("port %s drives a valid, credit or link-up output during the rclk reset", port_name(p)));
      if (ls_in_tready !== 0 || ls_out_tvalid !== 0)
        fail("stream port drives tready or tvalid during the rclk reset");
    end

    for (int p = 0; p < 4; p++) begin
      neighbour[p].data_out = data_out[p];
      neighbour[p].valid_out = valid_out[p];
      neighbour[p].last_out = last_out[p];
      neighbour[p].credit_out = credit_out[p];
      neighbour[p].req_out = req_out[p];
      neighbour[p].req_valid_out = req_valid_out[p];
      neighbour[p].req_credit_out = req_credit_out[p];
      neighbour[p].rsp_out = rsp_out[p];
      neighbour[p].rsp_valid_out = rsp_valid_out[p];
      neighbour[p].rsp_credit_out = rsp_credit_out[p];
      neighbour[p].link_up_out = link_up_out[p];
      neighbour[p].sample();
      track_link(p);
    end

    sink.tvalid = ls_out_tvalid;
    sink.tdata = ls_out_tdata;
    sink.tlast = ls_out_tlast;
    sink.tid = ls_out_tid;
    sink.tuser = ls_out_tuser;
    // flops power up anywhere, so the cycles ahead of the first reset are
    // ignored as well as the reset itself
    sink.in_reset = now <= rrst_high_t + 3 && (now >= rrst_low_t + 1 || rrst_low_t == 1);
    sink.sample();

    source.tready = ls_in_tready;
    source.sample();

    if (!pclk) begin
      axil.awready = axil_awready;
      axil.wready = axil_wready;
      axil.bresp = axil_bresp;
      axil.bvalid = axil_bvalid;
      axil.arready = axil_arready;
      axil.rdata = axil_rdata;
      axil.rresp = axil_rresp;
      axil.rvalid = axil_rvalid;
      axil.blocked = axil_blocked(now - 1);
      axil.resetting = axil_resetting(now - 1);
      axil.sample();
    end

    // link-up and tready follow ENABLE
    if (model.enabled() != enable_seen) begin
      enable_seen = model.enabled();
      enable_changed = now;
    end
    if (now - enable_changed > 8 && now > rrst_high_t + 8 && now > prst_low_t + 12) begin
      for (int p = 0; p < 4; p++)
        if (link_up_out[p] !== enable_seen)
          fail($sformatf("%s link-up is %b with ENABLE %0d", port_name(p), link_up_out[p], enable_seen));
      if (!enable_seen && ls_in_tready !== 0)
        fail("ls_in_tready high while ENABLE is clear");
    end

    if (now > 4 && scan_out !== 0)
      fail("scan_out is not 0 in functional mode");

    model.tick();
    board.tick();
    if (now > limit)
      fail($sformatf("watchdog: run %s passed %0d cycles", test, limit));
  endtask

  // the tile sees a link down one cycle after either link-up wire is low and
  // its port registers empty a cycle later, so the model takes the link down
  // three cycles after the bench sees the first low level
  task automatic track_link(int p);
    bit own = link_up_out[p] === 1'b1;
    bit theirs = neighbour[p].up_drive;
    out_history[p] = {out_history[p][6:0], own};
    in_history[p] = {in_history[p][6:0], theirs};
    if (own && theirs)
      link_high[p]++;
    else begin
      link_high[p] = 0;
      if (model.link[p] && link_fall_at[p] < 0)
        link_fall_at[p] = now + 3;
    end
    if (link_fall_at[p] >= 0 && now >= link_fall_at[p]) begin
      model.link_down(p);
      link_fall_at[p] = -1;
    end
    if (!model.link[p] && link_fall_at[p] < 0 && link_high[p] >= 4 && !rclk_in_reset(now))
      model.link_up(p);

    // up three cycles after both wires rise, down the cycle after either
    // falls, each one cycle later at the output register
    if (now > 6 && !(out_history[p][1] && out_history[p][2] && out_history[p][3] && in_history[p][2] &&
                     in_history[p][3] && in_history[p][4]))
      if (valid_out[p] !== 0 || last_out[p] !== 0 || credit_out[p] !== 0 || req_valid_out[p] !== 0 ||
          req_credit_out[p] !== 0 || rsp_valid_out[p] !== 0 || rsp_credit_out[p] !== 0)
        fail($sformatf("port %s sends while its link is down", port_name(p)));

    // nor in the first cycle in which it is up
    if (now > 8 && !(out_history[p][4] && in_history[p][5]))
      if (valid_out[p] !== 0 || last_out[p] !== 0 || credit_out[p] !== 0 || req_valid_out[p] !== 0 ||
          req_credit_out[p] !== 0 || rsp_valid_out[p] !== 0 || rsp_credit_out[p] !== 0)
        fail($sformatf("port %s sends in the first cycle in which its link is up", port_name(p)));
  endtask

  initial begin
    rrst_n = 0;
    prst_n = 0;
    srst_n = 0;
    rrst_request = 0;
    prst_request = 0;
    rrst_low_t = 1;
    rrst_high_t = 10;
    prst_low_t = 1;
    prst_high_t = 10;
    now = 0;
    failed = 0;
    enable_seen = 0;
    enable_changed = 0;
    for (int p = 0; p < 4; p++) begin
      link_high[p] = 0;
      link_fall_at[p] = -1;
      out_history[p] = 0;
      in_history[p] = 0;
      data_in[p] = 0;
      valid_in[p] = 0;
      last_in[p] = 0;
      credit_in[p] = 0;
      req_in[p] = 0;
      req_valid_in[p] = 0;
      req_credit_in[p] = 0;
      rsp_in[p] = 0;
      rsp_valid_in[p] = 0;
      rsp_credit_in[p] = 0;
      link_up_in[p] = 0;
    end
    ls_in_tdata = 0;
    ls_in_tvalid = 0;
    ls_in_tlast = 0;
    ls_in_tdest = 0;
    ls_out_tready = 0;
    axil_awaddr = 0;
    axil_awvalid = 0;
    axil_wdata = 0;
    axil_wstrb = 0;
    axil_wvalid = 0;
    axil_bready = 0;
    axil_araddr = 0;
    axil_arvalid = 0;
    axil_rready = 0;

    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    limit = test == "workload" ? 6000 : 8000;

    model = new();
    board = new(model);
    for (int p = 0; p < 4; p++)
      neighbour[p] = new(p);
    source = new();
    sink = new();
    axil = new();

    forever begin
      @(negedge rclk);
      now++;
      drive_phase();
      #(period_ns / 4);
      sample_phase();
    end
  end

  // sample bus
  logic [259:0] sb_history [4];
  int sclk_cycle;
  int srst_request;
  int srst_low_t;
  int srst_high_t;
  int sb_lag_min;
  int sb_lag_max;
  int sb_checks;
  logic [259:0] sb_held;

  initial begin
    sb_data_in = 0;
    sclk_cycle = 0;
    srst_request = 0;
    srst_low_t = 1;
    srst_high_t = 8;
    sb_lag_min = 99;
    sb_lag_max = 0;
    sb_checks = 0;
    for (int k = 0; k < 4; k++)
      sb_history[k] = 0;
    forever begin
      @(negedge sclk);
      sclk_cycle++;

      if (sclk_cycle >= srst_low_t + 3 && sclk_cycle <= srst_high_t + 2) begin
        if (sb_data_out !== 0)
          fail("sb_data_out is not zero during the sclk reset");
      end else if (sclk_cycle > srst_high_t + 2 && sclk_cycle != srst_low_t + 2) begin
        int lag;
        lag = 0;
        for (int k = 0; k < 4 && lag == 0; k++)
          if (sb_data_out === sb_history[k])
            lag = k + 1;
        if (lag == 0)
          fail("sb_data_out matches no recent sb_data_in");
        if (lag < sb_lag_min)
          sb_lag_min = lag;
        if (lag > sb_lag_max)
          sb_lag_max = lag;
        sb_checks++;
        if (lag != 1)
          fail($sformatf("sample bus took %0d sclk cycles", lag));
      end

      if (srst_request > 0) begin
        srst_n = 0;
        srst_low_t = sclk_cycle;
        srst_high_t = sclk_cycle + srst_request;
        srst_request = 0;
      end
      if (sclk_cycle == srst_high_t)
        srst_n = 1;
      for (int k = 3; k > 0; k--)
        sb_history[k] = sb_history[k - 1];
      sb_held = sb_data_out;
      for (int k = 0; k < 9; k++)
        sb_data_in[32*k +: 32] = (32*k + 31 < 260) ? $urandom : 32'($urandom) & 32'hF;
      sb_history[0] = sb_data_in;

      // the output holds between rising edges
      #(sclk_ns / 4);
      if (sb_data_out !== sb_held)
        fail("sb_data_out changed between sclk rising edges");
    end
  end

  // test helpers

  task automatic step(int cycles = 1);
    repeat (cycles) @(posedge rclk);
  endtask

  task automatic axi_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF);
    axil.start(DO_WRITE, address, data, strobe);
    while (axil.busy)
      step();
  endtask

  task automatic axi_read(bit [11:0] address, output bit [31:0] data);
    axil.start(DO_READ, address, 0, 0);
    while (axil.busy)
      step();
    data = axil.read_data;
  endtask

  task automatic axi_check(bit [11:0] address);
    bit [31:0] data;
    axi_read(address, data);
  endtask

  function automatic bit [11:0] pin_address(int index);
    return 12'h040 + 12'(4 * index);
  endfunction

  function automatic bit [31:0] pin_value(bit enable, int owner_port, int owner_lane, bit [5:0] tid);
    return {18'd0, tid, 2'd0, owner_lane[1:0], owner_port[2:0], enable};
  endfunction

  task automatic wait_links(int timeout = 200, bit [3:0] ports = 4'hF);
    int start = now;
    forever begin
      bit all_up = 1;
      for (int p = 0; p < 4; p++)
        if (ports[p] && (!neighbour[p].link || !model.link[p]))
          all_up = 0;
      if (all_up)
        break;
      if (now - start > timeout)
        fail("links did not come up");
      step();
    end
    step(4);
  endtask

  task automatic bring_up(bit [5:0] here);
    axi_write(COORD, {26'd0, here});
    axi_write(CTRL, 1);
    wait_links();
  endtask

  task automatic wait_done(int stream, int timeout = 5000);
    int start = now;
    while (!board.stream_finished(stream)) begin
      if (now - start > timeout)
        fail($sformatf("stream %0d did not finish", stream));
      step();
    end
  endtask

  task automatic wait_out(int stream, int words, int timeout = 3000);
    int start = now;
    while (model.streams[stream].words_out < words) begin
      if (now - start > timeout)
        fail($sformatf("stream %0d did not reach %0d words out", stream, words));
      step();
    end
  endtask

  function automatic bit lanes_settled();
    for (int i = 0; i < 20; i++)
      if (model.lane_state[i] != FREE && model.lane_state[i] != PINNED)
        return 0;
    for (int i = 0; i < 20; i++)
      if (model.in_state[i] != IDLE)
        return 0;
    return 1;
  endfunction

  function automatic string unsettled();
    string text = "";
    if (!source.idle())
      text = {text, " injection beats waiting;"};
    if (board.open_streams() > 0)
      text = {text, $sformatf(" %0d streams open;", board.open_streams())};
    for (int i = 0; i < 20; i++) begin
      if (model.lane_state[i] != FREE && model.lane_state[i] != PINNED)
        text = {text, $sformatf(" lane %s in state %0d;", lane_name(i), model.lane_state[i])};
      if (model.in_state[i] != IDLE)
        text = {text, $sformatf(" input %s in context %0d;", lane_name(i), model.in_state[i])};
    end
    for (int p = 0; p < 4; p++) begin
      if (!neighbour[p].idle())
        text = {text, $sformatf(" neighbour %s busy;", port_name(p))};
      if (neighbour[p].link && !neighbour[p].credits_full())
        text = {text, $sformatf(" neighbour %s short of credits (%0d %0d %0d %0d, %0d, %0d);", port_name(p),
                                neighbour[p].lane_credits[0], neighbour[p].lane_credits[1], neighbour[p].lane_credits[2],
                                neighbour[p].lane_credits[3], neighbour[p].req_credits, neighbour[p].rsp_credits)};
    end
    return text;
  endfunction

  // wait until every credit is home and every lane free
  task automatic wait_quiet(int timeout = 8000);
    int start = now;
    forever begin
      bit quiet = source.idle() && board.open_streams() == 0 && lanes_settled();
      for (int p = 0; p < 4; p++)
        if (!neighbour[p].idle() || neighbour[p].link && !neighbour[p].credits_full())
          quiet = 0;
      if (quiet)
        break;
      if (now - start > timeout)
        fail($sformatf("tile did not settle: %s", unsettled()));
      step();
    end
    step(12);
  endtask

  // resend a refused stream, as an upstream tile retries
  function automatic int resend_refused(int port, int lane, int stream, bit [5:0] dest, bit [5:0] from, int words);
    if (neighbour[port].was_refused(stream) && neighbour[port].lane_idle(lane)) begin
      neighbour[port].forget_refused(stream);
      return neighbour[port].add_stream(lane, dest, from, words);
    end
    return stream;
  endfunction

  function automatic int opposite(int port);
    return (port + 2) % 4;
  endfunction

  // a tile beyond a mesh port of (2,2), chosen by lane
  function automatic bit [5:0] far_tile(int port, int lane);
    case (port)
      N: return xy(2, 3 + lane % 3);
      E: return xy(3 + lane % 3, 2);
      S: return xy(2, lane % 2);
      default: return xy(lane % 2, 2);
    endcase
  endfunction

  task automatic stall_port(int port, bit on);
    for (int l = 0; l < 4; l++)
      neighbour[port].stall[l] = on;
  endtask

  task automatic link_bounce(int port, int cycles = 20);
    neighbour[port].up_drive = 0;
    step(cycles);
    neighbour[port].up_drive = 1;
    wait_links();
  endtask

  task automatic wait_refused(int port, int stream, int timeout = 200);
    int start = now;
    while (!neighbour[port].was_refused(stream)) begin
      if (now - start > timeout)
        fail($sformatf("the reserve of stream %0d from %s was never answered", stream, port_name(port)));
      step();
    end
  endtask

  task automatic wait_held(int port, int count, int timeout = 200);
    int start = now;
    while (neighbour[port].held.size() < count) begin
      if (now - start > timeout)
        fail($sformatf("%0d reserves reached %s, expected %0d", neighbour[port].held.size(), port_name(port), count));
      step();
    end
  endtask

  // until the tile's input lane buffer is full and has returned no credit for a while
  task automatic wait_spent(int port, int lane, int timeout = 600);
    int start = now;
    int quiet = 0;
    while (quiet < 10) begin
      quiet = neighbour[port].lane_credits[lane] == 0 ? quiet + 1 : 0;
      if (now - start > timeout)
        fail($sformatf("input lane %s did not fill, %0d credits left", lane_name(4 * port + lane),
                       neighbour[port].lane_credits[lane]));
      step();
    end
  endtask

  // clear what an earlier run in the same simulation pinned
  task automatic clear_pins();
    for (int i = 0; i < 20; i++)
      if (model.pin_reg(i) != 0)
        axi_write(pin_address(i), 0);
    if (model.reg_value('h014) != 0)
      axi_write(INJ_PIN, 0);
  endtask

  // every lane of a mesh output is granted and sends exactly its credits into a stalled neighbour
  task automatic check_credits(int port);
    int feeder = opposite(port);
    int streams [4];
    int first = board.req_packets[port].size();
    bit [3:0] lanes = 0;
    stall_port(port, 1);
    for (int l = 0; l < 4; l++)
      streams[l] = neighbour[feeder].add_stream(l, far_tile(port, l), far_tile(feeder, l), 12);
    for (int l = 0; l < 4; l++)
      wait_out(streams[l], MESH_CREDITS, 300);
    step(30);
    for (int k = first; k < board.req_packets[port].size(); k++)
      lanes[board.req_packets[port][k][1:0]] = 1;
    if (lanes != 4'hF)
      fail($sformatf("reserves from %s claimed lanes %b of %s, expected all four", port_name(feeder), lanes,
                     port_name(port)));
    for (int l = 0; l < 4; l++)
      if (neighbour[port].arrivals[l].size() != MESH_CREDITS)
        fail($sformatf("%s sent %0d words into a stalled neighbour, expected its %0d credits", lane_name(4 * port + l),
                       neighbour[port].arrivals[l].size(), MESH_CREDITS));
    stall_port(port, 0);
    wait_quiet();
  endtask

  // reserve every lane of every mesh output at once, then stream
  task automatic check_all_lanes(bit [3:0] pinned_east = 0, bit measure = 0);
    int feeder [4];
    bit [5:0] dest [4][4];
    bit [5:0] from [4][4];
    int expected;
    feeder[E] = W;
    feeder[W] = E;
    feeder[N] = S;
    feeder[S] = N;
    for (int l = 0; l < 4; l++) begin
      dest[E][l] = xy(3 + l % 3, 2);
      from[E][l] = xy(l % 2, 2);
      dest[W][l] = xy(l % 2, 2);
      from[W][l] = xy(3 + l % 3, 2);
      dest[N][l] = xy(2, 3 + l % 3);
      from[N][l] = xy(2, l % 2);
      dest[S][l] = xy(2, l % 2);
      from[S][l] = xy(2, 3 + l % 3);
    end
    for (int q = 0; q < 4; q++) begin
      neighbour[q].answer = ANSWER_HOLD;
      neighbour[q].held.delete();
      neighbour[feeder[q]].refused.delete();
      for (int l = 0; l < 4; l++)
        void'(neighbour[feeder[q]].add_stream(l, dest[q][l], from[q][l], measure ? 300 : 40));
    end
    step(60);
    for (int q = 0; q < 4; q++) begin
      bit [3:0] lanes = 0;
      expected = q == E ? 4 - $countones(pinned_east) : 4;
      if (neighbour[q].held.size() != expected)
        fail($sformatf("%0d of %0d lanes of %s could be reserved", neighbour[q].held.size(), expected, port_name(q)));
      foreach (neighbour[q].held[k])
        lanes[neighbour[q].held[k][1:0]] = 1;
      if (q == E && (lanes & pinned_east) != 0)
        fail("a reserve claimed a pinned lane of E");
      if (neighbour[feeder[q]].refused.size() != 4 - expected)
        fail($sformatf("%0d reserves toward %s were refused, expected %0d", neighbour[feeder[q]].refused.size(),
                       port_name(q), 4 - expected));
      if (measure)
        board.meter_clear(q);
      board.meter_on[q] = measure;
      neighbour[q].answer = ANSWER_ACK;
      neighbour[q].release_held(1);
    end
    wait_quiet();
    if (measure)
      for (int q = 0; q < 4; q++) begin
        real rate = board.link_rate(q);
        board.meter_on[q] = 0;
        if (q != E || pinned_east == 0)
          if (rate < 256.0)
            fail($sformatf("link %s moved %0.2f bits per cycle after the reset", port_name(q), rate));
      end
  endtask

  task automatic print_figure(string name, real value);
    if (value == $floor(value))
      $display("FIGURE %s %0d", name, int'(value));
    else
      $display("FIGURE %s %0.2f", name, value);
  endtask

  task automatic finish_run();
    wait_quiet();
    board.final_check();
    if (sb_checks == 0)
      fail("the sample bus was never checked");
    if (!failed) begin
      $display("%s, %0d rclk cycles, %0.1f ns", board.summary(), now, $realtime);
      $display("BENCH PASS");
      $finish;
    end
  endtask

  // runs

  localparam bit [5:0] HERE = 6'o22;

  task automatic run_workload();
    bit [31:0] data;
    real east;
    real north;
    bring_up(HERE);
    for (int l = 0; l < 4; l++)
      sink.ready_pct[l] = 85;
    board.meter_on[E] = 1;
    board.meter_on[N] = 1;
    for (int l = 0; l < 4; l++) begin
      void'(source.add_stream(l, xy(3 + l % 3, l), 1200));
      void'(neighbour[W].add_stream(l, xy(2, 3 + l % 3), xy(l % 2, 2), 1200));
      void'(neighbour[E].add_stream(l, xy(l % 2, 1 + l), xy(3 + l % 3, 2), 1200));
      void'(neighbour[N].add_stream(l, xy(2, l % 2), xy(2, 3 + l % 3), 1200));
      void'(neighbour[S].add_stream(l, HERE, xy(l, l % 2), 1200));
    end

    // register traffic
    while (board.open_streams() > 0 && now < limit - 2000) begin
      axi_read(12'h100 + 12'($urandom_range(3) * 16), data);
      axi_read(12'h108 + 12'($urandom_range(3) * 16), data);
      axi_read(STATUS, data);
    end
    wait_quiet();
    for (int k = 0; k < 4; k++) begin
      axi_check(12'h100 + 12'(16 * k));
      axi_check(12'h104 + 12'(16 * k));
      axi_check(12'h108 + 12'(16 * k));
      axi_check(12'h10C + 12'(16 * k));
      axi_check(12'h140 + 12'(4 * k));
    end

    east = board.link_rate(E);
    north = board.link_rate(N);
    $display("link E %0.2f and link N %0.2f bits per cycle with every lane streaming", east, north);
    print_figure("link_bits_per_cycle", east < north ? east : north);
    print_figure("sample_bus_cycles", sb_lag_max);
  endtask

  // a word sits at the input pin one cycle before this tile's I register
  // takes it and at the output pin one cycle before the next tile's I register
  // would, so the pin-to-pin count equals the I-to-I count of a hop
  task automatic run_latency();
    int data_worst = 0;
    int reserve_worst = 0;
    int response_worst = 0;
    int from_port [5];
    int to_port [5];
    bit [5:0] dest [5];
    bit [5:0] from [5];
    bring_up(HERE);
    from_port = '{W, E, S, N, W};
    to_port = '{E, W, N, S, S};
    dest[0] = xy(4, 2);
    dest[1] = xy(0, 2);
    dest[2] = xy(2, 5);
    dest[3] = xy(2, 0);
    dest[4] = xy(2, 1);
    from[0] = xy(0, 2);
    from[1] = xy(5, 2);
    from[2] = xy(2, 0);
    from[3] = xy(2, 4);
    from[4] = xy(1, 2);
    for (int k = 0; k < 5; k++) begin
      int stream;
      int data_cycles;
      int reserve_cycles;
      int response_cycles;
      neighbour[to_port[k]].answer_delay = 6;
      stream = neighbour[from_port[k]].add_stream(k % 4, dest[k], from[k], 12);
      wait_done(stream);
      data_cycles = model.streams[stream].first_out_t - model.streams[stream].first_in_t;
      reserve_cycles = model.streams[stream].reserve_out_t - model.streams[stream].reserve_in_t;
      response_cycles = board.rsp_out_t[from_port[k]] - board.rsp_in_t[to_port[k]];
      $display("%s to %s: reserve %0d, response %0d, data %0d cycles", port_name(from_port[k]),
               port_name(to_port[k]), reserve_cycles, response_cycles, data_cycles);
      if (data_cycles > data_worst)
        data_worst = data_cycles;
      if (reserve_cycles > reserve_worst)
        reserve_worst = reserve_cycles;
      if (response_cycles > response_worst)
        response_worst = response_cycles;
      if (data_cycles > 4 || data_cycles < 2)
        fail($sformatf("a data word crossed the hop in %0d cycles", data_cycles));
      if (reserve_cycles > 4 || reserve_cycles < 2)
        fail($sformatf("a reserve crossed the hop in %0d cycles", reserve_cycles));
      if (response_cycles != 3)
        fail($sformatf("a response crossed the hop in %0d cycles", response_cycles));
      wait_quiet();
    end
    print_figure("hop_data_cycles", data_worst);
    print_figure("hop_reserve_cycles", reserve_worst);
    print_figure("hop_response_cycles", response_worst);
  endtask

  task automatic run_collide();
    int west [4];
    int responses;
    int inject [4];
    bit [31:0] nacks_before;
    bit [31:0] nacks_after;
    bring_up(HERE);
    axi_write(BACKOFF, 12);

    // eight reserves for four lanes
    neighbour[E].answer = ANSWER_HOLD;
    for (int l = 0; l < 4; l++) begin
      west[l] = neighbour[W].add_stream(l, xy(3 + l % 3, 2), xy(l % 2, 2), 40);
      inject[l] = source.add_stream(l, xy(3 + l % 3, l), 40);
    end
    step(80);
    if (neighbour[E].held.size() != 4)
      fail($sformatf("%0d reserves reached E, expected 4", neighbour[E].held.size()));
    neighbour[E].answer = ANSWER_ACK;
    neighbour[E].release_held(1);

    // retries from the west
    for (int round = 0; round < 40 && board.open_streams() > 0; round++) begin
      for (int l = 0; l < 4; l++)
        west[l] = resend_refused(W, l, west[l], xy(3 + l % 3, 2), xy(l % 2, 2), 40);
      step(25);
    end
    wait_quiet();

    // retry after BACKOFF
    for (int round = 0; round < 2; round++) begin
      int backoff = round == 0 ? 40 : 0;
      int stream;
      int first;
      axi_write(BACKOFF, backoff);
      axi_read(12'h104, nacks_before);
      board.req_times[E].delete();
      neighbour[E].answer_delay = 2;
      neighbour[E].nacks_first = 2;
      stream = source.add_stream(0, xy(4, 2), 16);
      wait_done(stream);
      if (board.req_times[E].size() != 3)
        fail($sformatf("%0d reserves for one stream after two refusals", board.req_times[E].size()));
      for (int k = 1; k < 3; k++) begin
        int gap = board.req_times[E][k] - board.req_times[E][k - 1] - neighbour[E].answer_delay;
        $display("retry %0d after a negative acknowledgment with BACKOFF %0d: %0d cycles", k, backoff, gap);
        if (gap > backoff + 16)
          fail($sformatf("retry came %0d cycles after the negative acknowledgment with BACKOFF %0d", gap, backoff));
      end
      axi_read(12'h104, nacks_after);
      if (nacks_after - nacks_before != 2)
        fail($sformatf("INJ_NACKS[0] rose by %0d for two negative acknowledgments", nacks_after - nacks_before));
      wait_quiet();
    end

    // full port refuses
    neighbour[N].answer = ANSWER_HOLD;
    for (int l = 0; l < 4; l++)
      west[l] = neighbour[S].add_stream(l, xy(2, 5), xy(l % 2, 1), 10);
    step(60);
    neighbour[E].refused.delete();
    inject[0] = neighbour[E].add_stream(0, xy(2, 4), xy(4, 2), 10);
    step(40);
    if (!neighbour[E].was_refused(inject[0]))
      fail("a reserve into a full port was not refused");
    neighbour[N].answer = ANSWER_ACK;
    neighbour[N].release_held(1);
    wait_quiet();

    // each full port refuses its own reserves and passes the others
    for (int q = 0; q < 4; q++) begin
      int blocked [4];
      int passed [4];
      neighbour[q].answer = ANSWER_HOLD;
      for (int l = 0; l < 2; l++)
        void'(source.add_stream(l, far_tile(q, l), 12));
      for (int l = 2; l < 4; l++)
        void'(neighbour[opposite(q)].add_stream(l, far_tile(q, l), far_tile(opposite(q), l), 12));
      step(60);
      if (neighbour[q].held.size() != 4)
        fail($sformatf("%0d reserves reached %s, expected 4", neighbour[q].held.size(), port_name(q)));
      for (int p = 0; p < 4; p++) begin
        blocked[p] = 0;
        passed[p] = 0;
        if (p == q || !legal(q, p))
          continue;
        neighbour[p].refused.delete();
        blocked[p] = neighbour[p].add_stream(0, far_tile(q, 1), far_tile(p, 0), 10);
        passed[p] = neighbour[p].add_stream(1, HERE, far_tile(p, 1), 10);
      end
      step(50);
      for (int p = 0; p < 4; p++)
        if (blocked[p] > 0) begin
          if (!neighbour[p].was_refused(blocked[p]))
            fail($sformatf("a reserve from %s into the full port %s was not refused", port_name(p), port_name(q)));
          if (neighbour[p].was_refused(passed[p]))
            fail($sformatf("a local reserve from %s was refused while %s was full", port_name(p), port_name(q)));
        end
      neighbour[q].answer = ANSWER_ACK;
      neighbour[q].release_held(1);
      wait_quiet();
    end

    // thirteen reserves for N
    neighbour[N].answer = ANSWER_HOLD;
    for (int p = 1; p < 4; p++)
      neighbour[p].refused.delete();
    for (int l = 0; l < 4; l++) begin
      void'(neighbour[E].add_stream(l, xy(2, 3 + l % 3), xy(3 + l, 2), 20));
      void'(neighbour[S].add_stream(l, xy(2, 3 + l % 3), xy(l, 1), 20));
      void'(neighbour[W].add_stream(l, xy(2, 3 + l % 3), xy(l % 2, 2), 20));
    end
    void'(source.add_stream(1, xy(2, 5), 20));
    step(80);
    if (neighbour[N].held.size() != 4)
      fail($sformatf("%0d reserves reached N, expected 4", neighbour[N].held.size()));
    if (neighbour[E].refused.size() + neighbour[S].refused.size() + neighbour[W].refused.size() < 8)
      fail("reserves into the full N port were not all refused");
    neighbour[N].answer = ANSWER_ACK;
    neighbour[N].release_held(1);
    wait_quiet();

    // responses meeting at W
    for (int p = 0; p < 3; p++)
      neighbour[p].answer = ANSWER_HOLD;
    void'(neighbour[W].add_stream(0, xy(4, 2), xy(0, 2), 20));
    void'(neighbour[W].add_stream(1, xy(2, 4), xy(1, 2), 20));
    void'(neighbour[W].add_stream(2, xy(2, 0), xy(0, 2), 20));
    step(30);
    void'(neighbour[W].add_stream(3, HERE, xy(1, 2), 20));
    step(1);
    for (int p = 0; p < 3; p++) begin
      neighbour[p].answer = ANSWER_ACK;
      neighbour[p].release_held(1);
    end
    wait_quiet();

    // round-robin between W and L for E, with idle cycles between grants
    axi_write(BACKOFF, 255);
    neighbour[E].answer = ANSWER_NACK;
    neighbour[E].req_stall = 1;
    neighbour[W].refused.delete();
    for (int l = 0; l < 4; l++)
      west[l] = neighbour[W].add_stream(l, far_tile(E, l), far_tile(W, l), 10);
    step(40);
    for (int l = 0; l < 4; l++)
      west[l] = resend_refused(W, l, west[l], far_tile(E, l), far_tile(W, l), 10);
    inject[0] = source.add_stream(0, far_tile(E, 0), 10);
    inject[1] = source.add_stream(1, far_tile(E, 1), 10);
    step(30);
    board.req_packets[E].delete();
    for (int k = 0; k < 6; k++) begin
      neighbour[E].req_stall = 0;
      step();
      neighbour[E].req_stall = 1;
      step(15);
    end
    begin
      string order = "";
      foreach (board.req_packets[E][k])
        order = {order, board.req_packets[E][k][7:2] == HERE ? "L" : "W"};
      $display("reserves granted to E one credit at a time: %s", order);
      if (order != "LWLWWW")
        fail($sformatf("E granted its reserves in the order %s after W was served, expected LWLWWW", order));
    end
    neighbour[E].req_stall = 0;
    neighbour[E].answer = ANSWER_ACK;
    for (int round = 0; round < 40 && board.open_streams() > 0; round++) begin
      for (int l = 0; l < 4; l++)
        west[l] = resend_refused(W, l, west[l], far_tile(E, l), far_tile(W, l), 10);
      step(25);
    end
    wait_quiet();

    // request credits exhausted
    axi_write(BACKOFF, 0);
    neighbour[E].answer = ANSWER_NACK;
    neighbour[E].req_stall = 1;
    neighbour[E].reserves_seen = 0;
    inject[0] = source.add_stream(0, xy(4, 2), 10);
    step(100);
    if (neighbour[E].reserves_seen != CHANNEL_CREDITS)
      fail($sformatf("%0d reserves sent into a request buffer of %0d", neighbour[E].reserves_seen, CHANNEL_CREDITS));
    neighbour[E].req_stall = 0;
    step(20);
    neighbour[E].answer = ANSWER_ACK;
    wait_done(inject[0]);
    wait_quiet();

    // response credits exhausted on every port
    for (int p = 0; p < 4; p++) begin
      int q = opposite(p);
      int asked [4];
      neighbour[q].answer = ANSWER_NACK;
      neighbour[p].rsp_stall = 1;
      neighbour[p].refused.delete();
      responses = neighbour[p].rsp_received;
      for (int l = 0; l < 4; l++)
        asked[l] = neighbour[p].add_stream(l, far_tile(q, l), far_tile(p, l), 10);
      step(40);
      for (int l = 0; l < 4; l++)
        asked[l] = resend_refused(p, l, asked[l], far_tile(q, l), far_tile(p, l), 10);
      step(60);
      if (neighbour[p].rsp_received - responses != CHANNEL_CREDITS)
        fail($sformatf("%0d responses sent into a response buffer of %0d on %s",
                       neighbour[p].rsp_received - responses, CHANNEL_CREDITS, port_name(p)));
      neighbour[p].rsp_stall = 0;
      step(40);
      neighbour[q].answer = ANSWER_ACK;
      wait_quiet();
    end
    axi_write(BACKOFF, 16);

    // nothing leaked
    for (int p = 0; p < 4; p++)
      neighbour[p].ready_pct = 70;
    check_all_lanes();
    for (int p = 0; p < 4; p++)
      neighbour[p].ready_pct = 100;
  endtask

  task automatic run_loopback();
    int streams [$];
    bring_up(HERE);
    streams.push_back(source.add_stream(0, HERE, 100));
    wait_done(streams[0]);

    // all lanes loop back
    for (int l = 0; l < 4; l++) begin
      sink.ready_pct[l] = 60 + 10 * l;
      source.gap_pct[l] = 10 * l;
      void'(source.add_stream(l, HERE, 40 + 7 * l));
      void'(source.add_stream(l, HERE, 1));
      void'(source.add_stream(l, HERE, 13));
      void'(source.add_stream(l, HERE, 2));
    end
    step(30);
    neighbour[S].gap_pct = 30;
    void'(neighbour[S].add_stream(0, HERE, xy(2, 0), 30));
    wait_quiet();
    neighbour[S].gap_pct = 0;
    for (int l = 0; l < 4; l++)
      source.gap_pct[l] = 0;

    // one-word streams through the mesh
    void'(neighbour[S].add_stream(3, HERE, xy(2, 1), 1));
    void'(neighbour[W].add_stream(0, xy(4, 2), xy(0, 2), 1));
    void'(neighbour[W].add_stream(0, xy(2, 4), xy(0, 2), 2));
    void'(source.add_stream(1, xy(2, 0), 1));
    void'(source.add_stream(1, xy(0, 1), 1));
    wait_quiet();

    // new coordinates during traffic
    void'(neighbour[E].add_stream(0, xy(1, 2), xy(4, 2), 200));
    step(40);
    axi_write(COORD, 6'o33);
    step(4);
    void'(source.add_stream(2, 6'o33, 30));
    void'(neighbour[S].add_stream(1, 6'o33, xy(3, 1), 30));
    void'(neighbour[W].add_stream(2, xy(4, 3), xy(0, 3), 30));
    void'(neighbour[W].add_stream(3, xy(3, 5), xy(1, 3), 30));
    wait_quiet();
    axi_write(COORD, HERE);
    for (int l = 0; l < 4; l++)
      sink.ready_pct[l] = 100;
    for (int a = 12'h100; a < 12'h150; a += 4)
      axi_check(a);
  endtask

  task automatic run_pinned();
    int stream;
    int pinned_west;
    bring_up(HERE);

    // static paths
    axi_write(pin_address(4 * E + 3), pin_value(1, L, 3, 0));
    axi_write(INJ_PIN, 4'b1000);
    axi_write(pin_address(16 + 2), pin_value(1, W, 1, xy(0, 2)));
    axi_write(pin_address(4 * N + 1), pin_value(1, N, 0, 0));
    step(4);
    for (int i = 0; i < 20; i++)
      axi_check(pin_address(i));
    axi_check(INJ_PIN);

    // pinned next to dynamic
    neighbour[E].ready_pct = 60;
    neighbour[N].ready_pct = 80;
    sink.ready_pct[2] = 70;
    source.gap_pct[3] = 20;
    void'(source.add_stream(3, xy(0, 0), 100));
    void'(source.add_stream(3, xy(5, 5), 30));
    void'(neighbour[W].add_pinned(1, 80));
    void'(neighbour[W].add_pinned(1, 20));
    for (int l = 0; l < 3; l++)
      void'(source.add_stream(l, xy(3 + l, 1), 60));
    void'(neighbour[S].add_stream(0, HERE, xy(2, 0), 60));
    void'(neighbour[S].add_stream(1, HERE, xy(1, 0), 60));
    void'(neighbour[E].add_stream(0, HERE, xy(3, 2), 60));
    void'(neighbour[S].add_stream(2, xy(2, 4), xy(2, 0), 40));
    void'(neighbour[E].add_stream(1, xy(2, 5), xy(4, 2), 40));
    wait_quiet();

    neighbour[E].ready_pct = 100;
    neighbour[N].ready_pct = 100;
    sink.ready_pct[2] = 100;
    source.gap_pct[3] = 0;

    // new tid
    axi_write(pin_address(16 + 2), pin_value(1, W, 1, xy(1, 2)));
    step(4);
    void'(neighbour[W].add_pinned(1, 25));
    wait_quiet();

    // PIN written while in use
    neighbour[E].stall[0] = 1;
    stream = neighbour[W].add_stream(0, xy(4, 2), xy(0, 2), 30);
    wait_out(stream, 8);
    axi_write(pin_address(4 * E + 0), pin_value(1, W, 2, 0));
    step(20);
    void'(source.add_stream(1, xy(4, 4), 20));
    step(20);
    neighbour[E].stall[0] = 0;
    wait_done(stream);
    wait_quiet();
    pinned_west = neighbour[W].add_pinned(2, 40);
    void'(source.add_stream(0, xy(3, 1), 20));
    wait_done(pinned_west);
    wait_quiet();
    source.accepted[2] = 0;

    // INJ_PIN with no PIN
    axi_write(INJ_PIN, 4'b0100);
    step(4);
    stream = source.add_stream(2, xy(5, 5), 150);
    step(300);
    if (source.accepted[2] != 128 || model.streams[stream].words_out != 0)
      fail($sformatf("injection lane 2 took %0d beats and sent %0d words with no pinned lane", source.accepted[2],
                     model.streams[stream].words_out));
    axi_write(pin_address(4 * E + 1), pin_value(1, L, 2, 0));
    wait_done(stream);
    wait_quiet();
    axi_write(pin_address(4 * E + 1), 0);

    // pins cleared
    axi_write(pin_address(4 * E + 3), 0);
    axi_write(pin_address(4 * E + 0), 0);
    axi_write(pin_address(4 * N + 1), 0);
    axi_write(pin_address(16 + 2), 0);
    axi_write(INJ_PIN, 0);
    step(12);
    check_all_lanes();

    // pin cleared while its owner still has words
    axi_write(pin_address(4 * N + 1), pin_value(1, W, 1, 0));
    step(4);
    neighbour[N].stall[1] = 1;
    pinned_west = neighbour[W].add_pinned(1, 40);
    step(60);
    axi_write(pin_address(4 * N + 1), pin_value(0, W, 1, 0));
    step(10);
    neighbour[N].stall[1] = 0;
    step(60);
    if (model.streams[pinned_west].words_out != MESH_CREDITS)
      fail($sformatf("N1 carried %0d words of its former owner, expected %0d before the pin was cleared",
                     model.streams[pinned_west].words_out, MESH_CREDITS));
    axi_write(pin_address(4 * N + 1), pin_value(1, W, 1, 0));
    wait_done(pinned_west);
    wait_quiet();
    axi_write(pin_address(4 * N + 1), 0);
    step(12);
  endtask

  task automatic run_rclk_reset();
    bring_up(HERE);
    axi_write(BACKOFF, 9);
    axi_write(pin_address(4 * E + 3), pin_value(1, L, 3, 0));
    axi_write(INJ_PIN, 4'b1000);
    step(4);

    for (int l = 0; l < 2; l++)
      void'(neighbour[W].add_stream(l, xy(4 + l, 2), xy(l, 2), 400));
    void'(neighbour[E].add_stream(0, xy(0, 2), xy(4, 2), 400));
    void'(neighbour[S].add_stream(0, HERE, xy(2, 0), 400));
    void'(neighbour[S].add_stream(1, xy(2, 5), xy(2, 1), 400));
    void'(source.add_stream(0, xy(2, 4), 400));
    void'(source.add_stream(3, xy(0, 0), 400));
    void'(source.add_stream(1, HERE, 300));
    step(150);

    // reset under traffic
    rrst_request = 12;
    step(6);
    axil.start(DO_READ, COORD, 0, 0);
    while (axil.busy)
      step();
    if (axil.accepted_t < rrst_high_t + 2)
      fail($sformatf("read accepted at cycle %0d, inside the rclk reset", axil.accepted_t));
    $display("read held across the rclk reset accepted %0d pclk cycles after the internal reset ended",
             (axil.accepted_t - 1 - (rrst_high_t + 2)) / 2);

    // configuration kept
    axi_check(CTRL);
    axi_check(COORD);
    axi_check(BACKOFF);
    axi_check(INJ_PIN);
    axi_check(pin_address(4 * E + 3));
    for (int k = 0; k < 4; k++)
      axi_check(12'h140 + 12'(4 * k));
    wait_links();
    wait_quiet();
    for (int a = 12'h100; a < 12'h150; a += 4)
      axi_check(a);

    // all lanes free at full rate
    check_all_lanes(4'b1000, 1);
    void'(source.add_stream(3, xy(1, 1), 50));
    wait_quiet();
  endtask

  task automatic run_pclk_reset();
    int streams [$];
    bit [31:0] data;
    bring_up(HERE);
    sink.every[0] = 3;
    neighbour[E].ready_pct = 30;
    streams.push_back(neighbour[W].add_stream(0, xy(4, 2), xy(0, 2), 600));
    streams.push_back(neighbour[S].add_stream(0, HERE, xy(2, 0), 600));
    streams.push_back(source.add_stream(1, xy(2, 4), 600));
    streams.push_back(neighbour[E].add_stream(2, xy(1, 2), xy(3, 2), 600));
    step(200);

    // reset under traffic
    prst_request = 6;
    step(8);
    axil.start(DO_WRITE, BACKOFF, 33, 4'hF);
    while (axil.busy)
      step();
    if (axil.accepted_t < prst_high_t + 4)
      fail($sformatf("write accepted at cycle %0d, inside the pclk reset", axil.accepted_t));
    $display("write held across the pclk reset accepted %0d pclk cycles after the internal reset ended",
             (axil.accepted_t - 1 - (prst_high_t + 4)) / 2);
    axi_check(BACKOFF);
    axi_check(CTRL);
    axi_check(COORD);
    axi_check(INJ_PIN);
    for (int i = 0; i < 20; i += 3)
      axi_check(pin_address(i));
    step(20);
    axi_read(STATUS, data);
    if (data[3:0] != 0)
      fail($sformatf("STATUS %08x shows links up while ENABLE is clear", data));

    // down until ENABLE
    sink.every[0] = 1;
    neighbour[E].ready_pct = 100;
    wait_done(streams[1]);
    step(60);
    axi_read(STATUS, data);
    if (data[3:0] != 0)
      fail($sformatf("STATUS %08x shows links up while ENABLE is clear", data));
    for (int a = 12'h100; a < 12'h150; a += 4)
      axi_check(a);
    bring_up(HERE);
    wait_quiet();
    check_all_lanes();
  endtask

  task automatic run_srst_reset();
    int streams [$];
    bring_up(HERE);
    for (int l = 0; l < 4; l++)
      streams.push_back(neighbour[W].add_stream(l, xy(3 + l % 3, 2), xy(l % 2, 2), 500));
    streams.push_back(source.add_stream(0, xy(2, 0), 500));
    streams.push_back(neighbour[N].add_stream(0, HERE, xy(2, 4), 500));
    step(150);
    srst_request = 5;
    step(40);
    if (srst_low_t < 0)
      fail("sclk reset was not applied");
    foreach (streams[k])
      wait_done(streams[k]);
    print_figure("sample_bus_cycles", sb_lag_max);
  endtask

  task automatic run_link_down();
    int pinned;
    int a;
    int b;
    int c;
    int d;
    int e;
    int f;
    int g;
    int h;
    int responses;
    bring_up(HERE);

    // input link falls
    sink.every[0] = 3;
    a = neighbour[W].add_stream(0, xy(4, 2), xy(0, 2), 400);
    b = neighbour[W].add_stream(1, HERE, xy(1, 2), 400);
    c = neighbour[W].add_stream(2, xy(2, 4), xy(0, 2), 400);
    wait_out(a, 30);
    wait_out(b, 20);
    wait_out(c, 30);
    neighbour[W].up_drive = 0;
    step(6);
    neighbour[W].noise = 1;
    step(40);
    neighbour[W].noise = 0;
    wait_done(a);
    wait_done(c);
    wait_done(b, 2000);
    if (model.streams[a].fate != ABORTED || model.streams[c].fate != ABORTED || model.streams[b].fate != ABORTED)
      fail("streams cut at the west link did not end with an abort marker");
    sink.every[0] = 1;
    neighbour[W].up_drive = 1;
    wait_links();
    wait_quiet();

    // output link falls
    axi_write(pin_address(4 * E + 3), pin_value(1, L, 3, 0));
    axi_write(INJ_PIN, 4'b1000);
    step(4);
    pinned = source.add_stream(3, 0, 300);
    for (int l = 0; l < 4; l++)
      neighbour[E].stall[l] = 1;
    d = neighbour[W].add_stream(0, xy(4, 2), xy(0, 2), 60);
    g = source.add_stream(1, xy(3, 1), 80);
    wait_out(d, 8);
    wait_out(g, 8);
    neighbour[E].answer = ANSWER_HOLD;
    e = neighbour[W].add_stream(1, xy(5, 2), xy(1, 2), 20);
    f = source.add_stream(0, xy(3, 0), 50);
    step(40);
    if (neighbour[E].held.size() != 1)
      fail($sformatf("%0d reserves held at E, expected 1 with lane 3 pinned", neighbour[E].held.size()));
    neighbour[E].up_drive = 0;
    for (int wait_cycles = 0; !neighbour[W].lane_idle(0) || !source.lane_idle(1); wait_cycles++) begin
      if (wait_cycles > 400)
        fail("streams into a fallen link were not discarded");
      step();
    end
    step(20);
    if (!neighbour[W].was_refused(e))
      fail("reserve on a lane of a fallen link was not refused toward its source");
    if (neighbour[W].lane_credits[0] != MESH_CREDITS)
      fail("west lane 0 did not return every credit of its discarded stream");
    for (int l = 0; l < 4; l++)
      neighbour[E].stall[l] = 0;
    neighbour[E].answer = ANSWER_ACK;
    neighbour[E].up_drive = 1;
    wait_links();
    wait_done(f);
    wait_done(pinned);
    axi_write(pin_address(4 * E + 3), 0);
    axi_write(INJ_PIN, 0);

    // abort markers from upstream
    a = neighbour[W].add_stream(0, xy(4, 2), xy(0, 2), 30, 12);
    b = neighbour[W].add_stream(1, xy(2, 5), xy(1, 2), 30, 0);
    c = neighbour[N].add_stream(2, HERE, xy(2, 4), 30, 20);
    wait_quiet();
    if (model.streams[a].fate != ABORTED || model.streams[b].fate != ABORTED || model.streams[c].fate != ABORTED)
      fail("abort markers from upstream did not end their streams");

    // stale responses
    neighbour[E].respond(1, 3);
    neighbour[E].respond(0, 2);
    step(20);

    // acknowledgment in flight
    neighbour[E].answer = ANSWER_HOLD;
    h = neighbour[W].add_stream(3, xy(3, 2), xy(1, 2), 20);
    step(30);
    if (neighbour[E].held.size() != 1)
      fail("reserve from west lane 3 did not reach E");
    neighbour[E].answer = ANSWER_ACK;
    neighbour[E].release_held(1);
    neighbour[W].up_drive = 0;
    step(40);
    wait_done(h);
    neighbour[W].up_drive = 1;
    wait_links();
    wait_quiet();

    // reserved lanes of every port refused when their link falls
    for (int q = 0; q < 4; q++) begin
      int feeder = opposite(q);
      int held [4];
      neighbour[q].answer = ANSWER_HOLD;
      neighbour[feeder].refused.delete();
      for (int l = 0; l < 4; l++)
        held[l] = neighbour[feeder].add_stream(l, far_tile(q, l), far_tile(feeder, l), 10);
      step(40);
      if (neighbour[q].held.size() != 4)
        fail($sformatf("%0d reserves reached %s, expected 4", neighbour[q].held.size(), port_name(q)));
      neighbour[q].up_drive = 0;
      step(30);
      for (int l = 0; l < 4; l++)
        if (!neighbour[feeder].was_refused(held[l]))
          fail($sformatf("reserve from %s lane %0d was not refused when %s fell", port_name(feeder), l,
                         port_name(q)));
      neighbour[q].answer = ANSWER_ACK;
      neighbour[q].up_drive = 1;
      wait_links();
      wait_quiet();
    end

    // abort markers on every output lane
    for (int q = 0; q < 5; q++) begin
      int feeder = q == L ? W : opposite(q);
      int cut [4];
      for (int l = 0; l < 4; l++) begin
        cut[l] = neighbour[feeder].add_stream(l, q == L ? HERE : far_tile(q, l), far_tile(feeder, l), 100);
        wait_out(cut[l], 4);
      end
      link_bounce(feeder);
      for (int l = 0; l < 4; l++) begin
        wait_done(cut[l]);
        if (model.streams[cut[l]].fate != ABORTED)
          fail($sformatf("stream %0d cut at %s did not end with an abort marker", cut[l], port_name(feeder)));
      end
      wait_quiet();
    end

    // pending abort marker dropped when its own link falls too
    stall_port(E, 1);
    a = neighbour[W].add_stream(0, far_tile(E, 0), far_tile(W, 0), 40);
    wait_out(a, 8);
    step(10);
    neighbour[W].up_drive = 0;
    step(10);
    neighbour[E].up_drive = 0;
    step(20);
    stall_port(E, 0);
    neighbour[W].up_drive = 1;
    neighbour[E].up_drive = 1;
    wait_links();
    step(40);
    wait_quiet();

    // late acknowledgment held behind used-up response credits
    neighbour[W].rsp_stall = 1;
    neighbour[E].nacks_first = 4;
    neighbour[W].refused.delete();
    for (int l = 0; l < 4; l++)
      void'(neighbour[W].add_stream(l, far_tile(E, l), far_tile(W, l), 10));
    step(40);
    if (neighbour[W].refused.size() != 4)
      fail($sformatf("%0d of 4 reserves from W refused", neighbour[W].refused.size()));
    a = neighbour[W].rsp_received;
    b = neighbour[W].add_stream(0, far_tile(E, 0), far_tile(W, 0), 10);
    step(30);
    if (neighbour[W].rsp_received != a)
      fail("a response reached W with no response credit");
    neighbour[W].up_drive = 0;
    step(20);
    neighbour[W].rsp_stall = 0;
    neighbour[E].answer = ANSWER_HOLD;
    neighbour[W].up_drive = 1;
    wait_links();
    c = neighbour[W].add_stream(0, far_tile(E, 1), far_tile(W, 0), 10);
    step(40);
    neighbour[E].answer = ANSWER_ACK;
    neighbour[E].release_held(1);
    wait_done(b);
    wait_done(c);
    if (model.streams[b].fate != ABORTED)
      fail("a circuit committed by a late acknowledgment did not end with an abort marker");
    wait_quiet();

    check_all_lanes();

    // negative acknowledgment for a torn reserve
    neighbour[E].answer = ANSWER_HOLD;
    a = neighbour[W].add_stream(0, far_tile(E, 0), far_tile(W, 0), 10);
    step(30);
    link_bounce(W);
    neighbour[W].refused.delete();
    b = neighbour[W].add_stream(0, far_tile(E, 1), far_tile(W, 0), 10);
    step(30);
    if (neighbour[E].held.size() != 2)
      fail($sformatf("%0d reserves held at E, expected 2", neighbour[E].held.size()));
    neighbour[E].up_drive = 0;
    step(30);
    if (!neighbour[W].was_refused(b))
      fail("the retried reserve was not refused when E fell");
    neighbour[E].answer = ANSWER_ACK;
    neighbour[E].up_drive = 1;
    wait_links();
    wait_quiet();

    // abort markers still waiting for credits when the cut link is up again,
    // while new streams pass through the same input lanes
    begin
      int cut [4];
      int fresh [4];
      stall_port(N, 1);
      for (int l = 0; l < 4; l++)
        cut[l] = neighbour[S].add_stream(l, far_tile(N, l), far_tile(S, l), 100);
      for (int l = 0; l < 4; l++)
        wait_out(cut[l], MESH_CREDITS);
      step(20);
      link_bounce(S);
      for (int l = 0; l < 4; l++)
        fresh[l] = neighbour[S].add_stream(l, HERE, far_tile(S, l), 120);
      for (int l = 0; l < 4; l++)
        wait_out(fresh[l], 4);
      stall_port(N, 0);
      for (int l = 0; l < 4; l++) begin
        wait_done(cut[l]);
        if (model.streams[cut[l]].fate != ABORTED)
          fail($sformatf("stream %0d cut at S did not end with an abort marker", cut[l]));
      end
      wait_quiet();
    end

    // orphaned reserve freed by its own link
    // the reserve from S takes N0 first, so the orphan sits on N1 beside a lane that must be refused
    neighbour[N].answer = ANSWER_HOLD;
    neighbour[S].refused.delete();
    a = neighbour[S].add_stream(0, far_tile(N, 0), far_tile(S, 0), 10);
    step(20);
    b = neighbour[W].add_stream(1, far_tile(N, 1), far_tile(W, 1), 10);
    step(30);
    if (neighbour[N].held.size() != 2)
      fail($sformatf("%0d reserves held at N, expected 2", neighbour[N].held.size()));
    link_bounce(W);
    neighbour[N].up_drive = 0;
    step(30);
    if (!neighbour[S].was_refused(a))
      fail("the reserve from S was not refused when N fell");
    if (model.streams[b].fate != DROPPED)
      fail("the orphaned reserve from W was not dropped when N fell");
    neighbour[N].answer = ANSWER_ACK;
    neighbour[N].up_drive = 1;
    wait_links();
    step(40);
    wait_quiet();

    // refusals waiting for response credits when the owner's link falls too
    neighbour[N].answer = ANSWER_HOLD;
    a = neighbour[W].add_stream(0, far_tile(N, 0), far_tile(W, 0), 10);
    b = neighbour[W].add_stream(1, far_tile(N, 1), far_tile(W, 1), 10);
    step(30);
    if (neighbour[N].held.size() != 2)
      fail($sformatf("%0d reserves held at N, expected 2", neighbour[N].held.size()));
    neighbour[W].rsp_stall = 1;
    neighbour[E].answer = ANSWER_NACK;
    neighbour[W].refused.delete();
    responses = neighbour[W].rsp_received;
    c = neighbour[W].add_stream(2, far_tile(E, 2), far_tile(W, 2), 10);
    d = neighbour[W].add_stream(3, far_tile(E, 3), far_tile(W, 3), 10);
    step(40);
    c = resend_refused(W, 2, c, far_tile(E, 2), far_tile(W, 2), 10);
    d = resend_refused(W, 3, d, far_tile(E, 3), far_tile(W, 3), 10);
    step(40);
    if (neighbour[W].rsp_received - responses != CHANNEL_CREDITS)
      fail($sformatf("%0d responses sent into a response buffer of %0d on W", neighbour[W].rsp_received - responses,
                     CHANNEL_CREDITS));
    neighbour[N].up_drive = 0;
    step(10);
    neighbour[W].up_drive = 0;
    step(30);
    neighbour[W].rsp_stall = 0;
    neighbour[E].answer = ANSWER_ACK;
    neighbour[N].answer = ANSWER_ACK;
    neighbour[W].up_drive = 1;
    neighbour[N].up_drive = 1;
    wait_links();
    step(40);
    wait_quiet();

    // every lane of N free again
    for (int l = 0; l < 4; l++)
      void'(neighbour[S].add_stream(l, far_tile(N, l), far_tile(S, l), 20));
    wait_quiet();
  endtask

  task automatic run_registers();
    bit [11:0] unmapped [7];
    bit [31:0] data;
    int stream;

    // reset values
    axi_check(ID);
    axi_check(CTRL);
    axi_check(COORD);
    axi_check(BACKOFF);
    axi_check(STATUS);
    axi_check(INJ_PIN);
    for (int i = 0; i < 20; i++)
      axi_check(pin_address(i));
    for (int a = 12'h100; a < 12'h150; a += 4)
      axi_check(a);
    unmapped = '{12'h018, 12'h03C, 12'h090, 12'h0FC, 12'h150, 12'h7F0, 12'hFFC};
    foreach (unmapped[k]) begin
      axi_write(unmapped[k], $urandom);
      axi_check(unmapped[k]);
    end
    axi_write(ID, 32'h1234_5678);
    axi_write(STATUS, 32'hFFFF_FFFF);
    axi_write(12'h100, 32'h5555_5555);
    axi_write(12'h14C, 32'h5555_5555);
    axi_check(ID);
    axi_check(STATUS);
    axi_check(12'h100);
    axi_check(12'h14C);

    // writable fields
    for (int round = 0; round < 3; round++) begin
      axi_write(COORD, $urandom);
      axi_check(COORD);
      axi_write(BACKOFF, $urandom);
      axi_check(BACKOFF);
      axi_write(INJ_PIN, $urandom);
      axi_check(INJ_PIN);
      for (int i = 0; i < 20; i++) begin
        axi_write(pin_address(i), $urandom & 32'hFFFF_FFFE);
        axi_check(pin_address(i));
      end
    end
    axi_write(BACKOFF, 32'h0000_00AB, 4'b0001);
    axi_write(BACKOFF, 32'hFFFF_FF00, 4'b1110);
    axi_check(BACKOFF);
    axi_write(BACKOFF, 32'h0000_00CD, 4'b0010);
    axi_check(BACKOFF);
    axi_write(pin_address(5), 32'h0000_2A00, 4'b0010);
    axi_check(pin_address(5));
    axi_write(pin_address(5), 32'h0000_0034, 4'b0001);
    axi_check(pin_address(5));
    axi_write(pin_address(5), 32'hFFFF_FFFE, 4'b1100);
    axi_check(pin_address(5));

    // read with write
    axil.start(DO_READ | DO_WRITE, COORD, 6'o13, 4'hF);
    while (axil.busy)
      step();
    $display("read of COORD accepted in cycle %0d, write in cycle %0d", axil.read_t, axil.write_t);
    axi_check(COORD);
    axil.w_lag = 3;
    axil.start(DO_READ | DO_WRITE, BACKOFF, 77, 4'hF);
    while (axil.busy)
      step();
    axi_check(BACKOFF);

    // B and R back-pressure
    axil.bready_delay = 3;
    axil.rready_delay = 4;
    axi_write(COORD, 6'o45);
    axi_check(COORD);
    axi_write(12'h3FC, 1);
    axi_check(12'h3FC);
    axi_check(ID);
    axil.bready_delay = 0;
    axil.rready_delay = 0;

    // counters
    for (int i = 0; i < 20; i++)
      axi_write(pin_address(i), 0);
    axi_write(INJ_PIN, 0);
    axi_write(BACKOFF, 16);
    bring_up(HERE);
    axi_check(STATUS);
    neighbour[E].nacks_first = 2;
    stream = source.add_stream(0, xy(4, 3), 37);
    void'(source.add_stream(1, HERE, 25));
    void'(neighbour[W].add_stream(0, HERE, xy(0, 2), 30, 10));
    void'(neighbour[S].add_stream(2, HERE, xy(2, 1), 19));
    wait_done(stream);
    wait_quiet();
    for (int a = 12'h100; a < 12'h150; a += 4)
      axi_check(a);

    // busy bits
    neighbour[E].answer = ANSWER_HOLD;
    sink.stall[0] = 1;
    void'(source.add_stream(2, xy(5, 5), 5));
    void'(neighbour[N].add_stream(0, HERE, xy(2, 4), 12));
    step(60);
    axi_check(STATUS);
    axi_read(STATUS, data);
    if (data[6] !== 1 || data[8] !== 1)
      fail($sformatf("STATUS %08x does not show the busy injection and ejection lanes", data));
    neighbour[E].answer = ANSWER_ACK;
    neighbour[E].release_held(1);
    sink.stall[0] = 0;
    wait_quiet();
    axi_check(STATUS);
  endtask

  task automatic run_tid_reuse();
    int a;
    int b;
    int a2;
    bring_up(HERE);

    // only ejection lane 0 dynamic
    for (int m = 1; m < 4; m++)
      axi_write(pin_address(16 + m), pin_value(1, 7, 0, 6'o77));
    step(4);
    sink.every[0] = 4;
    a = neighbour[W].add_stream(0, HERE, xy(0, 2), 200);
    a2 = neighbour[W].add_stream(0, HERE, xy(1, 2), 40);
    wait_out(a, 1);
    b = neighbour[S].add_stream(0, HERE, xy(2, 0), 50);
    void'(source.add_stream(2, HERE, 30));
    for (int round = 0; round < 200 && board.open_streams() > 0; round++) begin
      b = resend_refused(S, 0, b, HERE, xy(2, 0), 50);
      a2 = resend_refused(W, 0, a2, HERE, xy(1, 2), 40);
      step(20);
    end
    wait_quiet();
    sink.every[0] = 1;
    for (int m = 1; m < 4; m++)
      axi_write(pin_address(16 + m), 0);
    step(8);

    // stalled ejection lane
    sink.stall[0] = 1;
    a = neighbour[E].add_stream(3, HERE, xy(4, 2), 300);
    step(500);
    if (model.streams[a].words_out != 0)
      fail("stalled ejection lane delivered a beat");
    sink.stall[0] = 0;
    wait_quiet();

    // two lanes free
    sink.every[0] = 5;
    sink.every[1] = 3;
    a = neighbour[E].add_stream(3, HERE, xy(4, 2), 60);
    b = source.add_stream(0, HERE, 60);
    wait_quiet();
    sink.every[0] = 1;
    sink.every[1] = 1;

    // full ejection buffers drain at one beat per cycle
    begin
      int full [4];
      for (int l = 0; l < 4; l++) begin
        sink.stall[l] = 1;
        full[l] = neighbour[W].add_stream(l, HERE, far_tile(W, l), 250);
      end
      step(400);
      for (int l = 0; l < 4; l++)
        sink.stall[l] = 0;
      for (int l = 0; l < 4; l++) begin
        int span;
        wait_done(full[l]);
        span = model.streams[full[l]].last_out_t - model.streams[full[l]].first_out_t + 1;
        if (span != 250)
          fail($sformatf("stream %0d of 250 words left ejection lane %0d in %0d cycles with tready high",
                         full[l], model.streams[full[l]].out - 16, span));
      end
      wait_quiet();
    end
  endtask

  task automatic run_lane_reuse();
    int s1;
    int s2;
    int s3;
    int r1;
    int r2;
    int r3;
    bring_up(HERE);
    axi_write(BACKOFF, 4);

    // only E lane 0 dynamic
    for (int m = 1; m < 4; m++)
      axi_write(pin_address(4 * E + m), pin_value(1, 7, 0, 0));
    step(4);

    // back-to-back streams
    neighbour[E].stall[0] = 1;
    s1 = source.add_stream(0, xy(3, 2), 24);
    s2 = source.add_stream(0, xy(4, 2), 24);
    wait_out(s1, 8);
    s3 = neighbour[W].add_stream(1, xy(5, 2), xy(0, 2), 16);
    step(200);
    if (model.streams[s2].words_in > 0)
      fail("injection lane 0 took the next stream before its last word had left");
    if (!neighbour[W].was_refused(s3))
      fail("a reserve was granted the only dynamic lane of E while it was busy");
    neighbour[E].stall[0] = 0;
    for (int round = 0; round < 40 && board.open_streams() > 0; round++) begin
      s3 = resend_refused(W, 1, s3, xy(5, 2), xy(0, 2), 16);
      step(20);
    end
    wait_quiet();
    for (int m = 1; m < 4; m++)
      axi_write(pin_address(4 * E + m), 0);
    step(8);

    // lane reused
    r1 = neighbour[W].add_stream(0, xy(2, 4), xy(0, 2), 10);
    wait_done(r1);
    wait_quiet();
    r2 = neighbour[W].add_stream(0, xy(4, 2), xy(1, 2), 300);
    wait_out(r2, 20);
    r3 = neighbour[E].add_stream(0, xy(2, 5), xy(4, 2), 100);
    void'(neighbour[S].add_stream(1, xy(2, 4), xy(2, 0), 60));
    wait_done(r3);
    wait_done(r2);

    // draining mesh lane
    neighbour[N].stall[0] = 1;
    r1 = neighbour[S].add_stream(0, xy(2, 5), xy(2, 0), 6);
    wait_out(r1, 6);
    r2 = neighbour[E].add_stream(1, xy(2, 3), xy(3, 2), 20);
    step(100);
    neighbour[N].stall[0] = 0;
    wait_quiet();

    // each reserve claims the next lane while the lower ones carry data
    for (int q = 0; q < 5; q++) begin
      int feeder = q == L ? E : opposite(q);
      if (q != L)
        stall_port(q, 1);
      for (int l = 0; l < 4; l++) begin
        r1 = neighbour[feeder].add_stream(l, q == L ? HERE : far_tile(q, l), far_tile(feeder, l), 40);
        wait_out(r1, 1);
        step(4);
      end
      if (q != L)
        stall_port(q, 0);
      wait_quiet();
    end

    // output lanes owned by input lanes of other numbers, with every lane busy
    begin
      int order [4] = '{1, 0, 3, 2};
      for (int l = 0; l < 4; l++)
        void'(source.add_stream(l, HERE, 150));
      for (int k = 0; k < 4; k++) begin
        int crossing [4];
        for (int p = 0; p < 4; p++)
          crossing[p] = neighbour[p].add_stream(order[k], far_tile(opposite(p), order[k]),
                                                far_tile(p, order[k]), 150);
        for (int p = 0; p < 4; p++)
          wait_out(crossing[p], 1);
      end
      wait_quiet();
    end

    // every input lane buffer filled to its depth, then drained
    for (int p = 0; p < 4; p++)
      stall_port(p, 1);
    for (int p = 0; p < 4; p++)
      for (int l = 0; l < 4; l++)
        void'(neighbour[p].add_stream(l, far_tile(opposite(p), l), far_tile(p, l), 30));
    step(80);
    for (int p = 0; p < 4; p++)
      for (int l = 0; l < 4; l++)
        if (neighbour[p].lane_credits[l] != 0)
          fail($sformatf("input lane %s took %0d words with its output stalled, expected %0d", lane_name(4 * p + l),
                         MESH_CREDITS - neighbour[p].lane_credits[l], MESH_CREDITS));
    for (int p = 0; p < 4; p++) begin
      neighbour[p].ready_pct = 40;
      stall_port(p, 0);
    end
    wait_quiet();
    for (int p = 0; p < 4; p++)
      neighbour[p].ready_pct = 100;
  endtask

  // the tile plays (1,0) with (2,0) disabled beyond E, then (0,0)
  task automatic run_down_link_refusal();
    int stream;
    int latency;
    int seen;
    int reserves;
    int beats;
    bit [31:0] earlier;
    bit [31:0] later;
    clear_pins();
    neighbour[E].up_drive = 0;
    axi_write(COORD, {26'd0, xy(1, 0)});
    axi_write(CTRL, 1);
    wait_links(200, 4'b1101);

    // refused at every try while E is down
    reserves = board.reserves_out[E];
    stream = neighbour[W].add_stream(0, xy(3, 0), xy(0, 0), 24);
    for (int attempt = 0; attempt < 3; attempt++) begin
      wait_refused(W, stream);
      latency = board.rsp_out_t[W] - model.streams[stream].reserve_in_t;
      if (attempt == 0)
        $display("reserve toward the down link E refused in %0d cycles", latency);
      if (latency > 4)
        fail($sformatf("a reserve toward the down link E was refused after %0d cycles", latency));
      step(8);
      if (attempt < 2)
        stream = resend_refused(W, 0, stream, xy(3, 0), xy(0, 0), 24);
    end
    if (board.reserves_out[E] != reserves)
      fail("a reserve left on E while its link was down");

    // the retry passes once (2,0) is enabled
    neighbour[E].up_drive = 1;
    wait_links();
    stream = resend_refused(W, 0, stream, xy(3, 0), xy(0, 0), 24);
    wait_done(stream);
    if (model.streams[stream].fate != DONE || model.streams[stream].out != 4 * E)
      fail($sformatf("the retried stream %0d ended with fate %0d on lane %0d, expected E0", stream,
                     model.streams[stream].fate, model.streams[stream].out));
    wait_quiet();

    // a reserve waiting for a request credit is refused when the link falls
    axi_write(BACKOFF, 6);
    neighbour[E].answer = ANSWER_NACK;
    neighbour[E].req_stall = 1;
    neighbour[W].refused.delete();
    for (int l = 0; l < 4; l++)
      void'(neighbour[W].add_stream(l, xy(3, 0), xy(0, 0), 10));
    step(40);
    if (neighbour[W].refused.size() != 4)
      fail($sformatf("%0d of 4 reserves refused by E", neighbour[W].refused.size()));
    seen = neighbour[E].reserves_seen;
    axi_read(12'h104, earlier);
    stream = source.add_stream(0, xy(3, 0), 20);
    step(40);
    axi_read(12'h104, later);
    if (neighbour[E].reserves_seen != seen || later != earlier)
      fail("a reserve with a free lane but no request credit did not wait in its buffer");
    neighbour[E].up_drive = 0;
    step(40);
    axi_read(12'h104, later);
    if (later == earlier)
      fail("a reserve waiting for a request credit was not refused when its link fell");
    neighbour[E].req_stall = 0;
    neighbour[E].answer = ANSWER_ACK;
    neighbour[E].up_drive = 1;
    wait_links();
    wait_done(stream);
    wait_quiet();

    // an injection lane at (0,0) is refused and retries after BACKOFF
    neighbour[E].up_drive = 0;
    step(10);
    axi_write(COORD, {26'd0, xy(0, 0)});
    axi_read(12'h114, earlier);
    beats = source.accepted[1];
    stream = source.add_stream(1, xy(3, 0), 40);
    step(80);
    axi_read(12'h114, later);
    $display("injection lane 1 took %0d negative acknowledgments in 80 cycles with E down and BACKOFF 6",
             later - earlier);
    if (later - earlier < 3)
      fail($sformatf("injection lane 1 took %0d negative acknowledgments in 80 cycles toward a down link",
                     later - earlier));
    if (source.accepted[1] - beats != 40)
      fail($sformatf("injection lane 1 accepted %0d of 40 beats while it retried", source.accepted[1] - beats));
    neighbour[E].up_drive = 1;
    wait_links();
    wait_done(stream);
    if (model.streams[stream].fate != DONE || model.streams[stream].out != 4 * E)
      fail($sformatf("injected stream %0d ended with fate %0d on lane %0d, expected E0", stream,
                     model.streams[stream].fate, model.streams[stream].out));
    wait_quiet();
    axi_write(COORD, HERE);
    axi_write(BACKOFF, 16);
  endtask

  task automatic run_short_rclk_reset();
    int old_east;
    int old_local;
    int fresh_east;
    int fresh_local;
    int again;
    clear_pins();
    bring_up(HERE);

    // the tile as B, its west neighbour A restarting after a short rclk reset
    neighbour[E].stall[0] = 1;
    sink.stall[0] = 1;
    old_east = neighbour[W].add_stream(0, xy(4, 2), xy(1, 2), 40);
    old_local = neighbour[W].add_stream(1, HERE, xy(1, 2), 300);
    wait_spent(W, 0);
    wait_spent(W, 1);
    if (neighbour[E].arrivals[0].size() != MESH_CREDITS || model.streams[old_local].out != 16)
      fail("the cut streams did not fill E0 and ejection lane 0");
    neighbour[W].up_drive = 0;
    step(12);
    neighbour[W].up_drive = 1;
    wait_links();

    // new streams from A pass beside the cut ones
    fresh_east = neighbour[W].add_stream(0, xy(5, 2), xy(1, 2), 30);
    fresh_local = neighbour[W].add_stream(1, HERE, xy(0, 2), 30);
    wait_done(fresh_east);
    wait_done(fresh_local);
    if (model.streams[fresh_east].out != 4 * E + 1 || model.streams[fresh_local].out != 17)
      fail($sformatf("streams restarted on W took lanes %0d and %0d, expected E1 and L1",
                     model.streams[fresh_east].out, model.streams[fresh_local].out));
    if (model.streams[old_east].fate != OPEN || model.streams[old_local].fate != OPEN)
      fail("a stream cut at W ended earlier its output lane had a credit for the abort marker");

    // cut streams end with their abort markers
    neighbour[E].stall[0] = 0;
    sink.stall[0] = 0;
    wait_done(old_east);
    wait_done(old_local);
    if (model.streams[old_east].fate != ABORTED || model.streams[old_local].fate != ABORTED)
      fail("streams cut at W did not end with an abort marker");
    if (model.streams[old_east].words_out != MESH_CREDITS || model.streams[old_local].words_out != 256)
      fail($sformatf("cut streams delivered %0d and %0d words, expected %0d and 256",
                     model.streams[old_east].words_out, model.streams[old_local].words_out, MESH_CREDITS));
    wait_quiet();
    again = neighbour[W].add_stream(2, xy(4, 2), xy(1, 2), 10);
    wait_done(again);
    if (model.streams[again].out != 4 * E)
      fail("E0 was not free after its abort marker had drained");
    wait_quiet();

    // the tile as A, reset for ten cycles while its words wait in its east neighbour
    neighbour[E].stall[0] = 1;
    old_east = neighbour[W].add_stream(0, xy(4, 2), xy(1, 2), 40);
    wait_spent(W, 0);
    rrst_request = 10;
    step(30);
    wait_links();
    fresh_east = neighbour[W].add_stream(0, xy(4, 2), xy(1, 2), 20);
    wait_out(fresh_east, MESH_CREDITS, 300);
    step(30);
    if (model.streams[fresh_east].out != 4 * E)
      fail($sformatf("the first stream after the rclk reset took lane %0d, expected E0",
                     model.streams[fresh_east].out));
    if (neighbour[E].arrivals[0].size() != MESH_CREDITS)
      fail($sformatf("E0 sent %0d words into an empty buffer of %0d after the rclk reset",
                     neighbour[E].arrivals[0].size(), MESH_CREDITS));
    neighbour[E].stall[0] = 0;
    wait_done(fresh_east);
    wait_quiet();
    check_credits(E);
  endtask

  task automatic run_pclk_reset_credits();
    int draining;
    int running;
    int injected;
    int again;
    bit [31:0] data;
    clear_pins();
    bring_up(HERE);

    // words wait in E: five of an ended stream, eight each of two running ones
    stall_port(E, 1);
    draining = neighbour[W].add_stream(0, xy(4, 2), xy(1, 2), 5);
    wait_out(draining, 5);
    running = neighbour[W].add_stream(1, xy(5, 2), xy(0, 2), 30);
    injected = source.add_stream(2, xy(3, 4), 30);
    wait_out(running, MESH_CREDITS);
    wait_out(injected, MESH_CREDITS);
    wait_spent(W, 1);
    if (model.streams[draining].out != 4 * E || neighbour[E].arrivals[0].size() != 5)
      fail("the five-word stream did not wait in E0");

    // pclk reset alone
    prst_request = 4;
    step(30);
    axi_read(STATUS, data);
    if (data[3:0] != 0)
      fail($sformatf("STATUS %08x shows links up after the pclk reset", data));
    step(30);

    // up again with every lane and credit
    stall_port(E, 0);
    bring_up(HERE);
    again = source.add_stream(2, xy(4, 2), 12);
    wait_done(again);
    wait_quiet();
    for (int q = 0; q < 4; q++)
      check_credits(q);
  endtask

  // B holds E0 reserved for S beyond W while C beyond E has not answered
  task automatic run_orphan_reserve();
    int cut;
    int waiting;
    int probe;
    int responses;
    int markers;
    int answered;
    clear_pins();
    bring_up(HERE);
    for (int round = 0; round < 3; round++) begin
      bit ack = round > 0;
      bit west_back = round < 2;
      neighbour[E].answer = ANSWER_HOLD;
      cut = neighbour[W].add_stream(0, xy(4, 2), xy(0, 2), 20);
      wait_held(E, 1);
      if (board.req_packets[E][$][1:0] != 0)
        fail("the reserve from W did not claim E0");
      markers = neighbour[E].markers[0];
      neighbour[W].up_drive = 0;
      step(40);
      if (neighbour[E].markers[0] != markers)
        fail("E0 sent an abort marker while it was still reserved");

      // W up again, with a new reserve on the same input lane waiting at N
      if (west_back) begin
        neighbour[W].up_drive = 1;
        wait_links();
        neighbour[N].answer = ANSWER_HOLD;
        waiting = neighbour[W].add_stream(0, xy(2, 4), xy(1, 2), 10);
        wait_held(N, 1);
      end

      // the late answer from C
      responses = neighbour[W].rsp_received;
      answered = now;
      neighbour[E].release_held(ack);
      step(40);
      if (west_back && neighbour[W].rsp_received != responses)
        fail("a response for the orphaned E0 reached W");
      if (ack) begin
        if (neighbour[E].markers[0] != markers + 1 || neighbour[E].marker_t[0] <= answered)
          fail($sformatf("E0 sent %0d abort markers after its late acknowledgment, expected 1",
                         neighbour[E].markers[0] - markers));
        if (model.streams[cut].fate != ABORTED)
          fail("the orphaned circuit did not end with an abort marker");
      end else begin
        if (neighbour[E].markers[0] != markers)
          fail("E0 sent an abort marker after a negative acknowledgment");
        if (model.streams[cut].fate != REFUSED)
          fail("the orphaned reserve was not freed by its negative acknowledgment");
      end
      if (!west_back) begin
        neighbour[W].up_drive = 1;
        wait_links();
      end

      // E0 free again with its credits
      neighbour[E].answer = ANSWER_ACK;
      probe = neighbour[W].add_stream(1, xy(4, 2), xy(1, 2), 12);
      wait_done(probe);
      if (model.streams[probe].out != 4 * E)
        fail($sformatf("the next reserve after the orphan took lane %0d, expected E0", model.streams[probe].out));
      if (west_back) begin
        neighbour[N].answer = ANSWER_ACK;
        neighbour[N].release_held(1);
        wait_done(waiting);
      end
      wait_quiet();
    end
    check_credits(E);
  endtask

  task automatic run_pinned_ejection_ends();
    int first;
    int second;
    int single [3];
    bit [31:0] earlier;
    bit [31:0] later;
    clear_pins();
    bring_up(HERE);

    // injection lane 1 to ejection lane 2 through loopback
    axi_write(INJ_PIN, 4'b0010);
    axi_write(pin_address(16 + 2), pin_value(1, L, 1, HERE));
    step(4);
    axi_read(12'h12C, earlier);
    sink.stall[2] = 1;
    first = source.add_stream(1, 0, 4);
    second = source.add_stream(1, 0, 4);
    for (int wait_cycles = 0; !source.lane_idle(1); wait_cycles++) begin
      if (wait_cycles > 200)
        fail("injection lane 1 did not take both pinned streams");
      step();
    end
    step(40);
    if (model.streams[first].words_out != 0)
      fail("ejection lane 2 delivered a beat with tready low");
    sink.stall[2] = 0;
    wait_done(first);
    wait_done(second);
    axi_read(12'h12C, later);
    if (later - earlier != 2 || model.streams[first].fate != DONE || model.streams[second].fate != DONE)
      fail($sformatf("ejection lane 2 ended %0d streams for two pinned streams of four words", later - earlier));

    // one-word streams
    sink.stall[2] = 1;
    for (int k = 0; k < 3; k++)
      single[k] = source.add_stream(1, 0, 1);
    step(60);
    sink.stall[2] = 0;
    for (int k = 0; k < 3; k++)
      wait_done(single[k]);
    axi_read(12'h12C, earlier);
    if (earlier - later != 3)
      fail($sformatf("ejection lane 2 ended %0d streams for three one-word streams", earlier - later));

    // west lane 2 to ejection lane 3, the second stream held in W2
    axi_write(pin_address(16 + 3), pin_value(1, W, 2, xy(1, 2)));
    step(4);
    axi_read(12'h13C, earlier);
    sink.stall[3] = 1;
    first = neighbour[W].add_pinned(2, 4);
    second = neighbour[W].add_pinned(2, 4);
    for (int wait_cycles = 0; model.streams[second].words_in < 4; wait_cycles++) begin
      if (wait_cycles > 200)
        fail("west lane 2 did not send both pinned streams");
      step();
    end
    step(40);
    if (neighbour[W].lane_credits[2] != MESH_CREDITS - 4)
      fail($sformatf("W2 returned %0d credits of the second stream while ejection lane 3 held the first",
                     neighbour[W].lane_credits[2] - (MESH_CREDITS - 4)));
    sink.ready_pct[3] = 50;
    sink.stall[3] = 0;
    wait_done(first);
    wait_done(second);
    axi_read(12'h13C, later);
    if (later - earlier != 2 || model.streams[first].fate != DONE || model.streams[second].fate != DONE)
      fail($sformatf("ejection lane 3 ended %0d streams for two pinned streams of four words", later - earlier));
    sink.ready_pct[3] = 100;

    // an abort marker from upstream ends a stream on the pinned lane as well
    axi_read(12'h14C, earlier);
    sink.stall[3] = 1;
    first = neighbour[W].add_pinned(2, 4, 2);
    second = neighbour[W].add_pinned(2, 4);
    for (int wait_cycles = 0; model.streams[second].words_in < 4; wait_cycles++) begin
      if (wait_cycles > 200)
        fail("west lane 2 did not send the aborted and the whole stream");
      step();
    end
    step(40);
    if (neighbour[W].lane_credits[2] != MESH_CREDITS - 4)
      fail("W2 passed words of the next stream while ejection lane 3 held an aborted one");
    sink.stall[3] = 0;
    wait_done(first);
    wait_done(second);
    axi_read(12'h14C, later);
    if (model.streams[first].fate != ABORTED || model.streams[second].fate != DONE || later - earlier != 1)
      fail($sformatf("pinned streams ended with fates %0d and %0d and %0d aborts, expected one abort then one whole stream",
                     model.streams[first].fate, model.streams[second].fate, later - earlier));

    axi_write(pin_address(16 + 2), 0);
    axi_write(pin_address(16 + 3), 0);
    axi_write(INJ_PIN, 0);
    step(12);
  endtask

  task automatic run_pin_while_busy();
    int old;
    int south;
    int west;
    int injected;
    int blocked [4];
    bit [3:0] lanes;
    bit [31:0] earlier;
    bit [31:0] later;
    clear_pins();
    bring_up(HERE);
    axi_write(BACKOFF, 8);

    // E0 carries a stream from W0
    neighbour[E].stall[0] = 1;
    old = neighbour[W].add_stream(0, xy(4, 2), xy(1, 2), 60);
    wait_out(old, MESH_CREDITS);
    if (model.streams[old].out != 4 * E)
      fail("the stream from W0 did not take E0");

    // pinned for S1, which the routing rule does not allow on E
    axi_write(pin_address(4 * E), pin_value(1, S, 1, 0));
    south = neighbour[S].add_pinned(1, 6);
    step(20);

    // no reserve gets E0 while its stream runs
    neighbour[E].answer = ANSWER_HOLD;
    for (int l = 1; l < 4; l++)
      blocked[l] = neighbour[W].add_stream(l, far_tile(E, l), far_tile(W, l), 10);
    wait_held(E, 3);
    lanes = 0;
    foreach (neighbour[E].held[k])
      lanes[neighbour[E].held[k][1:0]] = 1;
    if (lanes != 4'b1110)
      fail($sformatf("reserves held at E claimed lanes %b, expected E1 to E3", lanes));
    axi_read(12'h104, earlier);
    injected = source.add_stream(0, xy(5, 2), 10);
    step(60);
    axi_read(12'h104, later);
    if (later == earlier || neighbour[E].held.size() != 3)
      fail("a reserve was not refused while the only lane left was waiting for its pin");

    // the old stream ends whole and E0 turns pinned, still refused
    neighbour[E].stall[0] = 0;
    wait_done(old);
    if (model.streams[old].fate != DONE)
      fail("the stream on E0 did not end with its last word");
    step(30);
    if (model.lane_state[4 * E] != PINNED)
      fail($sformatf("E0 is in state %0d after its stream drained, expected pinned", model.lane_state[4 * E]));
    axi_read(12'h104, earlier);
    step(60);
    axi_read(12'h104, later);
    if (later == earlier || neighbour[E].held.size() != 3)
      fail("a reserve was not refused while every dynamic lane of E was held and E0 was pinned");
    if (model.streams[south].words_out != 0 || neighbour[S].lane_credits[1] != MESH_CREDITS - 6)
      fail("words of S1 passed on E0, whose pinned owner the routing rule does not allow");
    neighbour[E].answer = ANSWER_ACK;
    neighbour[E].release_held(1);
    for (int l = 1; l < 4; l++)
      wait_done(blocked[l]);
    wait_done(injected);
    if (model.streams[injected].out == 4 * E)
      fail("a reserve claimed the pinned E0");

    // a legal owner takes E0 at once
    axi_write(pin_address(4 * E), pin_value(1, W, 1, 0));
    step(4);
    west = neighbour[W].add_pinned(1, 20, 10);
    wait_done(west);
    if (model.streams[west].out != 4 * E || model.streams[west].fate != ABORTED)
      fail("the abort marker from W1 did not pass on the pinned E0");
    west = neighbour[W].add_pinned(1, 20);
    wait_done(west);
    if (model.streams[west].out != 4 * E || model.streams[west].fate != DONE)
      fail("the pinned stream from W1 did not pass on E0");

    // the held S1 words leave on a lane that may take them
    axi_write(pin_address(4 * N + 2), pin_value(1, S, 1, 0));
    wait_done(south);
    if (model.streams[south].out != 4 * N + 2)
      fail("the pinned stream from S1 did not pass on N2");

    axi_write(pin_address(4 * E), 0);
    axi_write(pin_address(4 * N + 2), 0);
    axi_write(BACKOFF, 16);
    step(12);
    wait_quiet();
    check_credits(E);
  endtask

  // the last credit of a draining E0, or the negative acknowledgment that
  // frees a reserved E0, reaches its pin in cycle t. A reserve that reaches
  // req_in in cycle t is refused, and one that reaches it in t + 1 claims E0.
  task automatic run_free_cycle();
    int carried;
    int probe;
    int freed;
    clear_pins();
    bring_up(HERE);

    // only E0 dynamic
    for (int m = 1; m < 4; m++)
      axi_write(pin_address(4 * E + m), pin_value(1, 7, 0, 0));
    step(4);

    for (int offset = 0; offset < 2; offset++) begin
      // freed by its last credit
      neighbour[E].stall[0] = 1;
      carried = neighbour[W].add_stream(0, xy(4, 2), xy(0, 2), 4);
      wait_done(carried);
      neighbour[E].stall[0] = 0;
      while (neighbour[E].arrivals[0].size() > 0)
        step();
      freed = neighbour[E].credit_due[0][$];
      while (now < freed + offset - 1)
        step();
      probe = neighbour[W].add_stream(1, xy(5, 2), xy(1, 2), 6);
      step();
      if (neighbour[E].credit_times[0][$] != freed)
        fail("bench: the last credit of E0 missed its cycle");
      check_claim(probe, freed, offset, "the last credit");
      wait_quiet();

      // freed by a negative acknowledgment
      neighbour[E].answer = ANSWER_HOLD;
      carried = neighbour[W].add_stream(0, xy(4, 2), xy(0, 2), 4);
      wait_held(E, 1);
      neighbour[E].release_held(0);
      freed = now + 1;
      if (offset > 0)
        step();
      neighbour[E].answer = ANSWER_ACK;
      probe = neighbour[W].add_stream(1, xy(5, 2), xy(1, 2), 6);
      step();
      if (board.rsp_in_t[E] != freed)
        fail("bench: the negative acknowledgment for E0 missed its cycle");
      check_claim(probe, freed, offset, "the negative acknowledgment");
      wait_quiet();
    end

    for (int m = 1; m < 4; m++)
      axi_write(pin_address(4 * E + m), 0);
    step(8);
  endtask

  task automatic check_claim(int probe, int freed, int offset, string what);
    bit claimed;
    string outcome;
    if (model.streams[probe].reserve_in_t != freed + offset)
      fail($sformatf("bench: the reserve reached req_in in cycle %0d, not %0d", model.streams[probe].reserve_in_t,
                     freed + offset));
    wait_done(probe);
    claimed = model.streams[probe].fate == DONE && model.streams[probe].out == 4 * E;
    outcome = claimed ? "granted E0" : "refused";
    $display("reserve at req_in %0d cycle(s) after %s for E0: %s", offset, what, outcome);
    if (claimed != (offset > 0))
      fail($sformatf("a reserve at req_in %0d cycle(s) after %s for E0 reached its pin was %s", offset, what,
                     outcome));
  endtask

  function automatic bit [11:0] counter_address(int index);
    if (index >= 16)
      return 12'h140 + 12'(4 * (index - 16));
    return 12'h100 + 12'(16 * (index % 4) + 4 * (index / 4));
  endfunction

  task automatic read_counters(inout int reads);
    bit [31:0] data;
    for (int index = 0; index < 20; index++)
      axi_read(counter_address(index), data);
    axi_read(STATUS, data);
    reads += 21;
  endtask

  // counters and STATUS read while words wait behind stalled consumers and while they move
  task automatic run_counter_reads();
    int issued = 0;
    int first_reads;
    int first_moving;
    bit [31:0] data;
    clear_pins();
    bring_up(HERE);
    axi_write(BACKOFF, 4);
    first_reads = board.register_reads;
    first_moving = board.moving_reads;

    // injection lanes fill behind a stalled E, ejection lanes behind a stalled sink
    stall_port(E, 1);
    sink.stall[0] = 1;
    sink.stall[1] = 1;
    neighbour[E].nacks_first = 2;
    void'(source.add_stream(0, far_tile(E, 0), 160));
    void'(source.add_stream(1, far_tile(E, 1), 160));
    void'(neighbour[W].add_stream(0, HERE, xy(0, 2), 150));
    step(40);
    void'(neighbour[S].add_stream(1, HERE, xy(2, 0), 150, 100));
    step(300);
    read_counters(issued);
    axi_read(STATUS, data);
    issued++;
    if (data[11:0] != 12'h33F)
      fail($sformatf("STATUS %08x with injection and ejection lanes 0 and 1 held, expected 0000033f", data));

    // released while the reads go on
    stall_port(E, 0);
    sink.stall[0] = 0;
    sink.stall[1] = 0;
    sink.ready_pct[0] = 40;
    sink.every[1] = 3;
    for (int k = 0; board.open_streams() > 0; k++) begin
      axil.rready_delay = k % 4;
      axi_read(counter_address(k % 20), data);
      issued++;
      if (k % 5 == 0) begin
        axi_read(STATUS, data);
        issued++;
      end
      if (now > limit - 1500)
        fail("streams did not finish while the counters were read");
    end
    axil.rready_delay = 0;
    sink.ready_pct[0] = 100;
    sink.every[1] = 1;
    wait_quiet();
    read_counters(issued);

    $display("%0d register reads, %0d of them while the value moved", board.register_reads - first_reads,
             board.moving_reads - first_moving);
    if (board.register_reads - first_reads != issued)
      fail($sformatf("the scoreboard took %0d of %0d register reads", board.register_reads - first_reads, issued));
    if (board.moving_reads == first_moving)
      fail("no register read met a moving value");
    axi_write(BACKOFF, 16);
  endtask

  // E0 reserved when its PIN register is written, then refused
  task automatic run_pin_while_reserved();
    int held;
    int other;
    int injected;
    int pinned;
    clear_pins();
    bring_up(HERE);
    axi_write(BACKOFF, 8);

    // refused by a negative acknowledgment from E
    neighbour[E].answer = ANSWER_HOLD;
    held = neighbour[W].add_stream(0, xy(4, 2), xy(0, 2), 20);
    wait_held(E, 1);
    if (board.req_packets[E][$][1:0] != 0)
      fail("the reserve from W0 did not claim E0");
    axi_write(pin_address(4 * E), pin_value(1, W, 1, 0));
    step(10);
    neighbour[W].refused.delete();
    neighbour[E].release_held(0);
    wait_refused(W, held);
    other = neighbour[W].add_stream(2, far_tile(E, 2), far_tile(W, 2), 10);
    wait_held(E, 1);
    if (board.req_packets[E][$][1:0] != 1)
      fail($sformatf("a reserve after the refusal claimed E%0d, expected E1 beside the pinned E0",
                     board.req_packets[E][$][1:0]));
    pinned = neighbour[W].add_pinned(1, 20);
    wait_done(pinned);
    if (model.streams[pinned].out != 4 * E || model.streams[pinned].fate != DONE)
      fail("the pinned stream from W1 did not pass on E0 after the refusal");
    neighbour[E].answer = ANSWER_ACK;
    neighbour[E].release_held(1);
    wait_done(other);
    wait_quiet();
    axi_write(pin_address(4 * E), 0);
    step(12);

    // the refused injection lane retries and must leave the pinned E0 alone
    neighbour[E].answer = ANSWER_HOLD;
    injected = source.add_stream(0, xy(4, 2), 30);
    wait_held(E, 1);
    if (board.req_packets[E][$][1:0] != 0)
      fail("the reserve from injection lane 0 did not claim E0");
    axi_write(INJ_PIN, 4'b0100);
    axi_write(pin_address(4 * E), pin_value(1, L, 2, 0));
    step(10);
    neighbour[E].release_held(0);
    wait_held(E, 1);
    if (board.req_packets[E][$][1:0] != 1)
      fail($sformatf("the retry of injection lane 0 claimed E%0d, expected E1 beside the pinned E0",
                     board.req_packets[E][$][1:0]));
    pinned = source.add_stream(2, 0, 20);
    wait_done(pinned);
    if (model.streams[pinned].out != 4 * E || model.streams[pinned].fate != DONE)
      fail("the pinned stream from injection lane 2 did not pass on E0 after the refusal");
    neighbour[E].answer = ANSWER_ACK;
    neighbour[E].release_held(1);
    wait_done(injected);
    wait_quiet();
    axi_write(pin_address(4 * E), 0);
    axi_write(INJ_PIN, 0);
    step(12);

    // refused because E falls
    neighbour[E].answer = ANSWER_HOLD;
    held = neighbour[W].add_stream(0, xy(4, 2), xy(0, 2), 20);
    wait_held(E, 1);
    if (board.req_packets[E][$][1:0] != 0)
      fail("the reserve from W0 did not claim E0");
    axi_write(pin_address(4 * E), pin_value(1, W, 1, 0));
    step(10);
    neighbour[W].refused.delete();
    neighbour[E].up_drive = 0;
    step(20);
    if (!neighbour[W].was_refused(held))
      fail("the reserve on E0 was not refused when E fell");
    pinned = neighbour[W].add_pinned(1, 20);
    step(20);
    neighbour[E].answer = ANSWER_ACK;
    neighbour[E].up_drive = 1;
    wait_links();
    other = neighbour[W].add_stream(2, far_tile(E, 2), far_tile(W, 2), 10);
    wait_done(pinned);
    wait_done(other);
    if (model.streams[pinned].out != 4 * E || model.streams[pinned].fate != DONE)
      fail("the pinned stream from W1 did not pass on E0 after the link came back");
    if (model.streams[other].out != 4 * E + 1)
      fail($sformatf("a reserve after the link came back took lane %0d, expected E1 beside the pinned E0",
                     model.streams[other].out));
    axi_write(pin_address(4 * E), 0);
    axi_write(BACKOFF, 16);
    step(12);
    wait_quiet();
    check_credits(E);
  endtask

  task automatic drop_link(int port, int cycles);
    neighbour[port].up_drive = 0;
    step(cycles);
    neighbour[port].up_drive = 1;
  endtask

  // link-up from a neighbour low for one or two cycles
  task automatic run_link_glitch();
    int cut [3];
    int beside;
    int carried;
    int probe;
    clear_pins();
    bring_up(HERE);
    for (int cycles = 1; cycles <= 2; cycles++) begin
      // on W in mid-traffic, lanes fed from W end with abort markers
      sink.every[1] = 2;
      cut[0] = neighbour[W].add_stream(0, xy(4, 2), xy(0, 2), 200);
      cut[1] = neighbour[W].add_stream(1, HERE, xy(1, 2), 200);
      cut[2] = neighbour[W].add_stream(2, xy(2, 4), xy(0, 2), 200);
      beside = source.add_stream(0, xy(3, 2), 200);
      for (int k = 0; k < 3; k++)
        wait_out(cut[k], 20);
      drop_link(W, cycles);
      for (int k = 0; k < 3; k++) begin
        wait_done(cut[k]);
        if (model.streams[cut[k]].fate != ABORTED)
          fail($sformatf("stream %0d cut by a %0d-cycle drop of W did not end with an abort marker", cut[k], cycles));
      end
      wait_done(beside);
      if (model.streams[beside].fate != DONE)
        fail($sformatf("the injected stream beside W was cut by a %0d-cycle drop of W", cycles));
      sink.every[1] = 1;
      wait_links();
      wait_quiet();
      check_credits(E);
      check_credits(W);

      // on E in mid-traffic, lanes into E are released and their feeders discard
      neighbour[E].ready_pct = 50;
      carried = neighbour[W].add_stream(0, xy(4, 2), xy(0, 2), 200);
      beside = source.add_stream(1, xy(5, 2), 150);
      wait_out(carried, 20);
      wait_out(beside, 20);
      drop_link(E, cycles);
      for (int wait_cycles = 0; !neighbour[W].lane_idle(0) || !source.lane_idle(1); wait_cycles++) begin
        if (wait_cycles > 600)
          fail($sformatf("streams cut by a %0d-cycle drop of E were not discarded", cycles));
        step();
      end
      if (model.streams[carried].fate != DROPPED || model.streams[beside].fate != DROPPED)
        fail($sformatf("streams into E ended with fates %0d and %0d after a %0d-cycle drop, expected dropped",
                       model.streams[carried].fate, model.streams[beside].fate, cycles));
      neighbour[E].ready_pct = 100;
      wait_links();
      wait_quiet();
      check_credits(E);

      // while idle
      drop_link(cycles == 1 ? N : S, cycles);
      wait_links();
      check_credits(cycles == 1 ? N : S);

      // while E0 waits for credits that the drop discards
      neighbour[E].credit_lag = 40;
      carried = neighbour[W].add_stream(0, xy(4, 2), xy(0, 2), 6);
      wait_done(carried);
      step(4);
      drop_link(E, cycles);
      neighbour[E].credit_lag = 3;
      wait_links();
      probe = neighbour[W].add_stream(1, xy(4, 2), xy(1, 2), 10);
      wait_done(probe);
      if (model.streams[probe].out != 4 * E)
        fail($sformatf("the first reserve after a %0d-cycle drop of E took lane %0d, expected the drained E0",
                       cycles, model.streams[probe].out));
      wait_quiet();
    end
  endtask

  // random values on every field whose valid is low, under abort markers and
  // on tdest after the first beat. The specification defines none of the
  // tile's outputs while their valid is low, so only the ejection beat of an
  // abort marker is checked for its word of zeros, tlast and tuser.
  task automatic run_valid_low_data();
    int aborts = 0;
    int markers = 0;
    clear_pins();
    bring_up(HERE);
    for (int p = 0; p < 4; p++)
      neighbour[p].random_idle = 1;
    source.random_idle = 1;
    for (int l = 0; l < 4; l++)
      aborts -= model.ej_aborts[l];
    for (int l = 0; l < 4; l++)
      markers -= neighbour[S].markers[l];

    // reserves and responses cross ports whose idle fields change every cycle
    neighbour[E].nacks_first = 2;
    for (int l = 0; l < 4; l++) begin
      void'(neighbour[W].add_stream(l, HERE, far_tile(W, l), 30, 5 + 4 * l));
      void'(neighbour[N].add_stream(l, xy(2, 0), far_tile(N, l), 30, l < 2 ? 8 + l : -1));
      void'(source.add_stream(l, l < 3 ? xy(3 + l, 2) : xy(2, 4), 25 + l));
    end
    void'(neighbour[E].add_stream(0, xy(0, 2), xy(4, 2), 40));
    wait_quiet();
    void'(neighbour[E].add_stream(1, HERE, xy(5, 2), 20, 2));
    void'(neighbour[S].add_stream(2, HERE, xy(2, 1), 12, 11));
    void'(neighbour[W].add_stream(0, HERE, xy(1, 2), 12));
    wait_quiet();

    for (int l = 0; l < 4; l++)
      aborts += model.ej_aborts[l];
    for (int l = 0; l < 4; l++)
      markers += neighbour[S].markers[l];
    $display("%0d abort beats left ls_out and %0d abort markers left on S with random words under them", aborts,
             markers);
    if (aborts != 6 || markers != 2)
      fail($sformatf("%0d abort beats and %0d abort markers on S, expected 6 and 2", aborts, markers));
    for (int index = 16; index < 20; index++)
      axi_check(counter_address(index));
    for (int p = 0; p < 4; p++)
      neighbour[p].random_idle = 0;
    source.random_idle = 0;
  endtask

  // W0 falls while its reserve holds E0, and the late acknowledgment for E0
  // meets a fall of E in its own cycle on e_rsp_in or one cycle later
  task automatic run_orphan_commit();
    int old;
    int fresh;
    int answered;
    int popped;
    int lane;
    int markers;
    clear_pins();
    bring_up(HERE);
    for (int lag = 0; lag < 2; lag++) begin
      neighbour[E].answer = ANSWER_HOLD;
      old = neighbour[W].add_stream(0, xy(4, 2), xy(0, 2), 10);
      wait_held(E, 1);
      if (board.req_packets[E][$][1:0] != 0)
        fail("the reserve from W0 did not claim E0");
      drop_link(W, 4);
      wait_links();
      markers = neighbour[E].markers[0];
      answered = now + 1;
      neighbour[E].release_held(1);
      step(lag);
      drop_link(E, 5);
      if (board.rsp_in_t[E] != answered)
        fail("bench: the acknowledgment for E0 missed its cycle");
      neighbour[E].answer = ANSWER_ACK;
      wait_links();
      if (neighbour[E].markers[0] != markers)
        fail("E0 sent an abort marker although its own link fell");

      // a new stream on W0 while E holds the credits of its first eight words
      stall_port(E, 1);
      fresh = neighbour[W].add_stream(0, xy(4, 2), xy(1, 2), 30);
      wait_out(fresh, MESH_CREDITS);
      step(40);
      popped = model.streams[fresh].words_in - (MESH_CREDITS - neighbour[W].lane_credits[0]);
      if (popped != model.streams[fresh].words_out)
        fail($sformatf("W0 returned credits for %0d words of stream %0d that did not leave on E, with E down %0d cycle(s) after the acknowledgment of the orphaned E0",
                       popped - model.streams[fresh].words_out, fresh, lag));
      stall_port(E, 0);
      wait_done(fresh);
      if (model.streams[fresh].fate != DONE || model.streams[fresh].words_out != 30)
        fail($sformatf("stream %0d from W0 ended with fate %0d and %0d of 30 words", fresh, model.streams[fresh].fate,
                       model.streams[fresh].words_out));
      wait_quiet();
    end

    // E1 falls while its reserve holds a lane of S, then feeds a new circuit
    // into L, or into S, when the late acknowledgment for the old lane lands
    for (int turn = 0; turn < 2; turn++) begin
      neighbour[S].answer = ANSWER_HOLD;
      old = neighbour[E].add_stream(1, xy(2, 0), xy(4, 2), 10);
      wait_held(S, 1);
      lane = board.req_packets[S][$][1:0];
      drop_link(E, 3);
      wait_links();
      markers = neighbour[S].markers[lane];
      if (turn == 0)
        fresh = neighbour[E].add_stream(1, HERE, xy(5, 2), 20);
      else begin
        fresh = neighbour[E].add_stream(1, xy(2, 1), xy(5, 2), 20);
        wait_held(S, 2);
        neighbour[S].respond(1, neighbour[S].held[1][1:0]);
      end
      for (int wait_cycles = 0; model.streams[fresh].words_in < 2; wait_cycles++) begin
        if (wait_cycles > 100)
          fail("the new stream on E1 did not start");
        step();
      end
      neighbour[S].held.delete();
      neighbour[S].respond(1, lane);
      wait_done(fresh);
      step(20);
      if (model.streams[fresh].fate != DONE || model.streams[fresh].words_out != 20)
        fail($sformatf("stream %0d from E1 ended with fate %0d and %0d of 20 words", fresh, model.streams[fresh].fate,
                       model.streams[fresh].words_out));
      if (neighbour[S].markers[lane] != markers + 1 || model.streams[old].fate != ABORTED)
        fail($sformatf("S%0d sent %0d abort markers after its late acknowledgment, expected 1", lane,
                       neighbour[S].markers[lane] - markers));
      neighbour[S].answer = ANSWER_ACK;
      wait_quiet();
    end
  endtask

  // E1 pinned for W0, which sends a word every cycle while E falls again and again
  task automatic run_pinned_link_fall();
    int downs [6] = '{6, 12, 8, 10, 7, 11};
    int stream;
    int earliest = NEVER;
    int latest = 0;
    clear_pins();
    bring_up(HERE);
    axi_write(pin_address(4 * E + 1), pin_value(1, W, 0, 0));
    step(4);
    stream = neighbour[W].add_pinned(0, 300);
    wait_out(stream, 20);
    foreach (downs[k]) begin
      int taken;
      int rise;
      int sent;
      step($urandom_range(5));
      taken = model.streams[stream].words_in - (MESH_CREDITS - neighbour[W].lane_credits[0]);
      drop_link(E, downs[k]);
      rise = now + 1;
      sent = model.streams[stream].words_out;
      for (int wait_cycles = 0; model.streams[stream].words_out == sent; wait_cycles++) begin
        if (wait_cycles > 40)
          fail($sformatf("E1 sent nothing after a %0d-cycle fall of E", downs[k]));
        step();
      end
      if (now - rise < earliest)
        earliest = now - rise;
      if (now - rise > latest)
        latest = now - rise;
      step(12);
      if (model.streams[stream].words_out < taken)
        fail($sformatf("E1 sent %0d of the %0d words that W0 had credited before a %0d-cycle fall of E",
                       model.streams[stream].words_out, taken, downs[k]));
      wait_out(stream, model.streams[stream].words_out + 10);
    end
    wait_done(stream);
    if (model.streams[stream].fate != DONE || model.streams[stream].words_out != 300)
      fail($sformatf("the pinned stream from W0 ended with fate %0d and %0d of 300 words", model.streams[stream].fate,
                     model.streams[stream].words_out));
    $display("E1 sent again %0d to %0d cycles after e_link_up_in rose", earliest, latest);
    axi_write(pin_address(4 * E + 1), 0);
    step(12);
    wait_quiet();
  endtask

  // a read or write response held by a low ready when prst_n falls for 2 to 4 pclk cycles
  task automatic run_held_response_reset();
    clear_pins();
    bring_up(HERE);
    axil.rready_delay = 1000;
    axil.bready_delay = 1000;
    for (int round = 0; round < 6; round++) begin
      int cycles = 2 + round / 2;
      if (round % 2 == 0)
        axil.start(DO_READ, ID, 0, 0);
      else
        axil.start(DO_WRITE, BACKOFF, 20 + round, 4'hF);
      for (int wait_cycles = 0; !axil.r_pending && !axil.b_pending; wait_cycles++) begin
        if (wait_cycles > 40)
          fail("bench: the AXI4-Lite response was not held");
        step();
      end
      prst_request = cycles;
      step(2 * cycles + 10);
      axil.abandon();
    end
    axil.rready_delay = 0;
    axil.bready_delay = 0;
    bring_up(HERE);
  endtask

  // beats wait on ls_out behind a low tready when rrst_n falls
  task automatic run_waiting_beat_reset();
    clear_pins();
    bring_up(HERE);
    for (int round = 0; round < 3; round++) begin
      int waiting = 0;
      for (int l = 0; l < 4; l++)
        sink.stall[l] = 1;
      void'(neighbour[W].add_stream(round, HERE, far_tile(W, round), 60));
      void'(source.add_stream(round, HERE, 12));
      for (int wait_cycles = 0; waiting < 2; wait_cycles++) begin
        if (wait_cycles > 200)
          fail("bench: no beats waited on ls_out");
        step();
        waiting = 0;
        for (int l = 0; l < 4; l++)
          waiting += sink.waiting[l];
      end
      step(round);
      rrst_request = 3 * round + 2;
      step(3 * round + 8);
      for (int l = 0; l < 4; l++)
        sink.stall[l] = 0;
      wait_links();
      wait_quiet();
    end
  endtask

  // ejection lane 3 pinned for N0 after a stream from (4,1) used it, with a
  // pinned stream buffered when the enable is cleared, the tid is written or
  // the pclk reset clears both
  task automatic run_pinned_tid();
    int reserved;
    int pinned;
    int next;
    clear_pins();
    bring_up(HERE);
    for (int round = 0; round < 4; round++) begin
      // only ejection lane 3 dynamic
      for (int m = 0; m < 3; m++)
        axi_write(pin_address(16 + m), pin_value(1, 7, 0, 6'o77));
      step(4);
      reserved = neighbour[E].add_stream(0, HERE, xy(4, 1), 10);
      wait_done(reserved);
      if (model.streams[reserved].out != 19)
        fail($sformatf("the stream from (4,1) took lane %0d, expected ejection lane 3", model.streams[reserved].out));
      step(10);
      axi_write(pin_address(19), pin_value(1, N, 0, 6'h2C));
      step(4);

      // the pinned stream enters behind a low tready, in the second round after three beats left
      sink.stall[3] = 1;
      pinned = neighbour[N].add_pinned(0, 20);
      if (round == 1) begin
        sink.stall[3] = 0;
        wait_out(pinned, 3);
        sink.stall[3] = 1;
      end
      for (int wait_cycles = 0; model.streams[pinned].words_in < 20 || neighbour[N].lane_credits[0] != MESH_CREDITS;
           wait_cycles++) begin
        if (wait_cycles > 200)
          fail("the pinned stream from N0 did not enter ejection lane 3");
        step();
      end
      step(10);
      case (round)
        0, 1: axi_write(pin_address(19), pin_value(0, N, 0, 6'h2C));
        2: axi_write(pin_address(19), pin_value(1, N, 0, 6'h15));
        default: begin
          prst_request = 3;
          step(20);
        end
      endcase
      step(4);
      sink.stall[3] = 0;
      wait_done(pinned);
      if (model.streams[pinned].fate != DONE || model.streams[pinned].tid_out != 6'h2C)
        fail($sformatf("pinned stream %0d ended with fate %0d and tid %02o, expected tid 54 from its first word",
                       pinned, model.streams[pinned].fate, model.streams[pinned].tid_out));
      if (round == 2) begin
        next = neighbour[N].add_pinned(0, 6);
        wait_done(next);
        if (model.streams[next].tid_out != 6'h15)
          fail($sformatf("the pinned stream after the tid was written left with tid %02o, expected 25",
                         model.streams[next].tid_out));
        axi_write(pin_address(19), 0);
      end
      if (round == 3)
        bring_up(HERE);
      wait_quiet();
    end
    for (int m = 0; m < 3; m++)
      axi_write(pin_address(16 + m), 0);
    step(8);
  endtask

  // ejection lane 1 pinned for N0, whose link falls after 21 words of a
  // stream that has no last word
  task automatic run_pinned_link_cut();
    int cut;
    int next;
    clear_pins();
    bring_up(HERE);
    axi_write(pin_address(17), pin_value(1, N, 0, 6'h2D));
    step(4);
    cut = neighbour[N].add_pinned(0, 21, -1, 1);
    wait_out(cut, 21);
    step(4);

    // words in N0 are lost with the link, and no abort beat follows
    drop_link(N, 8);
    wait_links();
    axi_write(pin_address(17), pin_value(1, N, 0, 6'h10));
    step(4);
    next = neighbour[N].add_pinned(0, 10);
    wait_done(next);
    if (model.streams[cut].words_out != 21 || model.streams[cut].tid_out != 6'h2D)
      fail($sformatf("the cut stream left %0d of 21 words with tid %02o, expected tid 55",
                     model.streams[cut].words_out, model.streams[cut].tid_out));
    if (model.streams[next].fate != DONE || model.streams[next].words_out != 10 || model.streams[next].tid_out != 6'h10)
      fail($sformatf("the stream after the cut ended with fate %0d, %0d of 10 words and tid %02o, expected tid 20",
                     model.streams[next].fate, model.streams[next].words_out, model.streams[next].tid_out));
    axi_write(pin_address(17), 0);
    wait_quiet();
  endtask

  // the same cut with tready low from the fifth beat, so the cut stream
  // still waits in the ejection buffer when the next stream reaches N0
  task automatic run_pinned_stalled_cut();
    int cut;
    int next;
    int ahead;
    clear_pins();
    bring_up(HERE);
    axi_write(pin_address(17), pin_value(1, N, 0, 6'h2D));
    step(4);
    cut = neighbour[N].add_pinned(0, 21, -1, 1);
    wait_out(cut, 4);
    sink.stall[1] = 1;
    for (int wait_cycles = 0; model.streams[cut].words_in < 21 || neighbour[N].lane_credits[0] != MESH_CREDITS;
         wait_cycles++) begin
      if (wait_cycles > 200)
        fail("the cut stream from N0 did not enter ejection lane 1");
      step();
    end
    step(4);
    drop_link(N, 8);
    wait_links();
    axi_write(pin_address(17), pin_value(1, N, 0, 6'h10));
    step(4);
    next = neighbour[N].add_pinned(0, 10);
    step(40);

    // the lane takes nothing of the next stream while the cut one waits
    if (model.streams[next].words_in != MESH_CREDITS || neighbour[N].lane_credits[0] != 0)
      fail($sformatf("ejection lane 1 took %0d words of the next stream while the cut stream waited in its buffer",
                     model.streams[next].words_in - MESH_CREDITS + neighbour[N].lane_credits[0]));
    sink.stall[1] = 0;
    for (int wait_cycles = 0; model.streams[next].first_out_t < 0; wait_cycles++) begin
      if (wait_cycles > 400)
        fail("no beat of the stream after the cut left ejection lane 1");
      step();
    end
    ahead = model.streams[cut].words_out;
    wait_done(next);
    if (ahead != 21 || model.streams[cut].words_out != 21 || model.streams[cut].tid_out != 6'h2D)
      fail($sformatf("the cut stream left %0d of 21 words ahead of the next stream, %0d in all, tid %02o, expected 55",
                     ahead, model.streams[cut].words_out, model.streams[cut].tid_out));
    if (model.streams[next].fate != DONE || model.streams[next].words_out != 10 || model.streams[next].tid_out != 6'h10)
      fail($sformatf("the stream after the cut ended with fate %0d, %0d of 10 words and tid %02o, expected tid 20",
                     model.streams[next].fate, model.streams[next].words_out, model.streams[next].tid_out));
    axi_write(pin_address(17), 0);
    wait_quiet();
  endtask

  // the enable of ejection lane 1 cleared under a stream that has no last
  // word, then the lane pinned again with a new tid
  task automatic run_pinned_enable_cut();
    int cut;
    int next;
    clear_pins();
    bring_up(HERE);
    axi_write(pin_address(17), pin_value(1, N, 0, 6'h2D));
    step(4);
    cut = neighbour[N].add_pinned(0, 21, -1, 1);
    wait_out(cut, 4);
    sink.stall[1] = 1;
    for (int wait_cycles = 0; model.streams[cut].words_in < 21 || neighbour[N].lane_credits[0] != MESH_CREDITS;
         wait_cycles++) begin
      if (wait_cycles > 200)
        fail("the cut stream from N0 did not enter ejection lane 1");
      step();
    end
    axi_write(pin_address(17), pin_value(0, N, 0, 6'h2D));
    step(10);
    sink.stall[1] = 0;
    wait_out(cut, 21);
    step(10);
    axi_write(pin_address(17), pin_value(1, N, 0, 6'h10));
    step(4);
    next = neighbour[N].add_pinned(0, 10);
    wait_done(next);
    if (model.streams[cut].words_out != 21 || model.streams[cut].tid_out != 6'h2D)
      fail($sformatf("the cut stream left %0d of 21 words with tid %02o, expected tid 55",
                     model.streams[cut].words_out, model.streams[cut].tid_out));
    if (model.streams[next].fate != DONE || model.streams[next].tid_out != 6'h10)
      fail($sformatf("the stream after the pin was set again ended with fate %0d and tid %02o, expected tid 20",
                     model.streams[next].fate, model.streams[next].tid_out));
    axi_write(pin_address(17), 0);
    wait_quiet();
  endtask

  // ejection lane 3 pinned for N0 when prst_n falls as a stream begins, a
  // cycle apart in each round, so that in some round the lane takes the first
  // words with the cleared tid
  task automatic run_pinned_reset_cut();
    int whole;
    int cut;
    int next;
    bit cleared_tid = 0;
    clear_pins();
    bring_up(HERE);
    axi_write(pin_address(19), pin_value(1, N, 0, 6'h2C));
    step(4);
    whole = neighbour[N].add_pinned(0, 10);
    wait_done(whole);
    for (int delay = 2; delay <= 4; delay++) begin
      prst_request = 3;
      step(delay);
      cut = neighbour[N].add_pinned(0, 40);
      step(40);
      if (model.streams[cut].words_out > 0 && model.streams[cut].tid_out == 0)
        cleared_tid = 1;

      // configuration written again
      bring_up(HERE);
      axi_write(pin_address(19), pin_value(1, N, 0, 6'h2C));
      step(4);
      next = neighbour[N].add_pinned(0, 10);
      wait_done(next);
      if (model.streams[next].fate != DONE || model.streams[next].tid_out != 6'h2C)
        fail($sformatf("the stream after cut stream %0d (%0d words, tid %02o) had fate %0d and tid %02o, expected tid 54",
                       cut, model.streams[cut].words_out, model.streams[cut].tid_out, model.streams[next].fate,
                       model.streams[next].tid_out));
    end
    if (!cleared_tid)
      fail("bench: no pclk reset cut a stream that ejection lane 3 began with the cleared tid");
    axi_write(pin_address(19), 0);
    wait_quiet();
  endtask

  // ejection lane 1 pinned for N0, whose link falls after 21 words of a
  // stream that has no last word and stays down while the PIN register is
  // moved to S0 and S0 sends a whole stream
  task automatic run_pinned_owner_moved();
    int cut;
    int next;
    clear_pins();
    bring_up(HERE);
    axi_write(pin_address(17), pin_value(1, N, 0, 6'h2D));
    step(4);
    cut = neighbour[N].add_pinned(0, 21, -1, 1);
    wait_out(cut, 21);
    step(4);

    // owner moved under the down link
    neighbour[N].up_drive = 0;
    step(12);
    axi_write(pin_address(17), pin_value(1, S, 0, 6'h10));
    step(4);
    next = neighbour[S].add_pinned(0, 10);
    wait_done(next);
    if (model.link[N])
      fail("bench: the link of N rose before the stream from S0 had left");
    step(4);
    neighbour[N].up_drive = 1;
    wait_links();

    if (model.streams[cut].words_out != 21 || model.streams[cut].tid_out != 6'h2D)
      fail($sformatf("the cut stream left %0d of 21 words with tid %02o, expected tid 55",
                     model.streams[cut].words_out, model.streams[cut].tid_out));
    if (model.streams[next].out != 17)
      fail($sformatf("the stream from S0 left on ejection lane %0d, expected lane 1", model.streams[next].out - 16));
    if (model.streams[next].fate != DONE || model.streams[next].words_out != 10 || model.streams[next].tid_out != 6'h10)
      fail($sformatf("the stream from S0 after the move ended with fate %0d, %0d of 10 words and tid %02o, expected tid 20",
                     model.streams[next].fate, model.streams[next].words_out, model.streams[next].tid_out));
    axi_write(pin_address(17), 0);
    wait_quiet();
  endtask

  // the same owner change, with the link of N up again before S0 sends
  task automatic run_pinned_owner_bounce();
    int cut;
    int next;
    int fall;
    clear_pins();
    bring_up(HERE);
    axi_write(pin_address(17), pin_value(1, N, 0, 6'h2D));
    step(4);
    cut = neighbour[N].add_pinned(0, 24, -1, 1);
    wait_out(cut, 24);
    step(4);

    // owner moved while the link of N is down
    neighbour[N].up_drive = 0;
    fall = now;
    step(12);
    axi_write(pin_address(17), pin_value(1, S, 0, 6'h11));
    if (model.link[N])
      fail("bench: the link of N rose before the PIN write");
    while (now - fall < 34)
      step();
    neighbour[N].up_drive = 1;
    wait_links();

    next = neighbour[S].add_pinned(0, 10);
    wait_done(next);
    if (model.streams[cut].words_out != 24 || model.streams[cut].tid_out != 6'h2D)
      fail($sformatf("the cut stream left %0d of 24 words with tid %02o, expected tid 55",
                     model.streams[cut].words_out, model.streams[cut].tid_out));
    if (model.streams[next].out != 17)
      fail($sformatf("the stream from S0 left on ejection lane %0d, expected lane 1", model.streams[next].out - 16));
    if (model.streams[next].fate != DONE || model.streams[next].words_out != 10 || model.streams[next].tid_out != 6'h11)
      fail($sformatf("the stream from S0 after N rose ended with fate %0d, %0d of 10 words and tid %02o, expected tid 21",
                     model.streams[next].fate, model.streams[next].words_out, model.streams[next].tid_out));
    axi_write(pin_address(17), 0);
    wait_quiet();
  endtask

  initial begin
    step();
    while (now < 24)
      step();
    case (test)
      "workload": run_workload();
      "latency": run_latency();
      "collide": run_collide();
      "loopback": begin
        run_loopback();
        run_valid_low_data();
      end
      "pinned": begin
        run_pinned();
        run_pinned_ejection_ends();
        run_pin_while_busy();
        run_pin_while_reserved();
        run_pinned_tid();
        run_pinned_link_cut();
        run_pinned_stalled_cut();
        run_pinned_enable_cut();
        run_pinned_owner_moved();
        run_pinned_owner_bounce();
      end
      "rclk_reset": begin
        run_rclk_reset();
        run_short_rclk_reset();
        run_waiting_beat_reset();
      end
      "pclk_reset": begin
        run_pclk_reset();
        run_pclk_reset_credits();
        run_held_response_reset();
        run_pinned_reset_cut();
      end
      "srst_reset": run_srst_reset();
      "link_down": begin
        run_link_down();
        run_orphan_reserve();
        run_down_link_refusal();
        run_link_glitch();
        run_orphan_commit();
        run_pinned_link_fall();
      end
      "registers": begin
        run_registers();
        run_counter_reads();
      end
      "tid_reuse": run_tid_reuse();
      "lane_reuse": begin
        run_lane_reuse();
        run_free_cycle();
      end
      "down_link_refusal": run_down_link_refusal();
      "short_rclk_reset": run_short_rclk_reset();
      "pclk_reset_credits": run_pclk_reset_credits();
      "orphan_reserve": run_orphan_reserve();
      "pinned_ejection_ends": run_pinned_ejection_ends();
      "pin_while_busy": run_pin_while_busy();
      "free_cycle": run_free_cycle();
      "counter_reads": run_counter_reads();
      "pin_while_reserved": run_pin_while_reserved();
      "link_glitch": run_link_glitch();
      "valid_low_data": run_valid_low_data();
      "orphan_commit": run_orphan_commit();
      "pinned_link_fall": run_pinned_link_fall();
      "held_response_reset": run_held_response_reset();
      "waiting_beat_reset": run_waiting_beat_reset();
      "pinned_tid": run_pinned_tid();
      "pinned_link_cut": run_pinned_link_cut();
      "pinned_stalled_cut": run_pinned_stalled_cut();
      "pinned_enable_cut": run_pinned_enable_cut();
      "pinned_reset_cut": run_pinned_reset_cut();
      "pinned_owner_moved": run_pinned_owner_moved();
      "pinned_owner_bounce": run_pinned_owner_bounce();
      default: fail($sformatf("unknown run %s", test));
    endcase
    finish_run();
  end

endmodule
