`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 18;
  localparam int MAX_SHIFTS = 4096;
  localparam int EXTRA_SHIFTS = 64;
  localparam real PERIOD_NS = 10.0;

  `include "houndfish_ports.svh"

  houndfish dut (.*);

  int clock_of [CHAINS];
  int length [CHAINS];
  int inversions [CHAINS];
  logic stimulus [0:CHAINS-1][0:MAX_SHIFTS];
  int first_known [CHAINS];
  int same [CHAINS];
  int opposite [CHAINS];
  int checked [CHAINS];
  int failures = 0;
  string label = "netlist";
  string clock_names [4] = '{"other", "rclk", "pclk", "sclk"};

  // clocks are numbered 0 (rclk), 1 (pclk) and 2 (sclk)
  function automatic int clock_number(string name);
    if (name == "rclk")
      return 0;
    if (name == "pclk")
      return 1;
    if (name == "sclk")
      return 2;
    return -1;
  endfunction

  task automatic pulse(int domain);
    #(PERIOD_NS / 2);
    rclk = domain == 0;
    pclk = domain == 1;
    sclk = domain == 2;
    #(PERIOD_NS / 2);
    rclk = 0;
    pclk = 0;
    sclk = 0;
  endtask

  // one domain at a time
  // Only the domain's own clock runs, so a chain that held a flop of
  // another domain would not shift through.
  task automatic shift(int domain);
    int shifts;
    shifts = 0;
    for (int c = 0; c < CHAINS; c++)
      if (clock_of[c] == domain && length[c] + EXTRA_SHIFTS > shifts)
        shifts = length[c] + EXTRA_SHIFTS;
    if (shifts == 0)
      return;
    if (shifts > MAX_SHIFTS) begin
      $display("FAIL check-scan %s: %0d shifts on %s exceed the bench's %0d", label, shifts, clock_names[domain + 1], MAX_SHIFTS);
      $fatal(1);
    end
    for (int k = 1; k <= shifts; k++) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (clock_of[c] == domain) begin
          stimulus[c][k] = $urandom_range(1, 0);
          scan_in[c] = stimulus[c][k];
        end
      end
      pulse(domain);

      // the bit that entered at shift k - length + 1 leaves after shift k
      for (int c = 0; c < CHAINS; c++) begin
        if (clock_of[c] != domain || k > length[c] + EXTRA_SHIFTS)
          continue;
        if (!$isunknown(scan_out[c]) && first_known[c] == 0)
          first_known[c] = k;
        if (k >= length[c]) begin
          checked[c]++;
          if (scan_out[c] === stimulus[c][k - length[c] + 1])
            same[c]++;
          if (scan_out[c] === !stimulus[c][k - length[c] + 1])
            opposite[c]++;
        end
      end
    end
  endtask

  initial begin
    string chain_path;
    int file;
    int chain;
    string clock_name;
    int chain_length;
    int chain_inversions;
    int read;
    bit invert;
    bit pass;
    string polarity;

    read = 0;
    void'($value$plusargs("label=%s", label));
    for (int c = 0; c < CHAINS; c++) begin
      clock_of[c] = -1;
      first_known[c] = 0;
      same[c] = 0;
      opposite[c] = 0;
      checked[c] = 0;
    end

    if (!$value$plusargs("chains=%s", chain_path)) begin
      $display("FAIL check-scan %s: no +chains= file", label);
      $fatal(1);
    end
    file = $fopen(chain_path, "r");
    if (file == 0) begin
      $display("FAIL check-scan %s: cannot open %s", label, chain_path);
      $fatal(1);
    end
    while ($fscanf(file, "%d %s %d %d", chain, clock_name, chain_length, chain_inversions) == 4) begin
      clock_of[chain] = clock_number(clock_name);
      length[chain] = chain_length;
      inversions[chain] = chain_inversions;
      read++;
    end
    $fclose(file);
    if (read != CHAINS) begin
      $display("FAIL check-scan %s: %0d chains in %s, %0d expected", label, read, chain_path, CHAINS);
      $fatal(1);
    end

    // shift mode
    scan_en = 1;
    test_mode = 1;
    rrst_n = 1;
    prst_n = 1;
    srst_n = 1;
    #(PERIOD_NS);
    for (int domain = 0; domain < 3; domain++)
      shift(domain);

    $display("%-6s %-6s %7s %11s %9s %9s %s", "chain", "clock", "length", "inversions", "measured", "polarity", "result");
    for (int c = 0; c < CHAINS; c++) begin
      invert = inversions[c] % 2;
      pass = first_known[c] == length[c] && checked[c] == EXTRA_SHIFTS + 1 &&
             (invert ? opposite[c] : same[c]) == checked[c];
      polarity = same[c] == checked[c] ? "true" : opposite[c] == checked[c] ? "inverted" : "none";
      $display("%-6d %-6s %7d %11d %9d %9s %s", c, clock_names[clock_of[c] + 1], length[c], inversions[c],
               first_known[c], polarity, pass ? "ok" : "FAIL");
      if (!pass)
        failures++;
    end
    if (failures > 0) begin
      $display("FAIL check-scan %s: %0d of %0d chains do not shift their length", label, failures, CHAINS);
      $fatal(1);
    end
    $display("PASS check-scan %s: %0d chains shift their traced length with the traced polarity", label, CHAINS);
    $finish;
  end

endmodule
