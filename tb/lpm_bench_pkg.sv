package lpm_bench_pkg;

  // command fields
  localparam bit [2:0] INSERT = 3'd0;
  localparam bit [2:0] DELETE = 3'd1;
  localparam bit [2:0] DELETE_LAST = 3'd2;
  localparam bit [2:0] REPAIR = 3'd3;

  localparam bit [3:0] OK = 4'd0;
  localparam bit [3:0] BAD_COMMAND = 4'd1;
  localparam bit [3:0] BAD_REPLACEMENT = 4'd2;
  localparam bit [3:0] NOT_FOUND = 4'd3;
  localparam bit [3:0] TABLE_FULL = 4'd4;
  localparam bit [3:0] UNCORRECTABLE = 4'd5;
  localparam bit [3:0] PARTIAL = 4'd6;

  localparam bit [1:0] EMPTY = 2'b00;
  localparam bit [1:0] ROUTE = 2'b01;
  localparam bit [1:0] POINTER = 2'b10;

  localparam int FIRST_ENTRIES = 16384;
  localparam int BLOCK_ENTRIES = 256;
  localparam int BLOCKS = 64;

  // ring registers
  localparam bit [15:0] RING_ID = 16'h00;
  localparam bit [15:0] RING_SCRATCH = 16'h01;
  localparam bit [15:0] RING_SENSOR_CTRL = 16'h02;
  localparam bit [15:0] RING_SENSOR_STATUS = 16'h03;
  localparam bit [15:0] RING_CORE_ADDR = 16'h08;
  localparam bit [15:0] RING_CORE_WDATA = 16'h09;
  localparam bit [15:0] RING_CORE_CTRL = 16'h0A;
  localparam bit [15:0] RING_CORE_STATUS = 16'h0B;
  localparam bit [15:0] RING_CORE_RDATA = 16'h0C;

  // core registers
  localparam bit [7:0] CORE_STATUS = 8'h00;
  localparam bit [7:0] CORE_FREE_BLOCKS = 8'h01;
  localparam bit [7:0] CORE_SBE_COUNT = 8'h02;
  localparam bit [7:0] CORE_DBE_COUNT = 8'h03;
  localparam bit [7:0] CORE_DBE_INDEX = 8'h04;
  localparam bit [7:0] CORE_LANE_WAIT = 8'h05;
  localparam bit [7:0] CORE_CMD_COUNT = 8'h06;
  localparam bit [7:0] CORE_INJECT = 8'h07;

  // case file operations
  localparam bit [7:0] CASE_END = 8'h00;
  localparam bit [7:0] CASE_COMMAND = 8'h01;
  localparam bit [7:0] CASE_LOOKUP = 8'h02;
  localparam bit [7:0] CASE_QUIET = 8'h03;
  localparam bit [7:0] CASE_CORE_WRITE = 8'h04;
  localparam bit [7:0] CASE_CORE_READ = 8'h05;
  localparam bit [7:0] CASE_INJECT = 8'h06;
  localparam bit [7:0] CASE_BURST = 8'h07;
  localparam bit [7:0] CASE_BACKGROUND = 8'h08;
  localparam bit [7:0] CASE_GAP = 8'h09;
  localparam bit [7:0] CASE_WAIT = 8'h0A;
  localparam bit [7:0] CASE_RACE = 8'h0B;
  localparam bit [7:0] CASE_ROTATE = 8'h0C;
  localparam bit [7:0] CASE_REPEAT = 8'h0D;
  localparam bit [7:0] CASE_SPAN = 8'h0E;
  localparam bit [7:0] CASE_CORE_RESET = 8'h0F;
  localparam bit [7:0] CASE_SWEEP_PAIR = 8'h10;
  localparam bit [7:0] CASE_CLEAR_SWEEP = 8'h11;
  localparam bit [7:0] CASE_READ_SWEEP = 8'h12;

  typedef struct packed {
    bit [1:0] kind;
    bit [4:0] length;
    bit [15:0] value;
    bit sbe;
    bit dbe;
  } model_entry_t;

  typedef struct packed {
    bit hit;
    bit [4:0] length;
    bit [15:0] next_hop;
  } lookup_result_t;

  function automatic bit [63:0] make_command(bit [2:0] opcode, bit [21:0] prefix, bit [4:0] length,
                                             bit [15:0] next_hop, bit replacement_present,
                                             bit [4:0] replacement_length);
    bit [63:0] word;
    word = '0;
    word[63:61] = opcode;
    word[52:31] = prefix;
    word[30:26] = length;
    word[25:10] = next_hop;
    word[9:5] = replacement_length;
    word[4] = replacement_present;
    return word;
  endfunction

  function automatic string status_name(bit [3:0] status);
    case (status)
      OK: return "OK";
      BAD_COMMAND: return "BAD_COMMAND";
      BAD_REPLACEMENT: return "BAD_REPLACEMENT";
      NOT_FOUND: return "NOT_FOUND";
      TABLE_FULL: return "TABLE_FULL";
      UNCORRECTABLE: return "UNCORRECTABLE";
      PARTIAL: return "PARTIAL";
      default: return $sformatf("status %0d", status);
    endcase
  endfunction

  function automatic string result_text(lookup_result_t result);
    if (!result.hit)
      return "miss";
    return $sformatf("hit /%0d next hop %04h", result.length, result.next_hop);
  endfunction

  // one accepted command, as the bench predicts it
  class command_record;
    bit [63:0] data;
    int order;
    bit [3:0] status;
    longint accept_edge;
    longint complete_edge;
    longint offer_edge;
    bit inject;
    bit inject_two;
    bit [3:0] inject_bank;
    int first_low;
    int first_high;

    function new(bit [63:0] word);
      data = word;
      inject = 0;
      accept_edge = -1;
      complete_edge = -1;
      offer_edge = 0;
    endfunction

    function bit [2:0] opcode();
      return data[63:61];
    endfunction

    function bit [7:0] tag();
      return data[60:53];
    endfunction

    function bit [21:0] prefix();
      return data[52:31];
    endfunction

    function int length();
      return int'(data[30:26]);
    endfunction

    function bit [15:0] next_hop();
      return data[25:10];
    endfunction

    function int replacement_length();
      return int'(data[9:5]);
    endfunction

    function bit replacement_present();
      return data[4];
    endfunction

    function model_entry_t replacement();
      model_entry_t entry;
      entry = '0;
      if (replacement_present()) begin
        entry.kind = ROUTE;
        entry.length = data[9:5];
        entry.value = data[25:10];
      end
      return entry;
    endfunction

    // status found from the command word alone
    function bit [3:0] decode_status();
      int op;
      int p;
      op = int'(opcode());
      p = length();
      if (op > 3 || p > 24)
        return BAD_COMMAND;
      if (op == 3 && p != 16 && p != 24)
        return BAD_COMMAND;
      if (op == 2 && p <= 16)
        return BAD_COMMAND;
      if (op == 2 && replacement_present() && replacement_length() > 16)
        return BAD_COMMAND;
      if ((op == 1 || op == 2) && replacement_present() && replacement_length() >= p)
        return BAD_REPLACEMENT;
      return OK;
    endfunction

    // first-level indices that the command reads or writes
    function void find_range();
      int p;
      int span;
      p = length();
      first_low = 1;
      first_high = 0;
      if (decode_status() != OK)
        return;
      if (p > 16 || (opcode() == REPAIR && p == 16)) begin
        first_low = int'(prefix()[21:8]);
        first_high = first_low;
        return;
      end
      if (p <= 2) begin
        first_low = 0;
        first_high = FIRST_ENTRIES - 1;
        return;
      end
      span = 1 << (16 - p);
      first_low = (int'(prefix()[21:8]) / span) * span;
      first_high = first_low + span - 1;
    endfunction

    function bit touches(int index);
      return index >= first_low && index <= first_high;
    endfunction

    function bit overlaps(command_record other);
      return first_low <= other.first_high && other.first_low <= first_high;
    endfunction

    function string text();
      return $sformatf("command %0d tag %02h (op %0d, prefix %06h/%0d, next hop %04h, replacement %0s/%0d)",
                       order, tag(), opcode(), prefix(), length(), next_hop(),
                       replacement_present() ? "present" : "none", replacement_length());
    endfunction
  endclass

  // one first-level index with the block its pointer leads to
  class index_state;
    model_entry_t entry;
    bit owns;
    model_entry_t block[BLOCK_ENTRIES];

    function new();
      entry = '0;
      owns = 0;
    endfunction
  endclass

  // effect of one command on one index
  class command_effect;
    bit partial;
    bit uncorrectable;
    bit not_found;
    bit table_full;
    bit allocated;
    bit freed;
    int injected;

    function new();
      partial = 0;
      uncorrectable = 0;
      not_found = 0;
      table_full = 0;
      allocated = 0;
      freed = 0;
      injected = 0;
    endfunction
  endclass

  function automatic model_entry_t route_entry(int length, bit [15:0] next_hop);
    model_entry_t entry;
    entry = '0;
    entry.kind = ROUTE;
    entry.length = 5'(length);
    entry.value = next_hop;
    return entry;
  endfunction

  function automatic model_entry_t written(command_record command, model_entry_t value, int bank,
                                           command_effect effect);
    model_entry_t stored;
    stored = value;
    stored.sbe = 0;
    stored.dbe = 0;
    // only the first write to the armed bank takes the error
    if (command.inject && int'(command.inject_bank) == bank && effect.injected == 0) begin
      effect.injected++;
      if (command.inject_two)
        stored.dbe = 1;
      else
        stored.sbe = 1;
    end
    return stored;
  endfunction

  // the insert and delete rule on one entry after its lane read
  function automatic model_entry_t ruled(command_record command, model_entry_t stored, int bank,
                                         command_effect effect);
    int p;
    p = command.length();
    if (stored.dbe) begin
      effect.partial = 1;
      return stored;
    end
    if (command.opcode() == INSERT) begin
      if (stored.kind == EMPTY || stored.kind == 2'b11 || (stored.kind == ROUTE && int'(stored.length) <= p))
        return written(command, route_entry(p, command.next_hop()), bank, effect);
    end
    else if (stored.kind == ROUTE && int'(stored.length) == p) begin
      return written(command, command.replacement(), bank, effect);
    end
    return stored;
  endfunction

  function automatic model_entry_t pointer_entry();
    model_entry_t entry;
    entry = '0;
    entry.kind = POINTER;
    return entry;
  endfunction

  // one command on one first-level index of its range; block_free tells an insert that it gets a block
  function automatic void apply_index(command_record command, index_state state, int position, bit block_free,
                                      command_effect effect);
    int p;
    int low;
    int high;
    model_entry_t fill;
    p = command.length();

    if (command.opcode() == REPAIR && p == 16) begin
      if (state.owns)
        state.entry = written(command, pointer_entry(), position % 8, effect);
      else
        state.entry = written(command, command.replacement(), position % 8, effect);
      return;
    end

    if (p <= 16) begin
      if (state.entry.dbe) begin
        effect.partial = 1;
        return;
      end
      if (state.entry.kind == POINTER) begin
        for (int offset = 0; offset < BLOCK_ENTRIES; offset++)
          state.block[offset] = ruled(command, state.block[offset], 8 + offset % 8, effect);
      end
      else begin
        state.entry = ruled(command, state.entry, position % 8, effect);
      end
      return;
    end

    if (state.entry.dbe) begin
      effect.uncorrectable = 1;
      return;
    end
    low = (int'(command.prefix()[7:0]) >> (24 - p)) << (24 - p);
    high = low + (1 << (24 - p)) - 1;

    if (state.entry.kind != POINTER) begin
      if (command.opcode() != INSERT) begin
        effect.not_found = 1;
        return;
      end
      if (!block_free) begin
        effect.table_full = 1;
        return;
      end
      for (int offset = 0; offset < BLOCK_ENTRIES; offset++) begin
        if (offset >= low && offset <= high)
          fill = route_entry(p, command.next_hop());
        else if (state.entry.kind == ROUTE)
          fill = route_entry(int'(state.entry.length), state.entry.value);
        else
          fill = '0;
        state.block[offset] = written(command, fill, 8 + offset % 8, effect);
      end
      state.entry = written(command, pointer_entry(), position % 8, effect);
      state.owns = 1;
      effect.allocated = 1;
      return;
    end

    if (command.opcode() == REPAIR) begin
      state.block[command.prefix()[7:0]] = written(command, command.replacement(),
                                                   8 + int'(command.prefix()[2:0]), effect);
      return;
    end
    for (int offset = low; offset <= high; offset++)
      state.block[offset] = ruled(command, state.block[offset], 8 + offset % 8, effect);
    if (command.opcode() == DELETE_LAST) begin
      state.entry = written(command, command.replacement(), position % 8, effect);
      state.owns = 0;
      effect.freed = 1;
    end
  endfunction

  function automatic lookup_result_t lookup_state(index_state state, bit [21:0] key);
    lookup_result_t result;
    model_entry_t second;
    result = '0;
    if (state.entry.dbe)
      return result;
    if (state.entry.kind == ROUTE) begin
      result.hit = 1;
      result.length = state.entry.length;
      result.next_hop = state.entry.value;
    end
    else if (state.entry.kind == POINTER) begin
      second = state.block[key[7:0]];
      if (!second.dbe && second.kind == ROUTE) begin
        result.hit = 1;
        result.length = second.length;
        result.next_hop = second.value;
      end
    end
    return result;
  endfunction

  // the whole table; blocks are kept with the index that owns them, so block numbers are not modelled
  class table_model;
    index_state index[FIRST_ENTRIES];
    int used;

    function new();
      for (int position = 0; position < FIRST_ENTRIES; position++)
        index[position] = new();
      used = 0;
    endfunction

    function void clear();
      for (int position = 0; position < FIRST_ENTRIES; position++) begin
        index[position].entry = '0;
        index[position].owns = 0;
      end
      used = 0;
    endfunction

    function int free_blocks();
      return BLOCKS - used;
    endfunction

    // with recorded set, an insert gets a block unless its record says TABLE_FULL
    function bit [3:0] apply(command_record command, bit recorded, output int injected);
      command_effect effect;
      bit [3:0] status;
      bit block_free;
      injected = 0;
      status = command.decode_status();
      if (status != OK)
        return status;
      effect = new();
      block_free = recorded ? (command.status != TABLE_FULL) : (used < BLOCKS);
      for (int position = command.first_low; position <= command.first_high; position++)
        apply_index(command, index[position], position, block_free, effect);
      injected = effect.injected;
      if (effect.allocated)
        used++;
      if (effect.freed)
        used--;
      if (effect.uncorrectable)
        return UNCORRECTABLE;
      if (effect.not_found)
        return NOT_FOUND;
      if (effect.table_full)
        return TABLE_FULL;
      if (effect.partial)
        return PARTIAL;
      return OK;
    endfunction

    function lookup_result_t lookup(bit [21:0] key);
      return lookup_state(index[key[21:8]], key);
    endfunction

    function index_state snapshot(int position);
      index_state copy;
      copy = new index[position];
      return copy;
    endfunction
  endclass

endpackage
