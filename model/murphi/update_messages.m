const
  COMMANDS: 2;
  BLOCKS: 1;
  CHANNEL_DEPTH: 8;
  READ_ERRORS: true;

  -- design switches, false plants a fault
  HOLD_OVERLAPPING: true;
  DUE_ONCE_CLASSIFIED: true;
  WRITE_BACK_AFTER_LANES: true;
  FLIP_OVER_DAMAGED_ENTRY: true;

type
  command_index_t: 0..COMMANDS - 1;
  command_count_t: 0..COMMANDS;
  first_t: 0..1;
  offset_t: 0..1;
  key_t: 0..2;
  block_t: 0..BLOCKS - 1;
  block_count_t: 0..BLOCKS;
  epoch_t: 0..3;
  length_t: 0..24;
  job_count_t: 0..6;

  route_t: enum { ROUTE_X8, ROUTE_G16, ROUTE_A24, ROUTE_C24, ROUTE_D24, ROUTE_E24 };
  kind_t: enum { KIND_EMPTY, KIND_ROUTE, KIND_POINTER };

  entry_t: record
    kind: kind_t;
    route: route_t;
    block: block_t;
    epoch: epoch_t;
  end;

  value_t: record
    present: boolean;
    route: route_t;
  end;

  values_t: array[key_t] of value_t;
  linked_t: array[first_t] of boolean;

  operation_t: enum {
    INSERT_C24_K0, INSERT_D24_K1, INSERT_E24_K2,
    DELETE_24_K0, DELETE_LAST_24_K0, DELETE_LAST_24_K2,
    INSERT_G16_F0, DELETE_X8, REPAIR_16_F0
  };
  operation_class_t: enum { CLASS_INSERT, CLASS_DELETE, CLASS_DELETE_LAST, CLASS_REPAIR };
  table_start_t: enum { START_ROUTES, START_POINTER };

  phase_t: enum {
    PHASE_IDLE, PHASE_HELD, PHASE_CLASSIFY, PHASE_OWNER, PHASE_BLOCK,
    PHASE_FILL, PHASE_FLIP, PHASE_RANGE, PHASE_WRITE_BACK, PHASE_DONE
  };
  status_t: enum { STATUS_OK, STATUS_NOT_FOUND, STATUS_TABLE_FULL, STATUS_UNCORRECTABLE };

  command_t: record
    operation: operation_t;
    phase: phase_t;
    status: status_t;
    block: block_t;
    first_word: entry_t;
    jobs: job_count_t;
  end;

  message_kind_t: enum {
    MESSAGE_CLASSIFY, MESSAGE_RANGE, MESSAGE_FLIP, MESSAGE_WRITE_BACK, MESSAGE_REPAIR,
    MESSAGE_FILL, MESSAGE_BLOCK_RANGE,
    MESSAGE_CLASSIFIED, MESSAGE_POINTER, MESSAGE_JOB_DONE, MESSAGE_FLIP_DONE, MESSAGE_WRITE_BACK_DONE,
    MESSAGE_NEED_BLOCK, MESSAGE_DUE, MESSAGE_DUE_EXPECTED, MESSAGE_DUE_CANCEL, MESSAGE_RELEASE,
    MESSAGE_IN_USE, MESSAGE_RETURN, MESSAGE_OWNER_QUERY,
    MESSAGE_GRANT, MESSAGE_FULL, MESSAGE_OWNER
  };

  message_t: record
    kind: message_kind_t;
    command: command_index_t;
    first: first_t;
    block: block_t;
    word: entry_t;
    flag: boolean;
    damaged: boolean;
  end;

  channel_t: record
    count: 0..CHANNEL_DEPTH;
    slot: array[0..CHANNEL_DEPTH - 1] of message_t;
  end;

  block_state_t: enum { BLOCK_FREE, BLOCK_FILLING, BLOCK_IN_USE, BLOCK_DUE, BLOCK_QUARANTINE };

  allocator_t: record
    state: array[block_t] of block_state_t;
    owner: array[block_t] of first_t;
    free_list: array[block_t] of block_t;
    free_count: block_count_t;
    waiting: array[command_index_t] of command_index_t;
    waiting_first: array[command_index_t] of first_t;
    waiting_count: command_count_t;
    due_expected: command_count_t;
  end;

  writer_t: record
    written: boolean;
    command: command_index_t;
  end;

var
  table_start: table_start_t;
  commands: array[command_index_t] of command_t;
  accepted: command_count_t;

  first_table: array[first_t] of entry_t;
  second_table: array[block_t] of array[offset_t] of entry_t;
  first_writer: array[first_t] of writer_t;
  second_writer: array[block_t] of array[offset_t] of writer_t;

  allocator: allocator_t;

  to_first_lane: channel_t;
  to_second_lane: array[offset_t] of channel_t;
  to_allocator: channel_t;
  from_first_lane: channel_t;
  from_second_lane: array[offset_t] of channel_t;
  from_allocator: channel_t;

