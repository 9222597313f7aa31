`timescale 1ns/1ps

`ifndef HF_VIP_MESH_SV
`define HF_VIP_MESH_SV

`include "tb/hf_scoreboard.sv"

package hf_mesh_pkg;

  import hf_ref_pkg::*;
  import hf_score_pkg::*;

  // responder policies
  localparam int ANSWER_ACK = 0;
  localparam int ANSWER_NACK = 1;
  localparam int ANSWER_HOLD = 2;

  // send lane states
  localparam int SEND_IDLE = 0;
  localparam int SEND_RESERVE = 1;
  localparam int SEND_WAIT = 2;
  localparam int SEND_STREAM = 3;
  localparam int SEND_DRAIN = 4;

  class hf_mesh_neighbour;

    int port;

    // driven pins
    logic [255:0] data_in;
    logic [3:0] valid_in;
    logic [3:0] last_in;
    logic [3:0] credit_in;
    logic [13:0] req_in;
    logic req_valid_in;
    logic req_credit_in;
    logic [2:0] rsp_in;
    logic rsp_valid_in;
    logic rsp_credit_in;
    logic link_up_in;

    // sampled pins
    logic [255:0] data_out;
    logic [3:0] valid_out;
    logic [3:0] last_out;
    logic [3:0] credit_out;
    logic [13:0] req_out;
    logic req_valid_out;
    logic req_credit_out;
    logic [2:0] rsp_out;
    logic rsp_valid_out;
    logic rsp_credit_out;
    logic link_up_out;

    // link as seen here
    bit up_drive;
    bit link;
    int both_high;

    // sending side
    int lane_credits [4];
    int req_credits;
    int rsp_credits;
    int send_state [4];
    int send_stream [4];
    logic [63:0] send_data [4][$];
    bit send_valid [4][$];
    bit send_last [4][$];
    int queued_stream [4][$];
    bit [13:0] queued_packet [4][$];
    bit queued_pinned [4][$];
    int queued_words [4][$];
    int queued_abort_after [4][$];
    bit queued_without_last [4][$];
    bit [13:0] req_queue [$];
    int req_stream [$];
    bit [2:0] rsp_queue [$];
    int rsp_due [$];
    int gap_pct;
    int refused [$];

    // receiving side
    int arrivals [4][$];
    int credit_due [4][$];
    int credit_times [4][$];
    int received [4];
    int credited_early [4];
    int req_arrivals [$];
    int req_credit_due [$];
    int req_credit_times [$];
    int req_received;
    int req_credited_early;
    int rsp_arrivals [$];
    int rsp_credit_due [$];
    int rsp_credit_times [$];
    int rsp_received;
    int rsp_credited_early;
    int ready_pct;
    int markers [4];
    int marker_t [4];
    bit stall [4];
    bit req_stall;
    bit rsp_stall;
    int credit_lag;

    // responder
    int answer;
    int answer_delay;
    int nacks_first;
    bit [13:0] held [$];
    int reserves_seen;

    bit garbage;
    bit noise;
    bit random_idle;

    function new(int which);
      port = which;
      up_drive = 1;
      link = 0;
      both_high = 0;
      gap_pct = 0;
      ready_pct = 100;
      credit_lag = 3;
      answer = ANSWER_ACK;
      answer_delay = 2;
      nacks_first = 0;
      garbage = 0;
      noise = 0;
      random_idle = 0;
      req_stall = 0;
      rsp_stall = 0;
      for (int l = 0; l < 4; l++) begin
        send_state[l] = SEND_IDLE;
        stall[l] = 0;
        markers[l] = 0;
        marker_t[l] = -1;
      end
      clear_link_state();
      data_in = 0;
      valid_in = 0;
      last_in = 0;
      credit_in = 0;
      req_in = 0;
      req_valid_in = 0;
      req_credit_in = 0;
      rsp_in = 0;
      rsp_valid_in = 0;
      rsp_credit_in = 0;
      link_up_in = 0;
    endfunction

    function void clear_link_state();
      for (int l = 0; l < 4; l++) begin
        lane_credits[l] = 0;
        arrivals[l].delete();
        credit_due[l].delete();
        credit_times[l].delete();
        received[l] = 0;
        credited_early[l] = 0;
      end
      req_credits = 0;
      rsp_credits = 0;
      req_arrivals.delete();
      req_credit_due.delete();
      req_credit_times.delete();
      req_received = 0;
      req_credited_early = 0;
      rsp_arrivals.delete();
      rsp_credit_due.delete();
      rsp_credit_times.delete();
      rsp_received = 0;
      rsp_credited_early = 0;
    endfunction


    function int add_stream(int lane, bit [5:0] dest, bit [5:0] source, int words, int abort_after = -1);
      int stream = board.new_stream();
      queued_stream[lane].push_back(stream);
      queued_packet[lane].push_back({dest, source, lane[1:0]});
      queued_pinned[lane].push_back(0);
      queued_words[lane].push_back(words);
      queued_abort_after[lane].push_back(abort_after);
      queued_without_last[lane].push_back(0);
      return stream;
    endfunction

    // a stream with no reserve, for a pinned path
    function int add_pinned(int lane, int words, int abort_after = -1, bit without_last = 0);
      int stream = board.new_stream();
      queued_stream[lane].push_back(stream);
      queued_packet[lane].push_back(0);
      queued_pinned[lane].push_back(1);
      queued_words[lane].push_back(words);
      queued_abort_after[lane].push_back(abort_after);
      queued_without_last[lane].push_back(without_last);
      return stream;
    endfunction

    function bit lane_idle(int lane);
      return send_state[lane] == SEND_IDLE && queued_stream[lane].size() == 0;
    endfunction

    function bit idle();
      for (int l = 0; l < 4; l++)
        if (!lane_idle(l) || arrivals[l].size() > 0 || credit_due[l].size() > 0)
          return 0;
      if (req_queue.size() > 0 || rsp_queue.size() > 0 || held.size() > 0)
        return 0;
      if (req_arrivals.size() > 0 || rsp_arrivals.size() > 0 || req_credit_due.size() > 0 || rsp_credit_due.size() > 0)
        return 0;
      return 1;
    endfunction

    function bit credits_full();
      for (int l = 0; l < 4; l++)
        if (lane_credits[l] != MESH_CREDITS)
          return 0;
      return req_credits == CHANNEL_CREDITS && rsp_credits == CHANNEL_CREDITS;
    endfunction

    function void release_held(bit ack);
      foreach (held[k]) begin
        rsp_queue.push_back({ack, held[k][1:0]});
        rsp_due.push_back(now + 1);
      end
      held.delete();
    endfunction

    function void respond(bit ack, int lane);
      rsp_queue.push_back({ack, lane[1:0]});
      rsp_due.push_back(now + 1);
    endfunction

    function bit was_refused(int stream);
      foreach (refused[k])
        if (refused[k] == stream)
          return 1;
      return 0;
    endfunction

    function void forget_refused(int stream);
      foreach (refused[k])
        if (refused[k] == stream) begin
          refused.delete(k);
          return;
        end
    endfunction

    // drive phase

    function void drive();
      link_up_in = up_drive;
      valid_in = 0;
      last_in = 0;
      credit_in = 0;
      req_valid_in = 0;
      req_credit_in = 0;
      rsp_valid_in = 0;
      rsp_credit_in = 0;

      if (garbage || noise) begin
        for (int k = 0; k < 8; k++)
          data_in[32*k +: 32] = $urandom;
        valid_in = 4'($urandom);
        last_in = 4'($urandom);
        credit_in = 4'($urandom);
        req_in = 14'($urandom);
        req_valid_in = 1'($urandom);
        req_credit_in = 1'($urandom);
        rsp_in = 3'($urandom);
        rsp_valid_in = 1'($urandom);
        rsp_credit_in = 1'($urandom);
        return;
      end

      // packet fields mean nothing while their valid is low
      if (random_idle) begin
        req_in = 14'($urandom);
        rsp_in = 3'($urandom);
      end
      if (!link)
        return;

      // credits for received words
      for (int l = 0; l < 4; l++)
        if (credit_due[l].size() > 0 && credit_due[l][0] <= now) begin
          void'(credit_due[l].pop_front());
          credit_in[l] = 1;
          credit_times[l].push_back(now);
          board.sent_credit(port, l);
        end
      if (req_credit_due.size() > 0 && req_credit_due[0] <= now) begin
        void'(req_credit_due.pop_front());
        req_credit_in = 1;
        req_credit_times.push_back(now);
      end
      if (rsp_credit_due.size() > 0 && rsp_credit_due[0] <= now) begin
        void'(rsp_credit_due.pop_front());
        rsp_credit_in = 1;
        rsp_credit_times.push_back(now);
      end

      // own buffers drain
      for (int l = 0; l < 4; l++)
        if (arrivals[l].size() > 0 && arrivals[l][0] < now && !stall[l] && $urandom_range(99) < ready_pct) begin
          void'(arrivals[l].pop_front());
          schedule_credit(credit_due[l]);
        end
      if (req_arrivals.size() > 0 && req_arrivals[0] < now && !req_stall) begin
        void'(req_arrivals.pop_front());
        schedule_credit(req_credit_due);
      end
      if (rsp_arrivals.size() > 0 && rsp_arrivals[0] < now && !rsp_stall) begin
        void'(rsp_arrivals.pop_front());
        schedule_credit(rsp_credit_due);
      end

      // responses
      if (rsp_queue.size() > 0 && rsp_due[0] <= now && rsp_credits > 0) begin
        rsp_in = rsp_queue.pop_front();
        void'(rsp_due.pop_front());
        rsp_valid_in = 1;
        rsp_credits--;
        board.sent_response(port, rsp_in);
      end

      // next stream on a free lane
      for (int l = 0; l < 4; l++)
        if (send_state[l] == SEND_IDLE && queued_stream[l].size() > 0 && lane_credits[l] == MESH_CREDITS)
          start_next(l);

      // reserves
      if (req_queue.size() > 0 && req_credits > 0) begin
        req_in = req_queue.pop_front();
        req_valid_in = 1;
        req_credits--;
        board.sent_reserve(port, req_in, req_stream.pop_front());
        send_state[req_in[1:0]] = SEND_WAIT;
      end

      // lane words
      for (int l = 0; l < 4; l++) begin
        if (send_state[l] == SEND_STREAM && send_data[l].size() > 0 && lane_credits[l] > 0 &&
            $urandom_range(99) >= gap_pct) begin
          data_in[64*l +: 64] = send_data[l][0];
          valid_in[l] = send_valid[l][0];
          last_in[l] = send_last[l][0];
          lane_credits[l]--;
          board.sent_word(port, l, valid_in[l], last_in[l], data_in[64*l +: 64], send_stream[l]);
          void'(send_data[l].pop_front());
          void'(send_valid[l].pop_front());
          void'(send_last[l].pop_front());
          if (send_data[l].size() == 0)
            send_state[l] = SEND_DRAIN;
        end else if (!valid_in[l])
          data_in[64*l +: 64] = {$urandom, $urandom};
        if (send_state[l] == SEND_DRAIN && lane_credits[l] == MESH_CREDITS)
          send_state[l] = SEND_IDLE;
      end
    endfunction

    // one credit per cycle, credit_lag cycles after the pop
    function void schedule_credit(ref int due [$]);
      int at = now + credit_lag;
      if (due.size() > 0 && due[$] >= at)
        at = due[$] + 1;
      due.push_back(at);
    endfunction

    function void start_next(int lane);
      int stream = queued_stream[lane].pop_front();
      bit [13:0] packet = queued_packet[lane].pop_front();
      bit pinned = queued_pinned[lane].pop_front();
      int words = queued_words[lane].pop_front();
      int abort_after = queued_abort_after[lane].pop_front();
      bit without_last = queued_without_last[lane].pop_front();
      send_stream[lane] = stream;
      send_data[lane].delete();
      send_valid[lane].delete();
      send_last[lane].delete();
      for (int k = 0; k < words; k++) begin
        if (k == abort_after) begin
          send_data[lane].push_back(random_idle ? {$urandom, $urandom} : 64'd0);
          send_valid[lane].push_back(0);
          send_last[lane].push_back(1);
          break;
        end
        send_data[lane].push_back(make_word(stream, k));
        send_valid[lane].push_back(1);
        send_last[lane].push_back(k == words - 1 && !without_last);
      end
      if (pinned)
        send_state[lane] = SEND_STREAM;
      else begin
        req_queue.push_back(packet);
        req_stream.push_back(stream);
        send_state[lane] = SEND_RESERVE;
      end
    endfunction

    // sample phase

    function void sample();
      bit both = link_up_out === 1'b1 && up_drive;
      if (both)
        both_high++;
      else
        both_high = 0;
      if (link && !both)
        go_down();
      if (!link && both_high >= 4 && !garbage && !noise)
        go_up();

      for (int l = 0; l < 4; l++)
        if (credit_out[l] === 1'b1) begin
          lane_credits[l]++;
          if (lane_credits[l] > MESH_CREDITS)
            fail($sformatf("%s returned more credits than words sent", lane_name(4 * port + l)));
        end
      if (req_credit_out === 1'b1) begin
        req_credits++;
        if (req_credits > CHANNEL_CREDITS)
          fail($sformatf("%s returned more request credits than reserves sent", port_name(port)));
      end
      if (rsp_credit_out === 1'b1) begin
        rsp_credits++;
        if (rsp_credits > CHANNEL_CREDITS)
          fail($sformatf("%s returned more response credits than responses sent", port_name(port)));
      end

      for (int l = 0; l < 4; l++)
        if (valid_out[l] === 1'b1 || last_out[l] === 1'b1) begin
          board.got_word(port, l, valid_out[l], last_out[l], data_out[64*l +: 64]);
          if (valid_out[l] !== 1'b1) begin
            markers[l]++;
            marker_t[l] = now;
          end
          if (link) begin
            received[l]++;
            credited_early[l] += count_before(credit_times[l], now - 2);
            if (received[l] - credited_early[l] > MESH_CREDITS)
              fail($sformatf("%s overflowed the neighbour's lane buffer", lane_name(4 * port + l)));
            arrivals[l].push_back(now);
          end
        end

      if (req_valid_out === 1'b1) begin
        board.got_reserve(port, req_out);
        if (link) begin
          req_received++;
          req_credited_early += count_before(req_credit_times, now - 2);
          if (req_received - req_credited_early > CHANNEL_CREDITS)
            fail($sformatf("%s overflowed the neighbour's request buffer", port_name(port)));
          req_arrivals.push_back(now);
          answer_reserve(req_out);
        end
      end

      if (rsp_valid_out === 1'b1) begin
        board.got_response(port, rsp_out);
        if (link) begin
          rsp_received++;
          rsp_credited_early += count_before(rsp_credit_times, now - 2);
          if (rsp_received - rsp_credited_early > CHANNEL_CREDITS)
            fail($sformatf("%s overflowed the neighbour's response buffer", port_name(port)));
          rsp_arrivals.push_back(now);
          take_response(rsp_out);
        end
      end
    endfunction

    // credits old enough for the tile to have used
    function int count_before(ref int times [$], input int limit);
      int count = 0;
      while (times.size() > 0 && times[0] <= limit) begin
        void'(times.pop_front());
        count++;
      end
      return count;
    endfunction

    function void answer_reserve(bit [13:0] packet);
      reserves_seen++;
      if (answer == ANSWER_HOLD) begin
        held.push_back(packet);
        return;
      end
      rsp_queue.push_back({answer == ANSWER_ACK && nacks_first == 0, packet[1:0]});
      rsp_due.push_back(now + answer_delay);
      if (nacks_first > 0)
        nacks_first--;
    endfunction

    function void take_response(bit [2:0] response);
      int lane = response[1:0];
      if (send_state[lane] != SEND_WAIT)
        return;
      if (response[2])
        send_state[lane] = SEND_STREAM;
      else begin
        refused.push_back(send_stream[lane]);
        send_data[lane].delete();
        send_valid[lane].delete();
        send_last[lane].delete();
        send_state[lane] = SEND_IDLE;
      end
    endfunction

    // link fell, drop everything held
    function void go_down();
      link = 0;
      for (int l = 0; l < 4; l++) begin
        if (send_state[l] != SEND_IDLE && send_state[l] != SEND_DRAIN && model.streams[send_stream[l]].fate == OPEN &&
            model.streams[send_stream[l]].words_in == 0 && model.streams[send_stream[l]].reserve_in_t < 0)
          model.streams[send_stream[l]].fate = REFUSED;
        send_data[l].delete();
        send_valid[l].delete();
        send_last[l].delete();
        send_state[l] = SEND_IDLE;
      end
      foreach (req_stream[k])
        if (model.streams[req_stream[k]].fate == OPEN)
          model.streams[req_stream[k]].fate = REFUSED;
      req_queue.delete();
      req_stream.delete();
      rsp_queue.delete();
      rsp_due.delete();
      held.delete();
      clear_link_state();
    endfunction

    function void go_up();
      link = 1;
      clear_link_state();
      for (int l = 0; l < 4; l++)
        lane_credits[l] = MESH_CREDITS;
      req_credits = CHANNEL_CREDITS;
      rsp_credits = CHANNEL_CREDITS;
    endfunction

  endclass

  hf_mesh_neighbour neighbour [4];

endpackage

`endif
