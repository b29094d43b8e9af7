module lpm_writer_lane
  import lpm_pkg::*;
#(
  parameter int LANE = 0,
  localparam int LANE_BANKS = BANKS / WRITER_LANES
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // jobs from the sequencer
  input  logic                  job_valid,
  input  logic [2:0]            job_op,
  input  logic [2:0]            job_slot,
  input  logic [LANE_BANKS-1:0] job_bank_enable,
  input  logic [10:0]           job_first_address,
  input  logic [10:0]           job_last_address,
  input  logic [4:0]            job_length,
  input  logic [31:0]           job_word,
  input  logic [15:0]           job_value,
  input  logic [7:0]            job_range_first,
  input  logic [7:0]            job_range_last,
  output logic                  job_ready,
  output logic [7:0]            slots_busy,

  // pointer met by a first-level range
  output logic       spawn_valid,
  output logic [2:0] spawn_slot,
  output logic [5:0] spawn_block,
  input  logic       spawn_taken,

  // word read by a read or flip job
  output logic        result_valid,
  output logic [2:0]  result_slot,
  output logic [31:0] result_word,
  output logic        result_uncorrectable,
  input  logic        result_taken,

  // uncorrectable entry skipped in a range
  output logic        error_valid,
  output logic [2:0]  error_slot,
  output logic [13:0] error_index,

  output logic lane_wait,

  // bank ports
  output logic [LANE_BANKS-1:0]       lane_req_valid,
  output logic [LANE_BANKS-1:0]       lane_req_write,
  output logic [LANE_BANKS-1:0][10:0] lane_req_address,
  output logic [LANE_BANKS-1:0][31:0] lane_req_data,
  input  logic [LANE_BANKS-1:0]       lane_req_grant,
  input  logic [LANE_BANKS-1:0]       lane_rsp_valid,
  input  logic [LANE_BANKS-1:0][31:0] lane_rsp_data,
  input  logic [LANE_BANKS-1:0]       lane_rsp_uncorrectable
);

  // job codes, shared with the sequencer
  localparam logic [2:0] JOB_CLEAR = 3'd0;
  localparam logic [2:0] JOB_INSERT = 3'd1;
  localparam logic [2:0] JOB_DELETE = 3'd2;
  localparam logic [2:0] JOB_FILL = 3'd3;
  localparam logic [2:0] JOB_READ = 3'd4;
  localparam logic [2:0] JOB_FLIP = 3'd5;
  localparam logic [2:0] JOB_WRITE = 3'd6;

  localparam int JOB_DEPTH = 2;
  localparam int JOB_BITS = 1;
  localparam int ITEM_DEPTH = 4;
  localparam int ITEM_BITS = 2;
  localparam int BANK_BITS = (LANE_BANKS > 1) ? $clog2(LANE_BANKS) : 1;
  localparam bit SECOND_LEVEL = LANE >= WRITER_LANES / 2;
  localparam logic [2:0] BANK_BASE = 3'((LANE * LANE_BANKS) % LEVEL_BANKS);

  // job queue
  logic [JOB_DEPTH-1:0]                 job_present;
  logic [JOB_BITS:0]                    job_head;
  logic [JOB_BITS:0]                    job_walk;
  logic [JOB_BITS:0]                    job_tail;
  logic [JOB_DEPTH-1:0][2:0]            queue_op;
  logic [JOB_DEPTH-1:0][2:0]            queue_slot;
  logic [JOB_DEPTH-1:0][LANE_BANKS-1:0] queue_bank_enable;
  logic [JOB_DEPTH-1:0][10:0]           queue_first_address;
  logic [JOB_DEPTH-1:0][10:0]           queue_last_address;
  logic [JOB_DEPTH-1:0][4:0]            queue_length;
  logic [JOB_DEPTH-1:0][31:0]           queue_word;
  logic [JOB_DEPTH-1:0][15:0]           queue_value;
  logic [JOB_DEPTH-1:0][7:0]            queue_range_first;
  logic [JOB_DEPTH-1:0][7:0]            queue_range_last;
  logic [JOB_BITS:0]                    job_count;
  logic                                 job_pop;

  assign job_count = job_tail - job_head;
  assign job_ready = (job_count + {{JOB_BITS{1'b0}}, job_valid}) < (JOB_BITS + 1)'(JOB_DEPTH);

  for (genvar entry = 0; entry < JOB_DEPTH; entry++) begin : g_queue
    logic load;
    logic entry_clk;

    assign load = job_valid & (job_tail[JOB_BITS-1:0] == JOB_BITS'(entry));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        job_present[entry] <= 1'b0;
      end else if (load) begin
        job_present[entry] <= 1'b1;
      end else if (job_pop & (job_head[JOB_BITS-1:0] == JOB_BITS'(entry))) begin
        job_present[entry] <= 1'b0;
      end
    end

    lpm_clock_gate u_entry_gate (
      .clk(clk),
      .enable(load | !rst_n),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    logic [2:0]            op;
    logic [2:0]            slot;
    logic [LANE_BANKS-1:0] bank_enable;
    logic [10:0]           first_address;
    logic [10:0]           last_address;
    logic [4:0]            length;

    always_ff @(posedge entry_clk) begin
      op <= job_op;
      slot <= job_slot;
      bank_enable <= job_bank_enable;
      first_address <= job_first_address;
      last_address <= job_last_address;
      length <= job_length;
    end

    assign queue_op[entry] = op;
    assign queue_slot[entry] = slot;
    assign queue_bank_enable[entry] = bank_enable;
    assign queue_first_address[entry] = first_address;
    assign queue_last_address[entry] = last_address;
    assign queue_length[entry] = length;

    // second-level jobs carry no epoch, first-level jobs no fill range
    if (SECOND_LEVEL) begin : g_second
      logic [1:0]  kind;
      logic [4:0]  word_length;
      logic [15:0] word_value;
      logic [15:0] value;
      logic [7:0]  range_first;
      logic [7:0]  range_last;

      always_ff @(posedge entry_clk) begin
        kind <= job_word[31:30];
        word_length <= job_word[29:25];
        word_value <= job_word[15:0];
        value <= job_value;
        range_first <= job_range_first;
        range_last <= job_range_last;
      end

      assign queue_word[entry] = {kind, word_length, 9'd0, word_value};
      assign queue_value[entry] = value;
      assign queue_range_first[entry] = range_first;
      assign queue_range_last[entry] = range_last;
    end else begin : g_first
      logic [31:0] word;
      logic [5:0]  value;

      always_ff @(posedge entry_clk) begin
        word <= job_word;
        value <= job_value[5:0];
      end

      assign queue_word[entry] = word;
      assign queue_value[entry] = {10'd0, value};
      assign queue_range_first[entry] = '0;
      assign queue_range_last[entry] = '0;
    end
  end

  if (SECOND_LEVEL) begin : g_second_unused
    logic unused_epoch;

    assign unused_epoch = ^job_word[24:16];
  end else begin : g_first_unused
    logic unused_fill;

    assign unused_fill = ^{job_value[15:6], job_range_first, job_range_last};
  end

  // job being walked
  logic [JOB_BITS-1:0]   walk_index;
  logic                  walk_available;
  logic [2:0]            walk_op;
  logic [10:0]           walk_address;
  logic [BANK_BITS-1:0]  walk_bank;

  assign walk_index = job_walk[JOB_BITS-1:0];
  assign walk_available = job_walk != job_tail;
  assign walk_op = queue_op[walk_index];

  // next entry of the walked job
  logic [10:0]          item_address;
  logic [BANK_BITS-1:0] item_bank;
  logic [BANK_BITS-1:0] last_bank;
  logic [JOB_BITS-1:0]  following_index;
  logic [BANK_BITS-1:0] following_bank;
  logic [BANK_BITS-1:0] arriving_bank;
  logic                 item_last;
  logic [10:0]          next_address;
  logic [BANK_BITS-1:0] next_bank;
  logic                 item_reads;
  logic                 item_result;
  logic [2:0]           item_bank_in_level;

  if (LANE_BANKS > 1) begin : g_two_banks
    logic [LANE_BANKS-1:0] walk_bank_enable;
    logic                  first_bank;

    assign walk_bank_enable = queue_bank_enable[walk_index];
    assign following_bank = queue_bank_enable[following_index][0] ? 1'b0 : 1'b1;
    assign arriving_bank = job_bank_enable[0] ? 1'b0 : 1'b1;
    assign first_bank = walk_bank_enable[0] ? 1'b0 : 1'b1;
    assign last_bank = walk_bank_enable[1] ? 1'b1 : 1'b0;
    assign next_bank = (item_bank == 1'b0) & walk_bank_enable[1] ? 1'b1 : first_bank;
    assign next_address = (item_bank == 1'b0) & walk_bank_enable[1] ? item_address : item_address + 11'd1;
  end else begin : g_one_bank
    logic unused_bank_enable;

    assign unused_bank_enable = ^{queue_bank_enable, job_bank_enable};
    assign following_bank = 1'b0;
    assign arriving_bank = 1'b0;
    assign last_bank = 1'b0;
    assign next_bank = 1'b0;
    assign next_address = item_address + 11'd1;
  end

  assign following_index = walk_index + JOB_BITS'(1);
  assign item_address = walk_address;
  assign item_bank = walk_bank;
  assign item_last = (item_address == queue_last_address[walk_index]) & (item_bank == last_bank);
  assign item_reads = !((walk_op == JOB_CLEAR) | (walk_op == JOB_FILL) | (walk_op == JOB_WRITE));
  assign item_result = (walk_op == JOB_READ) | (walk_op == JOB_FLIP);
  assign item_bank_in_level = BANK_BASE + 3'(item_bank);

  // word written by an entry that needs no read
  logic [7:0]  item_key;
  logic        item_in_range;
  logic [31:0] item_word;

  assign item_key = {item_address[4:0], item_bank_in_level};
  assign item_in_range = (item_key >= queue_range_first[walk_index]) & (item_key <= queue_range_last[walk_index]);

  always_comb begin
    if (walk_op == JOB_CLEAR) begin
      item_word = '0;
    end else if ((walk_op == JOB_FILL) & item_in_range) begin
      item_word = {KIND_ROUTE, queue_length[walk_index], 9'd0, queue_value[walk_index]};
    end else begin
      item_word = queue_word[walk_index];
    end
  end

  // entries between read and write
  logic [ITEM_DEPTH-1:0]                item_valid;
  logic [ITEM_DEPTH-1:0]                item_decided;
  logic [ITEM_DEPTH-1:0]                item_write;
  logic [ITEM_DEPTH-1:0]                item_spawn;
  logic [ITEM_DEPTH-1:0][JOB_BITS-1:0]  item_job;
  logic [ITEM_DEPTH-1:0][10:0]          item_entry_address;
  logic [ITEM_DEPTH-1:0][BANK_BITS-1:0] item_entry_bank;
  logic [ITEM_DEPTH-1:0][8:0]           item_entry_epoch;
  logic [ITEM_BITS:0]                   item_head;
  logic [ITEM_BITS:0]                   item_tail;
  logic [ITEM_BITS-1:0]                 item_answer;
  logic [ITEM_BITS:0]                   item_count;
  logic                                 result_item_pending;

  assign item_count = item_tail - item_head;

  // the walk stalls on an entry that it has still to write
  logic item_hazard;

  always_comb begin
    item_hazard = 1'b0;
    for (int entry = 0; entry < ITEM_DEPTH; entry++) begin
      if (item_valid[entry] & (item_entry_address[entry] == item_address) & (item_entry_bank[entry] == item_bank)) begin
        item_hazard = 1'b1;
      end
    end
  end

  logic item_can_issue;

  assign item_can_issue = walk_available
                        & !item_hazard
                        & (!item_reads | (item_count < (ITEM_BITS + 1)'(ITEM_DEPTH)))
                        & (!item_result | (!result_valid & !result_item_pending));

  // bank request register
  logic                 request_valid;
  logic                 request_write;
  logic [BANK_BITS-1:0] request_bank;
  logic [10:0]          request_address;
  logic [31:0]          request_data;
  logic [JOB_BITS-1:0]  request_job;
  logic                 request_granted;
  logic                 request_free;
  logic [ITEM_BITS-1:0] head_index;
  logic                 head_write_ready;
  logic                 load_write;
  logic                 load_item;
  logic                 load_read;

  assign request_granted = request_valid & (|(lane_req_grant & lane_req_valid));
  assign request_free = !request_valid | request_granted;
  assign head_index = item_head[ITEM_BITS-1:0];

  // word written by the head entry
  logic [JOB_BITS-1:0] head_item_job;
  logic [1:0]          head_kind;
  logic [4:0]          head_length;
  logic [15:0]         head_value;
  entry_t              head_word;

  assign head_item_job = item_job[head_index];
  assign head_kind = queue_word[head_item_job][31:30];
  assign head_length = queue_word[head_item_job][29:25];
  assign head_value = queue_word[head_item_job][15:0];

  always_comb begin
    if (queue_op[head_item_job] == JOB_FLIP) begin
      head_word = {KIND_POINTER, 5'd0, item_entry_epoch[head_index], queue_value[head_item_job]};
    end else begin
      head_word = {head_kind, head_length, item_entry_epoch[head_index], head_value};
    end
  end

  assign head_write_ready = item_valid[head_index] & item_decided[head_index] & item_write[head_index];
  assign load_write = request_free & head_write_ready;
  assign load_item = request_free & !head_write_ready & item_can_issue;
  assign load_read = load_item & item_reads;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else if (request_free) begin
      request_valid <= load_write | load_item;
    end
  end

  always_ff @(posedge clk) begin
    if (load_write) begin
      request_write <= 1'b1;
      request_bank <= item_entry_bank[head_index];
      request_address <= item_entry_address[head_index];
      request_job <= item_job[head_index];
    end else if (load_item) begin
      request_write <= !item_reads;
      request_bank <= item_bank;
      request_address <= item_address;
      request_job <= walk_index;
    end
  end

  // plain flops with a hold mux, because the load follows the grant, which comes late in the cycle
  always_ff @(posedge clk) begin
    if (load_write) begin
      request_data <= head_word;
    end else if (load_item & !item_reads) begin
      request_data <= item_word;
    end
  end

  for (genvar bank = 0; bank < LANE_BANKS; bank++) begin : g_request
    assign lane_req_valid[bank] = request_valid & (request_bank == BANK_BITS'(bank));
    assign lane_req_write[bank] = request_write;
    assign lane_req_address[bank] = request_address;
    assign lane_req_data[bank] = request_data;
  end

  // walk advance
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_walk <= '0;
    end else if (load_item) begin
      job_walk <= job_walk + (JOB_BITS + 1)'(item_last);
    end
  end

  // the entry to walk next is always in registers, also across jobs
  logic following_present;
  logic walk_takes_arrival;

  assign following_present = (job_tail - job_walk) > (JOB_BITS + 1)'(1);
  assign walk_takes_arrival = job_valid & ((load_item & item_last) | !walk_available);

  always_ff @(posedge clk) begin
    if (load_item & !item_last) begin
      walk_address <= next_address;
      walk_bank <= next_bank;
    end else if (load_item & following_present) begin
      walk_address <= queue_first_address[following_index];
      walk_bank <= following_bank;
    end else if (walk_takes_arrival) begin
      walk_address <= job_first_address;
      walk_bank <= arriving_bank;
    end
  end

  // read response
  logic        answer_valid;
  entry_t      answer_word;
  logic        answer_uncorrectable;
  logic [JOB_BITS-1:0] answer_job;
  logic [2:0]  answer_op;
  logic [4:0]  answer_length;
  entry_t      answer_rule_word;
  logic [10:0] answer_address;
  logic [2:0]  answer_bank_in_level;

  if (LANE_BANKS > 1) begin : g_two_answers
    assign answer_valid = |lane_rsp_valid;
    assign answer_word = lane_rsp_valid[1] ? lane_rsp_data[1] : lane_rsp_data[0];
    assign answer_uncorrectable = lane_rsp_valid[1] ? lane_rsp_uncorrectable[1] : lane_rsp_uncorrectable[0];
  end else begin : g_one_answer
    assign answer_valid = lane_rsp_valid[0];
    assign answer_word = lane_rsp_data[0];
    assign answer_uncorrectable = lane_rsp_uncorrectable[0];
  end

  // job of the next answer, refreshed every cycle, since an answer comes at least three edges after its entry is taken
  logic [ITEM_BITS-1:0] answer_next;

  assign answer_next = item_answer + ITEM_BITS'(answer_valid);

  always_ff @(posedge clk) begin
    if (load_read & (item_tail[ITEM_BITS-1:0] == answer_next)) begin
      answer_job <= walk_index;
    end else begin
      answer_job <= item_job[answer_next];
    end
  end

  assign answer_op = queue_op[answer_job];
  assign answer_length = queue_length[answer_job];
  assign answer_rule_word = queue_word[answer_job];
  assign answer_address = item_entry_address[item_answer];
  assign answer_bank_in_level = BANK_BASE + 3'(item_entry_bank[item_answer]);

  // write rule
  logic       answer_rule;
  logic       answer_pointer;
  logic       answer_match;
  logic       answer_write;
  logic       answer_spawn;
  logic       answer_error;
  logic       answer_result;
  logic [8:0] answer_epoch;
  logic [8:0] answer_keep;

  assign answer_rule = (answer_op == JOB_INSERT) | (answer_op == JOB_DELETE);
  assign answer_pointer = answer_word.kind == KIND_POINTER;
  assign answer_epoch = ((answer_op == JOB_FLIP) ? answer_rule_word[24:16] : answer_word.epoch) + 9'd1;
  assign answer_result = (answer_op == JOB_READ) | (answer_op == JOB_FLIP);

  always_comb begin
    if (answer_op == JOB_INSERT) begin
      answer_match = (answer_word.kind == KIND_EMPTY) | ((answer_word.kind == KIND_ROUTE) & (answer_word.length <= answer_length));
    end else if (answer_op == JOB_DELETE) begin
      answer_match = (answer_word.kind == KIND_ROUTE) & (answer_word.length == answer_length);
    end else begin
      answer_match = answer_op == JOB_FLIP;
    end
  end

  // a flip over an unreadable entry still writes the pointer: the holds kept the entry as classified
  assign answer_write = answer_valid & (answer_uncorrectable ? (answer_op == JOB_FLIP) : answer_match);
  assign answer_spawn = answer_valid & !answer_uncorrectable & answer_rule & answer_pointer & !SECOND_LEVEL;
  assign answer_error = answer_valid & answer_uncorrectable & answer_rule;

  // an entry keeps the epoch it will write, or the block a pointer names
  assign answer_keep = answer_spawn ? {3'd0, answer_word.value[5:0]} : answer_epoch;

  // head of the pending entries
  logic head_spawn_ready;
  logic load_spawn;
  logic head_retire;

  assign head_spawn_ready = item_valid[head_index] & item_decided[head_index] & item_spawn[head_index];
  assign load_spawn = head_spawn_ready & !spawn_valid;
  assign head_retire = item_valid[head_index]
                     & item_decided[head_index]
                     & (!item_write[head_index] | load_write)
                     & (!item_spawn[head_index] | load_spawn);

  for (genvar entry = 0; entry < ITEM_DEPTH; entry++) begin : g_item
    logic       allocate;
    logic       decide;
    logic [8:0] epoch;
    logic retire;

    assign allocate = load_read & (item_tail[ITEM_BITS-1:0] == ITEM_BITS'(entry));
    assign decide = answer_valid & (item_answer == ITEM_BITS'(entry));
    assign retire = head_retire & (head_index == ITEM_BITS'(entry));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        item_valid[entry] <= 1'b0;
        item_decided[entry] <= 1'b0;
        item_write[entry] <= 1'b0;
        item_spawn[entry] <= 1'b0;
      end else if (allocate) begin
        item_valid[entry] <= 1'b1;
        item_decided[entry] <= 1'b0;
        item_write[entry] <= 1'b0;
        item_spawn[entry] <= 1'b0;
      end else if (decide) begin
        item_decided[entry] <= 1'b1;
        item_write[entry] <= answer_write;
        item_spawn[entry] <= answer_spawn;
      end else if (retire) begin
        item_valid[entry] <= 1'b0;
        item_write[entry] <= 1'b0;
        item_spawn[entry] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (decide) begin
        epoch <= answer_keep;
      end
    end

    always_ff @(posedge clk) begin
      if (allocate) begin
        item_job[entry] <= walk_index;
        item_entry_address[entry] <= item_address;
        item_entry_bank[entry] <= item_bank;
      end
    end

    assign item_entry_epoch[entry] = epoch;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      item_head <= '0;
      item_tail <= '0;
      item_answer <= '0;
      result_item_pending <= 1'b0;
    end else begin
      item_head <= item_head + (ITEM_BITS + 1)'(head_retire);
      item_tail <= item_tail + (ITEM_BITS + 1)'(load_read);
      item_answer <= item_answer + ITEM_BITS'(answer_valid);
      if (load_item & item_result) begin
        result_item_pending <= 1'b1;
      end else if (answer_valid & answer_result) begin
        result_item_pending <= 1'b0;
      end
    end
  end

  // a job leaves once its last entry is in the bank
  logic [JOB_BITS-1:0] head_job;
  logic                head_walked;
  logic                head_referenced;

  assign head_job = job_head[JOB_BITS-1:0];
  assign head_walked = job_head != job_walk;

  always_comb begin
    head_referenced = request_valid & !request_granted & (request_job == head_job);
    for (int entry = 0; entry < ITEM_DEPTH; entry++) begin
      if (item_valid[entry] & (item_job[entry] == head_job)) begin
        head_referenced = 1'b1;
      end
    end
  end

  assign job_pop = head_walked & !head_referenced;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_head <= '0;
      job_tail <= '0;
    end else begin
      job_head <= job_head + (JOB_BITS + 1)'(job_pop);
      job_tail <= job_tail + (JOB_BITS + 1)'(job_valid);
    end
  end

  // pointer met by a first-level range, and results of reads and flips
  if (SECOND_LEVEL) begin : g_second_outputs
    logic unused_taken;

    assign unused_taken = spawn_taken | result_taken | (|answer_rule_word);
    assign spawn_valid = 1'b0;
    assign spawn_slot = '0;
    assign spawn_block = '0;
    assign result_valid = 1'b0;
    assign result_slot = '0;
    assign result_word = '0;
    assign result_uncorrectable = 1'b0;
  end else begin : g_first_outputs
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        spawn_valid <= 1'b0;
      end else if (load_spawn) begin
        spawn_valid <= 1'b1;
      end else if (spawn_taken) begin
        spawn_valid <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (load_spawn) begin
        spawn_slot <= queue_slot[head_item_job];
        spawn_block <= item_entry_epoch[head_index][5:0];
      end
    end

    logic result_load;
    logic result_clk;

    assign result_load = answer_valid & answer_result;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        result_valid <= 1'b0;
      end else if (result_load) begin
        result_valid <= 1'b1;
      end else if (result_taken) begin
        result_valid <= 1'b0;
      end
    end

    lpm_clock_gate u_result_gate (
      .clk(clk),
      .enable(result_load | !rst_n),
      .test_enable(scan_en),
      .gated_clk(result_clk)
    );

    always_ff @(posedge result_clk) begin
      result_slot <= queue_slot[answer_job];
      result_word <= answer_word;
      result_uncorrectable <= answer_uncorrectable;
    end
  end

  // uncorrectable entry in a range
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= answer_error;
    end
  end

  always_ff @(posedge clk) begin
    if (answer_error) begin
      error_slot <= queue_slot[answer_job];
      error_index <= {answer_address, answer_bank_in_level};
    end
  end

  // slots with work in this lane
  logic [7:0] busy_next;

  always_comb begin
    busy_next = '0;
    for (int entry = 0; entry < JOB_DEPTH; entry++) begin
      if (job_present[entry]) begin
        busy_next[queue_slot[entry]] = 1'b1;
      end
    end
    if (job_valid) begin
      busy_next[job_slot] = 1'b1;
    end
    if (spawn_valid) begin
      busy_next[spawn_slot] = 1'b1;
    end
    if (result_valid) begin
      busy_next[result_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slots_busy <= '0;
      lane_wait <= 1'b0;
    end else begin
      slots_busy <= busy_next;
      lane_wait <= |(lane_req_valid & ~lane_req_grant);
    end
  end

endmodule