-- operations

function operation_class(operation: operation_t): operation_class_t;
begin
  switch operation
  case INSERT_C24_K0, INSERT_D24_K1, INSERT_E24_K2, INSERT_G16_F0:
    return CLASS_INSERT;
  case DELETE_24_K0, DELETE_X8:
    return CLASS_DELETE;
  case DELETE_LAST_24_K0, DELETE_LAST_24_K2:
    return CLASS_DELETE_LAST;
  else
    return CLASS_REPAIR;
  endswitch;
end;

function second_level(operation: operation_t): boolean;
begin
  switch operation
  case INSERT_G16_F0, DELETE_X8, REPAIR_16_F0:
    return false;
  else
    return true;
  endswitch;
end;

function target_key(operation: operation_t): key_t;
begin
  switch operation
  case INSERT_C24_K0, DELETE_24_K0, DELETE_LAST_24_K0:
    return 0;
  case INSERT_D24_K1:
    return 1;
  case INSERT_E24_K2, DELETE_LAST_24_K2:
    return 2;
  else
    error "first-level operation has no target key";
  endswitch;
end;

function key_first(key: key_t): first_t;
begin
  if key = 2 then
    return 1;
  endif;
  return 0;
end;

function key_offset(key: key_t): offset_t;
begin
  if key = 1 then
    return 1;
  endif;
  return 0;
end;

function operation_first(operation: operation_t): first_t;
begin
  if second_level(operation) then
    return key_first(target_key(operation));
  endif;
  return 0;
end;

function covers_first(operation: operation_t; first: first_t): boolean;
begin
  switch operation
  case DELETE_X8:
    return true;
  case INSERT_G16_F0, REPAIR_16_F0:
    return first = 0;
  else
    return key_first(target_key(operation)) = first;
  endswitch;
end;

function covers_slot(operation: operation_t; first: first_t; offset: offset_t): boolean;
begin
  if second_level(operation) then
    return key_first(target_key(operation)) = first & key_offset(target_key(operation)) = offset;
  endif;
  return covers_first(operation, first);
end;

function covers_key(operation: operation_t; key: key_t): boolean;
begin
  return covers_slot(operation, key_first(key), key_offset(key));
end;

function route_length(route: route_t): length_t;
begin
  switch route
  case ROUTE_X8:
    return 8;
  case ROUTE_G16:
    return 16;
  else
    return 24;
  endswitch;
end;

function operation_length(operation: operation_t): length_t;
begin
  switch operation
  case INSERT_G16_F0, REPAIR_16_F0:
    return 16;
  case DELETE_X8:
    return 8;
  else
    return 24;
  endswitch;
end;

function operation_route(operation: operation_t): route_t;
begin
  switch operation
  case INSERT_C24_K0:
    return ROUTE_C24;
  case INSERT_D24_K1:
    return ROUTE_D24;
  case INSERT_E24_K2:
    return ROUTE_E24;
  case INSERT_G16_F0:
    return ROUTE_G16;
  else
    error "operation carries no inserted route";
  endswitch;
end;

-- replacement of a delete or repair, empty for the /8 delete
function replacement_present(operation: operation_t): boolean;
begin
  return operation != DELETE_X8;
end;

function next_epoch(epoch: epoch_t): epoch_t;
begin
  if epoch = 3 then
    return 0;
  endif;
  return epoch + 1;
end;

function empty_entry(epoch: epoch_t): entry_t;
var
  entry: entry_t;
begin
  undefine entry;
  entry.kind := KIND_EMPTY;
  entry.epoch := epoch;
  return entry;
end;

function route_entry(route: route_t; epoch: epoch_t): entry_t;
var
  entry: entry_t;
begin
  undefine entry;
  entry.kind := KIND_ROUTE;
  entry.route := route;
  entry.epoch := epoch;
  return entry;
end;

function pointer_entry(block: block_t; epoch: epoch_t): entry_t;
var
  entry: entry_t;
begin
  undefine entry;
  entry.kind := KIND_POINTER;
  entry.block := block;
  entry.epoch := epoch;
  return entry;
end;

function replacement_entry(operation: operation_t; epoch: epoch_t): entry_t;
begin
  if replacement_present(operation) then
    return route_entry(ROUTE_X8, epoch);
  endif;
  return empty_entry(epoch);
end;

-- insert and delete rule on one route or empty entry
function range_result(operation: operation_t; entry: entry_t): entry_t;
begin
  assert entry.kind != KIND_POINTER "range rule applied to a pointer";
  switch operation_class(operation)
  case CLASS_INSERT:
    if entry.kind = KIND_EMPTY | route_length(entry.route) <= operation_length(operation) then
      return route_entry(operation_route(operation), next_epoch(entry.epoch));
    endif;
  case CLASS_DELETE, CLASS_DELETE_LAST:
    if entry.kind = KIND_ROUTE & route_length(entry.route) = operation_length(operation) then
      return replacement_entry(operation, next_epoch(entry.epoch));
    endif;
  else
    error "repair takes no range rule";
  endswitch;
  return entry;
