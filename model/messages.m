const
  TILE_COUNT: 3;
  SOURCE_COUNT: 3;
  MESH_LANES: 1;
  EJECTION_LANES: 1;
  LANE_DEPTH: 2;
  EJECTION_DEPTH: 1;
  CHANNEL_DEPTH: 2;
  WORDS: 2;
  STREAMS: 1;
  LINK_DOWNS: 3;

type
  tile_t: 0..TILE_COUNT-1;
  port_t: enum { west, east, local };
  lane_t: 0..1;
  source_t: 0..SOURCE_COUNT-1;
  stream_t: 0..STREAMS-1;
  sequence_t: 0..WORDS-1;
  credit_t: 0..LANE_DEPTH;

  kind_t: enum { data_word, last_word, abort_marker };
  lane_state_t: enum { free, reserved, committed, aborting, draining };
  source_state_t: enum { idle, waiting, backoff, streaming };

  -- source, stream and sequence are checking tags only, the link carries none
  word_t: record
    kind: kind_t;
    source: source_t;
    stream: stream_t;
    sequence: sequence_t;
  end;

  lane_buffer_t: record
    count: 0..LANE_DEPTH;
    entry: array [0..LANE_DEPTH-1] of word_t;
    discard: boolean;
  end;

  ejection_buffer_t: record
    count: 0..EJECTION_DEPTH;
    entry: array [0..EJECTION_DEPTH-1] of word_t;
    expected: sequence_t;
  end;

  -- committed means the select is set, aborting means committed with the
  -- select cleared and an abort marker still to send
  output_lane_t: record
    state: lane_state_t;
    owner_port: port_t;
    owner_lane: lane_t;
    orphan: boolean;
    credits: credit_t;
    returning: credit_t;
    source: source_t;
    stream: stream_t;
  end;

  reserve_t: record
    source: source_t;
    stream: stream_t;
    lane: lane_t;
  end;

  response_t: record
    ack: boolean;
    lane: lane_t;
  end;

  request_channel_t: record
    count: 0..CHANNEL_DEPTH;
    entry: array [0..CHANNEL_DEPTH-1] of reserve_t;
  end;

  response_channel_t: record
    count: 0..CHANNEL_DEPTH;
    entry: array [0..CHANNEL_DEPTH-1] of response_t;
  end;

  injection_lane_t: record
    state: source_state_t;
    stream: 0..STREAMS;
    sent: 0..WORDS;
  end;

var
  lanes: array [tile_t] of array [port_t] of array [lane_t] of output_lane_t;
  inputs: array [tile_t] of array [port_t] of array [lane_t] of lane_buffer_t;
  ejection: array [tile_t] of array [lane_t] of ejection_buffer_t;
  requests: array [tile_t] of array [port_t] of request_channel_t;
  responses: array [tile_t] of array [port_t] of response_channel_t;
  sources: array [source_t] of injection_lane_t;
  link_up: array [tile_t] of array [port_t] of boolean;
  link_downs: 0..LINK_DOWNS;

-- three tiles in a row with eastbound circuits only
--   source 0: tile 0, injection lane 0, to tile 1
--   source 1: tile 0, injection lane 1, to tile 2
--   source 2: tile 1, injection lane 0, to tile 2
-- sources 0 and 1 meet on the east lane of tile 0, sources 1 and 2 on the
-- east lane of tile 1 and on the ejection lane of tile 2

function source_tile(s: source_t): tile_t;
begin
  if s = 2 then return 1; endif;
  return 0;
end;

function source_lane(s: source_t): lane_t;
begin
  if s = 1 then return 1; endif;
  return 0;
end;

function destination(s: source_t): tile_t;
begin
  if s = 0 then return 1; endif;
  return 2;
end;

function source_at(t: tile_t; l: lane_t): source_t;
begin
  for s: source_t do
    if source_tile(s) = t & source_lane(s) = l then return s; endif;
  endfor;
  error "no injection lane at this tile and lane";
end;

function route(t: tile_t; d: tile_t): port_t;
begin
  if d > t then return east; endif;
  if d < t then return west; endif;
  return local;
end;

function has_neighbour(t: tile_t; p: port_t): boolean;
begin
  return (p = east & t < TILE_COUNT-1) | (p = west & t > 0);
end;

function neighbour(t: tile_t; p: port_t): tile_t;
begin
  if p = east then return t+1; endif;
  return t-1;
end;

function opposite(p: port_t): port_t;
begin
  if p = east then return west; endif;
  return east;
