module hf_crossbar_lane #(
  parameter int              LANES      = 4,
  parameter int              INPUTS     = 20,
  parameter int              WIDTH      = 64,
  parameter logic [INPUTS-1:0] CANDIDATES = '1
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         test_mode,
  input  logic [INPUTS-1:0]            head_present,
  input  logic [INPUTS-1:0]            head_valid,
  input  logic [INPUTS-1:0]            head_last,
  input  logic [INPUTS-1:0][WIDTH-1:0] head_data,
  input  logic                         credit_ok,
  input  logic                         abort,
  input  logic                         pinned,
  input  logic                         select_set,
  input  logic [2:0]                   select_port,
  input  logic [1:0]                   select_lane,
  input  logic                         select_clear,
  output logic [INPUTS-1:0]            select,
  output logic                         go,
  output logic                         entered,
  output logic                         stream_end,
  output logic                         x_valid,
  output logic                         x_last,
  output logic [WIDTH-1:0]             x_data
);

  // one select copy per 16 data bits; copy 0 also drives the control terms
  localparam int COPIES = WIDTH / 16;

  logic [COPIES-1:0][INPUTS-1:0]            select_copy;
  logic [INPUTS-1:0]                        owner_hot;
  logic                                     head_taken;
  logic                                     valid_taken;
  logic                                     last_taken;
  logic                                     load;
  logic                                     abort_go;
  logic                                     release_lane;
  logic [WIDTH-1:0]                         mux_data;
  logic [WIDTH-1:0]                         input_word [INPUTS];
  logic                                     x_clk;

  function automatic int port_of(int i);
    if (i < 4 * LANES)
      return i / LANES;
    return 4;
  endfunction

  function automatic int lane_of(int i);
    if (i < 4 * LANES)
      return i % LANES;
    return i - 4 * LANES;
  endfunction

  always_comb begin
    for (int i = 0; i < INPUTS; i++)
      owner_hot[i] = CANDIDATES[i] && (int'(select_port) == port_of(i)) && (int'(select_lane) == lane_of(i));
  end

  assign select = select_copy[0];

  // entry into the X register
  assign head_taken = |(select & head_present);
  assign valid_taken = |(select & head_present & head_valid);
  assign last_taken = |(select & head_present & head_last);
  assign go = credit_ok & !abort;
  assign load = go & head_taken;
  assign abort_go = abort & credit_ok;
  assign entered = load | abort_go;
  assign stream_end = (load & last_taken) | abort_go;
  assign release_lane = stream_end & !pinned;

  // keep stops synthesis from merging the copies back into one register
  (* keep *) always_ff @(posedge clk) begin
    for (int c = 0; c < COPIES; c++) begin
      if (rst || release_lane || select_clear)
        select_copy[c] <= '0;
      else if (select_set)
        select_copy[c] <= owner_hot;
    end
  end

  for (genvar i = 0; i < INPUTS; i++) begin : g_input
    assign input_word[i] = head_data[i];
  end

  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    logic [15:0] part;

    always_comb begin
      part = '0;
      for (int i = 0; i < INPUTS; i++)
        part = part | (input_word[i][16*c +: 16] & {16{select_copy[c][i]}});
    end

    assign mux_data[16*c +: 16] = part;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      x_valid <= 1'b0;
      x_last <= 1'b0;
    end else begin
      x_valid <= load & valid_taken;
      x_last <= stream_end;
    end
  end

  hf_clock_gate u_x_gate (
    .clk         (clk),
    .enable      (load | rst),
    .test_enable (test_mode),
    .gated_clk   (x_clk)
  );

  // no reset term: the gate opens during reset and the cleared selects load zeros
  always_ff @(posedge x_clk) begin
    x_data <= mux_data;
  end

  load_needs_select: assert property (@(posedge clk) disable iff (rst) !(load && select == '0));

endmodule