end;

-- sequential reference

function value_of(entry: entry_t): value_t;
var
  value: value_t;
begin
  undefine value;
  value.present := entry.kind = KIND_ROUTE;
  if value.present then
    value.route := entry.route;
  endif;
  return value;
end;

function lookup(key: key_t): value_t;
var
  entry: entry_t;
begin
  entry := first_table[key_first(key)];
  if entry.kind = KIND_POINTER then
    entry := second_table[entry.block][key_offset(key)];
  endif;
  return value_of(entry);
end;

function start_value(key: key_t): value_t;
var
  value: value_t;
begin
  value.present := true;
  value.route := ROUTE_X8;
  if table_start = START_POINTER & key = 0 then
    value.route := ROUTE_A24;
  endif;
  return value;
end;

function replacement_value(operation: operation_t): value_t;
var
  value: value_t;
begin
  undefine value;
  value.present := replacement_present(operation);
  if value.present then
    value.route := ROUTE_X8;
  endif;
  return value;
end;

-- status that command c gets when all earlier commands are applied in order
function reference_status(operation: operation_t; linked: linked_t): status_t;
var
  used: block_count_t;
begin
  if !second_level(operation) then
    return STATUS_OK;
  endif;
  if linked[operation_first(operation)] then
    return STATUS_OK;
  endif;
  if operation_class(operation) != CLASS_INSERT then
    return STATUS_NOT_FOUND;
  endif;
  used := 0;
  for first: first_t do
    if linked[first] then
      used := used + 1;
    endif;
  endfor;
  if used = BLOCKS then
    return STATUS_TABLE_FULL;
  endif;
  return STATUS_OK;
end;

procedure reference_apply(operation: operation_t; var values: values_t; var linked: linked_t);
var
  first: first_t;
  length: length_t;
begin
  length := operation_length(operation);
  first := operation_first(operation);
  switch operation_class(operation)
  case CLASS_INSERT:
    for key: key_t do
      if covers_key(operation, key) then
        if !values[key].present | route_length(values[key].route) <= length then
          values[key].present := true;
          values[key].route := operation_route(operation);
        endif;
      endif;
    endfor;
    if second_level(operation) then
      linked[first] := true;
    endif;
  case CLASS_DELETE:
    for key: key_t do
      if covers_key(operation, key) & values[key].present then
        if route_length(values[key].route) = length then
          values[key] := replacement_value(operation);
        endif;
      endif;
    endfor;
  case CLASS_DELETE_LAST:
    for key: key_t do
      if key_first(key) = first then
        values[key] := replacement_value(operation);
      endif;
    endfor;
    linked[first] := false;
  case CLASS_REPAIR:
    if !linked[first] then
      for key: key_t do
        if key_first(key) = first then
          values[key] := replacement_value(operation);
        endif;
      endfor;
    endif;
  endswitch;
end;

function reference_holds(): boolean;
var
  values: values_t;
  linked: linked_t;
  status: status_t;
begin
  for key: key_t do
    values[key] := start_value(key);
  endfor;
  for first: first_t do
    linked[first] := table_start = START_POINTER & first = 0;
  endfor;
  for c: command_index_t do
    status := reference_status(commands[c].operation, linked);
    if commands[c].status = STATUS_UNCORRECTABLE & READ_ERRORS & second_level(commands[c].operation) then
      status := STATUS_UNCORRECTABLE;
    endif;
    if commands[c].status != status then
      return false;
    endif;
    if status = STATUS_OK then
      reference_apply(commands[c].operation, values, linked);
    endif;
  endfor;
  for key: key_t do
    if lookup(key) != values[key] then
      return false;
    endif;
  endfor;
  return true;
end;

-- channels

procedure send(var channel: channel_t; message: message_t);
begin
  assert channel.count < CHANNEL_DEPTH "channel overflow";
  channel.slot[channel.count] := message;
  channel.count := channel.count + 1;
end;

procedure receive(var channel: channel_t);
begin
  for i: 0..CHANNEL_DEPTH - 2 do
    if i + 1 < channel.count then
      channel.slot[i] := channel.slot[i + 1];
    endif;
  endfor;
  channel.count := channel.count - 1;
  undefine channel.slot[channel.count];
end;

function message(kind: message_kind_t; c: command_index_t): message_t;
var
  result: message_t;
begin
  undefine result;
  result.kind := kind;
  result.command := c;
  return result;
end;

function channels_empty(): boolean;
begin
  return to_first_lane.count = 0 & to_allocator.count = 0 & from_first_lane.count = 0 & from_allocator.count = 0
    & forall j: offset_t do to_second_lane[j].count = 0 & from_second_lane[j].count = 0 endforall;
