const
  ACTIVATION_BEATS: 2;
  WEIGHT_BEATS: 2;
  MAX_RESULT_BEATS: 2;
  MAX_STREAM_BEATS: 2;
  MAX_UPDATES: 3;
  PLAN_DEPTH: 3;
  SKID_DEPTH: 2;
  RESULT_DEPTH: 2;

type
  tile_t: 0..PLAN_DEPTH-1;
  position_t: 0..PLAN_DEPTH;
  result_beats_t: 1..MAX_RESULT_BEATS;
  stream_beats_t: 1..MAX_STREAM_BEATS;
  activation_count_t: 0..ACTIVATION_BEATS;
  update_count_t: 0..MAX_UPDATES;

  plan_entry_t: record
    legal: boolean;
    result_beats: result_beats_t;
    weight_beats: stream_beats_t;
    outlier_beats: stream_beats_t;
    activation_beats: activation_count_t;
  end;

  activation_kind_t: enum { configuration_beat, activation_beat };

  activation_skid_entry_t: record
    tile: tile_t;
    kind: activation_kind_t;
    last: boolean;
  end;

  stream_skid_entry_t: record
    tile: tile_t;
    last: boolean;
  end;

  result_entry_t: record
    tile: tile_t;
    last: boolean;
  end;

  port_t: enum { closed, open, slip };

  loader_t: enum { expect_configuration, loading, loaded };

  configuration_t: record
    valid: boolean;
    tile: tile_t;
    legal: boolean;
    result_beats: result_beats_t;
    streams_pending: boolean;
  end;

  stream_state_t: record
    active: boolean;
    tile: tile_t;
    legal: boolean;
    weight_ended: boolean;
    outlier_ended: boolean;
  end;

  drain_state_t: record
    active: boolean;
    tile: tile_t;
    beats_left: 0..MAX_RESULT_BEATS;
  end;

var
  plan: array [tile_t] of plan_entry_t;
  plan_count: position_t;

  activation_position: position_t;
  activation_sent: 0..ACTIVATION_BEATS;
  configuration_sent: boolean;
  weight_position: position_t;
  weight_sent: 0..MAX_STREAM_BEATS;
  outlier_position: position_t;
  outlier_sent: 0..MAX_STREAM_BEATS;
  result_position: position_t;
  result_received: 0..MAX_RESULT_BEATS;

  activation_port: port_t;
  weight_port: port_t;
  outlier_port: port_t;
  activation_skid: array [0..SKID_DEPTH-1] of activation_skid_entry_t;
  activation_skid_count: 0..SKID_DEPTH;
  weight_skid: array [0..SKID_DEPTH-1] of stream_skid_entry_t;
  weight_skid_count: 0..SKID_DEPTH;
  outlier_skid: array [0..SKID_DEPTH-1] of stream_skid_entry_t;
  outlier_skid_count: 0..SKID_DEPTH;

  clear_active: boolean;
  loader: loader_t;
  loaded_beats: activation_count_t;
  configuration: configuration_t;
  stream: stream_state_t;
  updates_in_flight: update_count_t;
  drain: drain_state_t;
  results: array [0..RESULT_DEPTH-1] of result_entry_t;
  result_count: 0..RESULT_DEPTH;

  awaiting_drain: boolean;
  resets_left: 0..1;

procedure clear_engine();
begin
  undefine plan;
  plan_count := 0;

  activation_position := 0;
  activation_sent := 0;
  configuration_sent := false;
  weight_position := 0;
  weight_sent := 0;
  outlier_position := 0;
  outlier_sent := 0;
  result_position := 0;
  result_received := 0;

  activation_port := open;
  weight_port := closed;
  outlier_port := closed;
  undefine activation_skid;
  activation_skid_count := 0;
  undefine weight_skid;
  weight_skid_count := 0;
  undefine outlier_skid;
  outlier_skid_count := 0;

  clear_active := true;
  loader := expect_configuration;
  loaded_beats := 0;
  undefine configuration;
  configuration.valid := false;
  undefine stream;
  stream.active := false;
  updates_in_flight := 0;
  undefine drain;
  drain.active := false;
  undefine results;
  result_count := 0;

  awaiting_drain := false;
end;

-- tile numbering

