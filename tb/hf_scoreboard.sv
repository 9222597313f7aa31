`timescale 1ns/1ps

`ifndef HF_SCOREBOARD_SV
`define HF_SCOREBOARD_SV

`include "tb/hf_ref_model.sv"

package hf_score_pkg;

  import hf_ref_pkg::*;

  // the counters and STATUS follow traffic at a latency that the
  // specification leaves open, so a read of them is judged against the
  // model's values from READ_SLACK cycles before its address was accepted
  // to READ_SLACK cycles after its data returned
  localparam int READ_SLACK = 12;
  localparam int HISTORY = 256;

  class hf_scoreboard;

    hf_ref_model model;

    // words inside the tile, by stream
    logic [63:0] flight_data [int][$];
    bit flight_valid [int][$];
    bit flight_last [int][$];

    bit may_stay_open [int];

    // link meter, by port and lane
    bit meter_on [4];
    int meter_times [4][4][$];

    // latest packet times, by port
    int rsp_in_t [4];
    int rsp_out_t [4];
    int req_out_t [4];
    int req_times [4][$];
    bit [13:0] req_packets [4][$];
    int reserves_out [4];
    int words_out [20];
    int checked_words;
    int checked_aborts;
    int responses_out;

    // register reads
    int register_reads;
    int moving_reads;
    int read_address [$];
    bit [31:0] read_value [$];
    int read_accepted [$];
    int read_returned [$];
    bit [31:0] floor_seen [HISTORY][20];
    longint ceiling_seen [HISTORY][20];
    bit [11:0] status_seen [HISTORY];
    bit [11:0] sure_seen [HISTORY];

    function new(hf_ref_model tile_model);
      model = tile_model;
      for (int p = 0; p < 4; p++) begin
        rsp_in_t[p] = -1;
        rsp_out_t[p] = -1;
        req_out_t[p] = -1;
      end
    endfunction

    function int new_stream();
      return model.new_stream();
    endfunction

    // source side

    function void sent_reserve(int port, bit [13:0] packet, int stream);
      model.req_in(port, packet, stream);
    endfunction

    function void sent_response(int port, bit [2:0] response);
      rsp_in_t[port] = now;
      model.rsp_in(port, response);
    endfunction

    function void sent_credit(int port, int lane);
      model.credit_in(port, lane);
    endfunction

    function void sent_word(int port, int lane, bit valid, bit last, logic [63:0] data, int stream);
      flight_data[stream].push_back(data);
      flight_valid[stream].push_back(valid);
      flight_last[stream].push_back(last);
      model.word_in(port, lane, valid, last, stream);
    endfunction

    function void sent_beat(int lane, logic [63:0] data, bit last, bit [5:0] dest, int stream);
      model.inj_beat(lane, last, dest, stream);
      flight_data[stream].push_back(data);
      flight_valid[stream].push_back(1);
      flight_last[stream].push_back(last);
    endfunction

    function void got_read(int address, logic [31:0] data, logic [1:0] response, int accepted);
      bit [1:0] expected_response;
      bit exact;
      bit [31:0] expected = model.reg_expect(address, accepted, expected_response, exact);
      register_reads++;
      if (response !== expected_response)
        fail($sformatf("AXI4-Lite read %03x: rresp %0d, expected %0d", address, response, expected_response));
      if (^data === 1'bx)
        fail($sformatf("AXI4-Lite read %03x returned %08x", address, data));
      if (exact) begin
        if (data !== expected)
          fail($sformatf("AXI4-Lite read %03x: %08x, expected %08x", address, data, expected));
        return;
      end
      read_address.push_back(address);
      read_value.push_back(data);
      read_accepted.push_back(accepted);
      read_returned.push_back(now);
    endfunction

    function void judge_read();
      int address = read_address.pop_front();
      bit [31:0] value = read_value.pop_front();
      int first = read_accepted.pop_front() - READ_SLACK;
      int last = read_returned.pop_front() + READ_SLACK;
      if (last > now)
        last = now;
      if (first < now - HISTORY + 1)
        first = now - HISTORY + 1;
      if (first < 1)
        first = 1;
      if (address == 'h010) begin
        bit [11:0] ones = 0;
        bit [11:0] zeros = 0;
        bit [11:0] sure = 12'hFFF;
        for (int c = first; c <= last; c++) begin
          ones |= status_seen[c % HISTORY];
          zeros |= ~status_seen[c % HISTORY];
          sure &= sure_seen[c % HISTORY];
        end
        if (value[31:12] != 0)
          fail($sformatf("STATUS read %08x sets bits that are not listed", value));
        for (int b = 0; b < 12; b++)
          if (sure[b] && !(value[b] ? ones[b] : zeros[b]))
            fail($sformatf("STATUS read %08x: bit %0d was %0d in the model from cycle %0d to %0d", value, b, !value[b],
                           first, last));
        if ((ones & zeros) != 0)
          moving_reads++;
      end else begin
        int index = model.counter_index(address);
        longint floor = NO_CEILING;
        longint ceiling = 0;
        for (int c = first; c <= last; c++) begin
          if (floor_seen[c % HISTORY][index] < floor)
            floor = floor_seen[c % HISTORY][index];
          if (ceiling_seen[c % HISTORY][index] > ceiling)
            ceiling = ceiling_seen[c % HISTORY][index];
        end
        if (value < floor || value > ceiling)
          fail($sformatf("AXI4-Lite read %03x: %0d, expected %0d to %0d from the model between cycles %0d and %0d",
                         address, value, floor, ceiling, first, last));
        if (floor != ceiling)
          moving_reads++;
      end
    endfunction

    // model values by cycle, and reads old enough to judge
    function void tick();
      int slot = now % HISTORY;
      for (int index = 0; index < 20; index++) begin
        floor_seen[slot][index] = model.counter(index);
        ceiling_seen[slot][index] = model.counter_ceiling(index);
      end
      status_seen[slot] = model.status();
      sure_seen[slot] = model.status_sure();
      while (read_returned.size() > 0 && now >= read_returned[0] + READ_SLACK)
        judge_read();
    endfunction

    // sink side

    function void got_reserve(int port, bit [13:0] packet);
      req_out_t[port] = now;
      req_times[port].push_back(now);
      req_packets[port].push_back(packet);
      reserves_out[port]++;
      model.req_out(port, packet);
    endfunction

    function void got_response(int port, bit [2:0] response);
      rsp_out_t[port] = now;
      responses_out++;
      model.rsp_out(port, response);
    endfunction

    function void got_word(int port, int lane, bit valid, bit last, logic [63:0] data);
      int stream;
      stream = model.word_out(port, lane, valid, last, data);
      if (stream == 0)
        return;
      compare(stream, valid, last, data, lane_name(4 * port + lane));
      if (valid) begin
        words_out[4 * port + lane]++;
        if (meter_on[port])
          meter_times[port][lane].push_back(now);
      end
    endfunction

    function void got_beat(int lane, logic [63:0] data, bit last, bit [5:0] tid, bit user);
      int stream;
      stream = model.ej_beat(lane, data, last, tid, user);
      compare(stream, !user, last, data, $sformatf("ejection lane %0d", lane));
      words_out[16 + lane]++;
    endfunction

    function void compare(int stream, bit valid, bit last, logic [63:0] data, string where);
      bit abort_queued = 0;
      if (!flight_data.exists(stream)) begin
        flight_data[stream] = {};
        flight_valid[stream] = {};
        flight_last[stream] = {};
      end
      for (int k = 0; k < flight_valid[stream].size(); k++)
        if (!flight_valid[stream][k])
          abort_queued = 1;

      // abort marker or tuser beat
      if (!valid) begin
        checked_aborts++;
        if (abort_queued && flight_valid[stream].size() > 0 && flight_valid[stream][0])
          fail($sformatf("%s: abort of stream %0d overtook word %0d", where, stream,
                         word_index(flight_data[stream][0])));
        flight_data[stream].delete();
        flight_valid[stream].delete();
        flight_last[stream].delete();
        return;
      end

      if (flight_data[stream].size() == 0)
        fail($sformatf("%s: word %0d of stream %0d was never sent or came twice", where, word_index(data), stream));
      if (!flight_valid[stream][0])
        fail($sformatf("%s: word %0d of stream %0d where its abort marker was due", where, word_index(data), stream));
      if (flight_data[stream][0] !== data || flight_last[stream][0] !== last)
        fail($sformatf("%s: stream %0d expected word %0d (%016x last %0d), got word %0d (%016x last %0d)", where,
                       stream, word_index(flight_data[stream][0]), flight_data[stream][0], flight_last[stream][0],
                       word_index(data), data, last));
      void'(flight_data[stream].pop_front());
      void'(flight_valid[stream].pop_front());
      void'(flight_last[stream].pop_front());
      checked_words++;
    endfunction

    function void rclk_reset();
      flight_data.delete();
      flight_valid.delete();
      flight_last.delete();
      model.rclk_reset();
    endfunction

    function bit stream_finished(int stream);
      hf_stream record = model.streams[stream];
      if (record.fate == OPEN)
        return 0;
      if (record.fate == DONE && flight_data.exists(stream) && flight_data[stream].size() > 0)
        return 0;
      return 1;
    endfunction

    function int open_streams();
      int count = 0;
      foreach (model.streams[id])
        if (model.streams[id].fate == OPEN && !may_stay_open.exists(id))
          count++;
      return count;
    endfunction

    function string summary();
      int reserves = 0;
      int beats = 0;
      foreach (reserves_out[p])
        reserves += reserves_out[p];
      for (int m = 16; m < 20; m++)
        beats += words_out[m];
      return $sformatf("%0d streams, %0d words and %0d abort markers checked (%0d of them ejection beats), %0d reserves, %0d responses, %0d register reads (%0d while their value moved)",
                       model.next_id - 1, checked_words, checked_aborts, beats, reserves, responses_out, register_reads,
                       moving_reads);
    endfunction

    function void final_check();
      while (read_returned.size() > 0)
        judge_read();
      foreach (model.streams[id]) begin
        hf_stream record = model.streams[id];
        if (record.fate == OPEN && !may_stay_open.exists(id))
          fail($sformatf("stream %0d from %s is unfinished: %0d words in, %0d out", id,
                         record.src >= 0 ? lane_name(record.src) : "nowhere", record.words_in, record.words_out));
        if (record.fate == DONE && flight_data.exists(id) && flight_data[id].size() > 0)
          fail($sformatf("stream %0d ended with %0d words undelivered", id, flight_data[id].size()));
      end
      for (int p = 0; p < 4; p++)
        if (model.owed_lane[p].size() > 0)
          fail($sformatf("response owed to %s never left", port_name(p)));
    endfunction

    // bits per cycle while all four lanes stream
    function real link_rate(int port);
      int first = 0;
      int last = NEVER;
      int words = 0;
      for (int lane = 0; lane < 4; lane++) begin
        if (meter_times[port][lane].size() < 2)
          return 0.0;
        if (meter_times[port][lane][0] > first)
          first = meter_times[port][lane][0];
        if (meter_times[port][lane][$] < last)
          last = meter_times[port][lane][$];
      end
      if (last <= first)
        return 0.0;
      for (int lane = 0; lane < 4; lane++)
        foreach (meter_times[port][lane][k])
          if (meter_times[port][lane][k] >= first && meter_times[port][lane][k] <= last)
            words++;
      return 64.0 * words / (last - first + 1);
    endfunction

    function void meter_clear(int port);
      for (int lane = 0; lane < 4; lane++)
        meter_times[port][lane].delete();
    endfunction

  endclass

  hf_scoreboard board;

endpackage

`endif
