module lpm_update_sequencer
  import lpm_pkg::*;
#(
  localparam int LANE_BANKS = BANKS / WRITER_LANES
) (
  input  logic clk,
  input  logic rst_n,
  input  logic rst_port_n,
  input  logic scan_en,

  // command port
  input  logic        upd_cmd_valid,
  input  logic [63:0] upd_cmd_data,
  output logic        upd_cmd_ready,
  output logic        upd_cpl_valid,
  output logic [15:0] upd_cpl_data,

  // status
  output logic        clear_done,
  output logic        cmd_done,
  output logic        dbe_index_valid,
  output logic [14:0] dbe_index,

  // lanes
  output logic [WRITER_LANES-1:0]                 job_valid,
  output logic [WRITER_LANES-1:0][2:0]            job_op,
  output logic [WRITER_LANES-1:0][2:0]            job_slot,
  output logic [WRITER_LANES-1:0][LANE_BANKS-1:0] job_bank_enable,
  output logic [WRITER_LANES-1:0][10:0]           job_first_address,
  output logic [WRITER_LANES-1:0][10:0]           job_last_address,
  output logic [WRITER_LANES-1:0][4:0]            job_length,
  output logic [WRITER_LANES-1:0][31:0]           job_word,
  output logic [WRITER_LANES-1:0][15:0]           job_value,
  output logic [WRITER_LANES-1:0][7:0]            job_range_first,
  output logic [WRITER_LANES-1:0][7:0]            job_range_last,
  input  logic [WRITER_LANES-1:0]                 job_ready,
  input  logic [WRITER_LANES-1:0][7:0]            slots_busy,
  input  logic [WRITER_LANES-1:0]                 spawn_valid,
  input  logic [WRITER_LANES-1:0][2:0]            spawn_slot,
  input  logic [WRITER_LANES-1:0][5:0]            spawn_block,
  output logic [WRITER_LANES-1:0]                 spawn_taken,
  input  logic [WRITER_LANES-1:0]                 result_valid,
  input  logic [WRITER_LANES-1:0][2:0]            result_slot,
  input  logic [WRITER_LANES-1:0][31:0]           result_word,
  input  logic [WRITER_LANES-1:0]                 result_uncorrectable,
  output logic [WRITER_LANES-1:0]                 result_taken,
  input  logic [WRITER_LANES-1:0]                 error_valid,
  input  logic [WRITER_LANES-1:0][2:0]            error_slot,
  input  logic [WRITER_LANES-1:0][13:0]           error_index,

  // block allocator
  input  logic        allocator_ready,
  output logic        alloc_request,
  output logic [13:0] alloc_owner,
  input  logic        alloc_valid,
  input  logic [5:0]  alloc_block,
  output logic        release_valid,
  output logic [5:0]  release_block,
  input  logic        release_ready,
  output logic        search_valid,
  output logic [13:0] search_index,
  input  logic        search_done,
  input  logic        search_found,
  input  logic [5:0]  search_block
);

  // job codes, shared with the lanes
  localparam logic [2:0] JOB_CLEAR = 3'd0;
  localparam logic [2:0] JOB_INSERT = 3'd1;
  localparam logic [2:0] JOB_DELETE = 3'd2;
  localparam logic [2:0] JOB_FILL = 3'd3;
  localparam logic [2:0] JOB_READ = 3'd4;
  localparam logic [2:0] JOB_FLIP = 3'd5;
  localparam logic [2:0] JOB_WRITE = 3'd6;

  localparam int SLOTS = 8;
  localparam int LEVEL_LANES = WRITER_LANES / 2;

  typedef enum logic [4:0] {
    STATE_DECODE,
    STATE_HOLD,
    STATE_SEARCH,
    STATE_READ,
    STATE_READ_WAIT,
    STATE_CLASSIFY,
    STATE_BLOCK,
    STATE_FILL,
    STATE_FILL_WAIT,
    STATE_FLIP,
    STATE_FLIP_WAIT,
    STATE_FLIP_DRAIN,
    STATE_RANGE,
    STATE_RANGE_WAIT,
    STATE_BACK,
    STATE_BACK_WAIT,
    STATE_RELEASE,
    STATE_RELEASE_WAIT,
    STATE_WRITE,
    STATE_DONE
  } slot_state_t;

  // first-level index bits fixed by a prefix of this length
  function automatic logic [13:0] first_mask(input logic [4:0] length);
    for (int bit_index = 0; bit_index < 14; bit_index++) begin
      first_mask[bit_index] = (6'(length) + 6'(bit_index)) >= 6'd16;
    end
  endfunction

  // second-level key bits fixed by a prefix of this length
  function automatic logic [7:0] second_mask(input logic [4:0] length);
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      second_mask[bit_index] = (6'(length) + 6'(bit_index)) >= 6'd24;
    end
  endfunction

  // banks of a level touched by an aligned range
  function automatic logic [7:0] bank_mask(input logic [2:0] low, input logic [2:0] fixed);
    for (int bank = 0; bank < 8; bank++) begin
      bank_mask[bank] = ((3'(bank) ^ low) & fixed) == 3'd0;
    end
  endfunction

  // slot registers
  logic [SLOTS-1:0]             slot_valid;
  slot_state_t [SLOTS-1:0]      slot_state;
  logic [SLOTS-1:0][7:0]        slot_tag;
  logic [SLOTS-1:0][21:0]       slot_prefix;
  logic [SLOTS-1:0][4:0]        slot_length;
  logic [SLOTS-1:0][5:0]        slot_block;
  logic [SLOTS-1:0]             slot_found;
  logic [SLOTS-1:0]             slot_second;
  logic [SLOTS-1:0]             slot_classified;
  logic [SLOTS-1:0][SLOTS-1:0]  slot_older;
  logic [SLOTS-1:0]             slot_dbe;
  logic [SLOTS-1:0][3:0]        slot_status;

  // slot_older[slot] marks the slots accepted before it
  function automatic logic [SLOTS-1:0] oldest(input logic [SLOTS-1:0] candidates,
                                              input logic [SLOTS-1:0][SLOTS-1:0] older);
    for (int slot = 0; slot < SLOTS; slot++) begin
      oldest[slot] = candidates[slot] & !(|(candidates & older[slot]));
    end
  endfunction

  // clear after reset
  logic       clear_start;
  logic [7:0] busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_start <= 1'b1;
      clear_done <= 1'b0;
    end else begin
      clear_start <= 1'b0;
      if (!clear_start & !busy[0] & allocator_ready) begin
        clear_done <= 1'b1;
      end
    end
  end

  // command port, held one cycle before it takes its slot
  logic             command_ready;
  logic             port_accept;
  logic             accept;
  logic [63:4]      command_bits;
  command_t         command;
  logic             command_clk;
  logic [2:0]       accept_slot;
  logic [SLOTS-1:0] complete_pick;
  logic [SLOTS-1:0] next_free;
  logic [SLOTS-1:0] second_free;
  logic [2:0]       next_slot;

  assign upd_cmd_ready = command_ready & rst_port_n;
  assign port_accept = upd_cmd_valid & upd_cmd_ready;

  lpm_clock_gate u_command_gate (
    .clk(clk),
    .enable(port_accept | !rst_n),
    .test_enable(scan_en),
    .gated_clk(command_clk)
  );

  // reserved bits are not kept
  always_ff @(posedge command_clk) begin
    command_bits <= upd_cmd_data[63:4];
  end

  assign command = command_t'({command_bits, 4'd0});

  // slots free after this edge, the lowest of them kept for the next command
  always_comb begin
    next_free = ~slot_valid | complete_pick;
    if (accept) begin
      next_free[accept_slot] = 1'b0;
    end
    next_slot = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (next_free[slot]) begin
        next_slot = 3'(slot);
      end
    end
    second_free = next_free;
    second_free[next_slot] = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept <= 1'b0;
      command_ready <= 1'b0;
      accept_slot <= '0;
    end else begin
      accept <= port_accept;
      command_ready <= clear_done & (port_accept ? (|second_free) : (|next_free));
      accept_slot <= next_slot;
    end
  end

  // range of a new command against the older ones
  logic [13:0]      decode_index;
  logic [4:0]       decode_length;
  logic [13:0]      decode_mask;
  logic [SLOTS-1:0] decode_overlap;

  always_ff @(posedge clk) begin
    if (accept) begin
      decode_index <= command.prefix[21:8];
      decode_length <= command.length;
    end
  end

  assign decode_mask = first_mask(decode_length);

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_overlap
    logic [13:0] mask;

    assign mask = first_mask(slot_length[slot]);
    assign decode_overlap[slot] = ((decode_index ^ slot_prefix[slot][21:8]) & decode_mask & mask) == 14'd0;
  end

  // lanes ready for a job two edges on
  logic [WRITER_LANES-1:0] job_ready_held;
  logic [WRITER_LANES-1:0] lane_ready;
  logic [1:0][7:0]         bank_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_ready_held <= '0;
    end else begin
      job_ready_held <= job_ready;
    end
  end

  assign lane_ready = job_ready_held & ~job_valid;

  for (genvar level = 0; level < 2; level++) begin : g_bank_ready
    for (genvar bank = 0; bank < 8; bank++) begin : g_bank
      assign bank_ready[level][bank] = lane_ready[level * LEVEL_LANES + bank / LANE_BANKS];
    end
  end

  // slots with work on a bus or in a lane, which counts a job from the edge it arrives
  logic [1:0]      bus_valid;
  logic [1:0][2:0] bus_slot;

  always_comb begin
    busy = '0;
    for (int lane = 0; lane < WRITER_LANES; lane++) begin
      busy = busy | slots_busy[lane];
    end
    for (int level = 0; level < 2; level++) begin
      if (bus_valid[level]) begin
        busy[bus_slot[level]] = 1'b1;
      end
    end
  end

  // results of read and flip jobs, one per cycle
  logic [LEVEL_LANES-1:0] result_pick;
  logic                   result_held_valid;
  logic [2:0]             result_held_slot;
  entry_t                 result_held_word;
  logic                   result_held_uncorrectable;
  logic                   result_any;

  always_comb begin
    result_pick = '0;
    for (int lane = LEVEL_LANES - 1; lane >= 0; lane--) begin
      if (result_valid[lane] & !result_taken[lane]) begin
        result_pick = '0;
        result_pick[lane] = 1'b1;
      end
    end
  end

  assign result_any = |result_pick;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_taken <= '0;
      result_held_valid <= 1'b0;
    end else begin
      result_taken <= '0;
      result_taken[LEVEL_LANES-1:0] <= result_pick;
      result_held_valid <= result_any;
    end
  end

  logic result_clk;

  lpm_clock_gate u_result_gate (
    .clk(clk),
    .enable(result_any | !rst_n),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    for (int lane = 0; lane < LEVEL_LANES; lane++) begin
      if (result_pick[lane]) begin
        result_held_slot <= result_slot[lane];
        result_held_word <= result_word[lane];
        result_held_uncorrectable <= result_uncorrectable[lane];
      end
    end
  end

  // uncorrectable entries skipped by lanes
  logic [SLOTS-1:0] partial_next;

  always_comb begin
    partial_next = '0;
    for (int lane = 0; lane < WRITER_LANES; lane++) begin
      if (error_valid[lane]) begin
        partial_next[error_slot[lane]] = 1'b1;
      end
    end
  end

  // block accounting in classification order
  logic [6:0]       available;
  logic [SLOTS-1:0] slot_take;
  logic [SLOTS-1:0] slot_give;

  logic [6:0] available_next;

  always_comb begin
    available_next = available;
    for (int slot = 0; slot < SLOTS; slot++) begin
      available_next = available_next + 7'(slot_give[slot]) - 7'(slot_take[slot]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      available <= 7'(BLOCKS);
    end else begin
      available <= available_next;
    end
  end

  // allocator requests, one slot at a time
  logic [SLOTS-1:0] want_block;
  logic [SLOTS-1:0] block_pick;
  logic [2:0]       alloc_slot;
  logic [SLOTS-1:0] want_search;
  logic [SLOTS-1:0] search_pick;
  logic [2:0]       search_slot;
  logic [SLOTS-1:0] want_release;
  logic [SLOTS-1:0] release_pick;
  logic [2:0]       release_slot;
  logic             release_accept;

  assign block_pick = oldest(want_block, slot_older);
  assign search_pick = oldest(want_search, slot_older);
  assign release_pick = (release_valid & !release_accept) ? '0 : oldest(want_release, slot_older);
  assign release_accept = release_valid & release_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_request <= 1'b0;
      search_valid <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      if (alloc_request) begin
        alloc_request <= !alloc_valid;
      end else begin
        alloc_request <= |block_pick;
      end
      if (search_valid) begin
        search_valid <= !search_done;
      end else begin
        search_valid <= |search_pick;
      end
      if (release_accept | !release_valid) begin
        release_valid <= |release_pick;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (!alloc_request & block_pick[slot]) begin
        alloc_slot <= 3'(slot);
        alloc_owner <= slot_prefix[slot][21:8];
      end
      if (!search_valid & search_pick[slot]) begin
        search_slot <= 3'(slot);
        search_index <= slot_prefix[slot][21:8];
      end
      if (release_pick[slot]) begin
        release_slot <= 3'(slot);
        release_block <= slot_block[slot];
      end
    end
  end

  // jobs waiting for a level bus
  logic [SLOTS-1:0]      want_level;
  logic [SLOTS-1:0][7:0] want_banks;
  logic [SLOTS-1:0]      want_job;
  logic [1:0][SLOTS-1:0] dispatch;

  // classification in acceptance order
  logic [SLOTS-1:0] unclassified;
  logic [SLOTS-1:0] classify_turn;

  assign unclassified = slot_valid & slot_second & ~slot_classified;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_turn
    assign classify_turn[slot] = !(|(unclassified & slot_older[slot]));
  end

  // jobs built by the slots
  logic [SLOTS-1:0][2:0]  slot_rule_op;
  entry_t [SLOTS-1:0]     slot_rule_word;
  logic [SLOTS-1:0][2:0]  slot_job_op;
  logic [SLOTS-1:0][10:0] slot_job_first_address;
  logic [SLOTS-1:0][10:0] slot_job_last_address;
  entry_t [SLOTS-1:0]     slot_job_word;
  logic [SLOTS-1:0][15:0] slot_job_value;
  logic [SLOTS-1:0][7:0]  slot_job_range_first;
  logic [SLOTS-1:0][7:0]  slot_job_range_last;

  // slots
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic        accept_here;
    logic        result_here;
    logic        load_clk;
    logic        first_uncorrectable;
    logic        partial;
    logic [3:0]  status;
    logic [SLOTS-1:0] hold;
    slot_state_t state;
    entry_t      first_word;
    logic [2:0]  opcode;
    logic [7:0]  tag;
    logic [21:0] prefix;
    logic [4:0]  length;
    logic [15:0] next_hop;
    logic [4:0]  replacement_length;
    logic        replacement_valid;
    logic        word_clk;

    assign accept_here = accept & (accept_slot == 3'(slot));
    assign result_here = result_held_valid & (result_held_slot == 3'(slot));

    lpm_clock_gate u_load_gate (
      .clk(clk),
      .enable(accept_here | !rst_n),
      .test_enable(scan_en),
      .gated_clk(load_clk)
    );

    always_ff @(posedge load_clk) begin
      opcode <= command.opcode;
      tag <= command.tag;
      prefix <= command.prefix;
      length <= command.length;
      next_hop <= command.next_hop;
      replacement_length <= command.replacement_length;
      replacement_valid <= command.replacement_valid;
    end

    lpm_clock_gate u_word_gate (
      .clk(clk),
      .enable(result_here | !rst_n),
      .test_enable(scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      first_word <= result_held_word;
      first_uncorrectable <= result_held_uncorrectable;
    end

    // command checks
    logic bad_command;
    logic bad_replacement;
    logic second_level;
    logic repair_first;

    always_comb begin
      bad_command = (opcode[2] == 1'b1) | (length > 5'd24);
      if ((opcode == OP_REPAIR) & (length != 5'd16) & (length != 5'd24)) begin
        bad_command = 1'b1;
      end
      if ((opcode == OP_DELETE_LAST) & ((length <= 5'd16) | (replacement_valid & (replacement_length > 5'd16)))) begin
        bad_command = 1'b1;
      end
    end

    assign bad_replacement = ((opcode == OP_DELETE) | (opcode == OP_DELETE_LAST))
                           & replacement_valid
                           & (replacement_length >= length);
    assign second_level = length > 5'd16;
    assign repair_first = (opcode == OP_REPAIR) & !second_level;

    // classification of a second-level command
    logic first_pointer;
    logic classify;

    assign first_pointer = first_word.kind == KIND_POINTER;
    assign classify = (state == STATE_CLASSIFY) & classify_turn[slot];
    assign slot_take[slot] = classify & !first_uncorrectable & !first_pointer & (opcode == OP_INSERT) & (available != 7'd0);
    assign slot_give[slot] = (classify & !first_uncorrectable & first_pointer & (opcode == OP_DELETE_LAST))
                           | (release_accept & (release_slot == 3'(slot)) & (opcode == OP_INSERT));
    assign slot_dbe[slot] = (classify & first_uncorrectable)
                          | ((state == STATE_FLIP_WAIT) & result_here & result_held_uncorrectable);

    // job wanted on a level bus
    logic [2:0] bank_low;
    logic [2:0] bank_fixed;
    logic [7:0] range_banks;

    // banks of the command's range, fixed once decoded
    always_ff @(posedge clk) begin
      if (state == STATE_DECODE) begin
        if (second_level) begin
          range_banks <= bank_mask(prefix[2:0], second_mask(length)[2:0]);
        end else begin
          range_banks <= bank_mask(prefix[10:8], first_mask(length)[2:0]);
        end
      end
    end

    always_comb begin
      want_job[slot] = 1'b0;
      want_level[slot] = second_level;
      bank_low = prefix[10:8];
      bank_fixed = 3'b111;
      case (state)
        STATE_READ, STATE_FLIP, STATE_BACK: begin
          want_job[slot] = 1'b1;
          want_level[slot] = 1'b0;
        end
        STATE_FILL: begin
          want_job[slot] = 1'b1;
          want_level[slot] = 1'b1;
          bank_fixed = 3'b000;
        end
        STATE_WRITE: begin
          want_job[slot] = 1'b1;
          if (second_level) begin
            bank_low = prefix[2:0];
          end
        end
        STATE_RANGE: begin
          want_job[slot] = 1'b1;
        end
        default: begin
        end
      endcase
      want_banks[slot] = (state == STATE_RANGE) ? range_banks : bank_mask(bank_low, bank_fixed);
    end

    assign want_block[slot] = (state == STATE_BLOCK) & !(alloc_request & (alloc_slot == 3'(slot)));
    assign want_search[slot] = (state == STATE_SEARCH) & !(search_valid & (search_slot == 3'(slot)));
    assign want_release[slot] = state == STATE_RELEASE;

    logic dispatched;
    logic drained;

    assign dispatched = dispatch[0][slot] | dispatch[1][slot];
    assign drained = !busy[slot];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_valid[slot] <= 1'b0;
        state <= STATE_DECODE;
        partial <= 1'b0;
        status <= STATUS_OK;
        hold <= '0;
        slot_second[slot] <= 1'b0;
        slot_classified[slot] <= 1'b0;
        slot_found[slot] <= 1'b0;
      end else if (accept_here) begin
        slot_valid[slot] <= 1'b1;
        state <= STATE_DECODE;
        partial <= 1'b0;
        status <= STATUS_OK;
        slot_second[slot] <= 1'b0;
        slot_classified[slot] <= 1'b0;
        slot_found[slot] <= 1'b0;
      end else begin
        if (partial_next[slot]) begin
          partial <= 1'b1;
        end

        // an older slot that completes holds nobody
        hold <= hold & ~complete_pick;

        case (state)
          // a slot that was never given a command stays here, since its fields are not loaded
          STATE_DECODE: begin
            if (slot_valid[slot]) begin
              hold <= decode_overlap & slot_valid & slot_older[slot] & ~complete_pick;
              slot_second[slot] <= second_level & !bad_command & !bad_replacement;
              slot_classified[slot] <= !second_level | bad_command | bad_replacement;
              if (bad_command) begin
                status <= STATUS_BAD_COMMAND;
                state <= STATE_DONE;
              end else if (bad_replacement) begin
                status <= STATUS_BAD_REPLACEMENT;
                state <= STATE_DONE;
              end else begin
                state <= STATE_HOLD;
              end
            end
          end
          STATE_HOLD: begin
            if (hold == '0) begin
              if (repair_first) begin
                state <= STATE_SEARCH;
              end else if (second_level) begin
                state <= STATE_READ;
              end else begin
                state <= STATE_RANGE;
              end
            end
          end
          STATE_SEARCH: begin
            if (search_valid & search_done & (search_slot == 3'(slot))) begin
              slot_block[slot] <= search_block;
              slot_found[slot] <= search_found;
              state <= STATE_WRITE;
            end
          end
          STATE_READ: begin
            if (dispatched) begin
              state <= STATE_READ_WAIT;
            end
          end
          STATE_READ_WAIT: begin
            if (result_here) begin
              state <= STATE_CLASSIFY;
            end
          end
          STATE_CLASSIFY: begin
            if (classify) begin
              slot_classified[slot] <= 1'b1;
              slot_block[slot] <= first_word.value[5:0];
              if (first_uncorrectable) begin
                status <= STATUS_UNCORRECTABLE;
                state <= STATE_DONE;
              end else if (first_pointer) begin
                state <= (opcode == OP_REPAIR) ? STATE_WRITE : STATE_RANGE;
              end else if (opcode != OP_INSERT) begin
                status <= STATUS_NOT_FOUND;
                state <= STATE_DONE;
              end else if (available != 7'd0) begin
                state <= STATE_BLOCK;
              end else begin
                status <= STATUS_TABLE_FULL;
                state <= STATE_DONE;
              end
            end
          end
          STATE_BLOCK: begin
            if (alloc_request & alloc_valid & (alloc_slot == 3'(slot))) begin
              slot_block[slot] <= alloc_block;
              state <= STATE_FILL;
            end
          end
          STATE_FILL: begin
            if (dispatched) begin
              state <= STATE_FILL_WAIT;
            end
          end
          STATE_FILL_WAIT: begin
            if (drained) begin
              state <= STATE_FLIP;
            end
          end
          STATE_FLIP: begin
            if (dispatched) begin
              state <= STATE_FLIP_WAIT;
            end
          end
          STATE_FLIP_WAIT: begin
            if (result_here) begin
              state <= STATE_FLIP_DRAIN;
            end
          end
          STATE_FLIP_DRAIN: begin
            if (drained) begin
              state <= STATE_DONE;
            end
          end
          STATE_RANGE: begin
            if (dispatched) begin
              state <= STATE_RANGE_WAIT;
            end
          end
          STATE_RANGE_WAIT: begin
            if (drained) begin
              state <= (opcode == OP_DELETE_LAST) ? STATE_BACK : STATE_DONE;
            end
          end
          STATE_BACK: begin
            if (dispatched) begin
              state <= STATE_BACK_WAIT;
            end
          end
          STATE_BACK_WAIT: begin
            if (drained) begin
              state <= STATE_RELEASE;
            end
          end
          STATE_RELEASE: begin
            if (release_pick[slot]) begin
              state <= STATE_RELEASE_WAIT;
            end
          end
          STATE_RELEASE_WAIT: begin
            if (release_accept & (release_slot == 3'(slot))) begin
              state <= STATE_DONE;
            end
          end
          STATE_WRITE: begin
            if (dispatched) begin
              state <= STATE_RANGE_WAIT;
            end
          end
          STATE_DONE: begin
            if (complete_pick[slot]) begin
              slot_valid[slot] <= 1'b0;
            end
          end
          default: begin
            state <= STATE_DONE;
          end
        endcase
      end
    end

    assign slot_state[slot] = state;
    assign slot_tag[slot] = tag;
    assign slot_prefix[slot] = prefix;
    assign slot_length[slot] = length;
    assign slot_status[slot] = (status == STATUS_OK) & partial ? STATUS_PARTIAL : status;

    // job of this slot, built beside the bus choice
    logic [13:0] index;
    logic [7:0]  key;
    logic [13:0] index_fixed;
    logic [7:0]  key_fixed;
    entry_t      replacement;
    entry_t      route;
    entry_t      first_route;
    logic [7:0]  range_first;
    logic [7:0]  range_last;

    assign index = prefix[21:8];
    assign key = prefix[7:0];
    assign index_fixed = first_mask(length);
    assign key_fixed = second_mask(length);
    assign replacement = replacement_valid ? {KIND_ROUTE, replacement_length, 9'd0, next_hop} : '0;
    assign route = {KIND_ROUTE, length, 9'd0, next_hop};
    assign first_route = (first_word.kind == KIND_ROUTE) ? {KIND_ROUTE, first_word.length, 9'd0, first_word.value} : '0;
    assign range_first = key & key_fixed;
    assign range_last = key | ~key_fixed;
    assign slot_rule_op[slot] = (opcode == OP_INSERT) ? JOB_INSERT : JOB_DELETE;
    assign slot_rule_word[slot] = (opcode == OP_INSERT) ? route : replacement;

    always_comb begin
      slot_job_op[slot] = slot_rule_op[slot];
      slot_job_first_address[slot] = {slot_block[slot], 5'd0};
      slot_job_last_address[slot] = {slot_block[slot], 5'd31};
      slot_job_word[slot] = slot_rule_word[slot];
      slot_job_value[slot] = next_hop;
      case (state)
        STATE_READ: begin
          slot_job_op[slot] = JOB_READ;
          slot_job_first_address[slot] = index[13:3];
          slot_job_last_address[slot] = index[13:3];
        end
        STATE_FLIP: begin
          slot_job_op[slot] = JOB_FLIP;
          slot_job_first_address[slot] = index[13:3];
          slot_job_last_address[slot] = index[13:3];
          slot_job_word[slot] = first_word;
          slot_job_value[slot] = {10'd0, slot_block[slot]};
        end
        STATE_BACK: begin
          slot_job_op[slot] = JOB_WRITE;
          slot_job_first_address[slot] = index[13:3];
          slot_job_last_address[slot] = index[13:3];
          slot_job_word[slot] = {replacement.kind, replacement.length, first_word.epoch + 9'd1, replacement.value};
        end
        STATE_FILL: begin
          slot_job_op[slot] = JOB_FILL;
          slot_job_word[slot] = first_route;
        end
        STATE_WRITE: begin
          slot_job_op[slot] = JOB_WRITE;
          if (second_level) begin
            slot_job_first_address[slot] = {slot_block[slot], key[7:3]};
            slot_job_last_address[slot] = {slot_block[slot], key[7:3]};
            slot_job_word[slot] = replacement;
          end else begin
            slot_job_first_address[slot] = index[13:3];
            slot_job_last_address[slot] = index[13:3];
            slot_job_word[slot] = slot_found[slot] ? {KIND_POINTER, 5'd0, 9'd0, 10'd0, slot_block[slot]} : replacement;
          end
        end
        default: begin
          if (second_level) begin
            slot_job_first_address[slot] = {slot_block[slot], range_first[7:3]};
            slot_job_last_address[slot] = {slot_block[slot], range_last[7:3]};
          end else begin
            slot_job_first_address[slot] = 11'((index & index_fixed) >> 3);
            slot_job_last_address[slot] = 11'((index | ~index_fixed) >> 3);
          end
        end
      endcase
    end

    assign slot_job_range_first[slot] = range_first;
    assign slot_job_range_last[slot] = range_last;

  end

  // acceptance order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_older <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (accept & (accept_slot == 3'(slot))) begin
          slot_older[slot] <= slot_valid & ~complete_pick;
        end else begin
          slot_older[slot] <= slot_older[slot] & ~complete_pick;
        end
      end
    end
  end

  // level buses take the clear, then a pointer met by a first-level range, then the oldest slot
  logic [WRITER_LANES/2-1:0] spawn_pick;
  logic                      spawn_any;
  logic [2:0]                spawn_pick_slot;
  logic [5:0]                spawn_pick_block;
  logic [WRITER_LANES-1:0]   spawn_masked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spawn_taken <= '0;
      spawn_masked <= '0;
    end else begin
      spawn_taken <= '0;
      spawn_taken[LEVEL_LANES-1:0] <= spawn_pick;
      spawn_masked <= spawn_taken;
    end
  end

  always_comb begin
    spawn_pick = '0;
    spawn_pick_slot = '0;
    spawn_pick_block = '0;
    for (int lane = LEVEL_LANES - 1; lane >= 0; lane--) begin
      if (spawn_valid[lane] & !spawn_taken[lane] & !spawn_masked[lane]) begin
        spawn_pick = '0;
        spawn_pick[lane] = 1'b1;
        spawn_pick_slot = spawn_slot[lane];
        spawn_pick_block = spawn_block[lane];
      end
    end
    spawn_any = (|spawn_pick) & (&bank_ready[1]) & !clear_start;
    if (!spawn_any) begin
      spawn_pick = '0;
    end
  end

  for (genvar level = 0; level < 2; level++) begin : g_bus
    logic [SLOTS-1:0] candidates;
    logic [SLOTS-1:0] pick;
    logic [SLOTS-1:0] source;
    logic             spawn;
    logic             load;

    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_candidate
      assign candidates[slot] = slot_valid[slot]
                              & want_job[slot]
                              & (want_level[slot] == level[0])
                              & ((want_banks[slot] & ~bank_ready[level]) == 8'd0);
    end

    assign spawn = (level == 1) & spawn_any;
    assign pick = (spawn | clear_start) ? '0 : oldest(candidates, slot_older);
    assign dispatch[level] = pick;
    assign load = clear_start | spawn | (|pick);

    // the fields take zeros while nothing is chosen, so the gate needs only an early enable
    logic open;

    if (level == 1) begin : g_spawn_open
      assign open = clear_start | (|(slot_valid & want_job & want_level)) | (|spawn_valid[LEVEL_LANES-1:0]);
    end else begin : g_slot_open
      assign open = clear_start | (|(slot_valid & want_job & ~want_level));
    end

    always_comb begin
      source = pick;
      if (spawn) begin
        source = '0;
        source[spawn_pick_slot] = 1'b1;
      end
    end

    // job of the chosen slot, or a block met by a first-level range
    logic [2:0]  op;
    logic [2:0]  job_slot_next;
    logic [7:0]  banks;
    logic [10:0] first_address;
    logic [10:0] last_address;
    logic [4:0]  length;
    entry_t      word;
    logic [15:0] value;
    logic [7:0]  range_first;
    logic [7:0]  range_last;

    always_comb begin
      op = '0;
      job_slot_next = '0;
      banks = '0;
      first_address = '0;
      last_address = '0;
      length = '0;
      word = '0;
      value = '0;
      range_first = '0;
      range_last = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (pick[slot]) begin
          op = op | slot_job_op[slot];
          job_slot_next = job_slot_next | 3'(slot);
          banks = banks | want_banks[slot];
          first_address = first_address | slot_job_first_address[slot];
          last_address = last_address | slot_job_last_address[slot];
          word = word | slot_job_word[slot];
          value = value | slot_job_value[slot];
          range_first = range_first | slot_job_range_first[slot];
          range_last = range_last | slot_job_range_last[slot];
        end
        if (source[slot]) begin
          length = length | slot_length[slot];
        end
      end
      if (spawn) begin
        job_slot_next = spawn_pick_slot;
        op = slot_rule_op[spawn_pick_slot];
        word = slot_rule_word[spawn_pick_slot];
        banks = 8'hff;
        first_address = {spawn_pick_block, 5'd0};
        last_address = {spawn_pick_block, 5'd31};
      end
      if (clear_start) begin
        op = JOB_CLEAR;
        banks = 8'hff;
        first_address = '0;
        last_address = '1;
      end
    end

    // bus registers
    logic [2:0]  bus_job_slot;
    logic [7:0]  bus_banks;
    logic [2:0]  bus_op;
    logic [10:0] bus_first_address;
    logic [10:0] bus_last_address;
    logic [4:0]  bus_length;
    logic [31:0] bus_word;
    logic [15:0] bus_value;
    logic [7:0]  bus_range_first;
    logic [7:0]  bus_range_last;
    logic        bus_clk;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bus_valid[level] <= 1'b0;
      end else begin
        bus_valid[level] <= load;
      end
    end

    lpm_clock_gate u_bus_gate (
      .clk(clk),
      .enable(open | !rst_n),
      .test_enable(scan_en),
      .gated_clk(bus_clk)
    );

    always_ff @(posedge bus_clk) begin
      bus_job_slot <= job_slot_next;
      bus_banks <= banks;
      bus_op <= op;
      bus_first_address <= first_address;
      bus_last_address <= last_address;
      bus_length <= length;
      bus_word <= word;
      bus_value <= value;
      bus_range_first <= range_first;
      bus_range_last <= range_last;
    end

    assign bus_slot[level] = bus_job_slot;

    for (genvar lane = level * LEVEL_LANES; lane < (level + 1) * LEVEL_LANES; lane++) begin : g_lane
      localparam int FIRST_BANK = (lane - level * LEVEL_LANES) * LANE_BANKS;

      assign job_bank_enable[lane] = bus_banks[FIRST_BANK +: LANE_BANKS];
      assign job_valid[lane] = bus_valid[level] & (|bus_banks[FIRST_BANK +: LANE_BANKS]);
      assign job_op[lane] = bus_op;
      assign job_slot[lane] = bus_job_slot;
      assign job_first_address[lane] = bus_first_address;
      assign job_last_address[lane] = bus_last_address;
      assign job_length[lane] = bus_length;
      assign job_word[lane] = bus_word;
      assign job_value[lane] = bus_value;
      assign job_range_first[lane] = bus_range_first;
      assign job_range_last[lane] = bus_range_last;
    end
  end

  // completions, oldest first
  logic [SLOTS-1:0] done;
  logic [15:0]      completion;
  logic             completion_valid;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_done
    assign done[slot] = slot_valid[slot] & (slot_state[slot] == STATE_DONE);
  end

  assign complete_pick = oldest(done, slot_older);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      completion_valid <= 1'b0;
      completion <= '0;
    end else begin
      completion_valid <= |complete_pick;
      completion <= '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (complete_pick[slot]) begin
          completion <= {slot_tag[slot], slot_status[slot], 4'd0};
        end
      end
    end
  end

  assign upd_cpl_valid = completion_valid & rst_port_n;
  assign upd_cpl_data = completion & {16{rst_port_n}};
  assign cmd_done = completion_valid & rst_port_n;

  // uncorrectable entries met by commands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dbe_index_valid <= 1'b0;
      dbe_index <= '0;
    end else begin
      dbe_index_valid <= (|slot_dbe) | (|error_valid);
      for (int lane = 0; lane < WRITER_LANES; lane++) begin
        if (error_valid[lane]) begin
          dbe_index <= {lane >= LEVEL_LANES, error_index[lane]};
        end
      end
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (slot_dbe[slot]) begin
          dbe_index <= {1'b0, slot_prefix[slot][21:8]};
        end
      end
    end
  end

endmodule