end;

function all_done(): boolean;
begin
  return accepted = COMMANDS & forall c: command_index_t do commands[c].phase = PHASE_DONE endforall;
end;

-- table writes with order and ownership checks

procedure record_first_write(c: command_index_t; first: first_t; entry: entry_t);
begin
  if first_writer[first].written then
    assert first_writer[first].command <= c "first-level entry written out of command order";
  endif;
  first_writer[first].written := true;
  first_writer[first].command := c;
  first_table[first] := entry;
end;

procedure record_second_write(c: command_index_t; block: block_t; offset: offset_t; entry: entry_t);
begin
  if second_writer[block][offset].written then
    assert second_writer[block][offset].command <= c "second-level entry written out of command order";
  endif;
  second_writer[block][offset].written := true;
  second_writer[block][offset].command := c;
  second_table[block][offset] := entry;
end;

-- sequencer

function may_start(c: command_index_t): boolean;
begin
  for earlier: command_index_t do
    if earlier < c then
      if HOLD_OVERLAPPING & commands[earlier].phase != PHASE_DONE then
        for first: first_t do
          if covers_first(commands[c].operation, first) & covers_first(commands[earlier].operation, first) then
            return false;
          endif;
        endfor;
      endif;
      if second_level(commands[c].operation) & second_level(commands[earlier].operation) then
        if commands[earlier].phase = PHASE_HELD | commands[earlier].phase = PHASE_CLASSIFY then
          return false;
        endif;
      endif;
    endif;
  endfor;
  return true;
end;

procedure send_block_range(c: command_index_t; block: block_t; first: first_t; offset: offset_t);
var
  job: message_t;
begin
  job := message(MESSAGE_BLOCK_RANGE, c);
  job.block := block;
  job.first := first;
  send(to_second_lane[offset], job);
  commands[c].jobs := commands[c].jobs + 1;
end;

procedure send_write_back(c: command_index_t);
var
  job: message_t;
begin
  job := message(MESSAGE_WRITE_BACK, c);
  job.first := operation_first(commands[c].operation);
  job.block := commands[c].block;
  job.word := replacement_entry(commands[c].operation, next_epoch(commands[c].first_word.epoch));
  send(to_first_lane, job);
end;

procedure finish(c: command_index_t; status: status_t);
begin
  commands[c].status := status;
  commands[c].phase := PHASE_DONE;
  undefine commands[c].block;
  undefine commands[c].first_word;
  commands[c].jobs := 0;
end;

procedure job_done(c: command_index_t);
var
  job: message_t;
begin
  assert commands[c].jobs > 0 "job done without a job";
  commands[c].jobs := commands[c].jobs - 1;
  if commands[c].jobs = 0 then
    switch commands[c].phase
    case PHASE_FILL:
      job := message(MESSAGE_FLIP, c);
      job.first := operation_first(commands[c].operation);
      job.block := commands[c].block;
      job.word := commands[c].first_word;
      send(to_first_lane, job);
      commands[c].phase := PHASE_FLIP;
    case PHASE_RANGE:
      if operation_class(commands[c].operation) = CLASS_DELETE_LAST & WRITE_BACK_AFTER_LANES then
        send_write_back(c);
        commands[c].phase := PHASE_WRITE_BACK;
      else
        finish(c, STATUS_OK);
      endif;
    else
      error "job done in a phase without jobs";
    endswitch;
  endif;
end;

procedure sequencer_classified(c: command_index_t; word: entry_t; damaged: boolean);
var
  operation: operation_t;
  request: message_t;
begin
  operation := commands[c].operation;
  if damaged then
    if operation_class(operation) = CLASS_DELETE_LAST & !DUE_ONCE_CLASSIFIED then
      send(to_allocator, message(MESSAGE_DUE_CANCEL, c));
    endif;
    finish(c, STATUS_UNCORRECTABLE);
  elsif word.kind = KIND_POINTER then
    commands[c].block := word.block;
    commands[c].first_word := word;
    send_block_range(c, word.block, operation_first(operation), key_offset(target_key(operation)));
    if operation_class(operation) = CLASS_DELETE_LAST then
      request := message(MESSAGE_DUE, c);
      request.block := word.block;
      send(to_allocator, request);
      if !WRITE_BACK_AFTER_LANES then
        send_write_back(c);
        commands[c].jobs := commands[c].jobs + 1;
      endif;
    endif;
    commands[c].phase := PHASE_RANGE;
  elsif operation_class(operation) = CLASS_INSERT then
    commands[c].first_word := word;
    request := message(MESSAGE_NEED_BLOCK, c);
    request.first := operation_first(operation);
    send(to_allocator, request);
    commands[c].phase := PHASE_BLOCK;
  else
    if operation_class(operation) = CLASS_DELETE_LAST & !DUE_ONCE_CLASSIFIED then
      send(to_allocator, message(MESSAGE_DUE_CANCEL, c));
    endif;
    finish(c, STATUS_NOT_FOUND);
  endif;