function tile_referenced(tile: tile_t): boolean;
begin
  if activation_position <= tile | weight_position <= tile
     | outlier_position <= tile | result_position <= tile then
    return true;
  end;
  for i: 0..SKID_DEPTH-1 do
    if i < activation_skid_count then
      if activation_skid[i].tile = tile then return true; end;
    end;
    if i < weight_skid_count then
      if weight_skid[i].tile = tile then return true; end;
    end;
    if i < outlier_skid_count then
      if outlier_skid[i].tile = tile then return true; end;
    end;
  end;
  for i: 0..RESULT_DEPTH-1 do
    if i < result_count then
      if results[i].tile = tile then return true; end;
    end;
  end;
  if configuration.valid then
    if configuration.tile = tile then return true; end;
  end;
  if stream.active then
    if stream.tile = tile then return true; end;
  end;
  if drain.active then
    if drain.tile = tile then return true; end;
  end;
  return false;
end;

-- tiles are numbered from the oldest one still referenced. A finished tile
-- is retired and every number shifts down, which keeps the state space finite.
procedure retire_oldest_tile();
begin
  for t: 0..PLAN_DEPTH-2 do
    plan[t] := plan[t + 1];
  end;
  undefine plan[PLAN_DEPTH-1];
  plan_count := plan_count - 1;

  activation_position := activation_position - 1;
  weight_position := weight_position - 1;
  outlier_position := outlier_position - 1;
  result_position := result_position - 1;
  for i: 0..SKID_DEPTH-1 do
    if i < activation_skid_count then
      activation_skid[i].tile := activation_skid[i].tile - 1;
    end;
    if i < weight_skid_count then
      weight_skid[i].tile := weight_skid[i].tile - 1;
    end;
    if i < outlier_skid_count then
      outlier_skid[i].tile := outlier_skid[i].tile - 1;
    end;
  end;
  for i: 0..RESULT_DEPTH-1 do
    if i < result_count then
      results[i].tile := results[i].tile - 1;
    end;
  end;
  if configuration.valid then
    configuration.tile := configuration.tile - 1;
  end;
  if stream.active then
    stream.tile := stream.tile - 1;
  end;
  if drain.active then
    drain.tile := drain.tile - 1;
  end;
end;

procedure settle();
begin
  while result_position < plan_count & !plan[result_position].legal do
    result_position := result_position + 1;
  end;
  while plan_count > 0 & !tile_referenced(0) do
    retire_oldest_tile();
  end;
end;

-- skid buffers

procedure push_activation(tile: tile_t; kind: activation_kind_t; last: boolean);
begin
  activation_skid[activation_skid_count].tile := tile;
  activation_skid[activation_skid_count].kind := kind;
  activation_skid[activation_skid_count].last := last;
  activation_skid_count := activation_skid_count + 1;
  if activation_port = slip then
    activation_port := closed;
  elsif last then
    activation_port := slip;
  end;
end;

procedure pop_activation();
begin
  for i: 0..SKID_DEPTH-2 do
    activation_skid[i] := activation_skid[i + 1];
  end;
  undefine activation_skid[SKID_DEPTH-1];
  activation_skid_count := activation_skid_count - 1;
end;

procedure push_weight(tile: tile_t; last: boolean);
begin
  weight_skid[weight_skid_count].tile := tile;
  weight_skid[weight_skid_count].last := last;
  weight_skid_count := weight_skid_count + 1;
  if weight_port = slip then
    weight_port := closed;
  elsif last then
    weight_port := slip;
  end;
end;

procedure pop_weight();
begin
  for i: 0..SKID_DEPTH-2 do
    weight_skid[i] := weight_skid[i + 1];
  end;
  undefine weight_skid[SKID_DEPTH-1];
  weight_skid_count := weight_skid_count - 1;
end;

procedure push_outlier(tile: tile_t; last: boolean);
begin
  outlier_skid[outlier_skid_count].tile := tile;
  outlier_skid[outlier_skid_count].last := last;
  outlier_skid_count := outlier_skid_count + 1;
  if outlier_port = slip then
    outlier_port := closed;
  elsif last then
    outlier_port := slip;
  end;
end;

procedure pop_outlier();
begin
  for i: 0..SKID_DEPTH-2 do
    outlier_skid[i] := outlier_skid[i + 1];
  end;
  undefine outlier_skid[SKID_DEPTH-1];
  outlier_skid_count := outlier_skid_count - 1;
end;

startstate "reset"
begin
  clear_engine();
  resets_left := 1;
end;

-- a reset returns the model to its start state, so one reset a run reaches
-- every state, and the limit keeps the liveness check from passing through it

rule "core_rst_n asserted"
  resets_left > 0
==>
begin
  clear_engine();
  resets_left := resets_left - 1;
end;

-- activation sender

