const
  COMMANDS: 2;
  BLOCKS: 1;
  LOOKUPS: 2;
  QUARANTINE_CYCLES: 16;

  -- design switches, false plants a fault
  HOLD_OVERLAPPING: true;
  WRITE_OVERRIDE: true;
  COPIES_FOLLOW_WRITES: true;

type
  command_index_t: 0..COMMANDS - 1;
  command_count_t: 0..COMMANDS;
  slot_t: scalarset(LOOKUPS);
  first_t: 0..1;
  offset_t: 0..1;
  key_t: 0..2;
  block_t: 0..BLOCKS - 1;
  block_count_t: 0..BLOCKS;
  address_t: 0..2 * BLOCKS - 1;
  copy_index_t: 0..1;
  epoch_t: 0..3;
  length_t: 0..24;
  quarantine_t: 0..QUARANTINE_CYCLES;
  level_t: enum { LEVEL_FIRST, LEVEL_SECOND };

  route_t: enum { ROUTE_X8, ROUTE_G16, ROUTE_A24, ROUTE_C24, ROUTE_D24, ROUTE_E24 };
  kind_t: enum { KIND_EMPTY, KIND_ROUTE, KIND_POINTER };

  word_t: record
    kind: kind_t;
    route: route_t;
    block: block_t;
  end;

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
  command_set_t: array[command_index_t] of boolean;

  operation_t: enum {
    INSERT_C24_K0, INSERT_D24_K1, INSERT_E24_K2, DELETE_LAST_24_K0, INSERT_G16_F0, DELETE_X8
  };
  operation_class_t: enum { CLASS_INSERT, CLASS_DELETE, CLASS_DELETE_LAST };
  table_start_t: enum { START_ROUTES, START_POINTER };

  phase_t: enum {
    PHASE_IDLE, PHASE_HELD, PHASE_CLASSIFY, PHASE_BLOCK, PHASE_FILL, PHASE_FLIP,
    PHASE_RANGE, PHASE_WRITE_BACK, PHASE_DONE
  };
  status_t: enum { STATUS_OK, STATUS_NOT_FOUND, STATUS_TABLE_FULL };

  command_t: record
    operation: operation_t;
    phase: phase_t;
    status: status_t;
    block: block_t;
    first_word: entry_t;
    first_next: 0..2;
    second_next: 0..2;
    queue: array[0..1] of block_t;
    queue_count: 0..2;
  end;

  item_t: enum { ITEM_NONE, ITEM_CLASSIFY, ITEM_RANGE, ITEM_FLIP, ITEM_WRITE_BACK, ITEM_FILL };
  lane_phase_t: enum { LANE_IDLE, LANE_READ, LANE_WAIT, LANE_DATA, LANE_WRITE };

  lane_t: record
    phase: lane_phase_t;
    command: command_index_t;
    item: item_t;
    address: address_t;
    read: entry_t;
    data: entry_t;
  end;

  copy_t: record
    valid: boolean;
    address: address_t;
    word: word_t;
  end;

  port_t: record
    copy: array[copy_index_t] of copy_t;
    older: copy_index_t;
  end;

  stage_t: enum { STAGE_FIRST_REQUEST, STAGE_FIRST_READ, STAGE_POINTER, STAGE_SECOND_REQUEST, STAGE_SECOND_READ };

  lookup_t: record
    valid: boolean;
    key: key_t;
    stage: stage_t;
    from_bank: boolean;
    word: word_t;
    block: block_t;
    floor: command_set_t;
  end;

  block_state_t: enum { BLOCK_FREE, BLOCK_FILLING, BLOCK_IN_USE, BLOCK_DUE, BLOCK_QUARANTINE };

  allocator_t: record
    state: array[block_t] of block_state_t;
    quarantine: array[block_t] of quarantine_t;
    free_list: array[block_t] of block_t;
    free_count: block_count_t;
    waiting: array[command_index_t] of command_index_t;
    waiting_count: command_count_t;
  end;

var
  table_start: table_start_t;
  commands: array[command_index_t] of command_t;
  accepted: command_count_t;
  bank: array[level_t] of array[address_t] of entry_t;
  port: array[level_t] of port_t;
  lane: array[level_t] of lane_t;
  lookups: array[slot_t] of lookup_t;
  allocator: allocator_t;

