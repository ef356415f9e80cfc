const
  BANKS: 2;
  ADDRESSES: 2;
  ROWS: 3;
  RECORDS: 4;
  NEXT_RECORD: RECORDS;
  QUEUE_DEPTH: 2;
  WRITE_STAGE: 4;
  DRAIN_WRITE_STAGE: 1;
  DENSE_BLOCKS: 2;

type
  bank_t: 0..BANKS-1;
  address_t: 0..ADDRESSES-1;
  row_t: 0..ROWS-1;
  record_t: 0..NEXT_RECORD;
  stage_t: 1..WRITE_STAGE;
  queue_index_t: 0..QUEUE_DEPTH-1;

  word_t: record
    dense: boolean;
    applied: array [record_t] of boolean;
  end;

  operation_kind_t: enum { idle, outlier_update, dense_update, drain_read };

  operation_t: record
    kind: operation_kind_t;
    row: row_t;
    address: address_t;
    source: record_t;
    captured: word_t;
  end;

  queue_t: record
    entries: array [queue_index_t] of record_t;
    count: 0..QUEUE_DEPTH;
  end;

  dense_request_t: record
    pending: boolean;
    row: row_t;
  end;

  drain_phase_t: enum { waiting, sweeping, ended };

var
  memory: array [bank_t] of array [address_t] of word_t;
  stages: array [bank_t] of array [stage_t] of operation_t;
  queues: array [bank_t] of queue_t;
  pipe: array [0..1] of record_t;
  pipe_count: 0..2;
  dense_requests: array [bank_t] of dense_request_t;

  record_rows: array [record_t] of row_t;
  records_taken: 0..NEXT_RECORD + 1;
  dense_blocks_sent: 0..DENSE_BLOCKS;
  weights_ended: boolean;
  updates_written: 0..RECORDS + ROWS;

  drain_phase: drain_phase_t;
  drain_address: 0..ADDRESSES;

function bank_of(row: row_t): bank_t;
begin
  return row % BANKS;
end;

function address_of(row: row_t): address_t;
begin
  return row / BANKS;
end;

function row_at(bank: bank_t; address: address_t): 0..BANKS * ADDRESSES - 1;
begin
  return address * BANKS + bank;
end;

function word_is_zero(word: word_t): boolean;
begin
  if word.dense then return false; end;
  for r: record_t do
    if word.applied[r] then return false; end;
  end;
  return true;
end;

-- port and row checks

function port_reserved(bank: bank_t): boolean;
begin
  return (stages[bank][WRITE_STAGE].kind = outlier_update
          | stages[bank][WRITE_STAGE].kind = dense_update)
         | stages[bank][DRAIN_WRITE_STAGE].kind = drain_read;
end;

function row_in_flight(row: row_t): boolean;
begin
  for b: bank_t do
    for s: stage_t do
      if (stages[b][s].kind = outlier_update | stages[b][s].kind = dense_update)
         & stages[b][s].row = row then
        return true;
      end;
    end;
  end;
  return false;
end;

function update_in_flight(): boolean;
begin
  for b: bank_t do
    for s: stage_t do
      if stages[b][s].kind = outlier_update | stages[b][s].kind = dense_update then
        return true;
      end;
    end;
  end;
  return false;
end;

-- read checks

-- an outlier update must read every earlier record of its row and no later
-- one, which is exactly record order with no update lost
procedure check_outlier_read(source: record_t; row: row_t; word: word_t);
begin
  if source = NEXT_RECORD then
    assert word_is_zero(word) "next tile's update reads a word the drain has not cleared";
  else
    assert !word.applied[NEXT_RECORD] "next tile's update reached this tile's word";
    for r: 0..RECORDS-1 do
      assert word.applied[r] = (r < source & record_rows[r] = row)
        "outlier update reads out of record order or after a lost update";
    end;
  end;
end;

procedure check_drain_read(bank: bank_t; address: address_t; word: word_t);
var row: 0..BANKS * ADDRESSES - 1;
begin
  row := row_at(bank, address);
  assert !word.applied[NEXT_RECORD] "drain reads the next tile's update";
  if row < ROWS then
    assert word.dense "dense sum lost";
    for r: 0..RECORDS-1 do
      assert word.applied[r] = (record_rows[r] = row) "outlier update lost";
    end;
  else
    assert word_is_zero(word) "word beyond the last row was written";
  end;
end;

-- stage registers

procedure clear_operation(var operation: operation_t);
begin
  undefine operation;
  operation.kind := idle;
end;