ruleset legal: boolean; rows: result_beats_t; weights: stream_beats_t;
        outliers: stream_beats_t; activations: activation_count_t do
  rule "send configuration beat"
    !configuration_sent & plan_count < PLAN_DEPTH
    & activation_port != closed & activation_skid_count < SKID_DEPTH
    & (legal -> weights = WEIGHT_BEATS & activations = ACTIVATION_BEATS)
    & (!legal -> rows = 1 & activations <= 1 & outliers = 1)
  ==>
  begin
    plan[plan_count].legal := legal;
    plan[plan_count].result_beats := rows;
    plan[plan_count].weight_beats := weights;
    plan[plan_count].outlier_beats := outliers;
    plan[plan_count].activation_beats := activations;
    plan_count := plan_count + 1;

    push_activation(activation_position, configuration_beat, false);
    if activations = 0 then
      activation_position := activation_position + 1;
    else
      configuration_sent := true;
      activation_sent := 0;
    end;
    settle();
  end;
end;

rule "send activation beat"
  configuration_sent
  & activation_port != closed & activation_skid_count < SKID_DEPTH
==>
var last: boolean;
begin
  activation_sent := activation_sent + 1;
  last := activation_sent = plan[activation_position].activation_beats;
  push_activation(activation_position, activation_beat, last);
  if last then
    configuration_sent := false;
    activation_sent := 0;
    activation_position := activation_position + 1;
  end;
  settle();
end;

-- weight and outlier senders

rule "send weight beat"
  weight_position < plan_count
  & weight_port != closed & weight_skid_count < SKID_DEPTH
==>
var last: boolean;
begin
  weight_sent := weight_sent + 1;
  last := weight_sent = plan[weight_position].weight_beats;
  push_weight(weight_position, last);
  if last then
    weight_sent := 0;
    weight_position := weight_position + 1;
  end;
  settle();
end;

rule "send outlier beat"
  outlier_position < plan_count
  & outlier_port != closed & outlier_skid_count < SKID_DEPTH
==>
var last: boolean;
begin
  outlier_sent := outlier_sent + 1;
  last := outlier_sent = plan[outlier_position].outlier_beats;
  push_outlier(outlier_position, last);
  if last then
    outlier_sent := 0;
    outlier_position := outlier_position + 1;
  end;
  settle();
end;

-- the model lets one more beat past tlast into the skid buffer, which covers a
-- port that closes a cycle late. here the sender offered none.
rule "activation tready falls"
  activation_port = slip
==>
begin
  activation_port := closed;
end;

rule "weight tready falls"
  weight_port = slip
==>
begin
  weight_port := closed;
end;

rule "outlier tready falls"
  outlier_port = slip
==>
begin
  outlier_port := closed;
end;

-- result receiver

rule "take result beat"
  result_count > 0
==>
begin
  assert result_position < plan_count "result beat with no tile";
  assert results[0].tile = result_position "result beat of the wrong tile";
  result_received := result_received + 1;
  assert results[0].last = (result_received = plan[result_position].result_beats)
    "res_tlast on the wrong beat";

  if results[0].last then
    result_received := 0;
    result_position := result_position + 1;
  end;
  for i: 0..RESULT_DEPTH-2 do
    results[i] := results[i + 1];
  end;
  undefine results[RESULT_DEPTH-1];
  result_count := result_count - 1;
  settle();
end;

-- clear sweep

rule "clear sweep ends"
  clear_active
==>
begin
  clear_active := false;
end;

-- configuration and activation loading

rule "activation tready rises"
  activation_port = closed & loader != loaded
==>
begin
  activation_port := open;
end;

-- a rejected configuration stays in the register until its weight and
-- outlier streams have been discarded, so the next configuration waits
rule "take activation skid head"
  activation_skid_count > 0 & loader != loaded
  & !(activation_skid[0].kind = configuration_beat & configuration.valid)
==>
var head: activation_skid_entry_t;
begin
  head := activation_skid[0];

  if loader = expect_configuration & head.kind = configuration_beat then
    assert !awaiting_drain "configuration taken before the drain copied R";
    configuration.valid := true;
    configuration.tile := head.tile;
    configuration.legal := plan[head.tile].legal;
    configuration.result_beats := plan[head.tile].result_beats;
    configuration.streams_pending := true;
    if plan[head.tile].legal then
      loader := loading;
      loaded_beats := 0;
      awaiting_drain := true;
    end;

  elsif loader = expect_configuration & head.kind = activation_beat then
    assert !plan[head.tile].legal "activation beat where a configuration beat is expected";

  elsif loader = loading & head.kind = activation_beat then
    assert head.tile = configuration.tile "activation beat of another tile";
    loaded_beats := loaded_beats + 1;
    assert head.last = (loaded_beats = ACTIVATION_BEATS) "act_tlast on the wrong beat";
    if loaded_beats = ACTIVATION_BEATS then
      loader := loaded;
    end;

  else
    error "configuration beat among the activation beats";
  end;

  pop_activation();
  settle();
