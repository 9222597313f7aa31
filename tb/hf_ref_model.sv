`timescale 1ns/1ps

`ifndef HF_REF_MODEL_SV
`define HF_REF_MODEL_SV

package hf_ref_pkg;

  localparam int N = 0;
  localparam int E = 1;
  localparam int S = 2;
  localparam int W = 3;
  localparam int L = 4;

  localparam int MESH_CREDITS = 8;
  localparam int CHANNEL_CREDITS = 4;

  // lane states
  localparam int FREE = 0;
  localparam int RESERVED = 1;
  localparam int COMMITTED = 2;
  localparam int DRAINING = 3;
  localparam int PINNED = 4;

  // input lane contexts
  localparam int IDLE = 0;
  localparam int PENDING = 1;
  localparam int WAITING = 2;
  localparam int STREAMING = 3;
  localparam int DISCARDING = 4;

  // stream fates
  localparam int OPEN = 0;
  localparam int DONE = 1;
  localparam int REFUSED = 2;
  localparam int ABORTED = 3;
  localparam int DROPPED = 4;

  localparam int SURE_FREE = 0;
  localparam int MAYBE = 1;
  localparam int SURE_BUSY = 2;

  localparam int NEVER = 32'h3fff_ffff;
  localparam longint NO_CEILING = 64'h1_0000_0000;

  // lane changes inside the tile show at the pins only within a few cycles,
  // so the model keeps each change as a window of cycles
  localparam int FREE_SLACK = 6;
  localparam int LINK_SLACK = 3;

  int now;
  bit failed;
  bit verbose;

  function automatic void fail(string text);
    if (!failed)
      $display("BENCH FAIL cycle %0d: %s", now, text);
    failed = 1;
    $finish;
  endfunction

  function automatic void note(string text);
    if (verbose)
      $display("%8d  %s", now, text);
  endfunction

  function automatic string port_name(int port);
    case (port)
      N: return "N";
      E: return "E";
      S: return "S";
      W: return "W";
      default: return "L";
    endcase
  endfunction

  function automatic string lane_name(int index);
    return $sformatf("%s%0d", port_name(index / 4), index % 4);
  endfunction

  function automatic bit [5:0] xy(int x, int y);
    return {y[2:0], x[2:0]};
  endfunction

  function automatic int route(bit [5:0] here, bit [5:0] dest);
    if (dest[2:0] > here[2:0])
      return E;
    if (dest[2:0] < here[2:0])
      return W;
    if (dest[5:3] > here[5:3])
      return N;
    if (dest[5:3] < here[5:3])
      return S;
    return L;
  endfunction

  function automatic bit legal(int out_port, int in_port);
    case (out_port)
      E: return in_port == W || in_port == L;
      W: return in_port == E || in_port == L;
      N: return in_port == E || in_port == S || in_port == W || in_port == L;
      S: return in_port == N || in_port == E || in_port == W || in_port == L;
      L: return in_port <= L;
      default: return 0;
    endcase
  endfunction

  // words carry stream and index, scrambled so that every bit toggles
  function automatic logic [31:0] scramble(logic [31:0] seed);
    logic [31:0] product;
    product = seed * 32'h9e37_79b1;
    return product ^ {product[15:0], product[31:16]};
  endfunction

  function automatic logic [63:0] make_word(int stream, int index);
    logic [31:0] seed;
    logic [31:0] head;
    seed = $urandom;
    head = {stream[15:0], index[15:0]};
    return {head ^ scramble(seed), seed};
  endfunction

  function automatic int word_stream(logic [63:0] word);
    logic [31:0] head;
    head = word[63:32] ^ scramble(word[31:0]);
    return int'(head[31:16]);
  endfunction

  function automatic int word_index(logic [63:0] word);
    logic [31:0] head;
    head = word[63:32] ^ scramble(word[31:0]);
    return int'(head[15:0]);
  endfunction

  class hf_stream;
    int id;
    int src = -1;
    bit [5:0] dest;
    bit [5:0] source;
    int out = -1;
    int fate = OPEN;
    bit may_abort;
    bit marker_in;
    bit last_in;
    bit pinned;
    bit local_wait;
    int since;
    int words_in;
    int words_out;
    int reserve_in_t = -1;
    int reserve_out_t = -1;
    int first_in_t = -1;
    int first_out_t = -1;
    int last_out_t = -1;
    int tid_out = -1;
  endclass

  class hf_ref_model;

    // register block
    bit [31:0] reg_now [int];
    bit [31:0] reg_before [int];
    int reg_written [int];

    // lane table
    int lane_state [20];
    int lane_owner [20];
    int lane_stream [20];
    bit [5:0] lane_tid [20];
    bit [63:0] tid_choices [20];
    int free_lo [20];
    int free_hi [20];
    int credits_out [20];
    bit pin_waits [20];
    bit owner_down [20];

    // input lanes, injection lanes at 16 to 19
    int in_state [20];
    int in_stream [20];
    int in_route [20];
    int in_since [20];
    bit [13:0] in_req [20];
    bit in_open [20];
    int retry_at [20];
    int previous [20];
    int check_stream [20];
    int check_at [20];

    // reserve being judged
    int asking;

    // loopback streams not yet seen at their ejection lane
    int looping [$];

    // ejection grants not yet seen
    int unknown_stream [$];
    bit [3:0] unknown_lanes [$];

    // responses owed to each port
    int owed_lane [4][$];
    bit owed_ack [4][$];
    int owed_t [4][$];

    bit link [4];
    int up_t [4];
    int down_t [4];

    hf_stream streams [int];
    int next_id = 1;

    int unsigned inj_words [4];
    int unsigned inj_nacks [4];
    int unsigned ej_words [4];
    int unsigned ej_streams [4];
    int unsigned ej_aborts [4];
    int unsigned inj_beats [4];
    bit nacks_exact [4];
    bit words_exact [4];

    function new();
      for (int p = 0; p < 4; p++) begin
        link[p] = 0;
        up_t[p] = NEVER;
        down_t[p] = 0;
      end
      clear_registers();
      clear_router();
    endfunction

    function int new_stream();
      hf_stream stream = new();
      stream.id = next_id;
      streams[next_id] = stream;
      next_id++;
      return stream.id;
    endfunction

    // configuration

    function void clear_registers();
      reg_now.delete();
      reg_before.delete();
      reg_written.delete();
      reg_now['h00C] = 32'd16;
    endfunction

    function bit [31:0] reg_value(int address);
      if (reg_now.exists(address))
        return reg_now[address];
      return 0;
    endfunction

    function bit enabled();
      return reg_value('h004) & 1;
    endfunction

    function bit [5:0] coord();
      return reg_value('h008);
    endfunction

    function int backoff();
      return reg_value('h00C) & 255;
    endfunction

    function bit inj_pinned(int lane);
      return reg_value('h014) >> lane & 1;
    endfunction

    function bit [31:0] pin_reg(int index);
      return reg_value('h040 + 4 * index);
    endfunction

    function bit pin_on(int index);
      return pin_reg(index) & 1;
    endfunction

    function int pin_owner(int index);
      bit [31:0] value = pin_reg(index);
      if (value[3:1] > 4 || !legal(index / 4, value[3:1]))
        return -1;
      return 4 * value[3:1] + value[5:4];
    endfunction

    function bit mapped(int address, output bit writable);
      writable = 0;
      if (address == 'h004 || address == 'h008 || address == 'h00C || address == 'h014)
        writable = 1;
      if (address >= 'h040 && address <= 'h08C && address % 4 == 0)
        writable = 1;
      if (writable || address == 'h000 || address == 'h010)
        return 1;
      if (address >= 'h100 && address <= 'h14C && address % 4 == 0)
        return 1;
      return 0;
    endfunction

    function bit [31:0] field_mask(int address);
      if (address == 'h004)
        return 32'h1;
      if (address == 'h008)
        return 32'h3F;
      if (address == 'h00C)
        return 32'hFF;
      if (address == 'h014)
        return 32'hF;
      return 32'h3F3F;
    endfunction

    function bit [1:0] reg_write(int address, bit [31:0] data, bit [3:0] strobe, int accepted);
      bit writable;
      bit [31:0] old_value;
      bit [31:0] new_value;
      bit [31:0] byte_mask;
      if (!mapped(address, writable))
        return 2'b10;
      if (!writable)
        return 2'b00;
      for (int b = 0; b < 4; b++)
        byte_mask[8*b +: 8] = strobe[b] ? 8'hFF : 8'h00;
      old_value = reg_value(address);
      new_value = ((old_value & ~byte_mask) | (data & byte_mask)) & field_mask(address);
      reg_before[address] = old_value;
      reg_now[address] = new_value;
      reg_written[address] = accepted;
      note($sformatf("reg write %03x = %08x", address, new_value));
      if (address >= 'h040 && address <= 'h08C)
        pin_written((address - 'h040) / 4, old_value, new_value);
      return 2'b00;
    endfunction

    function void pin_written(int index, bit [31:0] old_value, bit [31:0] new_value);
      if (new_value[0] && !old_value[0]) begin
        if (lane_state[index] == FREE)
          make_pinned(index);
        else
          pin_waits[index] = 1;
      end else if (!new_value[0] && old_value[0]) begin
        pin_waits[index] = 0;
        if (lane_state[index] == PINNED) begin
          int held = index >= 16 ? pinned_in_lane(index) : -1;
          lane_state[index] = DRAINING;
          lane_stream[index] = -1;
          // words already in the ejection buffer still leave, so the lane frees after the last beat
          if (held > 0) begin
            lane_stream[index] = held;
            streams[held].out = index;
            free_lo[index] = NEVER;
            free_hi[index] = NEVER;
            // a first word taken just after the clear has the register's new tid
            if (streams[held].tid_out < 0)
              tid_choices[index] |= 64'd1 << new_value[13:8];
          end else if (index >= 16 || credits_out[index] == 0)
            set_free(index, now + 1, now + 8);
          else begin
            free_lo[index] = NEVER;
            free_hi[index] = NEVER;
          end
          if (held > 0 && !streams[held].last_in && !streams[held].marker_in && streams[held].fate == OPEN)
            cut_pinned(streams[held]);
        end
      end else if (lane_state[index] == PINNED) begin
        if (index >= 16)
          pin_tid_written(index, new_value[13:8], lane_owner[index]);
        lane_owner[index] = pin_owner(index);
        lane_tid[index] = new_value[13:8];
      end
    endfunction

    // a new tid applies from the lane's next stream, or also to a stream
    // whose first word may be entering the lane as the write lands
    function void pin_tid_written(int index, bit [5:0] tid, int old_owner);
      bit entering = 0;
      if (lane_stream[index] <= 0)
        foreach (streams[id])
          if (streams[id].pinned && streams[id].fate == OPEN && streams[id].words_in > 0 && streams[id].tid_out < 0 &&
              (streams[id].src == old_owner || streams[id].src == pin_owner(index)))
            entering = 1;
      if (entering)
        tid_choices[index] |= 64'd1 << tid;
      else
        tid_choices[index] = 64'd1 << tid;
    endfunction

    // a pinned stream that never gets its last word ends at its cut, and an
    // unpinned lane holding its words frees once they can have left
    function void cut_pinned(hf_stream record);
      record.fate = DROPPED;
      if (record.out >= 16 && lane_state[record.out] == DRAINING && lane_stream[record.out] == record.id)
        set_free(record.out, now, now + FREE_SLACK + record.words_in - record.words_out);
    endfunction

    // the pinned stream that an ejection lane holds words of
    function int pinned_in_lane(int index);
      if (lane_stream[index] > 0)
        return lane_stream[index];
      foreach (streams[id])
        if (streams[id].pinned && lane_owner[index] >= 0 && streams[id].src == lane_owner[index] &&
            streams[id].fate == OPEN && streams[id].words_in > streams[id].words_out)
          return id;
      return -1;
    endfunction

    function bit [31:0] status();
      bit [31:0] value = 0;
      for (int p = 0; p < 4; p++)
        value[p] = link[p];
      for (int l = 0; l < 4; l++) begin
        value[4 + l] = in_open[16 + l] || in_state[16 + l] != IDLE;
        value[8 + l] = lane_state[16 + l] != FREE;
      end
      return value;
    endfunction

    // STATUS and the counters move with traffic, so a read of them is judged
    // by the scoreboard against the values around it
    function bit windowed(int address);
      return address == 'h010 || address >= 'h100 && address <= 'h14C && address % 4 == 0;
    endfunction

    function bit [31:0] reg_expect(int address, int accepted, output bit [1:0] response, output bit exact);
      bit writable;
      response = 2'b00;
      exact = 1;
      if (!mapped(address, writable)) begin
        response = 2'b10;
        return 0;
      end
      if (address == 'h000)
        return 32'h4846_0001;
      if (windowed(address)) begin
        exact = 0;
        return 0;
      end
      if (reg_written.exists(address) && reg_written[address] >= accepted)
        return reg_before[address];
      return reg_value(address);
    endfunction

    // counters 0 to 15 are INJ_WORDS, INJ_NACKS, EJ_WORDS and EJ_STREAMS by lane, 16 to 19 EJ_ABORTS
    function int counter_index(int address);
      if (address >= 'h140)
        return 16 + (address - 'h140) / 4;
      return 4 * ((address % 16) / 4) + (address - 'h100) / 16;
    endfunction

    function bit [31:0] counter(int index);
      int lane = index % 4;
      case (index / 4)
        0: return inj_words[lane];
        1: return inj_nacks[lane];
        2: return ej_words[lane];
        3: return ej_streams[lane];
        default: return ej_aborts[lane];
      endcase
    endfunction

    // the model counts a sent word at the mesh pin, two cycles after it
    // entered its X register, and a looped-back word only on ls_out
    function longint counter_ceiling(int index);
      int lane = index % 4;
      longint backlog = 2;
      if (index / 4 == 1)
        return nacks_exact[lane] ? longint'(inj_nacks[lane]) : NO_CEILING;
      if (index / 4 != 0)
        return counter(index);
      if (!words_exact[lane])
        return inj_beats[lane];
      foreach (streams[id]) begin
        hf_stream stream = streams[id];
        if (stream.src == 16 + lane && stream.fate == OPEN &&
            (stream.out >= 16 || stream.out == -2 || stream.pinned && stream.out < 0 ||
             !stream.pinned && stream.dest == stream.source))
          backlog += stream.words_in - stream.words_out;
      end
      return inj_words[lane] + backlog;
    endfunction

    // busy bits that the model follows to within a few cycles. A looped-back
    // or torn injection stream ends inside the tile, and an ejection lane may
    // be granted to a local reserve before the model learns which one.
    function bit [11:0] status_sure();
      bit [11:0] sure = 12'h00F;
      bit local_open = looping.size() > 0 || unknown_lanes.size() > 0;
      for (int i = 0; i < 20; i++)
        if (in_state[i] == PENDING && in_route[i] == L)
          local_open = 1;
      for (int l = 0; l < 4; l++) begin
        hf_stream stream = in_stream[16 + l] > 0 ? streams[in_stream[16 + l]] : null;
        sure[4 + l] = in_state[16 + l] != DISCARDING;
        if (stream != null && (stream.pinned || stream.dest == stream.source || stream.out >= 16 ||
                               stream.fate == DROPPED || stream.fate == ABORTED))
          sure[4 + l] = 0;
        sure[8 + l] = !local_open;
      end
      return sure;
    endfunction

    // lane table

    function void make_pinned(int index);
      lane_state[index] = PINNED;
      lane_owner[index] = pin_owner(index);
      lane_tid[index] = pin_reg(index) >> 8;
      tid_choices[index] = 64'd1 << lane_tid[index];
      lane_stream[index] = -1;
      pin_waits[index] = 0;
      owner_down[index] = 0;
    endfunction

    function void set_free(int index, int lo, int hi);
      if (pin_on(index)) begin
        make_pinned(index);
        return;
      end
      lane_state[index] = FREE;
      lane_owner[index] = -1;
      lane_stream[index] = -1;
      owner_down[index] = 0;
      free_lo[index] = lo;
      free_hi[index] = hi;
    endfunction

    function int link_class(int port, int first, int last);
      if (link[port]) begin
        if (up_t[port] + LINK_SLACK <= first)
          return SURE_FREE;
        if (up_t[port] - LINK_SLACK > last)
          return SURE_BUSY;
        return MAYBE;
      end
      if (down_t[port] + LINK_SLACK <= first)
        return SURE_BUSY;
      return MAYBE;
    endfunction

    // can a reserve allocated in cycles first to last claim the lane
    function int lane_class(int index, int first, int last);
      int result;
      if (last < first)
        last = first;
      if (pin_waits[index] || pin_on(index) || lane_state[index] == PINNED)
        return SURE_BUSY;
      if (lane_state[index] != FREE && lane_state[index] != DRAINING)
        return SURE_BUSY;
      if (free_hi[index] <= first)
        result = SURE_FREE;
      else if (free_lo[index] > last)
        result = SURE_BUSY;
      else
        result = MAYBE;
      if (index < 16) begin
        int link_result = link_class(index / 4, first, last);
        if (link_result == SURE_BUSY)
          return SURE_BUSY;
        if (link_result == MAYBE && result == SURE_FREE)
          result = MAYBE;
      end else if (result == SURE_FREE) begin
        foreach (unknown_lanes[u])
          if (unknown_lanes[u][index - 16])
            result = MAYBE;

        // another local reserve may have taken it unseen
        for (int i = 0; i < 20; i++)
          if (i != asking && in_state[i] == PENDING && in_route[i] == L && in_since[i] <= last)
            result = MAYBE;
        foreach (looping[k])
          if (streams[looping[k]].src != asking && streams[looping[k]].since <= last)
            result = MAYBE;
      end
      return result;
    endfunction

    function void check_grant(int port, int lane, int first, int last, string what);
      for (int k = 0; k < lane; k++)
        if (lane_class(4 * port + k, first, last) == SURE_FREE)
          fail($sformatf("%s claimed lane %s while %s was free", what, lane_name(4 * port + lane), lane_name(4 * port + k)));
      if (lane_class(4 * port + lane, first, last) == SURE_BUSY)
        fail($sformatf("%s claimed lane %s, which was not free (state %0d)", what, lane_name(4 * port + lane),
                       lane_state[4 * port + lane]));
    endfunction

    function void check_full(int port, int first, int last, string what);
      for (int k = 0; k < 4; k++)
        if (lane_class(4 * port + k, first, last) == SURE_FREE)
          fail($sformatf("%s refused although lane %s was free", what, lane_name(4 * port + k)));
    endfunction

    // an injection reserve can be refused unseen only when no lane was surely free
    function bit any_free(int port, int first, int last);
      for (int k = 0; k < 4; k++)
        if (lane_class(4 * port + k, first, last) == SURE_FREE)
          return 1;
      return 0;
    endfunction

    function bit [3:0] grant_choices(int port, int first, int last);
      bit [3:0] choices = 0;
      for (int m = 0; m < 4; m++) begin
        bit lower_free = 0;
        for (int k = 0; k < m; k++)
          if (lane_class(4 * port + k, first, last) == SURE_FREE)
            lower_free = 1;
        if (!lower_free && lane_class(4 * port + m, first, last) != SURE_BUSY)
          choices[m] = 1;
      end
      return choices;
    endfunction

    function void release_lane(int index);
      lane_state[index] = DRAINING;
      free_lo[index] = NEVER;
      free_hi[index] = NEVER;
    endfunction

    function void bind_lane(int index, int input_lane, int stream);
      lane_state[index] = COMMITTED;
      lane_owner[index] = input_lane;
      lane_stream[index] = stream;
      lane_tid[index] = streams[stream].source;
      streams[stream].out = index;
      owner_down[index] = input_lane < 16 && !link[input_lane / 4];
      if (owner_down[index])
        streams[stream].may_abort = 1;
    endfunction

    function void clear_router();
      for (int i = 0; i < 20; i++) begin
        lane_state[i] = FREE;
        lane_owner[i] = -1;
        lane_stream[i] = -1;
        free_lo[i] = now;
        free_hi[i] = now + FREE_SLACK;
        credits_out[i] = 0;
        pin_waits[i] = 0;
        owner_down[i] = 0;
        in_state[i] = IDLE;
        in_stream[i] = 0;
        in_open[i] = 0;
        retry_at[i] = 0;
        previous[i] = 0;
        check_stream[i] = 0;
        if (pin_on(i))
          make_pinned(i);
      end
      unknown_stream.delete();
      unknown_lanes.delete();
      looping.delete();
      for (int p = 0; p < 4; p++) begin
        owed_lane[p].delete();
        owed_ack[p].delete();
        owed_t[p].delete();
      end
      for (int l = 0; l < 4; l++) begin
        inj_words[l] = 0;
        inj_nacks[l] = 0;
        ej_words[l] = 0;
        ej_streams[l] = 0;
        ej_aborts[l] = 0;
        inj_beats[l] = 0;
      end
      for (int l = 0; l < 4; l++) begin
        nacks_exact[l] = 1;
        words_exact[l] = 1;
      end
    endfunction

    // resets

    function void rclk_reset();
      note("rclk reset");
      foreach (streams[id])
        if (streams[id].fate == OPEN)
          streams[id].fate = DROPPED;
      for (int p = 0; p < 4; p++) begin
        link[p] = 0;
        down_t[p] = now;
      end
      clear_router();
    endfunction

    function void rclk_reset_end();
      for (int m = 16; m < 20; m++)
        if (lane_state[m] == FREE) begin
          free_lo[m] = now;
          free_hi[m] = now + FREE_SLACK;
        end
    endfunction

    function void pclk_reset();
      bit [31:0] pins [20];
      note("pclk reset");
      for (int i = 0; i < 20; i++)
        pins[i] = pin_reg(i);
      clear_registers();
      for (int i = 0; i < 20; i++)
        if (pins[i][0])
          pin_written(i, pins[i], 0);
      for (int i = 0; i < 20; i++)
        pin_waits[i] = 0;
    endfunction

    // links

    function void link_down(int port);
      int index;
      int owner;
      if (!link[port])
        return;
      note($sformatf("link %s down", port_name(port)));
      link[port] = 0;
      down_t[port] = now;

      // lanes toward the link
      for (int m = 0; m < 4; m++) begin
        index = 4 * port + m;
        owner = lane_owner[index];
        credits_out[index] = 0;
        case (lane_state[index])
          RESERVED: begin
            if (owner_down[index]) begin
              if (streams[lane_stream[index]].fate == OPEN)
                streams[lane_stream[index]].fate = DROPPED;
            end else
              refuse(owner, "link down");
            set_free(index, now, now);
          end
          COMMITTED: begin
            hf_stream stream = streams[lane_stream[index]];
            if (stream.fate == OPEN)
              stream.fate = DROPPED;
            if (in_stream[owner] == stream.id && in_state[owner] != IDLE) begin
              in_state[owner] = stream.last_in ? IDLE : DISCARDING;
              if (owner >= 16)
                words_exact[owner - 16] = 0;
            end
            release_lane(index);
          end
          default: ;
        endcase
      end

      // lanes fed from the link
      for (int i = 0; i < 20; i++) begin
        if (lane_owner[i] / 4 == port && lane_owner[i] >= 0 && lane_owner[i] < 16) begin
          if (lane_state[i] == COMMITTED || lane_state[i] == RESERVED) begin
            owner_down[i] = 1;
            if (lane_stream[i] > 0)
              streams[lane_stream[i]].may_abort = 1;
          end
        end
      end
      foreach (unknown_stream[u])
        if (streams[unknown_stream[u]].src / 4 == port)
          streams[unknown_stream[u]].may_abort = 1;

      // the link's own inputs
      for (int l = 0; l < 4; l++) begin
        index = 4 * port + l;
        if (in_state[index] == PENDING)
          streams[in_stream[index]].fate = DROPPED;
        in_state[index] = IDLE;
        foreach (streams[id])
          if (streams[id].src == index && streams[id].pinned && streams[id].fate == OPEN) begin
            streams[id].may_abort = 1;
            if (!streams[id].last_in && !streams[id].marker_in)
              cut_pinned(streams[id]);
          end
      end
      owed_lane[port].delete();
      owed_ack[port].delete();
      owed_t[port].delete();
    endfunction

    function void link_up(int port);
      if (link[port])
        return;
      note($sformatf("link %s up", port_name(port)));
      link[port] = 1;
      up_t[port] = now;
      for (int m = 0; m < 4; m++) begin
        int index = 4 * port + m;
        credits_out[index] = 0;
        if (lane_state[index] == DRAINING)
          set_free(index, now, now + FREE_SLACK);
        else if (lane_state[index] == FREE) begin
          if (free_hi[index] < now)
            free_hi[index] = now;
        end
      end
    endfunction

    // negative acknowledgment toward the owner
    function void refuse(int owner, string why);
      hf_stream stream;
      if (owner < 0)
        return;
      stream = streams[in_stream[owner]];
      if (owner >= 16) begin
        in_state[owner] = PENDING;
        in_since[owner] = now;
        retry_at[owner] = 0;
        inj_nacks[owner - 16]++;
        nacks_exact[owner - 16] = 0;
        return;
      end
      if (link[owner / 4]) begin
        owed_lane[owner / 4].push_back(owner % 4);
        owed_ack[owner / 4].push_back(0);
        owed_t[owner / 4].push_back(now);
      end
      stream.fate = REFUSED;
      in_state[owner] = IDLE;
    endfunction

    // tile inputs

    function void req_in(int port, bit [13:0] packet, int stream);
      int index = 4 * port + packet[1:0];
      hf_stream record = streams[stream];
      if (in_state[index] != IDLE)
        fail($sformatf("bench sent a reserve on busy input lane %s", lane_name(index)));
      record.src = index;
      record.dest = packet[13:8];
      record.source = packet[7:2];
      record.reserve_in_t = now;
      in_state[index] = PENDING;
      in_stream[index] = stream;
      in_route[index] = route(coord(), packet[13:8]);
      in_since[index] = now;
      in_req[index] = packet;
      note($sformatf("reserve in on %s: dest %02o source %02o stream %0d routed %s", lane_name(index), packet[13:8],
                     packet[7:2], stream, port_name(in_route[index])));
    endfunction

    function void word_in(int port, int lane, bit valid, bit last, int stream);
      int index = 4 * port + lane;
      hf_stream record = streams[stream];
      if (record.src < 0) begin
        record.src = index;
        record.pinned = 1;
      end
      if (record.words_in == 0)
        record.first_in_t = now;
      record.words_in++;
      if (!valid) begin
        record.may_abort = 1;
        record.marker_in = 1;
      end
      if (last) begin
        record.last_in = 1;
        if (in_stream[index] == stream && (in_state[index] == STREAMING || in_state[index] == DISCARDING))
          in_state[index] = IDLE;
      end
    endfunction

    function void inj_beat(int lane, bit last, bit [5:0] dest, int stream);
      int index = 16 + lane;
      hf_stream record = streams[stream];
      if (!in_open[index]) begin
        if (previous[index] > 0 && streams[previous[index]].out >= 0 && streams[previous[index]].out < 16 &&
            streams[previous[index]].last_out_t < 0 && streams[previous[index]].fate == OPEN) begin
          check_stream[index] = previous[index];
          check_at[index] = now + 2;
        end
        previous[index] = stream;
        in_open[index] = 1;
        in_stream[index] = stream;
        record.src = index;
        record.dest = dest;
        record.source = coord();
        record.fate = OPEN;
        record.out = -1;
        record.last_in = 0;
        record.first_in_t = now;
        if (inj_pinned(lane)) begin
          record.pinned = 1;
          in_state[index] = STREAMING;
        end else begin
          record.pinned = 0;
          record.reserve_in_t = now;
          in_state[index] = PENDING;
          in_route[index] = route(coord(), dest);
          in_since[index] = now;
          in_req[index] = {dest, coord(), lane[1:0]};
          retry_at[index] = 0;
          if (in_route[index] == L) begin
            record.local_wait = 1;
            record.since = now;
            looping.push_back(stream);
          end
        end
        note($sformatf("injection %0d starts stream %0d to %02o", lane, stream, dest));
      end else if (in_stream[index] != stream)
        fail($sformatf("bench: injection lane %0d mixed streams %0d and %0d", lane, in_stream[index], stream));
      record.words_in++;
      inj_beats[lane]++;
      if (last) begin
        record.last_in = 1;
        in_open[index] = 0;
        if (in_state[index] == DISCARDING)
          in_state[index] = IDLE;
      end
    endfunction

    function void rsp_in(int port, bit [2:0] response);
      int index = 4 * port + response[1:0];
      int owner = lane_owner[index];
      int stream;
      note($sformatf("response in on %s: %s", lane_name(index), response[2] ? "ack" : "nack"));
      if (lane_state[index] != RESERVED)
        return;

      // late answer for a torn circuit, never forwarded
      if (owner < 16 && owner_down[index]) begin
        stream = lane_stream[index];
        if (response[2]) begin
          bind_lane(index, owner, stream);
          owner_down[index] = 1;
          streams[stream].may_abort = 1;
        end else begin
          if (streams[stream].fate == OPEN)
            streams[stream].fate = REFUSED;
          set_free(index, now + 1, now + 5);
        end
        return;
      end
      if (owner >= 16) begin
        if (response[2]) begin
          bind_lane(index, owner, in_stream[owner]);
          in_state[owner] = STREAMING;
        end else begin
          set_free(index, now + 1, now + 5);
          in_state[owner] = PENDING;
          in_since[owner] = now;
          retry_at[owner] = now + backoff() + 3;
          inj_nacks[owner - 16]++;
        end
        return;
      end
      if (response[2]) begin
        bind_lane(index, owner, in_stream[owner]);
        if (in_state[owner] == WAITING)
          in_state[owner] = link[owner / 4] ? STREAMING : IDLE;
      end else begin
        streams[in_stream[owner]].fate = REFUSED;
        set_free(index, now + 1, now + 5);
        if (in_state[owner] == WAITING)
          in_state[owner] = IDLE;
      end
      if (link[owner / 4]) begin
        owed_lane[owner / 4].push_back(owner % 4);
        owed_ack[owner / 4].push_back(response[2]);
        owed_t[owner / 4].push_back(now);
      end
    endfunction

    function void credit_in(int port, int lane);
      int index = 4 * port + lane;
      credits_out[index]--;
      if (credits_out[index] < 0)
        fail($sformatf("bench returned a credit on %s for no word", lane_name(index)));
      if (credits_out[index] == 0 && lane_state[index] == DRAINING && link[port])
        set_free(index, now + 1, now + FREE_SLACK);
    endfunction

    // tile outputs

    function void req_out(int port, bit [13:0] packet);
      int found = -1;
      int lane = packet[1:0];
      for (int i = 0; i < 20; i++)
        if (in_state[i] == PENDING && in_route[i] == port && in_req[i][13:2] == packet[13:2])
          if (found < 0 || in_since[i] < in_since[found])
            found = i;
      if (found < 0)
        fail($sformatf("reserve on %s (dest %02o source %02o lane %0d) matches no reserve routed there",
                       port_name(port), packet[13:8], packet[7:2], lane));
      check_grant(port, lane, in_since[found] + 1, now - 2,
                  $sformatf("reserve from %s", lane_name(found)));
      if (found >= 16 && !any_free(port, in_since[found] + 1, in_since[found] + 6))
        nacks_exact[found - 16] = 0;
      if (found >= 16 && retry_at[found] > 0 && now < retry_at[found])
        fail($sformatf("injection lane %0d retried at %0d, before its backoff ended at %0d", found - 16, now,
                       retry_at[found]));
      note($sformatf("reserve out on %s from %s", lane_name(4 * port + lane), lane_name(found)));
      lane_state[4 * port + lane] = RESERVED;
      lane_owner[4 * port + lane] = found;
      lane_stream[4 * port + lane] = in_stream[found];
      owner_down[4 * port + lane] = found < 16 && !link[found / 4];
      in_state[found] = WAITING;
      if (streams[in_stream[found]].reserve_out_t < 0)
        streams[in_stream[found]].reserve_out_t = now;
    endfunction

    function void local_grant(int owner, int first, int last, int lane);
      bit [3:0] choices;
      int stream = in_stream[owner];
      asking = owner;
      choices = grant_choices(L, first, last);
      if (owner >= 16 && !any_free(L, in_since[owner] + 1, in_since[owner] + 6))
        nacks_exact[owner - 16] = 0;
      if (choices == 0)
        fail($sformatf("reserve from %s granted an ejection lane when none was free", lane_name(owner)));
      if (lane >= 0) begin
        if (!choices[lane])
          check_grant(L, lane, first, last, $sformatf("reserve from %s", lane_name(owner)));
        bind_lane(16 + lane, owner, stream);
      end else if ($countones(choices) == 1) begin
        for (int m = 0; m < 4; m++)
          if (choices[m])
            bind_lane(16 + m, owner, stream);
      end else begin
        unknown_stream.push_back(stream);
        unknown_lanes.push_back(choices);
        streams[stream].out = -2;
      end
      in_state[owner] = STREAMING;
    endfunction

    function void rsp_out(int port, bit [2:0] response);
      int lane = response[1:0];
      int index = 4 * port + lane;
      note($sformatf("response out on %s: %s", lane_name(index), response[2] ? "ack" : "nack"));
      foreach (owed_lane[port][k])
        if (owed_lane[port][k] == lane && owed_ack[port][k] == response[2]) begin
          owed_lane[port].delete(k);
          owed_ack[port].delete(k);
          owed_t[port].delete(k);
          return;
        end
      if (in_state[index] != PENDING)
        fail($sformatf("unexpected %s on %s", response[2] ? "acknowledgment" : "negative acknowledgment",
                       lane_name(index)));
      if (in_route[index] == L) begin
        if (response[2])
          local_grant(index, in_since[index] + 1, now - 1, -1);
        else begin
          asking = index;
          check_full(L, in_since[index] + 1, now - 1, $sformatf("local reserve from %s", lane_name(index)));
          streams[in_stream[index]].fate = REFUSED;
          in_state[index] = IDLE;
        end
        return;
      end
      if (response[2])
        fail($sformatf("acknowledgment on %s for a reserve that was never forwarded", lane_name(index)));
      check_full(in_route[index], in_since[index] + 1, now - 1, $sformatf("reserve from %s", lane_name(index)));
      streams[in_stream[index]].fate = REFUSED;
      in_state[index] = IDLE;
    endfunction

    function int word_out(int port, int lane, bit valid, bit last, logic [63:0] data);
      int index = 4 * port + lane;
      int stream;
      hf_stream record;
      if (!valid && !last)
        return 0;
      credits_out[index]++;
      if (credits_out[index] > MESH_CREDITS)
        fail($sformatf("%s sent beyond its credits", lane_name(index)));
      if (!valid && lane_state[index] == PINNED) begin
        record = pinned_marker(index);
        note($sformatf("abort marker on pinned %s", lane_name(index)));
        return record.id;
      end
      if (!valid) begin
        if (lane_state[index] != COMMITTED)
          fail($sformatf("abort marker on %s in lane state %0d", lane_name(index), lane_state[index]));
        record = streams[lane_stream[index]];
        if (!record.may_abort && !owner_down[index])
          fail($sformatf("abort marker on %s although stream %0d is whole", lane_name(index), record.id));
        record.fate = ABORTED;
        record.last_out_t = now;
        release_lane(index);
        note($sformatf("abort marker on %s", lane_name(index)));
        return record.id;
      end
      stream = word_stream(data);
      if (!streams.exists(stream))
        fail($sformatf("word %016x on %s belongs to no stream", data, lane_name(index)));
      record = streams[stream];
      if (lane_state[index] == COMMITTED) begin
        if (lane_stream[index] != stream)
          fail($sformatf("word of stream %0d on %s, which carries stream %0d", stream, lane_name(index),
                         lane_stream[index]));
      end else if (lane_state[index] == PINNED) begin
        if (lane_owner[index] < 0 || record.src != lane_owner[index])
          fail($sformatf("word of stream %0d from %s on pinned lane %s", stream, lane_name(record.src),
                         lane_name(index)));
        if (lane_stream[index] > 0 && lane_stream[index] != stream)
          fail($sformatf("stream %0d interleaved with stream %0d on pinned lane %s", stream, lane_stream[index],
                         lane_name(index)));
        lane_stream[index] = last ? -1 : stream;
        record.out = index;
      end else
        fail($sformatf("word of stream %0d on %s in lane state %0d", stream, lane_name(index), lane_state[index]));
      if (record.first_out_t < 0)
        record.first_out_t = now;
      record.words_out++;
      if (record.src >= 16)
        inj_words[record.src - 16]++;
      if (last) begin
        record.last_out_t = now;
        if (record.fate == OPEN)
          record.fate = DONE;
        if (lane_state[index] == COMMITTED)
          release_lane(index);
        injection_done(record);
      end
      return stream;
    endfunction

    function int ej_beat(int lane, logic [63:0] data, bit last, bit [5:0] tid, bit user);
      int index = 16 + lane;
      int stream;
      hf_stream record;
      ej_words[lane]++;
      if (last)
        ej_streams[lane]++;
      if (user)
        ej_aborts[lane]++;
      if (user) begin
        if (!last || data != 0)
          fail($sformatf("ejection lane %0d: abort beat with tlast %0d and tdata %016x", lane, last, data));
        if (lane_state[index] == PINNED) begin
          record = pinned_marker(index);
          check_pinned_tid(lane, record, tid, "abort beat");
          return record.id;
        end
        if (lane_state[index] != COMMITTED && lane_state[index] != DRAINING || lane_stream[index] <= 0)
          fail($sformatf("ejection lane %0d: abort beat with no stream", lane));
        record = streams[lane_stream[index]];
        if (!record.may_abort && !owner_down[index])
          fail($sformatf("ejection lane %0d: stream %0d aborted although whole", lane, record.id));
        if (record.pinned)
          check_pinned_tid(lane, record, tid, "abort beat");
        else if (tid != lane_tid[index])
          fail($sformatf("ejection lane %0d: abort beat tid %02o, expected %02o", lane, tid, lane_tid[index]));
        record.fate = ABORTED;
        record.last_out_t = now;
        set_free(index, now + 1, now + FREE_SLACK);
        return record.id;
      end
      stream = word_stream(data);
      if (!streams.exists(stream))
        fail($sformatf("ejection lane %0d: beat %016x belongs to no stream", lane, data));
      record = streams[stream];
      if (lane_state[index] == PINNED) begin
        if (lane_owner[index] < 0 || record.src != lane_owner[index])
          fail($sformatf("ejection lane %0d (pinned): stream %0d from %s", lane, stream, lane_name(record.src)));
        if (lane_stream[index] > 0 && lane_stream[index] != stream && streams[lane_stream[index]].fate == OPEN)
          fail($sformatf("ejection lane %0d (pinned): stream %0d interleaved with %0d", lane, stream,
                         lane_stream[index]));
        lane_stream[index] = last ? -1 : stream;
        record.out = index;
      end else if ((lane_state[index] == COMMITTED || lane_state[index] == DRAINING) && lane_stream[index] == stream) begin
      end else if (lane_state[index] == COMMITTED || lane_state[index] == DRAINING)
        fail($sformatf("ejection lane %0d: beat of stream %0d while stream %0d is unfinished", lane, stream,
                       lane_stream[index]));
      else if (record.pinned && record.fate == DROPPED && record.out == index) begin
        // words taken before the cut, after the lane turned free
      end else
        identify(lane, record);
      if (record.pinned)
        check_pinned_tid(lane, record, tid, "beat");
      else if (tid != lane_tid[index])
        fail($sformatf("ejection lane %0d: tid %02o on stream %0d, expected %02o", lane, tid, stream, lane_tid[index]));
      if (record.first_out_t < 0)
        record.first_out_t = now;
      record.words_out++;
      if (record.src >= 16)
        inj_words[record.src - 16]++;
      if (last) begin
        record.last_out_t = now;
        if (record.fate == OPEN)
          record.fate = DONE;
        if (lane_state[index] != PINNED)
          set_free(index, now + 1, now + FREE_SLACK);
        injection_done(record);
      end
      return stream;
    endfunction

    // the tid of a pinned stream is fixed at its first word
    function void check_pinned_tid(int lane, hf_stream record, bit [5:0] tid, string what);
      int index = 16 + lane;
      bit [31:0] value = pin_reg(index);
      string allowed = "";
      if (record.tid_out >= 0) begin
        if (tid != record.tid_out)
          fail($sformatf("ejection lane %0d: %s tid %02o on pinned stream %0d, expected %02o as on its first beat", lane,
                         what, tid, record.id, record.tid_out));
        return;
      end
      if (!tid_choices[index][tid]) begin
        for (int k = 0; k < 64; k++)
          if (tid_choices[index][k])
            allowed = {allowed, $sformatf(" %02o", k)};
        fail($sformatf("ejection lane %0d: %s tid %02o on the first beat of pinned stream %0d, expected%s", lane, what,
                       tid, record.id, allowed));
      end
      record.tid_out = tid;
      tid_choices[index] = 64'd1 << value[13:8];
    endfunction

    function void injection_done(hf_stream record);
      if (record.src >= 16 && in_stream[record.src] == record.id && in_state[record.src] == STREAMING &&
          !in_open[record.src])
        in_state[record.src] = IDLE;
    endfunction

    // a pinned lane only passes on a marker that came in on its owner lane,
    // because teardown gives pinned lanes none
    function hf_stream pinned_marker(int index);
      hf_stream found;
      if (lane_stream[index] > 0)
        found = streams[lane_stream[index]];
      else
        foreach (streams[id])
          if (found == null && streams[id].pinned && streams[id].src == lane_owner[index] && streams[id].fate == OPEN)
            found = streams[id];
      if (found == null || !found.marker_in || lane_owner[index] < 0 || found.src != lane_owner[index])
        fail($sformatf("abort marker on pinned lane %s that its owner did not send", lane_name(index)));
      lane_stream[index] = -1;
      found.out = index;
      found.fate = ABORTED;
      found.last_out_t = now;
      return found;
    endfunction

    // first beat of an unbound stream
    function void identify(int lane, hf_stream record);
      int owner = record.src;
      foreach (unknown_stream[u])
        if (unknown_stream[u] == record.id) begin
          if (!unknown_lanes[u][lane])
            fail($sformatf("stream %0d ejected on lane %0d, not the lowest free lane (choices %b)", record.id,
                           lane, unknown_lanes[u]));
          unknown_stream.delete(u);
          unknown_lanes.delete(u);
          bind_lane(16 + lane, owner, record.id);
          return;
        end
      if (record.local_wait) begin
        bit [3:0] choices;
        foreach (looping[k])
          if (looping[k] == record.id) begin
            looping.delete(k);
            break;
          end
        record.local_wait = 0;
        asking = owner;
        choices = grant_choices(L, record.since + 1, now - 3);
        if (!choices[lane])
          check_grant(L, lane, record.since + 1, now - 3, $sformatf("loopback stream %0d", record.id));
        if (!any_free(L, record.since + 1, record.since + 6))
          nacks_exact[owner - 16] = 0;
        bind_lane(16 + lane, owner, record.id);
        if (in_stream[owner] == record.id && in_state[owner] == PENDING)
          in_state[owner] = STREAMING;
        return;
      end
      fail($sformatf("ejection lane %0d: stream %0d arrived without a granted reserve", lane, record.id));
    endfunction

    // deadlines
    function void tick();
      // a reserve that finds no free lane may be refused inside the tile, out of the bench's sight
      for (int i = 16; i < 20; i++) begin
        asking = i;
        if (in_state[i] == PENDING && !any_free(in_route[i], now - FREE_SLACK, now))
          nacks_exact[i - 16] = 0;
      end
      for (int p = 0; p < 4; p++)
        if (owed_t[p].size() > 0 && now - owed_t[p][0] > 300)
          fail($sformatf("%s for %s was not forwarded", owed_ack[p][0] ? "acknowledgment" : "negative acknowledgment",
                         lane_name(4 * p + owed_lane[p][0])));
      for (int i = 0; i < 16; i++)
        if (in_state[i] == PENDING && now - in_since[i] > 300 && in_route[i] != L)
          fail($sformatf("reserve from %s was neither forwarded nor refused", lane_name(i)));
      for (int l = 16; l < 20; l++)
        if (check_stream[l] > 0 && now >= check_at[l]) begin
          if (streams[check_stream[l]].last_out_t < 0 && streams[check_stream[l]].fate == OPEN)
            fail($sformatf("injection lane %0d took a new stream before the last word of stream %0d left",
                           l - 16, check_stream[l]));
          check_stream[l] = 0;
        end
    endfunction

  endclass

  hf_ref_model model;

endpackage

`endif
