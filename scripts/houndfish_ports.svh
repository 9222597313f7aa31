  logic rclk = 0;
  logic pclk = 0;
  logic sclk = 0;
  logic rrst_n = 0;
  logic prst_n = 0;
  logic srst_n = 0;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [17:0] scan_in = '0;
  logic [17:0] scan_out;

  `define MESH_PORT(p) \
    logic [255:0] p``_data_out; \
    logic [3:0] p``_valid_out; \
    logic [3:0] p``_last_out; \
    logic [3:0] p``_credit_in = '0; \
    logic [255:0] p``_data_in = '0; \
    logic [3:0] p``_valid_in = '0; \
    logic [3:0] p``_last_in = '0; \
    logic [3:0] p``_credit_out; \
    logic [13:0] p``_req_out; \
    logic p``_req_valid_out; \
    logic p``_req_credit_in = 0; \
    logic [13:0] p``_req_in = '0; \
    logic p``_req_valid_in = 0; \
    logic p``_req_credit_out; \
    logic [2:0] p``_rsp_out; \
    logic p``_rsp_valid_out; \
    logic p``_rsp_credit_in = 0; \
    logic [2:0] p``_rsp_in = '0; \
    logic p``_rsp_valid_in = 0; \
    logic p``_rsp_credit_out; \
    logic p``_link_up_out; \
    logic p``_link_up_in = 0;

  `MESH_PORT(n)
  `MESH_PORT(e)
  `MESH_PORT(s)
  `MESH_PORT(w)

  logic [255:0] ls_in_tdata = '0;
  logic [3:0] ls_in_tvalid = '0;
  logic [3:0] ls_in_tready;
  logic [3:0] ls_in_tlast = '0;
  logic [23:0] ls_in_tdest = '0;
  logic [255:0] ls_out_tdata;
  logic [3:0] ls_out_tvalid;
  logic [3:0] ls_out_tready = '0;
  logic [3:0] ls_out_tlast;
  logic [23:0] ls_out_tid;
  logic [3:0] ls_out_tuser;

  logic [11:0] axil_awaddr = '0;
  logic axil_awvalid = 0;
  logic axil_awready;
  logic [31:0] axil_wdata = '0;
  logic [3:0] axil_wstrb = '0;
  logic axil_wvalid = 0;
  logic axil_wready;
  logic [1:0] axil_bresp;
  logic axil_bvalid;
  logic axil_bready = 0;
  logic [11:0] axil_araddr = '0;
  logic axil_arvalid = 0;
  logic axil_arready;
  logic [31:0] axil_rdata;
  logic [1:0] axil_rresp;
  logic axil_rvalid;
  logic axil_rready = 0;

  logic [259:0] sb_data_in = '0;
  logic [259:0] sb_data_out;