end;

procedure sequencer_granted(c: command_index_t; block: block_t);
var
  operation: operation_t;
  first: first_t;
  job: message_t;
  fill: entry_t;
begin
  operation := commands[c].operation;
  first := operation_first(operation);
  commands[c].block := block;
  -- a fill writes without a read, so its words start at epoch 0
  for offset: offset_t do
    if covers_slot(operation, first, offset) then
      fill := route_entry(operation_route(operation), 0);
    elsif commands[c].first_word.kind = KIND_ROUTE then
      fill := route_entry(commands[c].first_word.route, 0);
    else
      fill := empty_entry(0);
    endif;
    job := message(MESSAGE_FILL, c);
    job.block := block;
    job.first := first;
    job.word := fill;
    send(to_second_lane[offset], job);
  endfor;
  commands[c].jobs := 2;
  commands[c].phase := PHASE_FILL;
end;

ruleset table: table_start_t do
startstate "table"
  table_start := table;
  accepted := 0;
  for c: command_index_t do
    undefine commands[c];
    commands[c].phase := PHASE_IDLE;
    commands[c].jobs := 0;
  endfor;

  for first: first_t do
    first_table[first] := route_entry(ROUTE_X8, 0);
    first_writer[first].written := false;
    undefine first_writer[first].command;
  endfor;
  undefine second_table;
  for block: block_t do
    for offset: offset_t do
      second_writer[block][offset].written := false;
      undefine second_writer[block][offset].command;
    endfor;
  endfor;

  undefine allocator;
  allocator.free_count := 0;
  allocator.waiting_count := 0;
  allocator.due_expected := 0;
  for block: block_t do
    allocator.state[block] := BLOCK_FREE;
  endfor;
  if table = START_POINTER then
    first_table[0] := pointer_entry(0, 0);
    second_table[0][0] := route_entry(ROUTE_A24, 0);
    second_table[0][1] := route_entry(ROUTE_X8, 0);
    allocator.state[0] := BLOCK_IN_USE;
    allocator.owner[0] := 0;
  endif;
  for block: block_t do
    if allocator.state[block] = BLOCK_FREE then
      allocator.free_list[allocator.free_count] := block;
      allocator.free_count := allocator.free_count + 1;
    endif;
  endfor;

  undefine to_first_lane;
  to_first_lane.count := 0;
  undefine to_allocator;
  to_allocator.count := 0;
  undefine from_first_lane;
  from_first_lane.count := 0;
  undefine from_allocator;
  from_allocator.count := 0;
  for j: offset_t do
    undefine to_second_lane[j];
    to_second_lane[j].count := 0;
    undefine from_second_lane[j];
    from_second_lane[j].count := 0;
  endfor;
end;
end;

ruleset operation: operation_t do
rule "command accepted"
  accepted < COMMANDS
==>
begin
  commands[accepted].operation := operation;
  commands[accepted].phase := PHASE_HELD;
  if !DUE_ONCE_CLASSIFIED & operation_class(commands[accepted].operation) = CLASS_DELETE_LAST then
    send(to_allocator, message(MESSAGE_DUE_EXPECTED, accepted));
  endif;
  accepted := accepted + 1;
end;
end;

ruleset c: command_index_t do
rule "sequencer starts a command"
  commands[c].phase = PHASE_HELD & may_start(c)
==>
var
  operation: operation_t;
  request: message_t;
begin
  operation := commands[c].operation;
  if operation = REPAIR_16_F0 then
    request := message(MESSAGE_OWNER_QUERY, c);
    request.first := 0;
    send(to_allocator, request);
    commands[c].phase := PHASE_OWNER;
  elsif second_level(operation) then
    request := message(MESSAGE_CLASSIFY, c);
    request.first := operation_first(operation);
    send(to_first_lane, request);
    commands[c].phase := PHASE_CLASSIFY;
  else
    for first: first_t do
      if covers_first(operation, first) then
        request := message(MESSAGE_RANGE, c);
        request.first := first;
        send(to_first_lane, request);
        commands[c].jobs := commands[c].jobs + 1;
      endif;
    endfor;
    commands[c].phase := PHASE_RANGE;
  endif;
end;
end;

rule "sequencer takes a first-level lane message"
  from_first_lane.count > 0
==>
var
  m: message_t;
  c: command_index_t;
  j: offset_t;
  request: message_t;
