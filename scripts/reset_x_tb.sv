`timescale 1ns/1ps

module reset_x_tb;

  localparam real RCLK_NS = 0.925926;
  localparam real SCLK_NS = 1.017253;
  localparam int HOLD_CYCLES = 12;
  localparam int RUN_CYCLES = 40;

  // Both internal resets are active by rclk cycle 6, because each port
  // reset passes two flops of its own clock and pclk runs at half the rate.
  // They have ended by 6 cycles after the release.
  localparam int ACTIVE_CYCLES = 6;
  localparam int RELEASE_CYCLES = 6;

  `include "houndfish_ports.svh"

  houndfish dut (.*);

  // clocks
  // pclk toggles on every rising edge of rclk, so their rising edges align.
  always begin
    #(RCLK_NS / 2) rclk = 1;
    pclk = ~pclk;
    #(RCLK_NS / 2) rclk = 0;
  end

  always #(SCLK_NS / 2) sclk = ~sclk;

  // resets
  // Each reset is released just after a rising edge of its own clock.
  int cycle = 0;

  always @(posedge rclk) begin
    cycle <= cycle + 1;
    if (cycle == HOLD_CYCLES)
      rrst_n <= 1;
  end

  always @(posedge pclk) begin
    if (cycle >= HOLD_CYCLES)
      prst_n <= 1;
  end

  always @(posedge sclk) begin
    if (cycle >= HOLD_CYCLES)
      srst_n <= 1;
  end

  // control outputs
  int unknown = 0;
  int checked = 0;
  string window;

  task automatic check(string name, logic [63:0] value, int width);
    for (int i = 0; i < width; i++) begin
      if ($isunknown(value[i])) begin
        unknown++;
        if (unknown <= 20)
          $display("unknown: %s[%0d] is %b at rclk cycle %0d (%s)", name, i, value[i], cycle, window);
      end
    end
    checked += width;
  endtask

  `define CHECK(signal) check(`"signal`", 64'(signal), $bits(signal));
  `define CHECK_MESH(p) \
    `CHECK(p``_valid_out) \
    `CHECK(p``_last_out) \
    `CHECK(p``_credit_out) \
    `CHECK(p``_req_valid_out) \
    `CHECK(p``_req_credit_out) \
    `CHECK(p``_rsp_valid_out) \
    `CHECK(p``_rsp_credit_out) \
    `CHECK(p``_link_up_out)

  // The outputs are read on the falling edge of rclk, half a cycle after
  // they change, which is the value that the next rising edge samples.
  int samples = 0;

  always @(negedge rclk) begin
    if (cycle >= ACTIVE_CYCLES) begin
      window = cycle < HOLD_CYCLES + RELEASE_CYCLES ? "reset" : "after reset";
      `CHECK_MESH(n)
      `CHECK_MESH(e)
      `CHECK_MESH(s)
      `CHECK_MESH(w)
      `CHECK(ls_in_tready)
      `CHECK(ls_out_tvalid)
      `CHECK(ls_out_tlast)
      `CHECK(ls_out_tuser)
      `CHECK(axil_awready)
      `CHECK(axil_wready)
      `CHECK(axil_arready)
      `CHECK(axil_bvalid)
      `CHECK(axil_rvalid)
      `CHECK(axil_bresp)
      `CHECK(axil_rresp)
      `CHECK(scan_out)
      samples++;
    end
  end

  initial begin
    string label;
    if (!$value$plusargs("label=%s", label))
      label = "houndfish";
    wait (cycle == HOLD_CYCLES + RELEASE_CYCLES + RUN_CYCLES);
    @(negedge rclk);
    #(RCLK_NS / 4);
    if (samples == 0 || checked == 0)
      $display("FAIL check-reset-x %s: no output was sampled", label);
    else if (unknown > 0)
      $display("FAIL check-reset-x %s: %0d unknown bits in %0d samples of %0d control output bits",
               label, unknown, samples, checked / samples);
    else
      $display("PASS check-reset-x %s: %0d control output bits known at %0d rclk edges from cycle %0d, reset released at cycle %0d",
               label, checked / samples, samples, ACTIVE_CYCLES, HOLD_CYCLES);
    $finish;
  end

endmodule
