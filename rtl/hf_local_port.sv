module hf_local_port (
  input  logic             clk,
  input  logic             rst,
  input  logic             rst_first,
  input  logic             test_mode,
  input  logic             cfg_enable,
  input  logic [7:0]       cfg_backoff,
  input  logic [3:0]       cfg_inj_pin,
  input  logic [3:0][5:0]  cfg_ej_pin_tid,

  input  logic [255:0]     ls_in_tdata,
  input  logic [3:0]       ls_in_tvalid,
  output logic [3:0]       ls_in_tready,
  input  logic [3:0]       ls_in_tlast,
  input  logic [23:0]      ls_in_tdest,
  output logic [255:0]     ls_out_tdata,
  output logic [3:0]       ls_out_tvalid,
  input  logic [3:0]       ls_out_tready,
  output logic [3:0]       ls_out_tlast,
  output logic [23:0]      ls_out_tid,
  output logic [3:0]       ls_out_tuser,

  output logic [3:0][63:0] inj_head_data,
  output logic [3:0]       inj_head_valid,
  output logic [3:0]       inj_head_last,
  input  logic [3:0]       inj_pop,
  input  logic [3:0]       inj_discard,
  output logic [3:0]       inj_req_valid,
  output logic [3:0][5:0]  inj_req_dest,
  input  logic [3:0]       inj_req_ready,
  input  logic [3:0]       inj_rsp_valid,
  input  logic [3:0]       inj_rsp_ack,

  input  logic [3:0]       ej_valid,
  input  logic [3:0][63:0] ej_data,
  input  logic [3:0]       ej_last,
  input  logic [3:0]       ej_abort,
  output logic [3:0]       ej_credit,
  input  logic [3:0]       ej_tid_load,
  input  logic [5:0]       ej_tid,
  input  logic [3:0]       ej_cut,

  output logic [3:0]       inj_busy,
  output logic [3:0]       inj_word,
  output logic [3:0]       inj_nack,
  output logic [3:0]       ej_beat,
  output logic [3:0]       ej_stream,
  output logic [3:0]       ej_abort_beat
);

  for (genvar k = 0; k < 4; k++) begin : g_lane

    hf_inject_lane u_inject (
      .clk           (clk),
      .rst           (rst),
      .test_mode     (test_mode),
      .cfg_enable    (cfg_enable),
      .cfg_pin       (cfg_inj_pin[k]),
      .cfg_backoff   (cfg_backoff),
      .in_tdata      (ls_in_tdata[64*k +: 64]),
      .in_tvalid     (ls_in_tvalid[k]),
      .in_tready     (ls_in_tready[k]),
      .in_tlast      (ls_in_tlast[k]),
      .in_tdest      (ls_in_tdest[6*k +: 6]),
      .head_data     (inj_head_data[k]),
      .head_valid    (inj_head_valid[k]),
      .head_last     (inj_head_last[k]),
      .pop           (inj_pop[k]),
      .discard       (inj_discard[k]),
      .req_valid     (inj_req_valid[k]),
      .req_dest      (inj_req_dest[k]),
      .req_ready     (inj_req_ready[k]),
      .rsp_valid     (inj_rsp_valid[k]),
      .rsp_ack       (inj_rsp_ack[k]),
      .busy          (inj_busy[k]),
      .word_sent     (inj_word[k]),
      .nack_received (inj_nack[k])
    );

    hf_eject_lane u_eject (
      .clk            (clk),
      .rst            (rst),
      .rst_first      (rst_first),
      .test_mode      (test_mode),
      .cfg_pin_tid    (cfg_ej_pin_tid[k]),
      .word_valid     (ej_valid[k]),
      .word_data      (ej_data[k]),
      .word_last      (ej_last[k]),
      .word_abort     (ej_abort[k]),
      .credit         (ej_credit[k]),
      .tid_load       (ej_tid_load[k]),
      .tid            (ej_tid),
      .stream_cut     (ej_cut[k]),
      .out_tdata      (ls_out_tdata[64*k +: 64]),
      .out_tvalid     (ls_out_tvalid[k]),
      .out_tready     (ls_out_tready[k]),
      .out_tlast      (ls_out_tlast[k]),
      .out_tid        (ls_out_tid[6*k +: 6]),
      .out_tuser      (ls_out_tuser[k]),
      .stream_ended   (ej_stream[k]),
      .abort_sent     (ej_abort_beat[k])
    );

  end

  assign ej_beat = ej_credit;

endmodule