-- operations

function operation_class(operation: operation_t): operation_class_t;
begin
  switch operation
  case DELETE_X8:
    return CLASS_DELETE;
  case DELETE_LAST_24_K0:
    return CLASS_DELETE_LAST;
  else
    return CLASS_INSERT;
  endswitch;
end;

function second_level(operation: operation_t): boolean;
begin
  return operation != INSERT_G16_F0 & operation != DELETE_X8;
end;

function target_key(operation: operation_t): key_t;
begin
  switch operation
  case INSERT_C24_K0, DELETE_LAST_24_K0:
    return 0;
  case INSERT_D24_K1:
    return 1;
  case INSERT_E24_K2:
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
  case INSERT_G16_F0:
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

function first_count(operation: operation_t): 0..2;
begin
  if operation = DELETE_X8 then
    return 2;
  endif;
  return 1;
end;

function range_first(operation: operation_t; n: 0..1): first_t;
begin
  if operation = DELETE_X8 then
    return n;
  endif;
  return 0;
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
  case INSERT_G16_F0:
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

-- the last delete falls back to the /8, the /8 delete to empty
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

function word_of(entry: entry_t): word_t;
var
  word: word_t;
begin
  undefine word;
  word.kind := entry.kind;
  if entry.kind = KIND_ROUTE then
    word.route := entry.route;
  elsif entry.kind = KIND_POINTER then
    word.block := entry.block;
  endif;
  return word;
end;

function range_result(operation: operation_t; entry: entry_t): entry_t;
begin
  assert entry.kind != KIND_POINTER "range rule applied to a pointer";
  switch operation_class(operation)
  case CLASS_INSERT:
    if entry.kind = KIND_EMPTY | route_length(entry.route) <= operation_length(operation) then
      return route_entry(operation_route(operation), next_epoch(entry.epoch));
    endif;
  else
    if entry.kind = KIND_ROUTE & route_length(entry.route) = operation_length(operation) then
      return replacement_entry(operation, next_epoch(entry.epoch));
    endif;
  endswitch;
  return entry;
end;

function second_address(block: block_t; offset: offset_t): address_t;
begin
  return block * 2 + offset;
end;

-- sequential reference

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

procedure reference_link(operation: operation_t; var linked: linked_t);
begin
  if second_level(operation) then
    linked[operation_first(operation)] := operation_class(operation) = CLASS_INSERT;
  endif;
end;

procedure reference_apply(operation: operation_t; var values: values_t);
var
  length: length_t;
begin
  length := operation_length(operation);
  for key: key_t do
    switch operation_class(operation)
    case CLASS_INSERT:
      if covers_key(operation, key) then
        if !values[key].present | route_length(values[key].route) <= length then
          values[key].present := true;
          values[key].route := operation_route(operation);
        endif;
      endif;
    case CLASS_DELETE:
      if covers_key(operation, key) & values[key].present then
        if route_length(values[key].route) = length then
          values[key] := replacement_value(operation);
        endif;
      endif;
    case CLASS_DELETE_LAST:
      if key_first(key) = operation_first(operation) then
        values[key] := replacement_value(operation);
      endif;
    endswitch;
  endfor;
end;

function started(c: command_index_t): boolean;
begin
  return commands[c].phase != PHASE_IDLE & commands[c].phase != PHASE_HELD;
end;

-- commands that cover the key apply in command order
function consistent(key: key_t; applied: command_set_t): boolean;
begin
  for a: command_index_t do
    for b: command_index_t do
      if a < b & applied[b] & !applied[a] then
        if covers_first(commands[a].operation, key_first(key)) & covers_first(commands[b].operation, key_first(key)) then
          return false;
        endif;
      endif;
    endfor;
  endfor;
  return true;
end;

function reference_value(key: key_t; applied: command_set_t): value_t;
var
  values: values_t;
  linked: linked_t;
  status: status_t;
begin
  for k: key_t do
    values[k] := start_value(k);
  endfor;
  for first: first_t do
    linked[first] := table_start = START_POINTER & first = 0;
  endfor;
  for c: command_index_t do
    if c < accepted then
      status := reference_status(commands[c].operation, linked);
      if status = STATUS_OK then
        reference_link(commands[c].operation, linked);
        if applied[c] then
          reference_apply(commands[c].operation, values);
        endif;
      endif;
    endif;
  endfor;
  return values[key];