begin
  m := from_first_lane.slot[0];
  receive(from_first_lane);
  c := m.command;
  switch m.kind
  case MESSAGE_CLASSIFIED:
    assert commands[c].phase = PHASE_CLASSIFY "classification result not expected";
    sequencer_classified(c, m.word, m.damaged);
  case MESSAGE_POINTER:
    assert commands[c].phase = PHASE_RANGE & !second_level(commands[c].operation) "pointer report not expected";
    for offset: offset_t do
      send_block_range(c, m.block, m.first, offset);
    endfor;
  case MESSAGE_JOB_DONE:
    assert commands[c].phase = PHASE_RANGE "first-level job done not expected";
    job_done(c);
  case MESSAGE_FLIP_DONE:
    assert commands[c].phase = PHASE_FLIP "flip result not expected";
    if m.damaged & !FLIP_OVER_DAMAGED_ENTRY then
      request := message(MESSAGE_RETURN, c);
      request.block := commands[c].block;
      send(to_allocator, request);
      finish(c, STATUS_UNCORRECTABLE);
    else
      assert m.flag "flip check failed";
      request := message(MESSAGE_IN_USE, c);
      request.block := commands[c].block;
      request.first := operation_first(commands[c].operation);
      send(to_allocator, request);
      finish(c, STATUS_OK);
    endif;
  case MESSAGE_WRITE_BACK_DONE:
    assert commands[c].phase = PHASE_WRITE_BACK | (!WRITE_BACK_AFTER_LANES & commands[c].phase = PHASE_RANGE) "write-back done not expected";
    request := message(MESSAGE_RELEASE, c);
    request.block := commands[c].block;
    send(to_allocator, request);
    if WRITE_BACK_AFTER_LANES then
      finish(c, STATUS_OK);
    else
      job_done(c);
    endif;
  else
    error "message kind not expected from the first-level lane";
  endswitch;
end;

ruleset j: offset_t do
rule "sequencer takes a second-level lane message"
  from_second_lane[j].count > 0
==>
var
  m: message_t;
begin
  m := from_second_lane[j].slot[0];
  receive(from_second_lane[j]);
  assert m.kind = MESSAGE_JOB_DONE "message kind not expected from a second-level lane";
  assert commands[m.command].phase = PHASE_FILL | commands[m.command].phase = PHASE_RANGE "second-level job done not expected";
  job_done(m.command);
end;
end;

rule "sequencer takes an allocator message"
  from_allocator.count > 0
==>
var
  m: message_t;
  c: command_index_t;
  job: message_t;
begin
  m := from_allocator.slot[0];
  receive(from_allocator);
  c := m.command;
  switch m.kind
  case MESSAGE_GRANT:
    assert commands[c].phase = PHASE_BLOCK "block grant not expected";
    sequencer_granted(c, m.block);
  case MESSAGE_FULL:
    assert commands[c].phase = PHASE_BLOCK "table full not expected";
    finish(c, STATUS_TABLE_FULL);
  case MESSAGE_OWNER:
    assert commands[c].phase = PHASE_OWNER "owner reply not expected";
    job := message(MESSAGE_REPAIR, c);
    job.first := 0;
    if m.flag then
      job.word := pointer_entry(m.block, 0);
    else
      job.word := replacement_entry(commands[c].operation, 0);
    endif;
    send(to_first_lane, job);
    commands[c].jobs := 1;
    commands[c].phase := PHASE_RANGE;
  else
    error "message kind not expected from the allocator";
  endswitch;
end;

-- first-level lane

-- uncorrectable reads where they decide a command, at its classification and its flip
ruleset damaged: boolean do
rule "first-level lane does a job"
  to_first_lane.count > 0
  & (!damaged | (READ_ERRORS & (to_first_lane.slot[0].kind = MESSAGE_CLASSIFY | to_first_lane.slot[0].kind = MESSAGE_FLIP)))
==>
var
  m: message_t;
  c: command_index_t;
  entry: entry_t;
  result: entry_t;
  reply: message_t;
begin
  m := to_first_lane.slot[0];
  receive(to_first_lane);
  c := m.command;
  entry := first_table[m.first];
  switch m.kind
  case MESSAGE_CLASSIFY:
    reply := message(MESSAGE_CLASSIFIED, c);
    reply.damaged := damaged;
    if !damaged then
      reply.word := entry;
    endif;
    send(from_first_lane, reply);
  case MESSAGE_RANGE:
    if entry.kind = KIND_POINTER then
      reply := message(MESSAGE_POINTER, c);
      reply.block := entry.block;
      reply.first := m.first;
      send(from_first_lane, reply);
    else
      result := range_result(commands[c].operation, entry);
      if result != entry then
        record_first_write(c, m.first, result);
      endif;
    endif;
    send(from_first_lane, message(MESSAGE_JOB_DONE, c));
  case MESSAGE_FLIP:
    -- the holds keep every command off the entry since its classification, so a flip
    -- over an uncorrectable word still writes the pointer and repairs the entry
    reply := message(MESSAGE_FLIP_DONE, c);
    reply.damaged := damaged;
    if damaged then
      reply.flag := FLIP_OVER_DAMAGED_ENTRY;
    else
      reply.flag := entry = m.word;
    endif;
    if reply.flag then
      assert allocator.state[m.block] = BLOCK_FILLING & allocator.owner[m.block] = m.first "flip to a block not filled for this entry";
      record_first_write(c, m.first, pointer_entry(m.block, next_epoch(m.word.epoch)));
    endif;
    send(from_first_lane, reply);
  case MESSAGE_WRITE_BACK:
    assert entry.kind = KIND_POINTER "write-back over an entry that is no pointer";
    assert entry.block = m.block "write-back over a pointer to another block";
    record_first_write(c, m.first, m.word);
    send(from_first_lane, message(MESSAGE_WRITE_BACK_DONE, c));
  case MESSAGE_REPAIR:
    if entry.kind = KIND_POINTER then
      assert m.word = pointer_entry(entry.block, 0) "repair drops a block in use";
    endif;
    if m.word.kind = KIND_POINTER then
      assert allocator.state[m.word.block] = BLOCK_IN_USE & allocator.owner[m.word.block] = m.first "repair points to a block that is not this entry's";
    endif;
    record_first_write(c, m.first, m.word);
    send(from_first_lane, message(MESSAGE_JOB_DONE, c));
  else
    error "job kind not expected by the first-level lane";
  endswitch;