end;

function lane_count(p: port_t): 0..2;
begin
  if p = local then return EJECTION_LANES; endif;
  return MESH_LANES;
end;

function is_lane(p: port_t; m: lane_t): boolean;
begin
  return m < lane_count(p);
end;

function full_credits(p: port_t): credit_t;
begin
  if p = local then return EJECTION_DEPTH; endif;
  return LANE_DEPTH;
end;

-- both ends of a mesh link accept traffic
function link_open(t: tile_t; p: port_t): boolean;
begin
  if !has_neighbour(t, p) then return false; endif;
  return link_up[t][p] & link_up[neighbour(t, p)][opposite(p)];
end;

function peer_down(t: tile_t; p: port_t): boolean;
begin
  if !has_neighbour(t, p) then return false; endif;
  return !link_up[neighbour(t, p)][opposite(p)];
end;

function selected(t: tile_t; p: port_t; l: lane_t): boolean;
begin
  for q: port_t do
    for m: lane_t do
      if is_lane(q, m) then
        if lanes[t][q][m].state = committed then
          if lanes[t][q][m].owner_port = p & lanes[t][q][m].owner_lane = l then return true; endif;
        endif;
      endif;
    endfor;
  endfor;
  return false;
end;

-- a lane that holds a circuit for its owner, counting a reserve whose owner
-- link has gone down since it passed as no longer held
function holds(t: tile_t; q: port_t; m: lane_t): boolean;
begin
  if !is_lane(q, m) then return false; endif;
  return lanes[t][q][m].state = committed
         | (lanes[t][q][m].state = reserved & !lanes[t][q][m].orphan);
end;

function owners_unique(t: tile_t): boolean;
begin
  for q: port_t do
    for m: lane_t do
      if holds(t, q, m) then
        for r: port_t do
          for n: lane_t do
            if (r != q | n != m) & holds(t, r, n) then
              if lanes[t][q][m].owner_port = lanes[t][r][n].owner_port
                 & lanes[t][q][m].owner_lane = lanes[t][r][n].owner_lane then
                return false;
              endif;
            endif;
          endfor;
        endfor;
      endif;
    endfor;
  endfor;
  return true;
end;

function held_from(t: tile_t; p: port_t; l: lane_t): boolean;
begin
  for q: port_t do
    for m: lane_t do
      if holds(t, q, m) then
        if lanes[t][q][m].owner_port = p & lanes[t][q][m].owner_lane = l then return true; endif;
      endif;
    endfor;
  endfor;
  return false;
end;

-- lowest free lane of a port, 2 when none
function free_lane(t: tile_t; q: port_t): 0..2;
begin
  if q != local & !link_up[t][q] then return 2; endif;
  for m: lane_t do
    if is_lane(q, m) then
      if lanes[t][q][m].state = free then return m; endif;
    endif;
  endfor;
  return 2;
end;

function request_room(t: tile_t; p: port_t): boolean;
begin
  if p = local | !link_open(t, p) then return true; endif;
  return requests[neighbour(t, p)][opposite(p)].count < CHANNEL_DEPTH;
end;

function response_room(t: tile_t; p: port_t): boolean;
begin
  if p = local | !link_open(t, p) then return true; endif;
  return responses[neighbour(t, p)][opposite(p)].count < CHANNEL_DEPTH;
end;

-- a reserve can go on when both its forward and its answer have room
function reserve_ready(t: tile_t; p: port_t): boolean;
var q: port_t;
begin
  if requests[t][p].count = 0 then return false; endif;
  q := route(t, destination(requests[t][p].entry[0].source));
  return request_room(t, q) & response_room(t, p);
end;

function response_ready(t: tile_t; q: port_t): boolean;
var m: lane_t;
begin
  if responses[t][q].count = 0 then return false; endif;
  m := responses[t][q].entry[0].lane;
  if lanes[t][q][m].state != reserved then return true; endif;
  return response_room(t, lanes[t][q][m].owner_port);
end;

function word_ready(t: tile_t; p: port_t; l: lane_t): boolean;
var s: source_t;
begin
  if p = local then
    s := source_at(t, l);
    return sources[s].state = streaming & sources[s].sent < WORDS;
  endif;
  return inputs[t][p][l].count > 0 & !inputs[t][p][l].discard;
end;

