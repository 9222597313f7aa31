module hf_lane_buffer #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_mode,
  input  logic             flush,
  input  logic             in_valid,
  input  logic             in_last,
  input  logic [WIDTH-1:0] in_data,
  input  logic             pop,
  output logic             head_present,
  output logic             head_valid,
  output logic             head_last,
  output logic [WIDTH-1:0] head_data,
  output logic             credit
);

  // the head register is the eighth entry, so the crossbar reads a flop
  localparam int SLOTS = 7;

  logic                  in_present;
  logic                  head_free;
  logic                  store_nonempty;
  logic                  head_load;
  logic                  store_read;
  logic                  store_write;
  logic [SLOTS-1:0]      write_slot;
  logic [SLOTS-1:0]      read_slot;
  logic [2:0]            store_count;
  logic [SLOTS-1:0]      slot_valid;
  logic [SLOTS-1:0]      slot_last;
  logic [WIDTH-1:0]      slot_data [SLOTS];
  logic                  read_valid;
  logic                  read_last;
  logic [WIDTH-1:0]      read_data;
  logic                  head_clk;
  logic [SLOTS-1:0]      slot_clk;

  assign in_present = in_valid | in_last;
  assign head_free = !head_present | pop;
  assign store_nonempty = store_count != 3'd0;
  assign head_load = head_free & (store_nonempty | in_present);
  assign store_read = head_free & store_nonempty;
  assign store_write = in_present & !(head_free & !store_nonempty);

  // oldest stored entry
  always_comb begin
    read_valid = |(slot_valid & read_slot);
    read_last = |(slot_last & read_slot);
    read_data = '0;
    for (int e = 0; e < SLOTS; e++)
      read_data = read_data | (slot_data[e] & {WIDTH{read_slot[e]}});
  end

  // occupancy and pointers
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      write_slot <= SLOTS'(1);
      read_slot <= SLOTS'(1);
      store_count <= '0;
    end else begin
      if (store_write)
        write_slot <= {write_slot[SLOTS-2:0], write_slot[SLOTS-1]};
      if (store_read)
        read_slot <= {read_slot[SLOTS-2:0], read_slot[SLOTS-1]};
      store_count <= store_count + {2'd0, store_write} - {2'd0, store_read};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
      slot_last <= '0;
    end else begin
      for (int e = 0; e < SLOTS; e++) begin
        if (store_write && write_slot[e]) begin
          slot_valid[e] <= in_valid;
          slot_last[e] <= in_last;
        end
      end
    end
  end

  // head control
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      head_present <= 1'b0;
      head_valid <= 1'b0;
      head_last <= 1'b0;
    end else if (head_free) begin
      head_present <= store_nonempty | in_present;
      head_valid <= store_nonempty ? read_valid : in_valid;
      head_last <= store_nonempty ? read_last : in_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      credit <= 1'b0;
    else
      credit <= pop & !flush;
  end

  // data entries, one gate each; no reset because head_present and store_count guard them
  hf_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load | rst),
    .test_enable (test_mode),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= store_nonempty ? read_data : in_data;
  end

  for (genvar e = 0; e < SLOTS; e++) begin : g_slot
    hf_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      ((store_write & write_slot[e]) | rst),
      .test_enable (test_mode),
      .gated_clk   (slot_clk[e])
    );

    logic [WIDTH-1:0] data_q;

    always_ff @(posedge slot_clk[e]) begin
      data_q <= in_data;
    end

    assign slot_data[e] = data_q;
  end

  no_write_when_full: assert property (@(posedge clk) disable iff (rst) !(store_write && !store_read && store_count == 3'd7));
  pop_needs_head: assert property (@(posedge clk) disable iff (rst) !(pop && !head_present));

endmodule