end;

-- applied sets from the commands complete at the request to those started by the result
function command_sets(): 0..256;
var
  count: 0..256;
begin
  count := 1;
  for c: command_index_t do
    count := count * 2;
  endfor;
  return count;
end;

function result_allowed(key: key_t; floor: command_set_t; result: value_t): boolean;
var
  applied: command_set_t;
  rest: 0..256;
  possible: boolean;
begin
  for code := 0 to command_sets() - 1 do
    possible := true;
    rest := code;
    for c: command_index_t do
      applied[c] := rest % 2 = 1;
      rest := rest / 2;
      if applied[c] & !started(c) then
        possible := false;
      endif;
      if floor[c] & !applied[c] then
        possible := false;
      endif;
    endfor;
    if possible & consistent(key, applied) then
      if reference_value(key, applied) = result then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function result_of(word: word_t): value_t;
var
  value: value_t;
begin
  undefine value;
  value.present := word.kind = KIND_ROUTE;
  if value.present then
    value.route := word.route;
  endif;
  return value;
end;

-- bank port copies

function copy_hit(level: level_t; address: address_t): boolean;
begin
  return exists i: copy_index_t do port[level].copy[i].valid & port[level].copy[i].address = address endexists;
end;

function copy_word(level: level_t; address: address_t): word_t;
begin
  for i: copy_index_t do
    if port[level].copy[i].valid & port[level].copy[i].address = address then
      return port[level].copy[i].word;
    endif;
  endfor;
  error "no copy for the address";
end;

procedure copy_insert(level: level_t; address: address_t; word: word_t);
var
  target: copy_index_t;
begin
  target := port[level].older;
  for i: copy_index_t do
    if port[level].copy[i].valid & port[level].copy[i].address = address then
      target := i;
    endif;
  endfor;
  port[level].copy[target].valid := true;
  port[level].copy[target].address := address;
  port[level].copy[target].word := word;
  if target = 0 then
    port[level].older := 1;
  else
    port[level].older := 0;
  endif;
end;

function lookup_level(s: slot_t): level_t;
begin
  switch lookups[s].stage
  case STAGE_FIRST_REQUEST, STAGE_FIRST_READ:
    return LEVEL_FIRST;
  else
    return LEVEL_SECOND;
  endswitch;
end;

function lookup_address(s: slot_t): address_t;
begin
  if lookup_level(s) = LEVEL_FIRST then
    return key_first(lookups[s].key);
  endif;
  return second_address(lookups[s].block, key_offset(lookups[s].key));
end;

procedure lookup_result(s: slot_t; word: word_t);
begin
  assert result_allowed(lookups[s].key, lookups[s].floor, result_of(word)) "lookup result that no order of the updates gives";
  undefine lookups[s];
  lookups[s].valid := false;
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

procedure start_fill(c: command_index_t);
var
  block: block_t;
begin
  block := allocator.free_list[0];
  for i: block_t do
    if i + 1 < allocator.free_count then
      allocator.free_list[i] := allocator.free_list[i + 1];
    endif;
  endfor;
  allocator.free_count := allocator.free_count - 1;
  undefine allocator.free_list[allocator.free_count];
  allocator.state[block] := BLOCK_FILLING;
  commands[c].block := block;
  commands[c].second_next := 0;
  commands[c].phase := PHASE_FILL;
end;

procedure free_block(block: block_t);
begin
  allocator.state[block] := BLOCK_FREE;
  allocator.quarantine[block] := 0;
  allocator.free_list[allocator.free_count] := block;
  allocator.free_count := allocator.free_count + 1;
end;

-- sequencer

procedure finish(c: command_index_t; status: status_t);
begin
  commands[c].status := status;
  commands[c].phase := PHASE_DONE;
  undefine commands[c].block;
  undefine commands[c].first_word;
  commands[c].first_next := 0;
  commands[c].second_next := 0;
  undefine commands[c].queue;
  commands[c].queue_count := 0;
end;

procedure classify(c: command_index_t; word: entry_t);
var
  operation: operation_t;
  available: 0..BLOCKS * 3;
