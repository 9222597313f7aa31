module hf_rr_arbiter #(
  parameter int N = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic [N-1:0] request,
  output logic [N-1:0] grant
);

  logic [N-1:0] priority_mask;
  logic [N-1:0] masked;
  logic [N-1:0] masked_first;
  logic [N-1:0] plain_first;

  assign masked = request & priority_mask;
  assign masked_first = masked & (~masked + 1'b1);
  assign plain_first = request & (~request + 1'b1);
  assign grant = (masked != '0) ? masked_first : plain_first;

  // requesters above the winner go first next time
  always_ff @(posedge clk) begin
    if (rst)
      priority_mask <= '0;
    else if (request != '0)
      priority_mask <= ~((grant - 1'b1) | grant);
  end

endmodule
