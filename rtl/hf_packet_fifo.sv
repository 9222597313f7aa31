module hf_packet_fifo #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             flush,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  logic [3:0][WIDTH-1:0] entry;
  logic [1:0]            write_pointer;
  logic [1:0]            read_pointer;
  logic [2:0]            count;

  assign head_valid = count != 3'd0;
  assign head_data = entry[read_pointer];

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 2'd1;
      if (pop)
        read_pointer <= read_pointer + 2'd1;
      count <= count + {2'd0, push} - {2'd0, pop};
    end
  end

  // entries are read only under count, so they carry no reset
  always_ff @(posedge clk) begin
    if (push)
      entry[write_pointer] <= push_data;
  end

  no_overflow: assert property (@(posedge clk) disable iff (rst) !(push && !pop && count == 3'd4));
  no_underflow: assert property (@(posedge clk) disable iff (rst) !(pop && count == 3'd0));

endmodule