function quiet(): boolean;
begin
  for s: source_t do
    if sources[s].state != idle | sources[s].stream != STREAMS then return false; endif;
  endfor;
  for t: tile_t do
    for p: port_t do
      if has_neighbour(t, p) & !link_up[t][p] then return false; endif;
      if requests[t][p].count > 0 | responses[t][p].count > 0 then return false; endif;
      for m: lane_t do
        if is_lane(p, m) then
          if lanes[t][p][m].returning > 0 | lanes[t][p][m].state = aborting then return false; endif;
        endif;
        if has_neighbour(t, p) & m < MESH_LANES then
          if inputs[t][p][m].count > 0 | inputs[t][p][m].discard then return false; endif;
        endif;
      endfor;
    endfor;
    for m: lane_t do
      if m < EJECTION_LANES then
        if ejection[t][m].count > 0 then return false; endif;
      endif;
    endfor;
  endfor;
  return true;
end;

-- channels

procedure push_request(t: tile_t; p: port_t; r: reserve_t);
begin
  if requests[t][p].count = CHANNEL_DEPTH then error "request channel overflow"; endif;
  requests[t][p].entry[requests[t][p].count] := r;
  requests[t][p].count := requests[t][p].count + 1;
end;

procedure pop_request(t: tile_t; p: port_t);
begin
  for i: 0..CHANNEL_DEPTH-2 do
    requests[t][p].entry[i] := requests[t][p].entry[i+1];
  endfor;
  undefine requests[t][p].entry[CHANNEL_DEPTH-1];
  requests[t][p].count := requests[t][p].count - 1;
end;

procedure pop_response(t: tile_t; p: port_t);
begin
  for i: 0..CHANNEL_DEPTH-2 do
    responses[t][p].entry[i] := responses[t][p].entry[i+1];
  endfor;
  undefine responses[t][p].entry[CHANNEL_DEPTH-1];
  responses[t][p].count := responses[t][p].count - 1;
end;

procedure deliver_response(s: source_t; ack: boolean);
begin
  if sources[s].state != waiting then error "response at an injection lane that sent no reserve"; endif;
  if ack then
    sources[s].state := streaming;
    sources[s].sent := 0;
  else
    sources[s].state := backoff;
  endif;
end;

-- a response leaves on port p toward the owner lane l
procedure respond(t: tile_t; p: port_t; l: lane_t; ack: boolean);
var peer: tile_t;
begin
  if p = local then
    deliver_response(source_at(t, l), ack);
  elsif link_open(t, p) then
    peer := neighbour(t, p);
    if responses[peer][opposite(p)].count = CHANNEL_DEPTH then error "response channel overflow"; endif;
    responses[peer][opposite(p)].entry[responses[peer][opposite(p)].count].ack := ack;
    responses[peer][opposite(p)].entry[responses[peer][opposite(p)].count].lane := l;
    responses[peer][opposite(p)].count := responses[peer][opposite(p)].count + 1;
  endif;
end;

-- lane table

procedure make_free(t: tile_t; q: port_t; m: lane_t);
begin
  lanes[t][q][m].state := free;
  lanes[t][q][m].orphan := false;
  undefine lanes[t][q][m].owner_port;
  undefine lanes[t][q][m].owner_lane;
  undefine lanes[t][q][m].source;
  undefine lanes[t][q][m].stream;
end;

procedure claim(t: tile_t; q: port_t; m: lane_t; p: port_t; r: reserve_t);
begin
  if lanes[t][q][m].state != free then error "reserve claimed a lane that is not free"; endif;
  lanes[t][q][m].owner_port := p;
  lanes[t][q][m].owner_lane := r.lane;
  lanes[t][q][m].source := r.source;
  lanes[t][q][m].stream := r.stream;
end;

-- credit pulse back to the lane that feeds input lane (t, p, l)
procedure return_credit(t: tile_t; p: port_t; l: lane_t);
var peer: tile_t;
begin
  if link_open(t, p) then
    peer := neighbour(t, p);
    if lanes[peer][opposite(p)][l].credits + lanes[peer][opposite(p)][l].returning >= LANE_DEPTH then
      error "credit returned to a full counter";
    endif;
    lanes[peer][opposite(p)][l].returning := lanes[peer][opposite(p)][l].returning + 1;
  endif;
end;

function pop_input(t: tile_t; p: port_t; l: lane_t): word_t;
var w: word_t;
begin
  w := inputs[t][p][l].entry[0];
  for i: 0..LANE_DEPTH-2 do
    inputs[t][p][l].entry[i] := inputs[t][p][l].entry[i+1];
  endfor;
  undefine inputs[t][p][l].entry[LANE_DEPTH-1];
  inputs[t][p][l].count := inputs[t][p][l].count - 1;
  return_credit(t, p, l);
  return w;
