module hf_crossbar #(
  parameter int LANES = 4
) (
  input  logic                                    clk,
  input  logic                                    rst,
  input  logic                                    test_mode,
  input  logic [3:0]                              link_up,
  input  logic [4*LANES+3:0]                      head_present,
  input  logic [4*LANES+3:0]                      head_valid,
  input  logic [4*LANES+3:0]                      head_last,
  input  logic [4*LANES+3:0][256/LANES-1:0]       head_data,
  output logic [4*LANES+3:0]                      pop,
  output logic [3:0]                              local_discard,
  input  logic [4*LANES+3:0]                      credit_ok,
  input  logic [4*LANES+3:0]                      abort,
  input  logic [4*LANES+3:0]                      pinned,
  input  logic [4*LANES+3:0]                      select_set,
  input  logic [4*LANES+3:0][2:0]                 select_port,
  input  logic [4*LANES+3:0][1:0]                 select_lane,
  input  logic [4*LANES+3:0]                      select_clear,
  input  logic [4*LANES+3:0]                      teardown,
  output logic [4*LANES+3:0]                      entered,
  output logic [4*LANES+3:0]                      stream_end,
  output logic [4*LANES+3:0]                      x_valid,
  output logic [4*LANES+3:0]                      x_last,
  output logic [4*LANES+3:0][256/LANES-1:0]       x_data
);

  localparam int WIDTH = 256 / LANES;
  localparam int MESH = 4 * LANES;
  localparam int COUNT = MESH + 4;

  logic [COUNT-1:0]            select [COUNT];
  logic [COUNT-1:0]            go;
  logic [COUNT-1:0]            input_up;
  logic [COUNT-1:0]            taken;
  logic [COUNT-1:0]            torn;
  logic [COUNT-1:0]            discard_state;

  function automatic int port_of(int i);
    if (i < MESH)
      return i / LANES;
    return 4;
  endfunction

  // input lanes that an output lane may select under XY routing
  function automatic logic [COUNT-1:0] candidates(int output_port);
    logic [COUNT-1:0] mask;
    for (int i = 0; i < COUNT; i++) begin
      case (output_port)
        0: mask[i] = port_of(i) != 0;
        1: mask[i] = port_of(i) == 3 || port_of(i) == 4;
        2: mask[i] = port_of(i) != 2;
        3: mask[i] = port_of(i) == 1 || port_of(i) == 4;
        default: mask[i] = 1'b1;
      endcase
    end
    return mask;
  endfunction

  for (genvar j = 0; j < COUNT; j++) begin : g_output
    hf_crossbar_lane #(
      .LANES      (LANES),
      .INPUTS     (COUNT),
      .WIDTH      (WIDTH),
      .CANDIDATES (candidates(port_of(j)))
    ) u_lane (
      .clk          (clk),
      .rst          (rst),
      .test_mode    (test_mode),
      .head_present (head_present),
      .head_valid   (head_valid),
      .head_last    (head_last),
      .head_data    (head_data),
      .credit_ok    (credit_ok[j]),
      .abort        (abort[j]),
      .pinned       (pinned[j]),
      .select_set   (select_set[j]),
      .select_port  (select_port[j]),
      .select_lane  (select_lane[j]),
      .select_clear (select_clear[j]),
      .select       (select[j]),
      .go           (go[j]),
      .entered      (entered[j]),
      .stream_end   (stream_end[j]),
      .x_valid      (x_valid[j]),
      .x_last       (x_last[j]),
      .x_data       (x_data[j])
    );
  end

  // pops and discards per input lane
  always_comb begin
    for (int i = 0; i < COUNT; i++) begin
      input_up[i] = (port_of(i) == 4) || link_up[port_of(i) % 4];
      taken[i] = 1'b0;
      torn[i] = 1'b0;
      for (int j = 0; j < COUNT; j++) begin
        taken[i] = taken[i] | (select[j][i] & go[j]);
        torn[i] = torn[i] | (select[j][i] & teardown[j]);
      end
    end
  end

  assign pop = head_present & (taken | discard_state);
  assign local_discard = discard_state[COUNT-1:MESH];

  // a torn-down lane leaves its feeder discarding up to the end of the stream
  always_ff @(posedge clk) begin
    if (rst)
      discard_state <= '0;
    else
      discard_state <= input_up & (torn | (discard_state & ~(head_present & head_last)));
  end

  // no input lane feeds two dynamic output lanes
  for (genvar i = 0; i < COUNT; i++) begin : g_check
    logic [COUNT-1:0] feeders;

    always_comb begin
      for (int j = 0; j < COUNT; j++)
        feeders[j] = select[j][i] & !pinned[j];
    end

    single_feeder: assert property (@(posedge clk) disable iff (rst) (feeders & (feeders - 1'b1)) == '0);
  end

endmodule
