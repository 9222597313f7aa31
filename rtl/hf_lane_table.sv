module hf_lane_table #(
  parameter int LANES = 4
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic [3:0]                    link_up,
  input  logic [3:0]                    link_up_next,
  input  logic [19:0]                   cfg_pin_enable,
  input  logic [19:0][2:0]              cfg_pin_port,
  input  logic [19:0][1:0]              cfg_pin_lane,

  input  logic [4*LANES+3:0]            grant,
  input  logic [4:0][2:0]               grant_port,
  input  logic [4:0][1:0]               grant_lane,
  input  logic [4*LANES+3:0]            commit,
  input  logic [4*LANES+3:0]            free,
  output logic [4*LANES+3:0]            allocatable,
  output logic [4*LANES+3:0]            reserved,
  output logic [4*LANES+3:0]            cancel,
  output logic [4*LANES+3:0]            orphan,
  output logic [4*LANES+3:0][2:0]       owner_port,
  output logic [4*LANES+3:0][1:0]       owner_lane,

  input  logic [4*LANES+3:0]            entered,
  input  logic [4*LANES+3:0]            stream_end,
  input  logic [4*LANES+3:0]            credit_return,
  input  logic [4*LANES+3:0]            resent,
  output logic [4*LANES+3:0]            credit_ok,
  output logic [4*LANES+3:0]            abort,
  output logic [4*LANES+3:0]            pinned,
  output logic [4*LANES+3:0]            select_set,
  output logic [4*LANES+3:0][2:0]       select_port,
  output logic [4*LANES+3:0][1:0]       select_lane,
  output logic [4*LANES+3:0]            select_clear,
  output logic [4*LANES+3:0]            teardown,
  output logic [3:0]                    ejection_busy,
  output logic [3:0]                    ejection_cut
);

  localparam int MESH = 4 * LANES;
  localparam int COUNT = MESH + 4;

  typedef enum logic [2:0] {
    FREE,
    RESERVED,
    COMMITTED,
    DRAINING,
    PINNED
  } lane_state_t;


  for (genvar j = 0; j < COUNT; j++) begin : g_lane
    localparam bit EJECTION = j >= MESH;
    localparam int PORT = EJECTION ? 4 : j / LANES;
    localparam int PIN = EJECTION ? 16 + j - MESH : 4 * PORT + j % LANES;
    localparam int COUNTER_WIDTH = EJECTION ? 9 : 4;
    localparam logic [COUNTER_WIDTH-1:0] FULL = EJECTION ? COUNTER_WIDTH'(256) : COUNTER_WIDTH'(8);

    lane_state_t              state;
    lane_state_t              state_next;
    logic                     committing;
    logic                     cancel_state;
    logic                     orphan_state;
    logic                     orphan_release;
    logic [2:0]               owner_port_q;
    logic [1:0]               owner_lane_q;
    logic [COUNTER_WIDTH-1:0] count;
    logic [COUNTER_WIDTH-1:0] count_next;
    logic                     credit_state;
    logic                     abort_state;
    logic                     up;
    logic                     up_next;
    logic                     owner_down;
    logic                     owner_down_next;
    logic                     select_on;
    logic                     pin;
    logic                     full;
    logic                     returned;
    logic                     holding_next;
    logic                     owner_held;
    logic                     state_held;

    assign up = EJECTION || link_up[PORT % 4];
    assign up_next = EJECTION || link_up_next[PORT % 4];
    assign owner_down = (owner_port_q < 3'd4) && !link_up[owner_port_q[1:0]];
    assign owner_down_next = (owner_port_q < 3'd4) && !link_up_next[owner_port_q[1:0]];
    assign pin = cfg_pin_enable[PIN];
    assign full = count == FULL;
    assign owner_held = (state_next == RESERVED) || (state_next == COMMITTED);
    assign state_held = (state == RESERVED) || (state == COMMITTED);
    assign select_on = (state == COMMITTED) && !committing;

    assign allocatable[j] = (state == FREE) && up && !pin;
    assign reserved[j] = (state == RESERVED) && !cancel_state;
    assign cancel[j] = cancel_state && !orphan_state;
    assign orphan[j] = orphan_state;
    assign orphan_release = orphan_state && (cancel_state || !up);
    assign owner_port[j] = owner_port_q;
    assign owner_lane[j] = owner_lane_q;
    assign pinned[j] = state == PINNED;
    assign teardown[j] = select_on && !up;
    assign abort[j] = abort_state;
    assign select_set[j] = (committing && !orphan_state && !owner_down) || (state == PINNED);
    assign select_port[j] = (state == PINNED) ? cfg_pin_port[PIN] : owner_port_q;
    assign select_lane[j] = (state == PINNED) ? cfg_pin_lane[PIN] : owner_lane_q;
    assign select_clear[j] = teardown[j] || abort_state || ((state == PINNED) && !pin);
    // no word is taken in the first cycle of a link down, because it could not leave before the link is up again
    assign credit_ok[j] = credit_state && up_next;

    always_comb begin
      state_next = state;
      case (state)
        FREE: begin
          if (grant[j] && EJECTION)
            state_next = COMMITTED;
          else if (grant[j])
            state_next = RESERVED;
          else if (pin)
            state_next = PINNED;
        end
        RESERVED: begin
          if (commit[j])
            state_next = COMMITTED;
          else if ((free[j] || orphan_release) && pin)
            state_next = PINNED;
          else if (free[j] || orphan_release)
            state_next = FREE;
        end
        COMMITTED: begin
          if (stream_end[j] || teardown[j])
            state_next = DRAINING;
        end
        DRAINING: begin
          if (full && pin)
            state_next = PINNED;
          else if (full)
            state_next = FREE;
        end
        PINNED: begin
          if (!pin)
            state_next = DRAINING;
        end
        default: state_next = FREE;
      endcase
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        state <= FREE;
        committing <= 1'b0;
        cancel_state <= 1'b0;
        orphan_state <= 1'b0;
        owner_port_q <= '0;
        owner_lane_q <= '0;
      end else begin
        state <= state_next;
        committing <= (state_next == COMMITTED) && (state != COMMITTED);
        cancel_state <= (state_next == RESERVED) && (cancel_state || !up);
        // a lane whose owner's link went down answers nothing more toward it, even once the link is up again
        orphan_state <= owner_held && (orphan_state || (state_held && owner_down));
        if (grant[j]) begin
          owner_port_q <= grant_port[PORT];
          owner_lane_q <= grant_lane[PORT];
        end
      end
    end

    // ejection credits come from the stream port pins, so they are registered first
    if (EJECTION) begin : g_registered_return
      always_ff @(posedge clk) begin
        if (rst)
          returned <= 1'b0;
        else
          returned <= credit_return[j];
      end
    end else begin : g_direct_return
      assign returned = credit_return[j];
    end

    // credits; a lane on a down link counts as full and sends nothing
    assign count_next = count - COUNTER_WIDTH'(entered[j]) - COUNTER_WIDTH'(resent[j]) + COUNTER_WIDTH'(returned);

    always_ff @(posedge clk) begin
      if (rst || !up)
        count <= FULL;
      else
        count <= count_next;
    end

    // a pinned ejection lane takes no word after a last word or abort until all
    // its credits are back, because the ejection buffer keeps one stream end
    // only. A stream cut without a last word ends when its owner's link is up
    // again, when the PIN register names another owner or when the lane turns
    // pinned again, and is held apart the same way.
    if (EJECTION) begin : g_pinned_hold
      logic       holding;
      logic       cut;
      logic [1:0] pin_link;
      logic       owner_rise;
      logic       owner_fall;
      logic       owner_moved;
      logic       fallen;
      logic [4:0] fallen_owner;

      assign pin_link = cfg_pin_port[PIN][1:0];
      assign owner_rise = (state == PINNED) && (cfg_pin_port[PIN] < 3'd4) && link_up_next[pin_link] && !link_up[pin_link];
      assign owner_fall = (state == PINNED) && (cfg_pin_port[PIN] < 3'd4) && link_up[pin_link] && !link_up_next[pin_link];
      // the owner whose link fell is no longer the one that the PIN register names
      assign owner_moved = (state == PINNED) && fallen && ({cfg_pin_port[PIN], cfg_pin_lane[PIN]} != fallen_owner);
      assign holding_next = ((state == PINNED) && (stream_end[j] || owner_rise || owner_moved)) || (holding && count_next != FULL);

      always_ff @(posedge clk) begin
        if (rst) begin
          holding <= 1'b0;
          cut <= 1'b0;
          fallen <= 1'b0;
          fallen_owner <= '0;
        end else begin
          holding <= holding_next;
          cut <= owner_rise || owner_moved || ((state_next == PINNED) && (state != PINNED));
          fallen <= (state == PINNED) && (state_next == PINNED) && (owner_fall || (fallen && !owner_rise && !owner_moved));
          if (owner_fall)
            fallen_owner <= {cfg_pin_port[PIN], cfg_pin_lane[PIN]};
        end
      end

      assign ejection_cut[j - MESH] = cut;

      hold_blocks_entry: assert property (@(posedge clk) disable iff (rst) !(holding && entered[j]));
    end else begin : g_no_hold
      assign holding_next = 1'b0;
    end

    // credit and abort flags are registered from next-state terms to keep the pop path short
    always_ff @(posedge clk) begin
      if (rst) begin
        credit_state <= EJECTION;
        abort_state <= 1'b0;
      end else begin
        credit_state <= up_next && (!up || count_next != '0) && !holding_next;
        // the abort flag holds until its marker enters X, because the owner's link may come back first
        abort_state <= (state_next == COMMITTED) && (state == COMMITTED) && up_next && (abort_state || orphan_state || owner_down_next);
      end
    end

    credit_in_range: assert property (@(posedge clk) disable iff (rst) count <= FULL);
    no_credit_underflow: assert property (@(posedge clk) disable iff (rst) !((entered[j] || resent[j]) && count == '0));
    no_credit_overflow: assert property (@(posedge clk) disable iff (rst) !(returned && !entered[j] && full));
    grant_needs_free_lane: assert property (@(posedge clk) disable iff (rst) !(grant[j] && !allocatable[j]));
    response_needs_reservation: assert property (@(posedge clk) disable iff (rst) !((commit[j] || free[j]) && state != RESERVED));
  end

  for (genvar k = 0; k < 4; k++) begin : g_busy
    assign ejection_busy[k] = g_lane[MESH + k].state != FREE;
  end

endmodule