procedure write_back(bank: bank_t; read: boolean);
var operation: operation_t;
var word: word_t;
begin
  operation := stages[bank][WRITE_STAGE];
  if operation.kind = outlier_update | operation.kind = dense_update then
    assert !read "macro port used twice in a cycle";
  end;
  if operation.kind = outlier_update then
    word := operation.captured;
    word.applied[operation.source] := true;
    memory[bank][address_of(operation.row)] := word;
    if operation.source != NEXT_RECORD then
      updates_written := updates_written + 1;
    end;
  elsif operation.kind = dense_update then
    word := operation.captured;
    word.dense := true;
    memory[bank][address_of(operation.row)] := word;
    updates_written := updates_written + 1;
  end;

  operation := stages[bank][DRAIN_WRITE_STAGE];
  if operation.kind = drain_read then
    assert !read "macro port used twice in a cycle";
    undefine word;
    word.dense := false;
    for r: record_t do
      word.applied[r] := false;
    end;
    memory[bank][operation.address] := word;
  end;
end;

procedure pop_queue(bank: bank_t);
begin
  for i: 0..QUEUE_DEPTH-2 do
    if i + 1 < queues[bank].count then
      queues[bank].entries[i] := queues[bank].entries[i + 1];
    else
      undefine queues[bank].entries[i];
    end;
  end;
  undefine queues[bank].entries[QUEUE_DEPTH-1];
  queues[bank].count := queues[bank].count - 1;
end;

procedure push_queue(source: record_t);
var bank: bank_t;
begin
  bank := bank_of(record_rows[source]);
  assert queues[bank].count < QUEUE_DEPTH "bank queue overflow";
  queues[bank].entries[queues[bank].count] := source;
  queues[bank].count := queues[bank].count + 1;
end;

startstate "clear sweep ended"
begin
  for b: bank_t do
    for a: address_t do
      memory[b][a].dense := false;
      for r: record_t do
        memory[b][a].applied[r] := false;
      end;
    end;
    for s: stage_t do
      clear_operation(stages[b][s]);
    end;
    undefine queues[b].entries;
    queues[b].count := 0;
    undefine dense_requests[b].row;
    dense_requests[b].pending := false;
  end;
  undefine pipe;
  pipe_count := 0;
  undefine record_rows;
  records_taken := 0;
  dense_blocks_sent := 0;
  weights_ended := false;
  updates_written := 0;
  drain_phase := waiting;
  drain_address := 0;
end;

-- one clock cycle

