module hf_port_regs #(
  parameter int LANES = 4
) (
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             rst_ahead,
  input  logic                             test_mode,
  input  logic                             cfg_enable,

  output logic [255:0]                     data_out,
  output logic [LANES-1:0]                 valid_out,
  output logic [LANES-1:0]                 last_out,
  input  logic [LANES-1:0]                 credit_in,
  input  logic [255:0]                     data_in,
  input  logic [LANES-1:0]                 valid_in,
  input  logic [LANES-1:0]                 last_in,
  output logic [LANES-1:0]                 credit_out,
  output logic [13:0]                      req_out,
  output logic                             req_valid_out,
  input  logic                             req_credit_in,
  input  logic [13:0]                      req_in,
  input  logic                             req_valid_in,
  output logic                             req_credit_out,
  output logic [2:0]                       rsp_out,
  output logic                             rsp_valid_out,
  input  logic                             rsp_credit_in,
  input  logic [2:0]                       rsp_in,
  input  logic                             rsp_valid_in,
  output logic                             rsp_credit_out,
  output logic                             link_up_out,
  input  logic                             link_up_in,

  output logic                             link_up,
  output logic                             link_up_next,
  output logic [LANES-1:0]                 rx_valid,
  output logic [LANES-1:0]                 rx_last,
  output logic [LANES-1:0][256/LANES-1:0]  rx_data,
  output logic [LANES-1:0]                 rx_credit,
  output logic                             rx_req_valid,
  output logic [13:0]                      rx_req,
  output logic                             rx_req_credit,
  output logic                             rx_rsp_valid,
  output logic [2:0]                       rx_rsp,
  output logic                             rx_rsp_credit,
  input  logic [LANES-1:0]                 tx_valid,
  input  logic [LANES-1:0]                 tx_last,
  input  logic [LANES-1:0][256/LANES-1:0]  tx_data,
  input  logic [LANES-1:0]                 tx_credit,
  input  logic [LANES-1:0]                 tx_pinned,
  output logic [LANES-1:0]                 tx_resent,
  input  logic                             tx_req_valid,
  input  logic [13:0]                      tx_req,
  input  logic                             tx_req_credit,
  input  logic                             tx_rsp_valid,
  input  logic [2:0]                       tx_rsp,
  input  logic                             tx_rsp_credit
);

  localparam int WIDTH = 256 / LANES;

  logic             link_in;
  logic             link_both;
  logic [1:0]       link_count;
  logic             send;
  logic [LANES-1:0] held_valid;
  logic [LANES-1:0] held_last;

  // link state with a hold-off of three cycles
  assign link_both = link_up_out & link_in;
  assign link_up_next = link_both & (link_count == 2'd2);

  // the outputs use the early reset so that they are low in every cycle of the internal reset
  always_ff @(posedge clk) begin
    if (rst_ahead)
      link_up_out <= 1'b0;
    else
      link_up_out <= cfg_enable;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      link_in <= 1'b0;
      link_count <= '0;
      link_up <= 1'b0;
    end else begin
      link_in <= link_up_in;
      if (!link_both)
        link_count <= '0;
      else if (link_count != 2'd2)
        link_count <= link_count + 2'd1;
      link_up <= link_up_next;
    end
  end

  // input registers; nothing is taken while the link is down
  always_ff @(posedge clk) begin
    if (rst) begin
      rx_valid <= '0;
      rx_last <= '0;
      rx_credit <= '0;
      rx_req_valid <= 1'b0;
      rx_req <= '0;
      rx_req_credit <= 1'b0;
      rx_rsp_valid <= 1'b0;
      rx_rsp <= '0;
      rx_rsp_credit <= 1'b0;
    end else begin
      rx_valid <= valid_in & {LANES{link_up}};
      rx_last <= last_in & {LANES{link_up}};
      rx_credit <= credit_in & {LANES{link_up}};
      rx_req_valid <= req_valid_in & link_up;
      rx_req <= req_in;
      rx_req_credit <= req_credit_in & link_up;
      rx_rsp_valid <= rsp_valid_in & link_up;
      rx_rsp <= rsp_in;
      rx_rsp_credit <= rsp_credit_in & link_up;
    end
  end

  // no reset: the data is read only under rx_valid
  always_ff @(posedge clk) begin
    rx_data <= data_in;
  end

  // a pinned lane keeps the word that was in its X register when the link
  // fell, and sends it in the second cycle in which the link is up again
  assign send = link_up_next & link_up;
  assign tx_resent = held_valid & tx_pinned & {LANES{send}};

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= '0;
      held_last <= '0;
    end else begin
      held_valid <= tx_pinned & {LANES{!send}} & (held_valid | tx_valid);
      held_last <= tx_pinned & {LANES{!send}} & (held_last | tx_last);
    end
  end

  // output registers; link_up_next clears them in the first cycle of a link down
  always_ff @(posedge clk) begin
    if (rst_ahead) begin
      valid_out <= '0;
      last_out <= '0;
      credit_out <= '0;
      req_valid_out <= 1'b0;
      req_out <= '0;
      req_credit_out <= 1'b0;
      rsp_valid_out <= 1'b0;
      rsp_out <= '0;
      rsp_credit_out <= 1'b0;
    end else begin
      valid_out <= (tx_valid | (held_valid & tx_pinned)) & {LANES{send}};
      last_out <= (tx_last | (held_last & tx_pinned)) & {LANES{send}};
      credit_out <= tx_credit & {LANES{link_up_next}};
      req_valid_out <= tx_req_valid & link_up_next;
      req_out <= tx_req;
      req_credit_out <= tx_req_credit & link_up_next;
      rsp_valid_out <= tx_rsp_valid & link_up_next;
      rsp_out <= tx_rsp;
      rsp_credit_out <= tx_rsp_credit & link_up_next;
    end
  end

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic             data_clk;
    logic [WIDTH-1:0] data_q;

    hf_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (tx_valid[k] | rst),
      .test_enable (test_mode),
      .gated_clk   (data_clk)
    );

    // no reset term: the gate opens during reset, and zeros arrive from the X register by the third reset cycle
    always_ff @(posedge data_clk) begin
      data_q <= tx_data[k];
    end

    assign data_out[WIDTH*k +: WIDTH] = data_q;
  end

endmodule
