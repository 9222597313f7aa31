module hf_sample_stage (
  input  logic         clk,
  input  logic         rst,
  input  logic [259:0] data_in,
  output logic [259:0] data_out
);

  always_ff @(posedge clk) begin
    if (rst)
      data_out <= '0;
    else
      data_out <= data_in;
  end

endmodule