end;

-- a word enters the X register of output lane (t, q, m)
procedure send_word(t: tile_t; q: port_t; m: lane_t; w: word_t);
var peer: tile_t;
begin
  if lanes[t][q][m].credits = 0 then error "word sent without a credit"; endif;
  lanes[t][q][m].credits := lanes[t][q][m].credits - 1;

  if q = local then
    if ejection[t][m].count = EJECTION_DEPTH then error "ejection buffer overflow"; endif;
    ejection[t][m].entry[ejection[t][m].count] := w;
    ejection[t][m].count := ejection[t][m].count + 1;
  elsif link_open(t, q) then
    peer := neighbour(t, q);
    alias buffer: inputs[peer][opposite(q)][m] do
      if buffer.count = LANE_DEPTH then error "lane buffer overflow"; endif;
      if !buffer.discard & !selected(peer, opposite(q), m) then
        error "data word arrived on an input lane that feeds no committed lane";
      endif;
      buffer.entry[buffer.count] := w;
      buffer.count := buffer.count + 1;
    endalias;
  endif;

  if w.kind != data_word then
    lanes[t][q][m].state := draining;
  endif;
end;

-- link state

procedure abandon_stream(s: source_t);
begin
  sources[s].state := idle;
  sources[s].stream := sources[s].stream + 1;
  undefine sources[s].sent;
end;

procedure tear_down(t: tile_t; d: port_t);
begin
  link_up[t][d] := false;

  -- lanes toward the link
  for m: lane_t do
    if is_lane(d, m) then
      alias lane: lanes[t][d][m] do
        if lane.state = reserved then
          -- an orphan's owner lane may already carry a new reserve
          if !lane.orphan then
            respond(t, lane.owner_port, lane.owner_lane, false);
          endif;
          make_free(t, d, m);
        elsif lane.state = committed then
          if lane.owner_port = local then
            abandon_stream(source_at(t, lane.owner_lane));
          else
            inputs[t][lane.owner_port][lane.owner_lane].discard := true;
          endif;
          lane.state := draining;
        elsif lane.state = aborting then
          lane.state := draining;
        endif;
        lane.credits := 0;
        lane.returning := 0;
      endalias;
    endif;
  endfor;

  -- lanes fed from the link
  for q: port_t do
    for m: lane_t do
      if is_lane(q, m) then
        alias lane: lanes[t][q][m] do
          if lane.state != free then
            if lane.owner_port = d then
              if lane.state = committed then
                lane.state := aborting;
              elsif lane.state = reserved then
                lane.orphan := true;
              endif;
            endif;
          endif;
        endalias;
      endif;
    endfor;
  endfor;

  -- buffers of the link
  for l: lane_t do
    if l < MESH_LANES then
      inputs[t][d][l].count := 0;
      inputs[t][d][l].discard := false;
      undefine inputs[t][d][l].entry;
    endif;
  endfor;
  requests[t][d].count := 0;
  undefine requests[t][d].entry;
  responses[t][d].count := 0;
  undefine responses[t][d].entry;
end;

procedure refill(t: tile_t; d: port_t);
begin
  link_up[t][d] := true;
  for m: lane_t do
    if is_lane(d, m) then
      lanes[t][d][m].credits := LANE_DEPTH;
      if lanes[t][d][m].state = draining then make_free(t, d, m); endif;
    endif;
  endfor;
end;

startstate
begin
  undefine lanes;
  undefine inputs;
  undefine ejection;
  undefine requests;
  undefine responses;
  undefine sources;
  for t: tile_t do
    for p: port_t do
      link_up[t][p] := p = local | has_neighbour(t, p);
      requests[t][p].count := 0;
      responses[t][p].count := 0;
      for m: lane_t do
        if is_lane(p, m) then
          make_free(t, p, m);
          lanes[t][p][m].credits := full_credits(p);
          lanes[t][p][m].returning := 0;
        endif;
        if m < MESH_LANES then
          inputs[t][p][m].count := 0;
          inputs[t][p][m].discard := false;
        endif;
      endfor;
    endfor;
    for m: lane_t do
      if m < EJECTION_LANES then
        ejection[t][m].count := 0;
        ejection[t][m].expected := 0;
      endif;
    endfor;
  endfor;
  for s: source_t do
    sources[s].state := idle;
    sources[s].stream := 0;
  endfor;
  link_downs := 0;
