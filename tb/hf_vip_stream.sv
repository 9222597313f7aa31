`timescale 1ns/1ps

`ifndef HF_VIP_STREAM_SV
`define HF_VIP_STREAM_SV

`include "tb/hf_scoreboard.sv"

package hf_stream_pkg;

  import hf_ref_pkg::*;
  import hf_score_pkg::*;

  // injection lanes
  class hf_stream_source;

    logic [255:0] tdata;
    logic [3:0] tvalid;
    logic [3:0] tlast;
    logic [23:0] tdest;
    logic [3:0] tready;

    logic [63:0] beat_data [4][$];
    bit beat_last [4][$];
    bit [5:0] beat_dest [4][$];
    int beat_stream [4][$];
    int gap_pct [4];
    int accepted [4];
    bit random_idle;

    function new();
      tdata = 0;
      tvalid = 0;
      tlast = 0;
      tdest = 0;
      for (int l = 0; l < 4; l++)
        gap_pct[l] = 0;
    endfunction

    function int add_stream(int lane, bit [5:0] dest, int words);
      int stream = board.new_stream();
      for (int k = 0; k < words; k++) begin
        beat_data[lane].push_back(make_word(stream, k));
        beat_last[lane].push_back(k == words - 1);
        beat_dest[lane].push_back(k == 0 || !random_idle ? dest : 6'($urandom));
        beat_stream[lane].push_back(stream);
      end
      return stream;
    endfunction

    function bit idle();
      for (int l = 0; l < 4; l++)
        if (beat_data[l].size() > 0)
          return 0;
      return 1;
    endfunction

    function bit lane_idle(int lane);
      return beat_data[lane].size() == 0;
    endfunction

    function void drive();
      for (int l = 0; l < 4; l++) begin
        if (tvalid[l])
          continue;
        if (beat_data[l].size() > 0 && $urandom_range(99) >= gap_pct[l]) begin
          tvalid[l] = 1;
          tdata[64*l +: 64] = beat_data[l][0];
          tlast[l] = beat_last[l][0];
          tdest[6*l +: 6] = beat_dest[l][0];
        end else begin
          tdata[64*l +: 64] = {$urandom, $urandom};
          tlast[l] = 1'($urandom);
          tdest[6*l +: 6] = 6'($urandom);
        end
      end
    endfunction

    function void sample();
      for (int l = 0; l < 4; l++)
        if (tvalid[l] && tready[l] === 1'b1) begin
          board.sent_beat(l, beat_data[l][0], beat_last[l][0], beat_dest[l][0], beat_stream[l][0]);
          void'(beat_data[l].pop_front());
          void'(beat_last[l].pop_front());
          void'(beat_dest[l].pop_front());
          void'(beat_stream[l].pop_front());
          accepted[l]++;
          tvalid[l] = 0;
        end
    endfunction

  endclass

  // ejection lanes
  class hf_stream_sink;

    logic [3:0] tready;
    logic [255:0] tdata;
    logic [3:0] tvalid;
    logic [3:0] tlast;
    logic [23:0] tid;
    logic [3:0] tuser;

    int ready_pct [4];
    bit stall [4];
    int every [4];
    bit waiting [4];
    logic [63:0] held_data [4];
    logic held_last [4];
    logic [5:0] held_tid [4];
    logic held_user [4];
    bit in_reset;
    int beats [4];

    function new();
      tready = 0;
      for (int l = 0; l < 4; l++) begin
        ready_pct[l] = 100;
        stall[l] = 0;
        every[l] = 1;
        waiting[l] = 0;
      end
    endfunction

    function void drive();
      for (int l = 0; l < 4; l++)
        tready[l] = !stall[l] && $urandom_range(99) < ready_pct[l] && now % every[l] == 0;
    endfunction

    function void sample();
      for (int l = 0; l < 4; l++) begin
        if (in_reset) begin
          waiting[l] = 0;
          continue;
        end
        if (waiting[l]) begin
          if (tvalid[l] !== 1'b1)
            fail($sformatf("ejection lane %0d dropped tvalid before tready", l));
          if (tdata[64*l +: 64] !== held_data[l] || tlast[l] !== held_last[l] || tid[6*l +: 6] !== held_tid[l] ||
              tuser[l] !== held_user[l])
            fail($sformatf("ejection lane %0d changed a beat while tready was low", l));
        end
        waiting[l] = 0;
        if (tvalid[l] === 1'b1) begin
          if (tready[l]) begin
            board.got_beat(l, tdata[64*l +: 64], tlast[l], tid[6*l +: 6], tuser[l]);
            beats[l]++;
          end else begin
            waiting[l] = 1;
            held_data[l] = tdata[64*l +: 64];
            held_last[l] = tlast[l];
            held_tid[l] = tid[6*l +: 6];
            held_user[l] = tuser[l];
          end
        end
      end
    endfunction

  endclass

  hf_stream_source source;
  hf_stream_sink sink;

endpackage

`endif