end;

-- weight and outlier streams

rule "streams open"
  configuration.valid & configuration.streams_pending
  & (configuration.legal -> loader = loaded)
  & !stream.active & !clear_active & !drain.active
==>
begin
  stream.active := true;
  stream.tile := configuration.tile;
  stream.legal := configuration.legal;
  stream.weight_ended := false;
  stream.outlier_ended := false;
  configuration.streams_pending := false;
  weight_port := open;
  outlier_port := open;
  settle();
end;

rule "take weight skid head"
  weight_skid_count > 0 & stream.active & !stream.weight_ended
==>
begin
  assert weight_skid[0].tile = stream.tile "weight beat of another tile";
  if stream.legal then
    assert !clear_active & !drain.active & loader = loaded
      "weight beat taken before its stream may open";
  end;

  if weight_skid[0].last then
    stream.weight_ended := true;
    if stream.legal then
      updates_in_flight := updates_in_flight + 1;
    end;
  end;
  pop_weight();
  settle();
end;

ruleset records: 0..1 do
  rule "take outlier skid head"
    outlier_skid_count > 0 & stream.active & !stream.outlier_ended
  ==>
  begin
    assert outlier_skid[0].tile = stream.tile "outlier beat of another tile";
    if stream.legal then
      assert !clear_active & !drain.active & loader = loaded
        "outlier beat taken before its stream may open";
      updates_in_flight := updates_in_flight + records;
    end;

    if outlier_skid[0].last then
      stream.outlier_ended := true;
    end;
    pop_outlier();
    settle();
  end;
end;

rule "update written"
  updates_in_flight > 0
==>
begin
  assert !drain.active "update meets the drain sweep";
  updates_in_flight := updates_in_flight - 1;
end;

rule "rejected tile streams end"
  stream.active & !stream.legal & stream.weight_ended & stream.outlier_ended
==>
begin
  if configuration.valid & configuration.tile = stream.tile then
    undefine configuration;
    configuration.valid := false;
  end;
  undefine stream;
  stream.active := false;
  settle();
end;

-- drain

rule "drain starts"
  stream.active & stream.legal & stream.weight_ended & stream.outlier_ended
  & updates_in_flight = 0
==>
begin
  assert !drain.active "drain starts during the previous sweep";
  assert configuration.valid & configuration.tile = stream.tile
    "drain copies the configuration of another tile";
  drain.active := true;
  drain.tile := configuration.tile;
  drain.beats_left := configuration.result_beats;
  awaiting_drain := false;

  undefine configuration;
  configuration.valid := false;
  undefine stream;
  stream.active := false;
  loader := expect_configuration;
  loaded_beats := 0;
  settle();
end;

rule "drain sends result beat"
  drain.active & drain.beats_left > 0 & result_count < RESULT_DEPTH
==>
begin
  results[result_count].tile := drain.tile;
  results[result_count].last := drain.beats_left = 1;
  result_count := result_count + 1;
  drain.beats_left := drain.beats_left - 1;
end;

rule "drain sweep ends"
  drain.active & drain.beats_left = 0
==>
begin
  undefine drain;
  drain.active := false;
  settle();
end;

-- properties

invariant "streams closed during the clear sweep"
  clear_active -> (weight_port = closed & outlier_port = closed
                   & weight_skid_count = 0 & outlier_skid_count = 0);

invariant "no legal stream during a drain sweep"
  drain.active -> !(stream.active & stream.legal) & updates_in_flight = 0;

invariant "rejected tile keeps no results"
  result_count > 0 -> plan[results[0].tile].legal;

liveness "every started tile finishes"
  plan_count = 0 & !stream.active & !drain.active & result_count = 0;

cover "next configuration waits in the skid buffer"
  activation_skid_count > 0 & activation_skid[0].kind = configuration_beat
  & (loader = loaded | configuration.valid);

cover "next configuration taken during the drain"
  drain.active & configuration.valid;

cover "next tile's weight beat waits in the skid buffer"
  weight_skid_count > 0 & (!stream.active | weight_skid[0].tile != stream.tile);

cover "rejected tile discarded while the next configuration waits"
  stream.active & !stream.legal
  & activation_skid_count > 0 & activation_skid[0].kind = configuration_beat;

cover "drain paused by res_tready"
  drain.active & drain.beats_left > 0 & result_count = RESULT_DEPTH;