end;

-- injection lanes

ruleset s: source_t do

  rule "send reserve"
    sources[s].state = idle & sources[s].stream < STREAMS
    & requests[source_tile(s)][local].count < CHANNEL_DEPTH
  ==>
  var r: reserve_t;
  begin
    r.source := s;
    r.stream := sources[s].stream;
    r.lane := source_lane(s);
    push_request(source_tile(s), local, r);
    sources[s].state := waiting;
  end;

  rule "retry after backoff"
    sources[s].state = backoff
    & requests[source_tile(s)][local].count < CHANNEL_DEPTH
  ==>
  var r: reserve_t;
  begin
    r.source := s;
    r.stream := sources[s].stream;
    r.lane := source_lane(s);
    push_request(source_tile(s), local, r);
    sources[s].state := waiting;
  end;

endruleset;

-- setup router

ruleset t: tile_t; p: port_t do

  rule "route reserve"
    reserve_ready(t, p)
  ==>
  var r: reserve_t;
      q: port_t;
      m: 0..2;
      forward: reserve_t;
  begin
    r := requests[t][p].entry[0];
    pop_request(t, p);
    q := route(t, destination(r.source));
    m := free_lane(t, q);

    if m = 2 then
      respond(t, p, r.lane, false);
    elsif q = local then
      claim(t, q, m, p, r);
      lanes[t][q][m].state := committed;
      ejection[t][m].expected := 0;
      respond(t, p, r.lane, true);
    else
      claim(t, q, m, p, r);
      lanes[t][q][m].state := reserved;
      if link_open(t, q) then
        forward := r;
        forward.lane := m;
        push_request(neighbour(t, q), opposite(q), forward);
      endif;
    endif;
  end;

  rule "take response"
    response_ready(t, p)
  ==>
  var answer: response_t;
  begin
    answer := responses[t][p].entry[0];
    pop_response(t, p);
    alias lane: lanes[t][p][answer.lane] do
      if lane.state != reserved then
        if link_downs = 0 then error "response for a lane that is not reserved"; endif;
      elsif lane.orphan then
        -- the owner's link went down since the reserve passed, so the
        -- response is dropped even if that link is up again
        if answer.ack then
          lane.state := aborting;
          lane.orphan := false;
        else
          make_free(t, p, answer.lane);
        endif;
      else
        respond(t, lane.owner_port, lane.owner_lane, answer.ack);
        if answer.ack then
          lane.state := committed;
        else
          make_free(t, p, answer.lane);
        endif;
      endif;
    endalias;
  end;

endruleset;

-- crossbar and credits

ruleset t: tile_t; q: port_t; m: lane_t do

  rule "move word"
    is_lane(q, m)
    & lanes[t][q][m].state = committed & lanes[t][q][m].credits > 0
    & word_ready(t, lanes[t][q][m].owner_port, lanes[t][q][m].owner_lane)
  ==>
  var w: word_t;
      s: source_t;
  begin
    alias lane: lanes[t][q][m] do
      if lane.owner_port = local then
        s := source_at(t, lane.owner_lane);
        w.source := s;
        w.stream := sources[s].stream;
        w.sequence := sources[s].sent;
        if sources[s].sent = WORDS-1 then
          w.kind := last_word;
          abandon_stream(s);
        else
          w.kind := data_word;
          sources[s].sent := sources[s].sent + 1;
        endif;
      else
        w := pop_input(t, lane.owner_port, lane.owner_lane);
      endif;

      if w.kind != abort_marker then
        if w.source != lane.source | w.stream != lane.stream then
          error "word entered a lane reserved for another stream";
        endif;
      endif;
      send_word(t, q, m, w);
    endalias;
  end;

  rule "send abort marker"
    is_lane(q, m)
    & lanes[t][q][m].state = aborting & lanes[t][q][m].credits > 0
  ==>
  var w: word_t;
  begin
    w.kind := abort_marker;
    send_word(t, q, m, w);
  end;

  rule "credit arrives"
    is_lane(q, m) & q != local
    & lanes[t][q][m].returning > 0
  ==>
  begin
    alias lane: lanes[t][q][m] do
      lane.returning := lane.returning - 1;
      lane.credits := lane.credits + 1;
      if lane.state = draining & lane.credits = LANE_DEPTH then
        make_free(t, q, m);
      endif;
    endalias;
  end;

endruleset;