begin
  operation := commands[c].operation;
  if word.kind = KIND_POINTER then
    commands[c].block := word.block;
    commands[c].first_word := word;
    commands[c].second_next := 0;
    commands[c].phase := PHASE_RANGE;
    if operation_class(operation) = CLASS_DELETE_LAST then
      assert allocator.state[word.block] = BLOCK_IN_USE "last delete of a block not in use";
      allocator.state[word.block] := BLOCK_DUE;
    endif;
  elsif operation_class(operation) = CLASS_INSERT then
    commands[c].first_word := word;
    available := allocator.free_count + blocks_in(BLOCK_QUARANTINE) + blocks_in(BLOCK_DUE);
    if allocator.free_count > 0 & allocator.waiting_count = 0 then
      start_fill(c);
    elsif available > allocator.waiting_count then
      allocator.waiting[allocator.waiting_count] := c;
      allocator.waiting_count := allocator.waiting_count + 1;
      commands[c].phase := PHASE_BLOCK;
    else
      finish(c, STATUS_TABLE_FULL);
    endif;
  else
    finish(c, STATUS_NOT_FOUND);
  endif;
end;

procedure first_range_done(c: command_index_t);
begin
  if commands[c].first_next = first_count(commands[c].operation) & commands[c].queue_count = 0 then
    finish(c, STATUS_OK);
  endif;
end;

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

-- lanes

function lane_item(level: level_t; c: command_index_t): item_t;
var
  operation: operation_t;
begin
  if c >= accepted then
    return ITEM_NONE;
  endif;
  operation := commands[c].operation;
  if level = LEVEL_FIRST then
    switch commands[c].phase
    case PHASE_CLASSIFY:
      return ITEM_CLASSIFY;
    case PHASE_RANGE:
      if !second_level(operation) & commands[c].first_next < first_count(operation) then
        return ITEM_RANGE;
      endif;
    case PHASE_FLIP:
      return ITEM_FLIP;
    case PHASE_WRITE_BACK:
      return ITEM_WRITE_BACK;
    endswitch;
  else
    switch commands[c].phase
    case PHASE_FILL:
      return ITEM_FILL;
    case PHASE_RANGE:
      if (second_level(operation) & commands[c].second_next = 0)
         | (!second_level(operation) & commands[c].queue_count > 0) then
        return ITEM_RANGE;
      endif;
    endswitch;
  endif;
  return ITEM_NONE;
end;

function lane_item_address(level: level_t; c: command_index_t): address_t;
var
  operation: operation_t;
begin
  operation := commands[c].operation;
  if level = LEVEL_FIRST then
    if commands[c].phase = PHASE_RANGE then
      return range_first(operation, commands[c].first_next);
    endif;
    return operation_first(operation);
  endif;
  if commands[c].phase = PHASE_FILL then
    return second_address(commands[c].block, commands[c].second_next);
  endif;
  if second_level(operation) then
    return second_address(commands[c].block, key_offset(target_key(operation)));
  endif;
  return second_address(commands[c].queue[0], commands[c].second_next);
end;

-- the lane holds one entry, so check that a read ahead of this write would never need its stall
procedure read_ahead_check(level: level_t);
begin
  for c: command_index_t do
    if c != lane[level].command & lane_item(level, c) != ITEM_NONE then
      assert lane_item_address(level, c) != lane[level].address "a read ahead meets an entry still to be written";
    endif;
  endfor;
end;

procedure lane_request(level: level_t; c: command_index_t; item: item_t; address: address_t; write: boolean; data: entry_t);
begin
  lane[level].command := c;
  lane[level].item := item;
  lane[level].address := address;
  undefine lane[level].read;
  if write then
    lane[level].data := data;
    lane[level].phase := LANE_WRITE;
    read_ahead_check(level);
  else
    undefine lane[level].data;
    lane[level].phase := LANE_READ;
  endif;
end;

procedure lane_idle(level: level_t);
begin
  undefine lane[level];
  lane[level].phase := LANE_IDLE;
end;

-- a fill writes without a read, so its words start at epoch 0
function fill_entry(c: command_index_t; offset: offset_t): entry_t;
var
  operation: operation_t;
begin
  operation := commands[c].operation;
  if covers_slot(operation, operation_first(operation), offset) then
    return route_entry(operation_route(operation), 0);
  endif;
  if commands[c].first_word.kind = KIND_ROUTE then
    return route_entry(commands[c].first_word.route, 0);
  endif;
  return empty_entry(0);
