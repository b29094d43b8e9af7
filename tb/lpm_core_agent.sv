`timescale 1ns/1ps
module lpm_core_agent (
  input  logic clk_core,
  output logic rst_core_n,
  output logic lkp_req_valid,
  output logic [21:0] lkp_req_key,
  input  logic lkp_rsp_valid,
  input  logic lkp_rsp_hit,
  input  logic [15:0] lkp_rsp_next_hop,
  input  logic [4:0] lkp_rsp_length,
  output logic upd_cmd_valid,
  output logic [63:0] upd_cmd_data,
  input  logic upd_cmd_ready,
  input  logic upd_cpl_valid,
  input  logic [15:0] upd_cpl_data
);

  import lpm_bench_pkg::*;

  localparam int LATENCY = 9;
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;
  localparam int CLEAR_SLACK = 16;
  localparam int MAX_IN_FLIGHT = 8;

  class lookup_record;
    bit [21:0] key;
    longint request_edge;
    bit expect_response;
    bit has_file_result;
    lookup_result_t file_result;
    bit resolved;
    index_state base;
    command_record pending[$];
  endclass

  real period_ns;
  bit running;
  int failures;
  longint edge_count;

  // reset bookkeeping, in rising edges of clk_core
  longint reset_a2;
  longint release_e1;
  longint clear_done_edge;
  bit in_reset;
  longint checks_from;

  // commands
  table_model accepted_model;
  table_model completed_model;
  command_record send_queue[$];
  command_record current;
  bit current_valid;
  bit current_taken;
  command_record outstanding[$];
  command_record history[$];
  int order_count;
  bit [7:0] next_tag;
  bit inject_pending;
  bit inject_two;
  bit [3:0] inject_bank;
  int accepted_count;
  int completed_count;
  int lost_commands;
  int dropped_lookups;
  longint completion_edges[$];
  longint command_from_edge;
  longint last_accept_edge;
  bit [21:0] scheduled[longint];

  // lookups
  bit [21:0] lookup_queue[$];
  lookup_record in_flight[$];
  int lookup_count;
  int response_count;
  int latency_seen;
  int background_mode;
  int background_percent;
  bit [21:0] pool[$];
  int index_list[$];
  bit [21:0] flow_key;
  bit [21:0] flow_second_key;
  bit flow_turn;
  bit trace;

  initial begin
    rst_core_n = 0;
    lkp_req_valid = 0;
    lkp_req_key = '0;
    upd_cmd_valid = 0;
    upd_cmd_data = '0;
    running = 0;
    failures = 0;
    edge_count = 0;
    reset_a2 = 2;
    release_e1 = NEVER;
    clear_done_edge = NEVER;
    in_reset = 1;
    checks_from = 6;
    accepted_model = new();
    completed_model = new();
    current_valid = 0;
    current_taken = 0;
    order_count = 0;
    next_tag = 0;
    inject_pending = 0;
    inject_two = 0;
    inject_bank = 0;
    accepted_count = 0;
    completed_count = 0;
    lost_commands = 0;
    dropped_lookups = 0;
    command_from_edge = 0;
    last_accept_edge = -1;
    lookup_count = 0;
    response_count = 0;
    latency_seen = 0;
    background_mode = 0;
    background_percent = 0;
    flow_key = '0;
    flow_second_key = '0;
    flow_turn = 0;
    period_ns = 0.83333;
    trace = $test$plusargs("trace_core");
  end

  always @(posedge clk_core)
    edge_count <= edge_count + 1;

  function automatic void fail(string message);
    failures++;
    $error("core edge %0d: %s", edge_count + 1, message);
  endfunction

  // inputs change at the falling edge and outputs are read a quarter period later, both for the next rising edge
  initial begin
    wait (running);
    forever begin
      @(negedge clk_core);
      drive();
      #(period_ns / 4.0);
      observe(edge_count + 1);
    end
  end

  function automatic bit [21:0] background_key();
    int pick;
    pick = $urandom_range(99);
    case (background_mode)
      1: begin
        if (pool.size() > 0 && pick < 75)
          return pool[$urandom_range(pool.size() - 1)];
        return 22'($urandom);
      end
      2: begin
        if (index_list.size() > 0 && pick < 80)
          return {14'(index_list[$urandom_range(index_list.size() - 1)]), 8'($urandom)};
        return 22'($urandom);
      end
      4: begin
        flow_turn = !flow_turn;
        return flow_turn ? flow_key : flow_second_key;
      end
      default: return flow_key;
    endcase
  endfunction

  task automatic drive();
    if (current_taken) begin
      current_valid = 0;
      current_taken = 0;
    end
    if (!current_valid && edge_count + 1 >= command_from_edge && send_queue.size() > 0 &&
        edge_count + 1 >= send_queue[0].offer_edge) begin
      current = send_queue.pop_front();
      current_valid = 1;
    end
    upd_cmd_valid = current_valid;
    upd_cmd_data = current_valid ? current.data : {$urandom, $urandom};

    if (scheduled.exists(edge_count + 1)) begin
      lkp_req_valid = 1;
      lkp_req_key = scheduled[edge_count + 1];
      scheduled.delete(edge_count + 1);
    end
    else if (lookup_queue.size() > 0) begin
      lkp_req_valid = 1;
      lkp_req_key = lookup_queue.pop_front();
    end
    else if (background_mode != 0 && $urandom_range(99) < background_percent) begin
      lkp_req_valid = 1;
      lkp_req_key = background_key();
    end
    else begin
      lkp_req_valid = 0;
      lkp_req_key = 22'($urandom);
    end
  endtask

  task automatic observe(longint edge_number);
    if (trace)
      $display("core edge %0d: lookup %0d %06h, result %0d %0d/%0d %04h, command %0d %0d %016h, completion %0d %04h",
               edge_number, lkp_req_valid, lkp_req_key, lkp_rsp_valid, lkp_rsp_hit, lkp_rsp_length,
               lkp_rsp_next_hop, upd_cmd_valid, upd_cmd_ready, upd_cmd_data, upd_cpl_valid, upd_cpl_data);
    if (edge_number >= checks_from) begin
      if (!lkp_rsp_valid && (lkp_rsp_hit || lkp_rsp_next_hop != 0 || lkp_rsp_length != 0))
        fail($sformatf("lookup result not zero while lkp_rsp_valid is low (hit %0d, next hop %04h, length %0d)",
                       lkp_rsp_hit, lkp_rsp_next_hop, lkp_rsp_length));
      if (!upd_cpl_valid && upd_cpl_data != 0)
        fail($sformatf("upd_cpl_data %04h while upd_cpl_valid is low", upd_cpl_data));
    end

    if (in_reset && edge_number == reset_a2 + 1)
      lose_work();
    if (in_reset && edge_number > reset_a2 && upd_cmd_ready)
      fail("upd_cmd_ready high after the reset reached the second synchronizer stage");
    if (!in_reset && clear_done_edge == NEVER && edge_number >= release_e1 && upd_cmd_ready) begin
      clear_done_edge = edge_number;
      if (edge_number < release_e1 + 2 + longint'(lpm_pkg::CLEAR_CYCLES) ||
          edge_number > release_e1 + 3 + longint'(lpm_pkg::CLEAR_CYCLES + CLEAR_SLACK))
        fail($sformatf("upd_cmd_ready rose at E1 + %0d, the clear takes %0d cycles from E4 and a command is taken by E4 + %0d",
                       edge_number - release_e1, lpm_pkg::CLEAR_CYCLES, lpm_pkg::CLEAR_CYCLES + CLEAR_SLACK));
    end

    if (upd_cpl_valid && edge_number >= checks_from)
      complete(edge_number);

    // ready is high exactly when fewer than 8 commands are in flight after the previous edge
    if (edge_number > clear_done_edge && !(in_reset && edge_number > reset_a2) &&
        upd_cmd_ready != (outstanding.size() < MAX_IN_FLIGHT))
      fail($sformatf("upd_cmd_ready %0d with %0d commands in flight", upd_cmd_ready, outstanding.size()));

    if (upd_cmd_valid && upd_cmd_ready)
      accept(edge_number);
    if (lkp_req_valid)
      request(edge_number);
    respond(edge_number);
  endtask

  // work in flight when the reset reaches stage 2 is lost, and the table is cleared
  function automatic void lose_work();
    command_record waiting[$];
    int injected;
    lost_commands += outstanding.size();
    outstanding.delete();
    history.delete();
    accepted_model.clear();
    completed_model.clear();
    if (current_valid && !current_taken)
      waiting.push_back(current);
    foreach (send_queue[position])
      waiting.push_back(send_queue[position]);
    foreach (waiting[position]) begin
      waiting[position].status = accepted_model.apply(waiting[position], 0, injected);
    end
  endfunction

  function automatic void accept(longint edge_number);
    if (!current_valid || current_taken) begin
      fail("bench: transfer without a command");
      return;
    end
    if (in_reset && edge_number > reset_a2)
      fail($sformatf("%s accepted during reset", current.text()));
    else if (!in_reset && edge_number < clear_done_edge)
      fail($sformatf("%s accepted before the clear finished", current.text()));
    current.accept_edge = edge_number;
    last_accept_edge = edge_number;
    current_taken = 1;
    outstanding.push_back(current);
    history.push_back(current);
    if (history.size() > 96)
      void'(history.pop_front());
    accepted_count++;
  endfunction

  function automatic void complete(longint edge_number);
    bit [7:0] tag;
    bit [3:0] status;
    int found;
    int injected;
    bit [3:0] again;
    command_record record;
    tag = upd_cpl_data[15:8];
    status = upd_cpl_data[7:4];
    found = -1;
    if (upd_cpl_data[3:0] != 0)
      fail($sformatf("completion %04h has nonzero low bits", upd_cpl_data));
    foreach (outstanding[position])
      if (outstanding[position].tag() == tag && found < 0)
        found = position;
    if (found < 0) begin
      fail($sformatf("completion for tag %02h (status %0s) with no accepted command of that tag outstanding",
                     tag, status_name(status)));
      return;
    end
    record = outstanding[found];
    if (status != record.status)
      fail($sformatf("%s completed with %0s, expected %0s", record.text(), status_name(status),
                     status_name(record.status)));
    for (int position = 0; position < found; position++)
      if (outstanding[position].overlaps(record))
        fail($sformatf("%s completed before the earlier overlapping %s", record.text(),
                       outstanding[position].text()));
    again = completed_model.apply(record, 1, injected);
    if (again != record.status)
      fail($sformatf("bench: %s gives %0s in completion order, %0s in command order", record.text(),
                     status_name(again), status_name(record.status)));
    record.complete_edge = edge_number;
    outstanding.delete(found);
    completion_edges.push_back(edge_number);
    completed_count++;
  endfunction

  function automatic void request(longint edge_number);
    lookup_record record;
    int position;
    record = new();
    record.key = lkp_req_key;
    record.request_edge = edge_number;
    record.expect_response = in_reset ? (edge_number + LATENCY <= reset_a2) : (edge_number >= release_e1 + 3);
    record.has_file_result = 0;
    record.resolved = 0;
    position = int'(lkp_req_key[21:8]);
    record.base = completed_model.snapshot(position);
    foreach (outstanding[slot])
      if (outstanding[slot].touches(position))
        record.pending.push_back(outstanding[slot]);
    in_flight.push_back(record);
    lookup_count++;
  endfunction

  function automatic bit window_holds(lookup_record record, lookup_result_t seen, output string expected_text);
    index_state state;
    command_record steps[$];
    command_effect effect;
    lookup_result_t candidate;
    int position;
    int last_order;
    position = int'(record.key[21:8]);
    state = record.base;
    steps = record.pending;
    last_order = steps.size() > 0 ? steps[steps.size() - 1].order : -1;
    foreach (history[slot])
      if (history[slot].order > last_order && history[slot].accept_edge > record.request_edge &&
          history[slot].accept_edge < record.request_edge + LATENCY && history[slot].touches(position))
        steps.push_back(history[slot]);
    candidate = lookup_state(state, record.key);
    expected_text = result_text(candidate);
    if (candidate == seen)
      return 1;
    foreach (steps[step]) begin
      effect = new();
      apply_index(steps[step], state, position, steps[step].status != TABLE_FULL, effect);
      candidate = lookup_state(state, record.key);
      expected_text = {expected_text, " or ", result_text(candidate)};
      if (candidate == seen)
        return 1;
    end
    return 0;
  endfunction

  function automatic void respond(longint edge_number);
    lookup_record record;
    lookup_result_t seen;
    string expected_text;
    bit matched;
    matched = 0;
    seen.hit = lkp_rsp_hit;
    seen.length = lkp_rsp_length;
    seen.next_hop = lkp_rsp_next_hop;
    while (in_flight.size() > 0 && in_flight[0].request_edge + LATENCY <= edge_number) begin
      record = in_flight.pop_front();
      record.resolved = 1;
      if (record.request_edge + LATENCY < edge_number) begin
        fail("bench: lookup record left behind");
        continue;
      end
      if (!record.expect_response) begin
        dropped_lookups++;
        if (lkp_rsp_valid)
          fail($sformatf("lookup of %06h sampled at edge %0d answered although the reset drops it",
                         record.key, record.request_edge));
        matched = 1;
        continue;
      end
      matched = 1;
      if (!lkp_rsp_valid) begin
        fail($sformatf("no result %0d cycles after the lookup of %06h at edge %0d", LATENCY, record.key,
                       record.request_edge));
        continue;
      end
      response_count++;
      latency_seen = LATENCY;
      if (!window_holds(record, seen, expected_text))
        fail($sformatf("lookup of %06h at edge %0d gave %0s, expected %0s", record.key, record.request_edge,
                       result_text(seen), expected_text));
      if (record.has_file_result && seen != record.file_result)
        fail($sformatf("lookup of %06h at edge %0d gave %0s, the case file expects %0s", record.key,
                       record.request_edge, result_text(seen), result_text(record.file_result)));
    end
    if (lkp_rsp_valid && !matched && edge_number >= checks_from)
      fail($sformatf("lkp_rsp_valid with no lookup sampled %0d edges before (%0s)", LATENCY,
                     result_text(seen)));
  endfunction

  // bench-facing calls
  function automatic void add_pool(command_record record);
    int low;
    int p;
    bit [21:0] pool_key;
    if (record.first_low > record.first_high)
      return;
    p = record.length();
    pool_key[21:8] = 14'(record.first_low + $urandom_range(record.first_high - record.first_low));
    pool_key[7:0] = 8'($urandom);
    if (p > 16) begin
      low = (int'(record.prefix()[7:0]) >> (24 - p)) << (24 - p);
      pool_key[7:0] = 8'(low + $urandom_range((1 << (24 - p)) - 1));
    end
    pool.push_back(pool_key);
    if (pool.size() > 128)
      void'(pool.pop_front());
  endfunction

  // tags wrap at 256, so one that a command in flight still carries is passed over
  function automatic bit [7:0] free_tag();
    bit used;
    do begin
      used = current_valid && current.tag() == next_tag;
      foreach (outstanding[position])
        if (outstanding[position].tag() == next_tag)
          used = 1;
      if (used)
        next_tag++;
    end while (used);
    return next_tag++;
  endfunction

  function automatic command_record push_command(bit [63:0] word, bit has_expected, bit [3:0] expected);
    command_record record;
    int injected;
    word[60:53] = free_tag();
    record = new(word);
    record.order = order_count++;
    record.find_range();
    if (inject_pending) begin
      record.inject = 1;
      record.inject_two = inject_two;
      record.inject_bank = inject_bank;
      inject_pending = 0;
    end
    record.status = accepted_model.apply(record, 0, injected);
    if (record.inject && injected != 1)
      fail($sformatf("bench: the armed bank %0d takes %0d writes of %s", record.inject_bank, injected,
                     record.text()));
    if (has_expected) begin
      if (expected != record.status)
        fail($sformatf("bench: %s is %0s in the case file, %0s in the bench model", record.text(),
                       status_name(expected), status_name(record.status)));
    end
    add_pool(record);
    send_queue.push_back(record);
    return record;
  endfunction

  function automatic bit quiet();
    return send_queue.size() == 0 && !current_valid && outstanding.size() == 0 && lookup_queue.size() == 0;
  endfunction

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  task automatic wait_quiet(int extra, int limit = 60000);
    int waited;
    waited = 0;
    while (!quiet()) begin
      @(negedge clk_core);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d commands still outstanding, %0d queued after %0d cycles", outstanding.size(),
                       send_queue.size(), limit));
        foreach (outstanding[position])
          $display("  outstanding: %s accepted at edge %0d", outstanding[position].text(),
                   outstanding[position].accept_edge);
        return;
      end
    end
    wait_cycles(LATENCY + 3 + extra);
  endtask

  task automatic wait_queue_below(int size);
    while (send_queue.size() >= size)
      @(negedge clk_core);
  endtask

  // one lookup with nothing else in flight, checked against the model and the case file
  task automatic lookup_once(bit [21:0] key, bit has_expected, lookup_result_t expected);
    lookup_record record;
    int saved_mode;
    saved_mode = background_mode;
    wait_quiet(0);
    background_mode = 0;
    wait_cycles(LATENCY + 2);
    lookup_queue.push_back(key);
    while (lookup_queue.size() > 0)
      @(negedge clk_core);
    wait_cycles(1);
    record = in_flight[in_flight.size() - 1];
    if (record.key != key)
      fail("bench: the single lookup is not the last in flight");
    record.has_file_result = has_expected;
    record.file_result = expected;
    while (!record.resolved)
      @(negedge clk_core);
    background_mode = saved_mode;
  endtask

  // every stride-th key under each index, back to back
  task automatic sweep(int indices[$], int stride);
    foreach (indices[position])
      for (int offset = 0; offset < 256; offset += stride)
        lookup_queue.push_back({14'(indices[position]), 8'(offset)});
    while (lookup_queue.size() > 0)
      @(negedge clk_core);
    wait_cycles(LATENCY + 2);
  endtask

  task automatic set_background(int mode, int percent);
    background_mode = mode;
    background_percent = percent;
  endtask

  function automatic void arm_inject(bit two, bit [3:0] bank);
    inject_pending = 1;
    inject_two = two;
    inject_bank = bank;
  endfunction

  // resets of the core domain, both at a falling edge of clk_core
  task automatic reset_assert();
    @(negedge clk_core);
    rst_core_n = 0;
    in_reset = 1;
    reset_a2 = edge_count + 2;
    release_e1 = NEVER;
    clear_done_edge = NEVER;
    foreach (in_flight[position])
      if (in_flight[position].request_edge + LATENCY > reset_a2)
        in_flight[position].expect_response = 0;
  endtask

  task automatic reset_release();
    @(negedge clk_core);
    if (edge_count + 1 < reset_a2 + 2)
      fail("bench: core reset shorter than 4 rising edges");
    rst_core_n = 1;
    in_reset = 0;
    release_e1 = edge_count + 1;
  endtask

  task automatic wait_clear();
    int waited;
    waited = 0;
    while (clear_done_edge == NEVER) begin
      @(negedge clk_core);
      waited++;
      if (waited > lpm_pkg::CLEAR_CYCLES + 4000) begin
        fail("upd_cmd_ready never rose after the reset");
        return;
      end
    end
  endtask

  function automatic longint clear_cycles();
    return clear_done_edge - (release_e1 + 2);
  endfunction

endmodule
