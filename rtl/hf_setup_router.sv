module hf_setup_router #(
  parameter int LANES = 4
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic [2:0]                    cfg_x,
  input  logic [2:0]                    cfg_y,
  input  logic [3:0]                    link_up,

  input  logic [3:0]                    rx_req_valid,
  input  logic [3:0][13:0]              rx_req,
  input  logic [3:0]                    rx_req_credit,
  input  logic [3:0]                    rx_rsp_valid,
  input  logic [3:0][2:0]               rx_rsp,
  input  logic [3:0]                    rx_rsp_credit,
  output logic [3:0]                    tx_req_valid,
  output logic [3:0][13:0]              tx_req,
  output logic [3:0]                    tx_req_credit,
  output logic [3:0]                    tx_rsp_valid,
  output logic [3:0][2:0]               tx_rsp,
  output logic [3:0]                    tx_rsp_credit,

  input  logic [3:0]                    inj_req_valid,
  input  logic [3:0][5:0]               inj_req_dest,
  output logic [3:0]                    inj_req_ready,
  output logic [3:0]                    inj_rsp_valid,
  output logic [3:0]                    inj_rsp_ack,
  output logic [3:0]                    ej_tid_load,
  output logic [5:0]                    ej_tid,

  input  logic [4*LANES+3:0]            allocatable,
  input  logic [4*LANES+3:0]            reserved,
  input  logic [4*LANES+3:0]            cancel,
  input  logic [4*LANES+3:0]            orphan,
  input  logic [4*LANES+3:0][2:0]       owner_port,
  input  logic [4*LANES+3:0][1:0]       owner_lane,
  output logic [4*LANES+3:0]            grant,
  output logic [4:0][2:0]               grant_port,
  output logic [4:0][1:0]               grant_lane,
  output logic [4*LANES+3:0]            commit,
  output logic [4*LANES+3:0]            free
);

  localparam int MESH = 4 * LANES;

  // output port q may be reached from input port p under XY routing
  function automatic bit legal(int q, int p);
    case (q)
      0: return p != 0;
      1: return p == 3 || p == 4;
      2: return p != 2;
      3: return p == 1 || p == 4;
      default: return 1'b1;
    endcase
  endfunction

  // one-hot route N, E, S, W, L; bit 5 marks a turn that XY forbids, which only inconsistent COORD values produce
  function automatic logic [5:0] route(logic [5:0] dest, logic [2:0] x, logic [2:0] y, int from);
    int to;
    logic [5:0] result;
    if (dest[2:0] > x)
      to = 1;
    else if (dest[2:0] < x)
      to = 3;
    else if (dest[5:3] > y)
      to = 0;
    else if (dest[5:3] < y)
      to = 2;
    else
      to = 4;
    result = '0;
    if (legal(to, from))
      result[to] = 1'b1;
    else
      result[5] = 1'b1;
    return result;
  endfunction

  function automatic int lanes_of(int q);
    return (q == 4) ? 4 : LANES;
  endfunction

  function automatic int lane_index(int q, int m);
    return (q == 4) ? MESH + m : q * LANES + m;
  endfunction

  logic [4:0]            head_valid;
  logic [5:0]            head_route [5];
  logic [13:0]           head_packet [5];
  logic [4:0]            request_taken;
  logic [4:0]            refuse;
  logic [4:0]            answer_load;
  logic [4:0]            answer_ack_next;
  logic [4:0]            answer_valid;
  logic [4:0]            answer_ack;
  logic [1:0]            answer_lane [5];
  logic [3:0]            free_lanes [5];
  logic [4:0]            any_free;
  logic [3:0]            first_free [5];
  logic [1:0]            first_index [5];
  logic [4:0]            eligible [5];
  logic [4:0]            winner [5];
  logic [4:0]            claimed;
  logic [13:0]           winner_packet [5];
  logic [2:0]            winner_port [5];
  logic [3:0]            request_ok;
  logic [3:0]            response_ok;
  logic                  local_valid;
  logic [5:0]            local_route;
  logic [13:0]           local_packet;
  logic [5:0]            local_dest;
  logic [1:0]            local_lane;
  logic [3:0]            rsp_head_valid;
  logic [8:0]            rsp_head [4];
  logic [3:0]            rsp_pop;
  logic [3:0]            rsp_forwarded;
  logic [3:0]            rsp_orphan;
  logic [3:0]            rsp_used;
  logic [MESH-1:0]       waiting [5];
  logic [MESH-1:0]       cancel_first [5];
  logic [4:0]            cancel_any;
  logic [1:0]            cancel_lane [5];
  logic [5:0]            source [5];
  logic [5:0]            rsp_winner [5];
  logic [4:0]            send;
  logic [4:0]            send_ack;
  logic [1:0]            send_lane [5];

  // request buffers of the mesh ports, routed on entry
  for (genvar p = 0; p < 4; p++) begin : g_request_buffer
    logic        fifo_valid;
    logic [19:0] fifo_head;
    logic [5:0]  entry_route;

    always_comb begin
      entry_route = route(rx_req[p][13:8], cfg_x, cfg_y, p);
    end

    hf_packet_fifo #(
      .WIDTH (20)
    ) u_fifo (
      .clk        (clk),
      .rst        (rst),
      .flush      (!link_up[p]),
      .push       (rx_req_valid[p]),
      .push_data  ({entry_route, rx_req[p]}),
      .pop        (request_taken[p]),
      .head_valid (fifo_valid),
      .head_data  (fifo_head)
    );

    assign head_valid[p] = fifo_valid & link_up[p];
    assign head_route[p] = fifo_head[19:14];
    assign head_packet[p] = fifo_head[13:0];
  end

  // local requests, one injection lane at a time
  hf_rr_arbiter #(
    .N (4)
  ) u_inject_arbiter (
    .clk     (clk),
    .rst     (rst),
    .request (inj_req_valid & {4{!local_valid}}),
    .grant   (inj_req_ready)
  );

  always_comb begin
    local_dest = '0;
    local_lane = '0;
    for (int k = 0; k < 4; k++) begin
      local_dest = local_dest | (inj_req_dest[k] & {6{inj_req_ready[k]}});
      local_lane = local_lane | (inj_req_ready[k] ? 2'(k) : 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      local_valid <= 1'b0;
      local_route <= '0;
      local_packet <= '0;
    end else if (request_taken[4]) begin
      local_valid <= 1'b0;
    end else if (inj_req_ready != '0) begin
      local_valid <= 1'b1;
      local_route <= route(local_dest, cfg_x, cfg_y, 4);
      local_packet <= {local_dest, cfg_y, cfg_x, local_lane};
    end
  end

  assign head_valid[4] = local_valid;
  assign head_route[4] = local_route;
  assign head_packet[4] = local_packet;

  // lowest free lane of every output port, from registered state
  for (genvar q = 0; q < 5; q++) begin : g_free
    for (genvar m = 0; m < 4; m++) begin : g_lane
      if (m < lanes_of(q)) begin : g_used
        assign free_lanes[q][m] = allocatable[lane_index(q, m)];
      end else begin : g_unused
        assign free_lanes[q][m] = 1'b0;
      end
    end

    assign any_free[q] = free_lanes[q] != '0;
    assign first_free[q] = free_lanes[q] & (~free_lanes[q] + 4'd1);
    assign first_index[q] = {first_free[q][3] | first_free[q][2], first_free[q][3] | first_free[q][1]};
  end

  // allocation, one reserve per output port
  for (genvar q = 0; q < 5; q++) begin : g_allocator
    always_comb begin
      for (int p = 0; p < 5; p++) begin
        if (q == 4 || !any_free[q])
          eligible[q][p] = legal(q, p) && head_valid[p] && head_route[p][q] && !answer_valid[p];
        else
          eligible[q][p] = legal(q, p) && head_valid[p] && head_route[p][q] && request_ok[q % 4];
      end
    end

    hf_rr_arbiter #(
      .N (5)
    ) u_arbiter (
      .clk     (clk),
      .rst     (rst),
      .request (eligible[q]),
      .grant   (winner[q])
    );

    always_comb begin
      winner_packet[q] = '0;
      winner_port[q] = '0;
      for (int p = 0; p < 5; p++) begin
        winner_packet[q] = winner_packet[q] | (head_packet[p] & {14{winner[q][p]}});
        winner_port[q] = winner_port[q] | (winner[q][p] ? 3'(p) : 3'd0);
      end
    end

    assign claimed[q] = (winner[q] != '0) && any_free[q];
    assign grant_port[q] = winner_port[q];
    assign grant_lane[q] = winner_packet[q][1:0];

    for (genvar m = 0; m < lanes_of(q); m++) begin : g_grant
      assign grant[lane_index(q, m)] = claimed[q] & first_free[q][m];
    end
  end

  always_comb begin
    for (int p = 0; p < 5; p++) begin
      refuse[p] = head_valid[p] && head_route[p][5] && !answer_valid[p];
      request_taken[p] = refuse[p];
      answer_load[p] = refuse[p];
      for (int q = 0; q < 5; q++) begin
        request_taken[p] = request_taken[p] | winner[q][p];
        answer_load[p] = answer_load[p] | (winner[q][p] & ((q == 4) | !any_free[q]));
      end
      answer_ack_next[p] = winner[4][p] & any_free[4];
    end
  end

  // A registers toward the mesh ports
  for (genvar q = 0; q < 4; q++) begin : g_request_out
    logic [2:0] count;
    logic [2:0] count_next;

    always_ff @(posedge clk) begin
      if (rst) begin
        tx_req_valid[q] <= 1'b0;
        tx_req[q] <= '0;
        tx_req_credit[q] <= 1'b0;
      end else begin
        tx_req_valid[q] <= claimed[q];
        tx_req[q] <= {winner_packet[q][13:2], first_index[q]};
        tx_req_credit[q] <= request_taken[q];
      end
    end

    // request credits toward each neighbour
    assign count_next = count - {2'd0, claimed[q]} + {2'd0, rx_req_credit[q]};

    always_ff @(posedge clk) begin
      if (rst || !link_up[q]) begin
        count <= 3'd4;
        request_ok[q] <= 1'b1;
      end else begin
        count <= count_next;
        request_ok[q] <= count_next != 3'd0;
      end
    end

    request_credit_in_range: assert property (@(posedge clk) disable iff (rst) count <= 3'd4);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ej_tid_load <= '0;
      ej_tid <= '0;
    end else begin
      ej_tid_load <= first_free[4] & {4{claimed[4]}};
      ej_tid <= winner_packet[4][7:2];
    end
  end

  // responses made here: refusals, and the answer at the destination
  always_ff @(posedge clk) begin
    for (int p = 0; p < 5; p++) begin
      if (rst) begin
        answer_valid[p] <= 1'b0;
        answer_ack[p] <= 1'b0;
        answer_lane[p] <= '0;
      end else if (answer_load[p]) begin
        answer_valid[p] <= 1'b1;
        answer_ack[p] <= answer_ack_next[p];
        answer_lane[p] <= head_packet[p][1:0];
      end else if (rsp_winner[p][4]) begin
        answer_valid[p] <= 1'b0;
      end
    end
  end

  // response buffers, looked up on entry
  for (genvar q = 0; q < 4; q++) begin : g_response_buffer
    logic       hit;
    logic [2:0] port;
    logic [1:0] lane;

    always_comb begin
      hit = 1'b0;
      port = '0;
      lane = '0;
      for (int m = 0; m < LANES; m++) begin
        if (rx_rsp[q][1:0] == 2'(m)) begin
          hit = reserved[q * LANES + m];
          port = owner_port[q * LANES + m];
          lane = owner_lane[q * LANES + m];
        end
      end
    end

    hf_packet_fifo #(
      .WIDTH (9)
    ) u_fifo (
      .clk        (clk),
      .rst        (rst),
      .flush      (!link_up[q]),
      .push       (rx_rsp_valid[q]),
      .push_data  ({!hit, port, lane, rx_rsp[q]}),
      .pop        (rsp_pop[q]),
      .head_valid (rsp_head_valid[q]),
      .head_data  (rsp_head[q])
    );

    // a response for a lane whose owner went down is used here and not forwarded
    always_comb begin
      rsp_orphan[q] = 1'b0;
      for (int m = 0; m < LANES; m++) begin
        if (rsp_head[q][1:0] == 2'(m))
          rsp_orphan[q] = orphan[q * LANES + m];
      end
    end

    assign rsp_used[q] = rsp_forwarded[q] | (rsp_head_valid[q] & !rsp_head[q][8] & rsp_orphan[q]);
    assign rsp_pop[q] = rsp_head_valid[q] & (rsp_head[q][8] | rsp_used[q]);
  end

  // reserved lanes of a down link, answered with a negative acknowledgment
  for (genvar p = 0; p < 5; p++) begin : g_cancel
    always_comb begin
      for (int j = 0; j < MESH; j++)
        waiting[p][j] = cancel[j] && (owner_port[j] == 3'(p)) && legal(j / LANES, p);
    end

    assign cancel_first[p] = waiting[p] & (~waiting[p] + 1'b1);
    assign cancel_any[p] = waiting[p] != '0;

    always_comb begin
      cancel_lane[p] = '0;
      for (int j = 0; j < MESH; j++)
        cancel_lane[p] = cancel_lane[p] | (owner_lane[j] & {2{cancel_first[p][j]}});
    end
  end

  // response arbitration per output port
  for (genvar p = 0; p < 5; p++) begin : g_responder
    always_comb begin
      for (int s = 0; s < 4; s++)
        source[p][s] = legal(s, p) && rsp_head_valid[s] && !rsp_head[s][8] && !rsp_orphan[s] && (rsp_head[s][7:5] == 3'(p));
      source[p][4] = answer_valid[p];
      source[p][5] = cancel_any[p];
      if (p < 4 && link_up[p % 4] && !response_ok[p % 4])
        source[p] = '0;
    end

    hf_rr_arbiter #(
      .N (6)
    ) u_arbiter (
      .clk     (clk),
      .rst     (rst),
      .request (source[p]),
      .grant   (rsp_winner[p])
    );

    always_comb begin
      send[p] = (rsp_winner[p] != '0) && (p == 4 || link_up[p % 4]);
      send_ack[p] = rsp_winner[p][4] & answer_ack[p];
      send_lane[p] = (answer_lane[p] & {2{rsp_winner[p][4]}}) | (cancel_lane[p] & {2{rsp_winner[p][5]}});
      for (int s = 0; s < 4; s++) begin
        send_ack[p] = send_ack[p] | (rsp_winner[p][s] & rsp_head[s][2]);
        send_lane[p] = send_lane[p] | (rsp_head[s][4:3] & {2{rsp_winner[p][s]}});
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      rsp_forwarded[s] = 1'b0;
      for (int p = 0; p < 5; p++)
        rsp_forwarded[s] = rsp_forwarded[s] | rsp_winner[p][s];
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_response_out
    assign tx_rsp_valid[p] = send[p];
    assign tx_rsp[p] = {send_ack[p], send_lane[p]};
  end

  // lane table updates when a response leaves
  for (genvar s = 0; s < 4; s++) begin : g_response_effect
    for (genvar m = 0; m < LANES; m++) begin : g_lane
      logic cancelled;

      always_comb begin
        cancelled = 1'b0;
        for (int p = 0; p < 5; p++)
          cancelled = cancelled | (cancel_first[p][s * LANES + m] & rsp_winner[p][5]);
      end

      assign commit[s * LANES + m] = rsp_used[s] & (rsp_head[s][1:0] == 2'(m)) & rsp_head[s][2];
      assign free[s * LANES + m] = (rsp_used[s] & (rsp_head[s][1:0] == 2'(m)) & !rsp_head[s][2]) | cancelled;
    end
  end

  assign commit[MESH+3:MESH] = '0;
  assign free[MESH+3:MESH] = '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      inj_rsp_valid <= '0;
      inj_rsp_ack <= '0;
      tx_rsp_credit <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        inj_rsp_valid[k] <= send[4] && (send_lane[4] == 2'(k));
        inj_rsp_ack[k] <= send[4] && (send_lane[4] == 2'(k)) && send_ack[4];
      end
      tx_rsp_credit <= rsp_pop;
    end
  end

  // response credits toward each neighbour
  for (genvar p = 0; p < 4; p++) begin : g_response_credit
    logic [2:0] count;
    logic [2:0] count_next;

    assign count_next = count - {2'd0, send[p]} + {2'd0, rx_rsp_credit[p]};

    always_ff @(posedge clk) begin
      if (rst || !link_up[p]) begin
        count <= 3'd4;
        response_ok[p] <= 1'b1;
      end else begin
        count <= count_next;
        response_ok[p] <= count_next != 3'd0;
      end
    end

    response_credit_in_range: assert property (@(posedge clk) disable iff (rst) count <= 3'd4);
  end

endmodule