end;
end;

-- second-level lanes, one per offset

ruleset j: offset_t do
rule "second-level lane does a job"
  to_second_lane[j].count > 0
==>
var
  m: message_t;
  c: command_index_t;
  entry: entry_t;
  result: entry_t;
begin
  m := to_second_lane[j].slot[0];
  receive(to_second_lane[j]);
  c := m.command;
  switch m.kind
  case MESSAGE_FILL:
    assert allocator.state[m.block] = BLOCK_FILLING & allocator.owner[m.block] = m.first "fill of a block not reserved for this entry";
    assert first_table[m.first].kind != KIND_POINTER | first_table[m.first].block != m.block "fill of a block already linked";
    record_second_write(c, m.block, j, m.word);
  case MESSAGE_BLOCK_RANGE:
    assert first_table[m.first].kind = KIND_POINTER & first_table[m.first].block = m.block "range write into a block that the entry does not point to";
    assert allocator.owner[m.block] = m.first & allocator.state[m.block] != BLOCK_QUARANTINE & allocator.state[m.block] != BLOCK_FREE "range write into a block owned by another entry";
    if covers_slot(commands[c].operation, m.first, j) then
      entry := second_table[m.block][j];
      if entry.kind != KIND_POINTER then
        result := range_result(commands[c].operation, entry);
        if result != entry then
          record_second_write(c, m.block, j, result);
        endif;
      endif;
    endif;
  else
    error "job kind not expected by a second-level lane";
  endswitch;
  send(from_second_lane[j], message(MESSAGE_JOB_DONE, c));
end;
end;

-- allocator

function blocks_in(state: block_state_t): block_count_t;
var
  count: block_count_t;
begin
  count := 0;
  for block: block_t do
    if allocator.state[block] = state then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

procedure grant(c: command_index_t; first: first_t);
var
  block: block_t;
  reply: message_t;
begin
  block := allocator.free_list[0];
  for i: block_t do
    if i + 1 < allocator.free_count then
      allocator.free_list[i] := allocator.free_list[i + 1];
    endif;
  endfor;
  allocator.free_count := allocator.free_count - 1;
  undefine allocator.free_list[allocator.free_count];
  assert allocator.state[block] = BLOCK_FREE "free list holds a block that is not free";
  allocator.state[block] := BLOCK_FILLING;
  allocator.owner[block] := first;
  reply := message(MESSAGE_GRANT, c);
  reply.block := block;
  send(from_allocator, reply);
end;

-- free, quarantined and due back, as the insert's classification finds them
function blocks_coming(): 0..BLOCKS * 3 + COMMANDS;
begin
  return allocator.free_count + blocks_in(BLOCK_QUARANTINE) + blocks_in(BLOCK_DUE) + allocator.due_expected;
end;

procedure dequeue_waiting();
begin
  for i: command_index_t do
    if i + 1 < allocator.waiting_count then
      allocator.waiting[i] := allocator.waiting[i + 1];
      allocator.waiting_first[i] := allocator.waiting_first[i + 1];
    endif;
  endfor;
  allocator.waiting_count := allocator.waiting_count - 1;
  undefine allocator.waiting[allocator.waiting_count];
  undefine allocator.waiting_first[allocator.waiting_count];
end;

rule "allocator takes a sequencer message"
  to_allocator.count > 0
==>
var
  m: message_t;
  c: command_index_t;
  found: boolean;
  reply: message_t;
