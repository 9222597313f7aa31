module hf_counters (
  input  logic            clk,
  input  logic            rst,
  input  logic [3:0]      inj_word,
  input  logic [3:0]      inj_nack,
  input  logic [3:0]      ej_beat,
  input  logic [3:0]      ej_stream,
  input  logic [3:0]      ej_abort_beat,
  output logic [3:0][31:0] inj_words,
  output logic [3:0][31:0] inj_nacks,
  output logic [3:0][31:0] ej_words,
  output logic [3:0][31:0] ej_streams,
  output logic [3:0][31:0] ej_aborts
);

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (rst) begin
        inj_words[k] <= '0;
        inj_nacks[k] <= '0;
        ej_words[k] <= '0;
        ej_streams[k] <= '0;
        ej_aborts[k] <= '0;
      end else begin
        if (inj_word[k])
          inj_words[k] <= inj_words[k] + 32'd1;
        if (inj_nack[k])
          inj_nacks[k] <= inj_nacks[k] + 32'd1;
        if (ej_beat[k])
          ej_words[k] <= ej_words[k] + 32'd1;
        if (ej_stream[k])
          ej_streams[k] <= ej_streams[k] + 32'd1;
        if (ej_abort_beat[k])
          ej_aborts[k] <= ej_aborts[k] + 32'd1;
      end
    end
  end

endmodule