end;

-- the lane takes the first command, in command order, that has an entry for it
procedure lane_pick(level: level_t);
var
  item: item_t;
  address: address_t;
  nothing: entry_t;
begin
  undefine nothing;
  for c: command_index_t do
    if lane[level].phase = LANE_IDLE then
      item := lane_item(level, c);
      if item != ITEM_NONE then
        address := lane_item_address(level, c);
        switch item
        case ITEM_WRITE_BACK:
          lane_request(level, c, item, address, true,
                       replacement_entry(commands[c].operation, next_epoch(commands[c].first_word.epoch)));
        case ITEM_FILL:
          lane_request(level, c, item, address, true, fill_entry(c, commands[c].second_next));
        else
          lane_request(level, c, item, address, false, nothing);
        endswitch;
      endif;
    endif;
  endfor;
end;


-- a checked write must find the word that its read returned
procedure lane_write_check(level: level_t);
begin
  switch lane[level].item
  case ITEM_RANGE, ITEM_FLIP:
    assert bank[level][lane[level].address].epoch = lane[level].read.epoch "epoch check failed";
    assert bank[level][lane[level].address] = lane[level].read "entry changed under an unchanged epoch";
  case ITEM_WRITE_BACK:
    assert bank[level][lane[level].address] = pointer_entry(commands[lane[level].command].block, commands[lane[level].command].first_word.epoch) "write-back over a changed first-level entry";
  else
  endswitch;
end;

procedure second_item_done(c: command_index_t);
begin
  if second_level(commands[c].operation) then
    commands[c].second_next := 1;
    if operation_class(commands[c].operation) = CLASS_DELETE_LAST then
      commands[c].phase := PHASE_WRITE_BACK;
    else
      finish(c, STATUS_OK);
    endif;
  elsif commands[c].second_next = 1 then
    commands[c].second_next := 0;
    if commands[c].queue_count = 2 then
      commands[c].queue[0] := commands[c].queue[1];
      undefine commands[c].queue[1];
    else
      undefine commands[c].queue[0];
    endif;
    commands[c].queue_count := commands[c].queue_count - 1;
    first_range_done(c);
  else
    commands[c].second_next := 1;
  endif;
end;

procedure first_item_done(c: command_index_t);
begin
  commands[c].first_next := commands[c].first_next + 1;
  first_range_done(c);
end;

-- end of a granted write
procedure lane_written(level: level_t);
var
  c: command_index_t;
begin
  c := lane[level].command;
  switch lane[level].item
  case ITEM_RANGE:
    if level = LEVEL_FIRST then
      first_item_done(c);
    else
      second_item_done(c);
    endif;
  case ITEM_FLIP:
    allocator.state[commands[c].block] := BLOCK_IN_USE;
    finish(c, STATUS_OK);
  case ITEM_FILL:
    commands[c].second_next := commands[c].second_next + 1;
    if commands[c].second_next = 2 then
      commands[c].second_next := 0;
      commands[c].phase := PHASE_FLIP;
    endif;
  case ITEM_WRITE_BACK:
    if QUARANTINE_CYCLES = 0 then
      free_block(commands[c].block);
    else
      allocator.state[commands[c].block] := BLOCK_QUARANTINE;
      allocator.quarantine[commands[c].block] := QUARANTINE_CYCLES;
    endif;
    finish(c, STATUS_OK);
  else
    error "write of an item that does not write";
  endswitch;
  lane_idle(level);
end;

-- read data valid: decide the write or end the item
procedure lane_data(level: level_t);
var
  c: command_index_t;
  read: entry_t;
  result: entry_t;
begin
  c := lane[level].command;
  read := lane[level].read;
  switch lane[level].item
  case ITEM_CLASSIFY:
    classify(c, read);
    lane_idle(level);
  case ITEM_FLIP:
    assert read = commands[c].first_word "flip check failed";
    lane[level].data := pointer_entry(commands[c].block, next_epoch(read.epoch));
    lane[level].phase := LANE_WRITE;
    read_ahead_check(level);
  case ITEM_RANGE:
    if level = LEVEL_FIRST & read.kind = KIND_POINTER then
      commands[c].queue[commands[c].queue_count] := read.block;
      commands[c].queue_count := commands[c].queue_count + 1;
      first_item_done(c);
      lane_idle(level);
    else
      result := range_result(commands[c].operation, read);
      if result != read then
        lane[level].data := result;
        lane[level].phase := LANE_WRITE;
        read_ahead_check(level);
      else
        if level = LEVEL_FIRST then
          first_item_done(c);
        else
          second_item_done(c);
        endif;
        lane_idle(level);
      endif;
    endif;
  else
    error "read data for an item that does not read";
  endswitch;