ruleset t: tile_t; p: port_t; l: lane_t do

  rule "discard word"
    p != local & l < MESH_LANES
    & inputs[t][p][l].discard & inputs[t][p][l].count > 0
  ==>
  var w: word_t;
  begin
    w := pop_input(t, p, l);
    if w.kind != data_word then
      inputs[t][p][l].discard := false;
    endif;
  end;

endruleset;

-- ejection lanes, with a consumer that may stall for any time

ruleset t: tile_t; m: lane_t do

  rule "deliver beat"
    m < EJECTION_LANES & ejection[t][m].count > 0
  ==>
  var w: word_t;
      i: 0..EJECTION_DEPTH;
  begin
    w := ejection[t][m].entry[0];
    i := 0;
    while i < EJECTION_DEPTH-1 do
      ejection[t][m].entry[i] := ejection[t][m].entry[i+1];
      i := i + 1;
    endwhile;
    undefine ejection[t][m].entry[EJECTION_DEPTH-1];
    ejection[t][m].count := ejection[t][m].count - 1;

    alias lane: lanes[t][local][m] do
      if lane.state = free | lane.state = reserved then
        error "beat left an ejection lane that holds no stream";
      endif;
      if w.kind = abort_marker then
        ejection[t][m].expected := 0;
      else
        if w.source != lane.source | w.stream != lane.stream then
          error "beat delivered with the tid of another stream";
        endif;
        if w.sequence != ejection[t][m].expected then
          error "beats delivered out of order";
        endif;
        if w.kind = last_word then
          ejection[t][m].expected := 0;
        else
          ejection[t][m].expected := ejection[t][m].expected + 1;
        endif;
      endif;

      lane.credits := lane.credits + 1;
      if lane.state = draining & lane.credits = EJECTION_DEPTH then
        make_free(t, local, m);
      endif;
    endalias;
  end;

endruleset;

-- link down and up, with each end noticing on its own cycle

ruleset t: tile_t; d: port_t do

  rule "link goes down"
    link_downs < LINK_DOWNS & link_open(t, d)
  ==>
  begin
    link_downs := link_downs + 1;
    tear_down(t, d);
  end;

  rule "far end follows down"
    d != local & link_up[t][d] & peer_down(t, d)
  ==>
  begin
    tear_down(t, d);
  end;

  rule "link comes up"
    d = east & has_neighbour(t, d) & !link_up[t][d] & !link_up[neighbour(t, d)][west]
  ==>
  begin
    refill(t, east);
    refill(neighbour(t, east), west);
  end;

endruleset;

rule "rest"
  quiet()
==>
begin
end;

-- properties

invariant "an input lane feeds at most one committed lane"
  forall t: tile_t do owners_unique(t) endforall;

invariant "a lane is reserved only after it has drained"
  forall t: tile_t do forall m: lane_t do
    (m < MESH_LANES & t < TILE_COUNT-1 & link_open(t, east)
     & lanes[t][east][m].state = reserved)
    ->
    (lanes[t][east][m].credits = LANE_DEPTH & lanes[t][east][m].returning = 0
     & inputs[t+1][west][m].count = 0)
  endforall endforall;

invariant "credits are conserved on an open link"
  forall t: tile_t do forall m: lane_t do
    (m < MESH_LANES & t < TILE_COUNT-1 & link_open(t, east))
    ->
    lanes[t][east][m].credits + lanes[t][east][m].returning + inputs[t+1][west][m].count = LANE_DEPTH
  endforall endforall;

invariant "ejection credits count the free buffer entries"
  forall t: tile_t do forall m: lane_t do
    m < EJECTION_LANES -> lanes[t][local][m].credits + ejection[t][m].count = EJECTION_DEPTH
  endforall endforall;

invariant "no circuit crosses a link that is down at both ends"
  forall t: tile_t do
    (t < TILE_COUNT-1 & !link_up[t][east] & !link_up[t+1][west])
    ->
    forall m: lane_t do
      (m >= MESH_LANES | (lanes[t][east][m].state != reserved & lanes[t][east][m].state != committed))
      & (m >= MESH_LANES | !held_from(t+1, west, m))
    endforall
  endforall;

invariant "every lane is free and every counter full at rest"
  quiet() ->
  forall t: tile_t do forall p: port_t do forall m: lane_t do
    !is_lane(p, m) | (!has_neighbour(t, p) & p != local)
    | (lanes[t][p][m].state = free & lanes[t][p][m].credits = full_credits(p))
  endforall endforall endforall;

liveness "every stream ends"
  quiet();
