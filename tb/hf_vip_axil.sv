`timescale 1ns/1ps

`ifndef HF_VIP_AXIL_SV
`define HF_VIP_AXIL_SV

`include "tb/hf_scoreboard.sv"

package hf_axil_pkg;

  import hf_ref_pkg::*;
  import hf_score_pkg::*;

  localparam int DO_READ = 1;
  localparam int DO_WRITE = 2;

  // one operation at a time, a read with a write counting as one
  class hf_axil_master;

    logic [11:0] awaddr;
    logic awvalid;
    logic awready;
    logic [31:0] wdata;
    logic [3:0] wstrb;
    logic wvalid;
    logic wready;
    logic [1:0] bresp;
    logic bvalid;
    logic bready;
    logic [11:0] araddr;
    logic arvalid;
    logic arready;
    logic [31:0] rdata;
    logic [1:0] rresp;
    logic rvalid;
    logic rready;

    bit busy;
    int kind;
    bit [11:0] address;
    bit [31:0] value;
    bit [3:0] strobe;
    bit aw_done;
    bit w_done;
    bit ar_done;
    bit b_done;
    bit r_done;
    bit write_applied;
    int write_t;
    int read_t;
    bit [1:0] expect_bresp;
    int b_wait;
    int r_wait;
    bit b_pending;
    bit r_pending;
    logic [1:0] held_bresp;
    logic [31:0] held_rdata;
    logic [1:0] held_rresp;

    int bready_delay;
    int rready_delay;
    int w_lag;
    bit blocked;
    bit resetting;

    bit [31:0] read_data;
    bit [1:0] read_resp;
    bit [1:0] write_resp;
    int accepted_t;

    function new();
      awaddr = 0;
      awvalid = 0;
      wdata = 0;
      wstrb = 0;
      wvalid = 0;
      bready = 0;
      araddr = 0;
      arvalid = 0;
      rready = 0;
      busy = 0;
      bready_delay = 0;
      rready_delay = 0;
      w_lag = 0;
    endfunction

    function void start(int what, bit [11:0] where, bit [31:0] data, bit [3:0] strobes);
      if (busy)
        fail("bench: AXI4-Lite master started a second operation");
      busy = 1;
      kind = what;
      address = where;
      value = data;
      strobe = strobes;
      aw_done = (what & DO_WRITE) == 0;
      w_done = (what & DO_WRITE) == 0;
      b_done = (what & DO_WRITE) == 0;
      ar_done = (what & DO_READ) == 0;
      r_done = (what & DO_READ) == 0;
      write_applied = 0;
      b_wait = bready_delay;
      r_wait = rready_delay;
      b_pending = 0;
      r_pending = 0;
      accepted_t = -1;
    endfunction

    // just after a pclk rising edge
    function void drive();
      awvalid = busy && !aw_done;
      wvalid = busy && !w_done && w_lag == 0;
      arvalid = busy && !ar_done;
      awaddr = awvalid ? address : 12'($urandom);
      wdata = wvalid ? value : $urandom;
      wstrb = wvalid ? strobe : 4'($urandom);
      araddr = arvalid ? address : 12'($urandom);
      bready = busy && aw_done && w_done && !b_done && b_wait == 0;
      rready = busy && ar_done && !r_done && r_wait == 0;
      if (busy && !w_done && w_lag > 0)
        w_lag--;
    endfunction

    // a response cut by a pclk reset never arrives
    function void abandon();
      busy = 0;
      b_pending = 0;
      r_pending = 0;
    endfunction

    // just before the next pclk rising edge
    function void sample();
      if (resetting) begin
        if (bvalid === 1'b1 || rvalid === 1'b1)
          fail($sformatf("AXI4-Lite %s high after a pclk edge sampled prst_n low", bvalid === 1'b1 ? "bvalid" : "rvalid"));
        b_pending = 0;
        r_pending = 0;
      end
      if (blocked) begin
        if (awvalid && awready === 1'b1 || wvalid && wready === 1'b1 || arvalid && arready === 1'b1)
          fail("AXI4-Lite accepted a transfer during reset");
        if (awready === 1'b1 || wready === 1'b1 || arready === 1'b1 || bvalid === 1'b1 || rvalid === 1'b1)
          fail("AXI4-Lite ready or valid high during reset");
        b_pending = 0;
        r_pending = 0;
        return;
      end

      if (b_pending && (bvalid !== 1'b1 || bresp !== held_bresp))
        fail("AXI4-Lite B changed before bready");
      if (r_pending && (rvalid !== 1'b1 || rdata !== held_rdata || rresp !== held_rresp))
        fail("AXI4-Lite R changed before rready");
      b_pending = 0;
      r_pending = 0;

      if (bvalid === 1'b1) begin
        if (!busy || !aw_done || !w_done || b_done)
          fail("AXI4-Lite B with no write outstanding");
        if (bready) begin
          write_resp = bresp;
          if (bresp !== expect_bresp)
            fail($sformatf("AXI4-Lite write %03x: bresp %0d, expected %0d", address, bresp, expect_bresp));
          b_done = 1;
        end else begin
          b_pending = 1;
          held_bresp = bresp;
        end
      end
      if (rvalid === 1'b1) begin
        if (!busy || !ar_done || r_done)
          fail("AXI4-Lite R with no read outstanding");
        if (rready) begin
          read_data = rdata;
          read_resp = rresp;
          board.got_read(address, rdata, rresp, read_t);
          r_done = 1;
        end else begin
          r_pending = 1;
          held_rdata = rdata;
          held_rresp = rresp;
        end
      end

      if (awvalid && awready === 1'b1)
        aw_done = 1;
      if (wvalid && wready === 1'b1)
        w_done = 1;
      if (arvalid && arready === 1'b1) begin
        ar_done = 1;
        read_t = now;
        accepted_t = now;
      end
      if ((kind & DO_WRITE) != 0 && aw_done && w_done && !write_applied) begin
        write_applied = 1;
        write_t = now;
        accepted_t = now;
        expect_bresp = board.model.reg_write(address, value, strobe, now);
      end

      if (aw_done && w_done && !b_done && b_wait > 0 && bvalid === 1'b1)
        b_wait--;
      if (ar_done && !r_done && r_wait > 0 && rvalid === 1'b1)
        r_wait--;
      if (aw_done && w_done && b_done && ar_done && r_done)
        busy = 0;
    endfunction

  endclass

  hf_axil_master axil;

endpackage

`endif