end;

-- one rising edge of the core clock

procedure edge();
var
  lookup_read: array[level_t] of boolean;
  granted: array[level_t] of boolean;
  write: array[level_t] of boolean;
  insert: array[level_t] of boolean;
  insert_address: array[level_t] of address_t;
  insert_word: array[level_t] of word_t;
  level: level_t;
  address: address_t;
  word: word_t;
  pre_phase: array[level_t] of lane_phase_t;
begin
  -- bank reads of lookups that miss the copies
  for l: level_t do
    lookup_read[l] := false;
    insert[l] := false;
    undefine insert_address[l];
    undefine insert_word[l];
  endfor;
  for s: slot_t do
    if lookups[s].valid & (lookups[s].stage = STAGE_FIRST_REQUEST | lookups[s].stage = STAGE_SECOND_REQUEST) then
      if !copy_hit(lookup_level(s), lookup_address(s)) then
        assert !lookup_read[lookup_level(s)] "two lookups read one bank";
        lookup_read[lookup_level(s)] := true;
      endif;
    endif;
  endfor;

  -- lookups win the bank
  for l: level_t do
    granted[l] := (lane[l].phase = LANE_READ | lane[l].phase = LANE_WRITE) & !lookup_read[l];
    write[l] := granted[l] & lane[l].phase = LANE_WRITE;
    if write[l] then
      lane_write_check(l);
    endif;
  endfor;

  -- lookup stages
  for s: slot_t do
    if lookups[s].valid then
      level := lookup_level(s);
      address := lookup_address(s);
      switch lookups[s].stage
      case STAGE_FIRST_REQUEST, STAGE_SECOND_REQUEST:
        if copy_hit(level, address) then
          word := copy_word(level, address);
          if write[level] & lane[level].address = address then
            word := word_of(lane[level].data);
          endif;
          lookups[s].from_bank := false;
        else
          word := word_of(bank[level][address]);
          lookups[s].from_bank := true;
        endif;
        lookups[s].word := word;
        if lookups[s].stage = STAGE_FIRST_REQUEST then
          lookups[s].stage := STAGE_FIRST_READ;
        else
          lookups[s].stage := STAGE_SECOND_READ;
        endif;
      case STAGE_FIRST_READ, STAGE_SECOND_READ:
        word := lookups[s].word;
        if write[level] & lane[level].address = address & (WRITE_OVERRIDE | !lookups[s].from_bank) then
          word := word_of(lane[level].data);
        endif;
        if lookups[s].from_bank then
          assert !insert[level] "two copy inserts in one edge";
          insert[level] := true;
          insert_address[level] := address;
          insert_word[level] := word;
        endif;
        if lookups[s].stage = STAGE_FIRST_READ & word.kind = KIND_POINTER then
          lookups[s].stage := STAGE_POINTER;
          lookups[s].block := word.block;
          undefine lookups[s].word;
          undefine lookups[s].from_bank;
        else
          lookup_result(s, word);
        endif;
      case STAGE_POINTER:
        lookups[s].stage := STAGE_SECOND_REQUEST;
      endswitch;
    endif;
  endfor;

  -- lane writes, with every copy of the address kept current
  for l: level_t do
    if write[l] then
      bank[l][lane[l].address] := lane[l].data;
      if COPIES_FOLLOW_WRITES then
        for i: copy_index_t do
          if port[l].copy[i].valid & port[l].copy[i].address = lane[l].address then
            port[l].copy[i].word := word_of(lane[l].data);
          endif;
        endfor;
      endif;
    endif;
    if insert[l] then
      copy_insert(l, insert_address[l], insert_word[l]);
    endif;
  endfor;

  -- quarantine countdown
  for block: block_t do
    if allocator.state[block] = BLOCK_QUARANTINE then
      if allocator.quarantine[block] = 1 then
        free_block(block);
      else
        allocator.quarantine[block] := allocator.quarantine[block] - 1;
      endif;
    endif;
  endfor;

  -- lane steps
  for l: level_t do
    pre_phase[l] := lane[l].phase;
  endfor;
  for l: level_t do
    switch pre_phase[l]
    case LANE_READ:
      if granted[l] then
        lane[l].read := bank[l][lane[l].address];
        lane[l].phase := LANE_WAIT;
      endif;
    case LANE_WAIT:
      lane[l].phase := LANE_DATA;
    case LANE_DATA:
      lane_data(l);
    case LANE_WRITE:
      if granted[l] then
        lane_written(l);
      endif;
    else
    endswitch;
  endfor;

  -- blocks for waiting inserts, in command order
  while allocator.waiting_count > 0 & allocator.free_count > 0 do
    start_fill(allocator.waiting[0]);
    for i: command_index_t do
      if i + 1 < allocator.waiting_count then
        allocator.waiting[i] := allocator.waiting[i + 1];
      endif;
    endfor;
    allocator.waiting_count := allocator.waiting_count - 1;
    undefine allocator.waiting[allocator.waiting_count];
  endwhile;

  -- held commands start
  for c: command_index_t do
    if commands[c].phase = PHASE_HELD & may_start(c) then
      if second_level(commands[c].operation) then
        commands[c].phase := PHASE_CLASSIFY;
      else
        commands[c].phase := PHASE_RANGE;
        commands[c].first_next := 0;
        commands[c].second_next := 0;
        commands[c].queue_count := 0;
      endif;
    endif;
  endfor;

  -- idle lanes register their next request
  for l: level_t do
    if lane[l].phase = LANE_IDLE then
      lane_pick(l);
    endif;
  endfor;