begin
  m := to_allocator.slot[0];
  receive(to_allocator);
  c := m.command;
  switch m.kind
  case MESSAGE_NEED_BLOCK:
    if allocator.free_count > 0 & allocator.waiting_count = 0 then
      grant(c, m.first);
    elsif blocks_coming() > allocator.waiting_count then
      allocator.waiting[allocator.waiting_count] := c;
      allocator.waiting_first[allocator.waiting_count] := m.first;
      allocator.waiting_count := allocator.waiting_count + 1;
    else
      send(from_allocator, message(MESSAGE_FULL, c));
    endif;
  case MESSAGE_DUE:
    assert allocator.state[m.block] = BLOCK_IN_USE "due block not in use";
    allocator.state[m.block] := BLOCK_DUE;
    if !DUE_ONCE_CLASSIFIED then
      allocator.due_expected := allocator.due_expected - 1;
    endif;
  case MESSAGE_DUE_EXPECTED:
    allocator.due_expected := allocator.due_expected + 1;
  case MESSAGE_DUE_CANCEL:
    allocator.due_expected := allocator.due_expected - 1;
  case MESSAGE_RELEASE:
    assert allocator.state[m.block] = BLOCK_DUE "release of a block not due";
    allocator.state[m.block] := BLOCK_QUARANTINE;
    undefine allocator.owner[m.block];
  case MESSAGE_RETURN:
    assert allocator.state[m.block] = BLOCK_FILLING "return of a block not filled";
    allocator.state[m.block] := BLOCK_FREE;
    undefine allocator.owner[m.block];
    allocator.free_list[allocator.free_count] := m.block;
    allocator.free_count := allocator.free_count + 1;
  case MESSAGE_IN_USE:
    assert allocator.state[m.block] = BLOCK_FILLING & allocator.owner[m.block] = m.first "in-use report for a block not filled";
    allocator.state[m.block] := BLOCK_IN_USE;
  case MESSAGE_OWNER_QUERY:
    reply := message(MESSAGE_OWNER, c);
    found := false;
    for block: block_t do
      if (allocator.state[block] = BLOCK_IN_USE | allocator.state[block] = BLOCK_DUE) & allocator.owner[block] = m.first then
        found := true;
        reply.block := block;
      endif;
    endfor;
    reply.flag := found;
    send(from_allocator, reply);
  else
    error "message kind not expected by the allocator";
  endswitch;
end;

ruleset block: block_t do
rule "quarantine ends"
  allocator.state[block] = BLOCK_QUARANTINE
==>
begin
  allocator.state[block] := BLOCK_FREE;
  allocator.free_list[allocator.free_count] := block;
  allocator.free_count := allocator.free_count + 1;
end;
end;

rule "allocator serves the first waiting insert"
  allocator.waiting_count > 0 & allocator.free_count > 0
==>
var
  c: command_index_t;
  first: first_t;
begin
  c := allocator.waiting[0];
  first := allocator.waiting_first[0];
  dequeue_waiting();
  grant(c, first);
end;

-- quiet end state, so that only a stuck protocol has no rule to fire
rule "all commands completed"
  all_done() & channels_empty() & allocator.waiting_count = 0
==>
begin
end;

-- ownership

invariant "a block is linked from at most one first-level entry"
  forall block: block_t do
    !(first_table[0].kind = KIND_POINTER & first_table[1].kind = KIND_POINTER
      & first_table[0].block = block & first_table[1].block = block)
  endforall;

invariant "a linked block belongs to its entry"
  forall first: first_t do
    first_table[first].kind = KIND_POINTER ->
      (allocator.state[first_table[first].block] != BLOCK_FREE
       & allocator.state[first_table[first].block] != BLOCK_QUARANTINE
       & allocator.owner[first_table[first].block] = first)
  endforall;

invariant "the free list holds exactly the free blocks"
  forall block: block_t do
    (allocator.state[block] = BLOCK_FREE) =
      (exists i: block_t do i < allocator.free_count & allocator.free_list[i] = block endexists)
  endforall;

invariant "a block is filled for at most one command"
  forall block: block_t do
    forall a: command_index_t do
      forall b: command_index_t do
        (a < b & (commands[a].phase = PHASE_FILL | commands[a].phase = PHASE_FLIP)
          & (commands[b].phase = PHASE_FILL | commands[b].phase = PHASE_FLIP))
        -> commands[a].block != commands[b].block
      endforall
    endforall
  endforall;

invariant "no block is lost"
  (all_done() & channels_empty() & allocator.waiting_count = 0 & blocks_in(BLOCK_QUARANTINE) = 0) ->
    forall block: block_t do
      allocator.state[block] = BLOCK_FREE
      | (allocator.state[block] = BLOCK_IN_USE & first_table[allocator.owner[block]].kind = KIND_POINTER
         & first_table[allocator.owner[block]].block = block)
    endforall;

-- data and order at rest

invariant "completed commands leave the table of their sequential order"
  (all_done() & channels_empty()) -> reference_holds();

liveness "every accepted command completes"
  forall c: command_index_t do commands[c].phase = PHASE_IDLE | commands[c].phase = PHASE_DONE endforall;