ruleset arrivals: 0..2; first_row: row_t; second_row: row_t;
        dense_block: boolean; weight_tlast: boolean do
  rule "clock"
    (arrivals < 1 -> first_row = 0) & (arrivals < 2 -> second_row = 0)
    & (drain_phase = waiting -> records_taken + arrivals <= RECORDS)
    & (drain_phase = sweeping -> arrivals = 0)
    & (drain_phase = ended -> records_taken + arrivals <= NEXT_RECORD + 1)
    & (dense_block -> drain_phase = waiting & dense_blocks_sent < DENSE_BLOCKS)
    & (weight_tlast -> !weights_ended & dense_blocks_sent = DENSE_BLOCKS - 1 & !dense_block)
  ==>
  var grants: array [bank_t] of operation_t;
  var need: array [bank_t] of 0..2;
  var row: row_t;
  begin
    -- grants from the registered state
    for b: bank_t do
      clear_operation(grants[b]);

      if drain_phase = sweeping & drain_address < ADDRESSES then
        if !port_reserved(b) then
          assert !update_in_flight() & queues[b].count = 0 & !dense_requests[b].pending
            "drain sweep meets an update";
          grants[b].kind := drain_read;
          grants[b].address := drain_address;
          check_drain_read(b, drain_address, memory[b][drain_address]);
        end;

      elsif dense_requests[b].pending then
        row := dense_requests[b].row;
        if !port_reserved(b) & !row_in_flight(row) then
          grants[b].kind := dense_update;
          grants[b].row := row;
          grants[b].captured := memory[b][address_of(row)];
          assert !grants[b].captured.dense "dense sum written twice";
          undefine dense_requests[b].row;
          dense_requests[b].pending := false;
        end;

      elsif queues[b].count > 0 then
        row := record_rows[queues[b].entries[0]];
        if !port_reserved(b) & !row_in_flight(row) then
          grants[b].kind := outlier_update;
          grants[b].row := row;
          grants[b].source := queues[b].entries[0];
          grants[b].captured := memory[b][address_of(row)];
          check_outlier_read(grants[b].source, row, grants[b].captured);
          pop_queue(b);
        end;
      end;
    end;

    if grants[0].kind = drain_read | grants[1].kind = drain_read then
      assert grants[0].kind = drain_read & grants[1].kind = drain_read
        "drain banks out of step";
      drain_address := drain_address + 1;
    end;

    -- writes at the end of the cycle
    for b: bank_t do
      write_back(b, grants[b].kind != idle);
    end;

    -- stage registers advance
    for b: bank_t do
      for s: 2..WRITE_STAGE do
        stages[b][WRITE_STAGE + 2 - s] := stages[b][WRITE_STAGE + 1 - s];
      end;
      stages[b][1] := grants[b];
    end;

    -- products enter their bank queues, a beat at a time
    for b: bank_t do
      need[b] := 0;
    end;
    for i: 0..1 do
      if i < pipe_count then
        need[bank_of(record_rows[pipe[i]])] := need[bank_of(record_rows[pipe[i]])] + 1;
      end;
    end;
    if need[0] <= QUEUE_DEPTH - queues[0].count & need[1] <= QUEUE_DEPTH - queues[1].count then
      for i: 0..1 do
        if i < pipe_count then
          push_queue(pipe[i]);
        end;
      end;
      undefine pipe;
      pipe_count := 0;
    end;

    -- records enter the pipe when it moves on
    if pipe_count = 0 then
      if arrivals >= 1 then
        record_rows[records_taken] := first_row;
        pipe[0] := records_taken;
        records_taken := records_taken + 1;
      end;
      if arrivals >= 2 then
        record_rows[records_taken] := second_row;
        pipe[1] := records_taken;
        records_taken := records_taken + 1;
      end;
      pipe_count := arrivals;
    end;

    -- wgt_tlast is taken some cycles before the last row block's sums reach
    -- the holding registers, and nothing in the pipes or queues shows them
    if weight_tlast then
      weights_ended := true;
    end;
    if dense_block then
      if dense_blocks_sent = 0 & !dense_requests[0].pending & !dense_requests[1].pending then
        dense_requests[0].pending := true;
        dense_requests[0].row := 0;
        dense_requests[1].pending := true;
        dense_requests[1].row := 1;
        dense_blocks_sent := 1;
      elsif dense_blocks_sent = 1 & weights_ended
            & !dense_requests[0].pending & !dense_requests[1].pending then
        dense_requests[0].pending := true;
        dense_requests[0].row := 2;
        dense_blocks_sent := 2;
      end;
    end;

    -- drain sweep
    if drain_phase = waiting & records_taken = RECORDS & weights_ended
       & dense_blocks_sent = DENSE_BLOCKS
       & !dense_requests[0].pending & !dense_requests[1].pending
       & pipe_count = 0 & queues[0].count = 0 & queues[1].count = 0
       & !update_in_flight() then
      drain_phase := sweeping;
    elsif drain_phase = sweeping & drain_address = ADDRESSES
          & stages[0][1].kind != drain_read & stages[1][1].kind != drain_read then
      drain_phase := ended;
    end;
  end;
end;

-- properties

invariant "drain waits for every update"
  drain_phase = sweeping -> updates_written = RECORDS + ROWS;

invariant "next tile waits for the sweep"
  records_taken > RECORDS -> drain_phase = ended;

liveness "tile and next update finish"
  drain_phase = ended & records_taken = NEXT_RECORD + 1 & !update_in_flight()
  & pipe_count = 0 & queues[0].count = 0 & queues[1].count = 0;

cover "row check holds a queue head"
  exists b: bank_t do
    queues[b].count > 0 & !dense_requests[b].pending & !port_reserved(b)
    & row_in_flight(record_rows[queues[b].entries[0]])
  endexists;

cover "queue head waits for a dense update of its row"
  exists b: bank_t do
    queues[b].count > 0 & !dense_requests[b].pending
    & exists s: stage_t do
        stages[b][s].kind = dense_update
        & stages[b][s].row = record_rows[queues[b].entries[0]]
      endexists
  endexists;

cover "dense write-back waits for an outlier update of its row"
  exists b: bank_t do
    dense_requests[b].pending & !port_reserved(b)
    & exists s: stage_t do
        stages[b][s].kind = outlier_update & stages[b][s].row = dense_requests[b].row
      endexists
  endexists;

cover "write reservation holds a request"
  exists b: bank_t do
    port_reserved(b) & (queues[b].count > 0 | dense_requests[b].pending)
    & drain_phase = waiting
  endexists;

cover "both queues full"
  queues[0].count = QUEUE_DEPTH & queues[1].count = QUEUE_DEPTH;