end;

procedure issue(s: slot_t; key: key_t);
begin
  lookups[s].valid := true;
  lookups[s].key := key;
  lookups[s].stage := STAGE_FIRST_REQUEST;
  undefine lookups[s].from_bank;
  undefine lookups[s].word;
  undefine lookups[s].block;
  for c: command_index_t do
    lookups[s].floor[c] := commands[c].phase = PHASE_DONE;
  endfor;
end;

ruleset table: table_start_t do
startstate "table"
  table_start := table;
  accepted := 0;
  for c: command_index_t do
    undefine commands[c];
    commands[c].phase := PHASE_IDLE;
    commands[c].first_next := 0;
    commands[c].second_next := 0;
    commands[c].queue_count := 0;
  endfor;

  undefine bank;
  bank[LEVEL_FIRST][0] := route_entry(ROUTE_X8, 0);
  bank[LEVEL_FIRST][1] := route_entry(ROUTE_X8, 0);

  undefine allocator;
  allocator.free_count := 0;
  allocator.waiting_count := 0;
  for block: block_t do
    allocator.state[block] := BLOCK_FREE;
    allocator.quarantine[block] := 0;
  endfor;
  if table = START_POINTER then
    bank[LEVEL_FIRST][0] := pointer_entry(0, 0);
    bank[LEVEL_SECOND][second_address(0, 0)] := route_entry(ROUTE_A24, 0);
    bank[LEVEL_SECOND][second_address(0, 1)] := route_entry(ROUTE_X8, 0);
    allocator.state[0] := BLOCK_IN_USE;
  endif;
  for block: block_t do
    if allocator.state[block] = BLOCK_FREE then
      allocator.free_list[allocator.free_count] := block;
      allocator.free_count := allocator.free_count + 1;
    endif;
  endfor;

  for l: level_t do
    undefine port[l];
    port[l].older := 0;
    for i: copy_index_t do
      port[l].copy[i].valid := false;
    endfor;
    undefine lane[l];
    lane[l].phase := LANE_IDLE;
  endfor;
  for s: slot_t do
    undefine lookups[s];
    lookups[s].valid := false;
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
  accepted := accepted + 1;
end;
end;

rule "edge"
  true
==>
begin
  edge();
end;

ruleset s: slot_t; key: key_t do
rule "edge with a lookup"
  !lookups[s].valid
==>
begin
  edge();
  issue(s, key);
end;
end;

liveness "every accepted command completes"
  forall c: command_index_t do commands[c].phase = PHASE_IDLE | commands[c].phase = PHASE_DONE endforall;
