module hf_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst,
  output logic rst_first,
  output logic rst_ahead
);

  logic rst_stage;

  always_ff @(posedge clk) begin
    rst_stage <= !rst_n;
    rst <= rst_stage;
  end

  // rst is or will be high in one of the next two cycles, for a domain
  // that samples this reset on a slower clock
  assign rst_ahead = rst_stage | !rst_n;
  assign rst_first = rst_stage;

endmodule
