`timescale 1ns/1ps
module hornet_lpm_tb;

  import lpm_bench_pkg::*;

  localparam int CASE_LINES = 4096;
  localparam real RING_PERIOD_NS = 5.0;
  localparam real RING_PHASE_NS = 1.93;
  localparam int INTERVAL_LIMIT = 1024;
  localparam int RACE_LEAD_CYCLES = 8;
  localparam int RACE_HOLD_CYCLES = 48;
  localparam int RACE_SETTLE_CYCLES = 5;
  localparam int RACE_TRAIL_CYCLES = 40;
  localparam int STATUS_POLLS = 40;

  real period_ns;
  string test;
  int seed;
  logic clk_core;
  logic clk_ring;

  logic rst_core_n;
  logic lkp_req_valid;
  logic [21:0] lkp_req_key;
  logic lkp_rsp_valid;
  logic lkp_rsp_hit;
  logic [15:0] lkp_rsp_next_hop;
  logic [4:0] lkp_rsp_length;
  logic upd_cmd_valid;
  logic [63:0] upd_cmd_data;
  logic upd_cmd_ready;
  logic upd_cpl_valid;
  logic [15:0] upd_cpl_data;
  logic rst_ring_n;
  logic [15:0] ring_in_data;
  logic ring_in_frame;
  logic [15:0] ring_out_data;
  logic ring_out_frame;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  int failures;
  bit stop_traffic;
  bit traffic_done;
  command_record last_commands[$];

  hornet_lpm dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .lkp_req_valid(lkp_req_valid),
    .lkp_req_key(lkp_req_key),
    .lkp_rsp_valid(lkp_rsp_valid),
    .lkp_rsp_hit(lkp_rsp_hit),
    .lkp_rsp_next_hop(lkp_rsp_next_hop),
    .lkp_rsp_length(lkp_rsp_length),
    .upd_cmd_valid(upd_cmd_valid),
    .upd_cmd_data(upd_cmd_data),
    .upd_cmd_ready(upd_cmd_ready),
    .upd_cpl_valid(upd_cpl_valid),
    .upd_cpl_data(upd_cpl_data),
    .clk_ring(clk_ring),
    .rst_ring_n(rst_ring_n),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  lpm_core_agent core (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .lkp_req_valid(lkp_req_valid),
    .lkp_req_key(lkp_req_key),
    .lkp_rsp_valid(lkp_rsp_valid),
    .lkp_rsp_hit(lkp_rsp_hit),
    .lkp_rsp_next_hop(lkp_rsp_next_hop),
    .lkp_rsp_length(lkp_rsp_length),
    .upd_cmd_valid(upd_cmd_valid),
    .upd_cmd_data(upd_cmd_data),
    .upd_cmd_ready(upd_cmd_ready),
    .upd_cpl_valid(upd_cpl_valid),
    .upd_cpl_data(upd_cpl_data)
  );

  lpm_ring_agent ring (
    .clk_ring(clk_ring),
    .rst_ring_n(rst_ring_n),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame)
  );

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.83333;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    clk_core = 0;
    clk_ring = 0;
    scan_en = 0;
    scan_in = '0;
    failures = 0;
    stop_traffic = 0;
    traffic_done = 1;
    core.period_ns = period_ns;
    fork
      forever #(period_ns / 2.0) clk_core = ~clk_core;
      begin
        #(RING_PHASE_NS);
        forever #(RING_PERIOD_NS / 2.0) clk_ring = ~clk_ring;
      end
    join_none
  end

  // watchdog
  initial begin
    #(120_000.0);
    fail_now("watchdog: the run did not finish in 120 us of simulated time");
  end

  function automatic void fail(string message);
    failures++;
    $error("%s", message);
  endfunction

  task automatic fail_now(string message);
    fail(message);
    $display("BENCH FAIL");
    $finish;
  endtask

  function automatic longint core_edge();
    return core.edge_count;
  endfunction

  // both domains out of reset, table cleared
  task automatic start();
    core.running = 1;
    ring.running = 1;
    fork
      begin
        repeat (8) @(negedge clk_core);
        core.reset_release();
      end
      begin
        repeat (5) @(negedge clk_ring);
        ring.reset_release();
      end
    join
    core.wait_clear();
    repeat (4) @(negedge clk_ring);
  endtask

  task automatic finish_run();
    core.set_background(0, 0);
    core.wait_quiet(4);
    if (core.outstanding.size() != 0)
      fail($sformatf("%0d accepted commands never completed", core.outstanding.size()));
    $display("run %0s: %0d commands accepted, %0d completed, %0d lost at a reset; %0d lookups, %0d results checked, %0d dropped at a reset; core edge %0d",
             test, core.accepted_count, core.completed_count, core.lost_commands, core.lookup_count,
             core.response_count, core.dropped_lookups, core_edge());
    if (failures + core.failures + ring.failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // four other entries of the bank in turn miss both copies, since a lookup sees only the inserts of those sampled
  // two and three edges before it; they keep the bank from the lane in every cycle but two, so the lane reads the
  // target in the first and writes it in the second, the edge after the target's own bank read
  task automatic race(bit [21:0] target, bit [21:0] blockers[4], bit [63:0] word, bit [3:0] expected,
                      output command_record record);
    longint accept_edge;
    longint request_edge;
    int saved_mode;
    int saved_percent;
    core.wait_quiet(0);
    saved_mode = core.background_mode;
    saved_percent = core.background_percent;
    core.set_background(0, 0);
    accept_edge = core_edge() + 4 + RACE_LEAD_CYCLES;
    request_edge = accept_edge - RACE_LEAD_CYCLES;
    for (int step = 0; step < RACE_LEAD_CYCLES + RACE_HOLD_CYCLES; step++) begin
      core.scheduled[request_edge] = blockers[step % 4];
      request_edge++;
    end

    // lane read
    request_edge++;
    for (int step = 0; step < RACE_SETTLE_CYCLES; step++) begin
      core.scheduled[request_edge] = blockers[(RACE_LEAD_CYCLES + RACE_HOLD_CYCLES + step) % 4];
      request_edge++;
    end
    core.scheduled[request_edge] = target;

    // lane write, then lookups that the copy answers
    request_edge += 2;
    for (int step = 0; step < RACE_TRAIL_CYCLES; step++) begin
      core.scheduled[request_edge] = target;
      request_edge++;
    end

    core.command_from_edge = accept_edge;
    record = core.push_command(word, 1, expected);
    while (core.scheduled.size() > 0)
      @(negedge clk_core);
    core.wait_quiet(0);
    if (record.accept_edge != accept_edge)
      fail($sformatf("bench: %s accepted at edge %0d, not at %0d", record.text(), record.accept_edge,
                     accept_edge));
    core.command_from_edge = 0;
    core.set_background(saved_mode, saved_percent);
  endtask

  // case files of the tree that holds this bench, so a patched copy reads its own
  function automatic string case_folder();
    string source;
    int slashes;
    source = `__FILE__;
    slashes = 0;
    for (int position = source.len() - 1; position >= 0; position--)
      if (source[position] == "/") begin
        slashes++;
        if (slashes == 2)
          return {source.substr(0, position), "tests/cases/"};
      end
    return "tests/cases/";
  endfunction

  // one core access to the address already in CORE_ADDR, and the core edge at which done was read
  task automatic index_access(input bit write_access, output bit [15:0] value, output longint done_edge);
    bit [15:0] status;
    int polls;
    ring.write_ok(RING_CORE_CTRL, {14'd0, write_access, 1'b1});
    polls = 0;
    do begin
      ring.read_ok(RING_CORE_STATUS, status);
      polls++;
    end while (status[0] && polls < STATUS_POLLS);
    done_edge = core_edge();
    if (status != 16'h0002)
      fail($sformatf("CORE_STATUS %04h after a core access to DBE_INDEX, done expected", status));
    value = '0;
    if (!write_access)
      ring.read_ok(RING_CORE_RDATA, value);
  endtask

  // a command refused at classification, offered from the given core edge
  task automatic refused_at(bit [21:0] lookup_key, longint offer_edge, output command_record record);
    record = core.push_command(make_command(INSERT, lookup_key, 5'd24, 16'h5EE0, 0, 0), 1, UNCORRECTABLE);
    record.offer_edge = offer_edge;
  endtask

  task automatic check_offered(command_record record);
    if (record.accept_edge != record.offer_edge)
      fail($sformatf("bench: %s accepted at edge %0d, offered from %0d", record.text(), record.accept_edge,
                     record.offer_edge));
  endtask

  // entries around a clearing write of DBE_INDEX. The write clears the register somewhere between the start of
  // its frame and the read of done, so each outcome is 0, the first entry or the second, and only the first
  // once its command comes after done. The two pairs take turns, so the entry left by the step before is never
  // one that the step can give.
  task automatic clear_sweep(bit [127:0] pair_line, bit [127:0] line);
    bit [21:0] keys[2][2];
    bit [15:0] entries[2][2];
    int offsets;
    int gap;
    int late;
    int pick;
    int offset;
    longint base;
    longint done_edge;
    bit [15:0] value;
    bit [15:0] ignored;
    command_record first;
    command_record second;
    bit seen[3];
    string outcomes;
    keys[0] = '{pair_line[21:0], pair_line[45:24]};
    entries[0] = '{pair_line[63:48], pair_line[79:64]};
    keys[1] = '{line[21:0], line[45:24]};
    entries[1] = '{line[63:48], line[79:64]};
    offsets = int'(line[87:80]);
    gap = int'(line[95:88]);
    late = int'(line[111:96]);
    seen = '{0, 0, 0};
    outcomes = "";
    core.wait_quiet(0);
    ring.write_ok(RING_CORE_ADDR, {8'h00, CORE_DBE_INDEX});
    for (int step = 0; step <= offsets; step++) begin
      pick = step % 2;
      offset = step < offsets ? step : late;
      @(negedge clk_ring);
      #(1.0);
      base = core_edge();
      refused_at(keys[pick][0], base + 1 + offset, first);
      refused_at(keys[pick][1], base + 1 + offset + gap, second);
      index_access(1, ignored, done_edge);
      core.wait_quiet(0);
      index_access(0, value, ignored);
      check_offered(first);
      check_offered(second);
      if (first.complete_edge >= second.accept_edge)
        fail($sformatf("bench: %s completed at edge %0d, not before the next command", first.text(),
                       first.complete_edge));
      if (value == 16'h0000 && second.accept_edge <= done_edge) begin
        seen[0] = 1;
        outcomes = {outcomes, "0"};
      end
      else if (value == entries[pick][1] && first.accept_edge <= done_edge) begin
        seen[1] = 1;
        outcomes = {outcomes, "2"};
      end
      else if (value == entries[pick][0]) begin
        seen[2] = 1;
        outcomes = {outcomes, "1"};
      end
      else begin
        outcomes = {outcomes, "x"};
        fail($sformatf("DBE_INDEX %04h after a clearing write done at edge %0d, entries %04h accepted at edge %0d and %04h at %0d",
                       value, done_edge, entries[pick][0], first.accept_edge, entries[pick][1], second.accept_edge));
      end
    end
    $display("clear sweep: %0d offsets and one at %0d cycles, outcomes %0s (0 none, 1 first, 2 second)", offsets,
             late, outcomes);
    if (!seen[0] || !seen[1] || !seen[2])
      fail("bench: the clear sweep did not give each of its three outcomes");
  endtask

  // reads of DBE_INDEX across the arrival of one entry into the cleared register: 0 or the entry, never a mix,
  // and the read after it gives the entry
  task automatic read_sweep(bit [127:0] line);
    bit [21:0] lookup_key;
    bit [15:0] entry;
    int offsets;
    longint base;
    longint done_edge;
    bit [15:0] value;
    bit [15:0] ignored;
    command_record record;
    bit seen[2];
    string outcomes;
    lookup_key = line[21:0];
    entry = line[63:48];
    offsets = int'(line[87:80]);
    seen = '{0, 0};
    outcomes = "";
    core.wait_quiet(0);
    ring.write_ok(RING_CORE_ADDR, {8'h00, CORE_DBE_INDEX});
    for (int offset = 0; offset < offsets; offset++) begin
      index_access(1, ignored, done_edge);
      @(negedge clk_ring);
      #(1.0);
      base = core_edge();
      refused_at(lookup_key, base + 1 + offset, record);
      index_access(0, value, done_edge);
      core.wait_quiet(0);
      check_offered(record);
      if (value == 16'h0000) begin
        seen[0] = 1;
        outcomes = {outcomes, "0"};
      end
      else if (value == entry && record.accept_edge <= done_edge) begin
        seen[1] = 1;
        outcomes = {outcomes, "1"};
      end
      else begin
        outcomes = {outcomes, "x"};
        fail($sformatf("DBE_INDEX read %04h, done at edge %0d, with entry %04h accepted at edge %0d", value,
                       done_edge, entry, record.accept_edge));
      end
      index_access(0, value, ignored);
      if (value != entry)
        fail($sformatf("DBE_INDEX read %04h after the read across its entry, %04h expected", value, entry));
    end
    $display("read sweep: %0d offsets, outcomes %0s (0 before the entry, 1 the entry)", offsets, outcomes);
    if (!seen[0] || !seen[1])
      fail("bench: the read sweep did not cross the arrival of its entry");
  endtask

  // case files from the reference model
  task automatic run_case(string name);
    logic [127:0] lines [CASE_LINES];
    bit [127:0] line;
    bit [7:0] operation;
    lookup_result_t expected;
    command_record record;
    string path;
    int count;
    int commands;
    bit race_next;
    bit [21:0] race_target;
    bit [21:0] race_blockers[4];
    bit [67:0] recent[$];
    bit [127:0] sweep_pair;
    int group;
    int keys;
    int extra;
    longint span;
    longint reference;
    foreach (lines[position])
      lines[position] = '1;
    path = {case_folder(), name, ".hex"};
    $readmemh(path, lines);
    if (lines[0] === '1 || $isunknown(lines[0]))
      fail_now($sformatf("case file %0s is missing or empty", path));
    commands = 0;
    race_next = 0;
    for (int position = 0; position < CASE_LINES; position++) begin
      line = lines[position];
      operation = line[127:120];
      if (line === '1)
        fail_now($sformatf("case file %0s ends without its end line", path));
      if (race_next && operation != CASE_COMMAND)
        fail_now($sformatf("case file %0s line %0d follows a race line but is not a command", path, position));
      case (operation)
        CASE_END: begin
          core.wait_quiet(4);
          $display("case %0s: %0d lines, %0d commands", name, position + 1, commands);
          return;
        end
        CASE_COMMAND: begin
          if (race_next)
            race(race_target, race_blockers, line[63:0], line[67:64], record);
          else
            record = core.push_command(line[63:0], 1, line[67:64]);
          race_next = 0;
          last_commands.push_back(record);
          if (last_commands.size() > 2)
            void'(last_commands.pop_front());
          recent.push_back(line[67:0]);
          if (recent.size() > 16)
            void'(recent.pop_front());
          commands++;
        end
        CASE_LOOKUP: begin
          expected.hit = line[32];
          expected.length = line[44:40];
          expected.next_hop = line[63:48];
          core.lookup_once(line[21:0], 1, expected);
        end
        CASE_QUIET:
          core.wait_quiet(int'(line[15:0]));
        CASE_CORE_WRITE: begin
          core.wait_quiet(0);
          ring.core_write_ok(line[7:0], line[31:16]);
        end
        CASE_CORE_READ: begin
          core.wait_quiet(0);
          ring.core_read_expect(line[7:0], line[31:16], line[47:32]);
        end
        CASE_INJECT: begin
          core.wait_quiet(0);
          ring.core_write_ok(CORE_INJECT, {8'h80, 3'd0, line[4], line[3:0]});
          core.arm_inject(line[4], line[3:0]);
        end
        CASE_BURST: begin
          count = int'(line[79:64]);
          for (int step = 0; step < count; step++)
            core.lookup_queue.push_back((line[54] && step % 2 == 1) ? line[53:32] : line[21:0]);
        end
        CASE_BACKGROUND:
          core.set_background(line[0] ? 1 : 0, 60);
        CASE_GAP: begin
          core.wait_quiet(0);
          if (last_commands.size() != 2 ||
              last_commands[1].complete_edge - last_commands[0].complete_edge < longint'(line[15:0]))
            fail($sformatf("%0s completed %0d cycles after %0s, at least %0d expected", last_commands[1].text(),
                           last_commands[1].complete_edge - last_commands[0].complete_edge,
                           last_commands[0].text(), line[15:0]));
        end
        CASE_WAIT:
          core.wait_cycles(int'(line[15:0]));

        // a lane reads one entry ahead of the write before it and makes one access per cycle, so each further
        // entry in a bank adds at most two cycles to a range that runs alone
        CASE_SPAN: begin
          core.wait_quiet(0);
          extra = 2 * int'(line[15:0]) * lpm_pkg::BANKS / lpm_pkg::WRITER_LANES;
          if (last_commands.size() != 2)
            fail_now($sformatf("case file %0s line %0d compares spans without two commands", path, position));
          span = last_commands[1].complete_edge - last_commands[1].accept_edge;
          reference = last_commands[0].complete_edge - last_commands[0].accept_edge;
          $display("case %0s: %0d cycles from transfer to completion, %0d for the command before", name, span,
                   reference);
          if (span > reference + extra)
            fail($sformatf("%s took %0d cycles from transfer to completion, %0d more than %s, at most %0d expected",
                           last_commands[1].text(), span, span - reference, last_commands[0].text(), extra));
        end
        CASE_RACE: begin
          race_next = 1;
          race_target = line[21:0];
          race_blockers[0] = line[45:24];
          race_blockers[1] = line[69:48];
          race_blockers[2] = line[93:72];
          race_blockers[3] = line[117:96];
        end

        // lookups in every cycle over up to four keys in turn
        CASE_ROTATE: begin
          keys = int'(line[119:116]);
          count = int'(line[115:96]);
          if (keys < 1 || keys > 4)
            fail_now($sformatf("case file %0s line %0d rotates over %0d keys", path, position, keys));
          for (int step = 0; step < count; step++)
            core.lookup_queue.push_back(line[24 * (step % keys) +: 22]);
        end

        // the last commands of the file sent again, as a group, many times over and as fast as they are taken
        CASE_REPEAT: begin
          group = int'(line[7:0]);
          count = int'(line[31:16]);
          if (group < 1 || group > recent.size())
            fail_now($sformatf("case file %0s line %0d repeats %0d commands", path, position, group));
          for (int step = 0; step < count; step++)
            for (int slot = recent.size() - group; slot < recent.size(); slot++) begin
              core.wait_queue_below(2);
              void'(core.push_command(recent[slot][63:0], 1, recent[slot][67:64]));
            end
          commands += group * count;
        end

        // a core reset with nothing in flight, then the clear
        CASE_CORE_RESET: begin
          core.wait_quiet(0);
          core.reset_assert();
          core.wait_cycles(int'(line[15:0]));
          core.reset_release();
          core.wait_clear();
          core.wait_quiet(0);
        end
        CASE_SWEEP_PAIR:
          sweep_pair = line;
        CASE_CLEAR_SWEEP: begin
          clear_sweep(sweep_pair, line);
          commands += 2 * (int'(line[87:80]) + 1);
        end
        CASE_READ_SWEEP: begin
          read_sweep(line);
          commands += int'(line[87:80]);
        end
        default:
          fail_now($sformatf("case file %0s line %0d has unknown operation %02h", path, position, operation));
      endcase
    end
    fail_now($sformatf("case file %0s is longer than %0d lines", path, CASE_LINES));
  endtask

  // second-level updates for the throughput runs, chosen from the table as commanded so far; most deletes
  // remove a route that an earlier insert of the stream stored
  bit [26:0] stream_routes[$];

  function automatic bit [63:0] stream_command(int index_list[$], int lengths_from, int lengths_to,
                                               bit with_last_delete);
    int index;
    int length;
    int choice;
    int pick;
    bit [21:0] prefix;
    bit [63:0] word;
    index = index_list[$urandom_range(index_list.size() - 1)];
    length = lengths_from + $urandom_range(lengths_to - lengths_from);
    prefix = {14'(index), 8'($urandom)};
    choice = $urandom_range(99);
    if (choice >= 55 && stream_routes.size() > 0 && $urandom_range(9) < 7) begin
      pick = $urandom_range(stream_routes.size() - 1);
      prefix = stream_routes[pick][26:5];
      length = int'(stream_routes[pick][4:0]);
      stream_routes.delete(pick);
    end
    if (core.accepted_model.index[prefix[21:8]].entry.kind != POINTER || choice < 55) begin
      stream_routes.push_back({prefix, 5'(length)});
      if (stream_routes.size() > 64)
        void'(stream_routes.pop_front());
      return make_command(INSERT, prefix, 5'(length), 16'($urandom), 0, 0);
    end
    word = make_command(choice < 93 || !with_last_delete ? DELETE : DELETE_LAST, prefix, 5'(length), 16'($urandom),
                        $urandom_range(3) != 0, 5'($urandom));
    if (word[4])
      word[9:5] = 5'($urandom_range(16));
    return word;
  endfunction

  task automatic pick_indices(output int index_list[$], input int count);
    int index;
    bit used[int];
    index_list.delete();
    while (index_list.size() < count) begin
      index = (($urandom_range(2047)) << 3) | (index_list.size() % 8);
      if (!used.exists(index)) begin
        used[index] = 1;
        index_list.push_back(index);
      end
    end
  endtask

  // mean cycles between completions of a back-to-back stream, after its first skip completions
  task automatic measure_stream(int index_list[$], int total, int skip, int lengths_from, int lengths_to,
                                bit with_last_delete, output real interval);
    int first;
    int last;
    first = core.completion_edges.size() + skip;
    for (int step = 0; step < total; step++) begin
      core.wait_queue_below(2);
      void'(core.push_command(stream_command(index_list, lengths_from, lengths_to, with_last_delete), 0, 0));
    end
    core.wait_quiet(0);
    last = core.completion_edges.size() - 1 - skip / 4;
    interval = real'(core.completion_edges[last] - core.completion_edges[first]) / real'(last - first);
  endtask

  task automatic check_interval(string name, real interval);
    $display("%0s: %0.1f cycles between completions with %0d writer lanes", name, interval, lpm_pkg::WRITER_LANES);
    if (interval * lpm_pkg::WRITER_LANES > INTERVAL_LIMIT)
      fail($sformatf("%0s: interval %0.1f x %0d lanes is over %0d", name, interval, lpm_pkg::WRITER_LANES,
                     INTERVAL_LIMIT));
  endtask

  task automatic test_workload();
    int index_list[$];
    real interval;
    bit [15:0] value;
    start();
    pick_indices(index_list, 48);
    core.index_list = index_list;
    core.set_background(2, 100);
    foreach (index_list[position])
      if (position % 2 == 0)
        void'(core.push_command(make_command(INSERT, {14'(index_list[position]), 8'd0}, 5'(8 + position % 9),
                                             16'($urandom), 0, 0), 0, 0));
    core.wait_quiet(0);
    measure_stream(index_list, 420, 100, 17, 24, 1, interval);
    check_interval("workload", interval);
    $display("FIGURE update_interval_cycles %0.1f", interval);
    $display("FIGURE writer_lanes %0d", lpm_pkg::WRITER_LANES);
    if (core.response_count == 0 || core.latency_seen != 9)
      fail("no lookup result was seen");
    $display("FIGURE lookup_latency_cycles %0d", core.latency_seen);
    ring.core_read_value(CORE_LANE_WAIT, value);
    $display("workload: LANE_WAIT %0d", value);
    if (value == 0)
      fail("LANE_WAIT stayed 0 under uniform lookups and a stream of updates");
    core.set_background(0, 0);
    core.wait_quiet(0);
    ring.core_write_ok(CORE_LANE_WAIT, 16'h0001);
    ring.core_read_expect(CORE_LANE_WAIT, 16'h0000, 16'hFFFF);
    core.sweep(index_list, 1);
    ring.core_read_expect(CORE_CMD_COUNT, 16'(core.completed_count), 16'hFFFF);
    ring.core_read_expect(CORE_FREE_BLOCKS, 16'(core.accepted_model.free_blocks()), 16'hFFFF);
    finish_run();
  endtask

  // one key, then two keys in turn in each pair of banks, which the copies answer, so no lane waits
  task automatic test_single_flow();
    int index_list[$];
    real interval;
    real phase_interval;
    bit [15:0] value;
    start();
    pick_indices(index_list, 48);
    foreach (index_list[position])
      void'(core.push_command(make_command(INSERT, {14'(index_list[position]), 8'h80}, 5'd17, 16'($urandom), 0, 0),
                              0, 0));
    core.flow_key = {14'(index_list[5]), 8'h9C};
    void'(core.push_command(make_command(INSERT, core.flow_key, 5'd20, 16'h2020, 0, 0), 0, 0));
    core.wait_quiet(0);
    core.set_background(3, 100);
    core.wait_cycles(20);
    ring.core_write_ok(CORE_LANE_WAIT, 0);
    measure_stream(index_list, 200, 60, 17, 17, 0, interval);
    check_interval("single_flow", interval);
    $display("FIGURE update_interval_cycles %0.1f", interval);
    ring.core_read_value(CORE_LANE_WAIT, value);
    $display("single_flow: LANE_WAIT %0d over %0d completions", value, core.completed_count);
    if (value != 0)
      fail($sformatf("LANE_WAIT %0d while every lookup repeats one key, which the copies answer", value));

    for (int bank = 0; bank < 8; bank++) begin
      core.set_background(0, 0);
      core.flow_key = {14'(index_list[bank]), 8'(8'h40 | bank)};
      core.flow_second_key = {14'(index_list[bank + 8]), 8'(8'hB8 | bank)};
      core.set_background(4, 100);
      core.wait_cycles(20);
      ring.core_write_ok(CORE_LANE_WAIT, 0);
      measure_stream(index_list, 40, 8, 17, 17, 0, phase_interval);
      ring.core_read_value(CORE_LANE_WAIT, value);
      if (value != 0)
        fail($sformatf("LANE_WAIT %0d while lookups take turns on two keys of banks %0d and %0d", value, bank,
                       8 + bank));
    end
    core.set_background(0, 0);
    core.sweep(index_list, 3);
    finish_run();
  endtask

  // random commands and lookups in the background until stop_traffic
  task automatic traffic(int index_list[$]);
    traffic_done = 0;
    while (!stop_traffic) begin
      core.wait_cycles(1 + $urandom_range(12));
      if (core.send_queue.size() >= 2)
        continue;
      if ($urandom_range(3) == 0)
        void'(core.push_command(make_command(INSERT, {14'(index_list[$urandom_range(index_list.size() - 1)]), 8'd0},
                                             5'(6 + $urandom_range(10)), 16'($urandom), 0, 0), 0, 0));
      else
        void'(core.push_command(stream_command(index_list, 17, 24, 1), 0, 0));
    end
    traffic_done = 1;
  endtask

  task automatic stop_and_drain();
    stop_traffic = 1;
    wait (traffic_done);
    stop_traffic = 0;
  endtask

  task automatic test_core_reset();
    int index_list[$];
    bit [15:0] seen0;
    bit [15:0] seen2;
    bit [15:0] value;
    bit lost;
    bit error;
    longint e1;
    start();
    pick_indices(index_list, 16);
    core.index_list = index_list;
    core.set_background(2, 70);
    ring.write_ok(RING_SCRATCH, 16'h1234);
    ring.write_ok(RING_CORE_ADDR, {8'h00, CORE_FREE_BLOCKS});
    fork
      traffic(index_list);
    join_none
    core.wait_cycles(600);

    // core reset while a core access starts on the ring and commands and lookups are in flight
    while (core.outstanding.size() < 2)
      @(negedge clk_core);
    fork
      ring.transfer(ring.header(2'b01, 6'd0, 4'h5, 4'd0), RING_CORE_CTRL, 16'h0001, 1,
                    ring.header(2'b11, 6'd0, 4'h5, 4'd0), 16'hFFFF, RING_CORE_CTRL, 16'h0001, 16'hFFFF,
                    seen0, seen2, lost);
      begin
        repeat (3)
          @(ring.word_driven);
        core.reset_assert();
      end
    join
    if (lost)
      fail("the CORE_CTRL write got no response during the core reset");
    ring.finish_access(value, error);
    if (!error)
      fail("a core access overlapping the core reset ended without error");
    if (core.lost_commands == 0)
      fail("bench: no command was in flight when the core reset arrived");
    stop_and_drain();

    // the ring keeps working while the core is in reset
    ring.read_expect(RING_SCRATCH, 16'h1234, 16'hFFFF);
    ring.transfer(ring.header(2'b00, 6'd3, 4'h6, 4'd0), RING_ID, 16'h7777, 1, ring.header(2'b00, 6'd2, 4'h6, 4'd0),
                  16'hFFFF, RING_ID, 16'h7777, 16'hFFFF, seen0, seen2, lost);
    ring.core_access(0, CORE_STATUS, '0, value, error);
    if (!error)
      fail("a core access started while the core is in reset ended without error");

    // release with lookups in every cycle and the queued command offered from E1
    core.set_background(1, 100);
    core.reset_release();
    e1 = core.release_e1;
    ring.core_read_expect(CORE_STATUS, 16'h0000, 16'hFFFF);
    core.wait_clear();
    $display("core_reset: clear took %0d cycles from E3 (%0d expected with %0d lanes)", core.clear_cycles(),
             lpm_pkg::CLEAR_CYCLES, lpm_pkg::WRITER_LANES);
    $display("FIGURE clear_cycles %0d", core.clear_cycles());
    ring.core_read_expect(CORE_STATUS, 16'h0001, 16'hFFFF);
    core.wait_quiet(0);
    ring.core_read_expect(CORE_FREE_BLOCKS, 16'(core.accepted_model.free_blocks()), 16'hFFFF);

    // shortest reset, then a command and a lookup offered exactly at E4
    core.set_background(2, 50);
    fork
      traffic(index_list);
    join_none
    core.wait_cycles(300);
    stop_and_drain();
    core.wait_quiet(0);
    core.set_background(0, 0);
    core.reset_assert();
    core.wait_cycles(3);
    core.reset_release();
    e1 = core.release_e1;
    core.command_from_edge = e1 + 3;
    core.scheduled[e1] = {14'(index_list[0]), 8'h04};
    core.scheduled[e1 + 2] = {14'(index_list[0]), 8'h01};
    core.scheduled[e1 + 3] = {14'(index_list[0]), 8'h02};
    void'(core.push_command(make_command(INSERT, {14'(index_list[0]), 8'h00}, 5'd16, 16'h4E4E, 0, 0), 0, 0));
    core.wait_clear();
    core.wait_quiet(0);
    if (core.last_accept_edge != core.clear_done_edge)
      fail("the command offered from E4 was not taken when upd_cmd_ready rose");
    core.lookup_once({14'(index_list[0]), 8'h03}, 0, '0);
    ring.core_read_expect(CORE_FREE_BLOCKS, 16'd64, 16'hFFFF);
    ring.core_read_expect(CORE_CMD_COUNT, 16'd1, 16'hFFFF);
    finish_run();
  endtask

  task automatic test_ring_reset();
    int index_list[$];
    bit [15:0] seen0;
    bit [15:0] seen2;
    bit [15:0] value;
    bit [3:0] status;
    bit lost;
    start();
    pick_indices(index_list, 16);
    core.index_list = index_list;
    core.set_background(2, 80);
    fork
      traffic(index_list);
    join_none
    ring.write_ok(RING_SCRATCH, 16'hBEEF);

    // ring reset in the middle of a frame
    ring.reset_at_word = 1;
    ring.read(RING_SCRATCH, value, status, lost);
    if (!lost)
      fail("a frame cut by the ring reset was answered in full");
    repeat (6) @(negedge clk_ring);
    ring.reset_release();
    ring.transfer(ring.header(2'b00, 6'd0, 4'h1, 4'd0), RING_ID, '0, 0, '0, '0, '0, '0, '0, seen0, seen2, lost,
                  ring.release_e1);
    ring.read_expect(RING_ID, 16'h4C50, 16'hFFFF);
    ring.read_expect(RING_SCRATCH, 16'h0000, 16'hFFFF);
    ring.write_ok(RING_SCRATCH, 16'h0F0F);
    ring.read_expect(RING_SCRATCH, 16'h0F0F, 16'hFFFF);

    // ring reset while a core access is outstanding
    ring.write_ok(RING_CORE_ADDR, {8'h00, CORE_FREE_BLOCKS});
    ring.write_ok(RING_CORE_WDATA, 16'h7E57);
    ring.reset_at_word = 2;
    ring.write(RING_CORE_CTRL, 16'h0001, status, lost);
    if (!lost)
      fail("the response to a frame cut by the ring reset came out in full");
    repeat (3) @(negedge clk_ring);
    ring.reset_release();
    ring.transfer(ring.header(2'b00, 6'd0, 4'h2, 4'd0), RING_CORE_STATUS, '0, 1,
                  ring.header(2'b10, 6'd0, 4'h2, 4'd0), 16'hFFFF, RING_CORE_STATUS, 16'h0000, 16'hFFFF, seen0, seen2,
                  lost, ring.release_e1 + 3);
    if (lost)
      fail("the frame offered at E4 of clk_ring was not answered");
    ring.read_expect(RING_CORE_ADDR, 16'h0000, 16'hFFFF);
    ring.read_expect(RING_CORE_WDATA, 16'h0000, 16'hFFFF);
    ring.read_expect(RING_CORE_RDATA, 16'h0000, 16'hFFFF);
    ring.core_read_expect(CORE_STATUS, 16'h0001, 16'hFFFF);
    ring.core_read_expect(CORE_FREE_BLOCKS, 16'h0000, 16'h0000);
    stop_and_drain();
    core.wait_quiet(0);
    ring.core_read_expect(CORE_FREE_BLOCKS, 16'(core.accepted_model.free_blocks()), 16'hFFFF);
    ring.core_read_expect(CORE_CMD_COUNT, 16'(core.completed_count), 16'hFFFF);
    finish_run();
  endtask

  task automatic test_ring();
    bit [15:0] seen0;
    bit [15:0] seen2;
    bit [15:0] value;
    bit lost;
    longint started;
    int polls;
    bit [15:0] unmapped[] = '{16'h0004, 16'h0005, 16'h0006, 16'h0007, 16'h000D, 16'h000E, 16'h000F, 16'h0010,
                              16'h0080, 16'h00FF, 16'h8001, 16'hFFFF};
    start();

    // the sensor has no reset, so done and code are known only after a conversion
    ring.read_expect(RING_SENSOR_STATUS, 16'h0000, 16'h7C00);

    // reset values, then plain registers
    ring.read_expect(RING_SCRATCH, 16'h0000, 16'hFFFF);
    ring.read_expect(RING_SENSOR_CTRL, 16'h0000, 16'hFFFF);
    ring.read_expect(RING_CORE_ADDR, 16'h0000, 16'hFFFF);
    ring.read_expect(RING_CORE_WDATA, 16'h0000, 16'hFFFF);
    ring.read_expect(RING_CORE_CTRL, 16'h0000, 16'hFFFF);
    ring.read_expect(RING_CORE_STATUS, 16'h0000, 16'hFFFF);
    ring.read_expect(RING_CORE_RDATA, 16'h0000, 16'hFFFF);
    ring.read_expect(RING_ID, 16'h4C50, 16'hFFFF);
    ring.refused(1, RING_ID);
    ring.read_expect(RING_ID, 16'h4C50, 16'hFFFF);
    ring.write_ok(RING_SCRATCH, 16'hA5A5);
    ring.read_expect(RING_SCRATCH, 16'hA5A5, 16'hFFFF);
    ring.write_ok(RING_SCRATCH, 16'h5A5A);
    ring.read_expect(RING_SCRATCH, 16'h5A5A, 16'hFFFF);
    foreach (unmapped[position]) begin
      ring.refused(0, unmapped[position]);
      ring.refused(1, unmapped[position]);
    end
    ring.refused(1, RING_SENSOR_STATUS);
    ring.refused(1, RING_CORE_STATUS);
    ring.refused(1, RING_CORE_RDATA);
    ring.read_expect(RING_SCRATCH, 16'h5A5A, 16'hFFFF);
    ring.read_expect(RING_CORE_STATUS, 16'h0000, 16'hFFFF);
    ring.read_expect(RING_CORE_RDATA, 16'h0000, 16'hFFFF);
    ring.write_ok(RING_CORE_ADDR, 16'hFFC3);
    ring.read_expect(RING_CORE_ADDR, 16'h00C3, 16'hFFFF);
    ring.write_ok(RING_CORE_WDATA, 16'h9876);
    ring.read_expect(RING_CORE_WDATA, 16'h9876, 16'hFFFF);
    ring.write_ok(RING_CORE_WDATA, 16'h6789);
    ring.read_expect(RING_CORE_WDATA, 16'h6789, 16'hFFFF);
    ring.write_ok(RING_CORE_CTRL, 16'hFFFE);
    ring.read_expect(RING_CORE_CTRL, 16'h0002, 16'hFFFF);
    ring.read_expect(RING_CORE_STATUS, 16'h0000, 16'hFFFF);
    ring.write_ok(RING_CORE_CTRL, 16'h0000);
    ring.read_expect(RING_CORE_CTRL, 16'h0000, 16'hFFFF);
    ring.write_ok(RING_SENSOR_CTRL, 16'hFFFC);
    ring.read_expect(RING_SENSOR_CTRL, 16'h0004, 16'hFFFF);
    ring.write_ok(RING_SENSOR_CTRL, 16'h0000);
    ring.read_expect(RING_SENSOR_STATUS, 16'h0000, 16'h7C00);

    // requests lose a hop and responses pass unchanged
    for (int hops = 1; hops < 64; hops = hops * 2 + 1) begin
      ring.transfer(ring.header(2'b00, 6'(hops), 4'h3, 4'd0), RING_SCRATCH, 16'h1357, 1,
                    ring.header(2'b00, 6'(hops - 1), 4'h3, 4'd0), 16'hFFFF, RING_SCRATCH, 16'h1357, 16'hFFFF,
                    seen0, seen2, lost);
      ring.transfer(ring.header(2'b01, 6'(hops), 4'h4, 4'd0), RING_SCRATCH, 16'h2468, 1,
                    ring.header(2'b01, 6'(hops - 1), 4'h4, 4'd0), 16'hFFFF, RING_SCRATCH, 16'h2468, 16'hFFFF,
                    seen0, seen2, lost);
    end
    for (int hops = 0; hops < 64; hops = hops * 3 + 1) begin
      ring.transfer(ring.header(2'b10, 6'(hops), 4'h7, 4'd1), RING_ID, 16'hCAFE, 1,
                    ring.header(2'b10, 6'(hops), 4'h7, 4'd1), 16'hFFFF, RING_ID, 16'hCAFE, 16'hFFFF,
                    seen0, seen2, lost);
      ring.transfer(ring.header(2'b11, 6'(hops), 4'h8, 4'd0), RING_SCRATCH, 16'hF00D, 1,
                    ring.header(2'b11, 6'(hops), 4'h8, 4'd0), 16'hFFFF, RING_SCRATCH, 16'hF00D, 16'hFFFF,
                    seen0, seen2, lost);
    end
    ring.read_expect(RING_SCRATCH, 16'h5A5A, 16'hFFFF);

    // frames one idle word apart
    ring.wait_idle();
    for (int step = 0; step < 6; step++) begin
      ring.send_frame(ring.header(2'b00, 6'(step + 1), 4'(step), 4'd0), RING_CORE_RDATA, 16'(step),
                       ring.header(2'b00, 6'(step), 4'(step), 4'd0), RING_CORE_RDATA, 16'(step));
      ring.send_frame(ring.header(2'b00, 6'd0, 4'(step), 4'd0), RING_ID, 16'($urandom),
                       ring.header(2'b10, 6'd0, 4'(step), 4'd0), RING_ID, 16'h4C50);
      ring.send_frame(ring.header(2'b11, 6'(step * 9), 4'(step), 4'd1), RING_ID, 16'hABCD,
                       ring.header(2'b11, 6'(step * 9), 4'(step), 4'd1), RING_ID, 16'hABCD);
      ring.send_frame(ring.header(2'b01, 6'd0, 4'(step), 4'd0), RING_SCRATCH, 16'(16'h7100 + step),
                       ring.header(2'b11, 6'd0, 4'(step), 4'd0), RING_SCRATCH, 16'(16'h7100 + step));
      ring.send_frame(ring.header(2'b00, 6'd0, 4'(step), 4'd0), RING_SCRATCH, 16'($urandom),
                       ring.header(2'b10, 6'd0, 4'(step), 4'd0), RING_SCRATCH, 16'(16'h7100 + step));
    end
    ring.wait_idle();
    ring.read_expect(RING_SCRATCH, 16'h7105, 16'hFFFF);

    // sensor conversions
    for (int select = 0; select < 4; select++) begin
      started = ring.edge_count;
      ring.write_ok(RING_SENSOR_CTRL, 16'((select << 1) | 1));
      ring.read_expect(RING_SENSOR_CTRL, 16'(select << 1), 16'hFFFF);
      ring.read_expect(RING_SENSOR_STATUS, 16'h0000, 16'h8000);
      polls = 0;
      do begin
        ring.read_ok(RING_SENSOR_STATUS, value);
        polls++;
      end while (!value[15] && polls < 20);
      if (!value[15])
        fail("sensor conversion never finished");
      else if (value != (16'h8000 | (16'h05A + 16'h100 * select)))
        fail($sformatf("SENSOR_STATUS %04h for select %0d, expected %04h", value, select,
                       16'h8000 | (16'h05A + 16'h100 * select)));
      if (ring.edge_count - started < 20)
        fail($sformatf("sensor done after %0d ring cycles, the conversion takes 20", ring.edge_count - started));
    end

    // a start during a conversion starts it again
    ring.write_ok(RING_SENSOR_CTRL, 16'h0003);
    started = ring.edge_count;
    ring.write_ok(RING_SENSOR_CTRL, 16'h0005);
    polls = 0;
    do begin
      ring.read_ok(RING_SENSOR_STATUS, value);
      polls++;
    end while (!value[15] && polls < 20);
    if (value != 16'h825A)
      fail($sformatf("SENSOR_STATUS %04h after a restarted conversion, 825A expected", value));
    if (ring.edge_count - started < 24)
      fail($sformatf("restarted conversion done %0d ring cycles after the first start", ring.edge_count - started));

    // writes without the start bit change the select only
    ring.write_ok(RING_SENSOR_CTRL, 16'hFFFC);
    ring.read_expect(RING_SENSOR_CTRL, 16'h0004, 16'hFFFF);
    ring.read_expect(RING_SENSOR_STATUS, 16'h825A, 16'hFFFF);
    ring.write_ok(RING_SENSOR_CTRL, 16'h0000);
    ring.read_expect(RING_SENSOR_STATUS, 16'h825A, 16'hFFFF);

    // core registers through the mailbox
    ring.core_read_expect(CORE_STATUS, 16'h0001, 16'hFFFF);
    ring.core_read_expect(CORE_FREE_BLOCKS, 16'd64, 16'hFFFF);
    ring.core_read_expect(CORE_SBE_COUNT, 16'd0, 16'hFFFF);
    ring.core_read_expect(CORE_DBE_COUNT, 16'd0, 16'hFFFF);
    ring.core_read_expect(CORE_DBE_INDEX, 16'd0, 16'hFFFF);
    ring.core_read_expect(CORE_CMD_COUNT, 16'd0, 16'hFFFF);
    ring.core_read_expect(CORE_INJECT, 16'd0, 16'hFFFF);
    ring.core_read_expect(8'h08, 16'd0, 16'hFFFF);
    ring.core_read_expect(8'h3C, 16'd0, 16'hFFFF);
    ring.core_read_expect(8'hFF, 16'd0, 16'hFFFF);
    ring.core_write_ok(8'h09, 16'hFFFF);
    ring.core_write_ok(CORE_STATUS, 16'h0000);
    ring.core_write_ok(CORE_FREE_BLOCKS, 16'h0000);
    ring.core_read_expect(CORE_STATUS, 16'h0001, 16'hFFFF);
    ring.core_read_expect(CORE_FREE_BLOCKS, 16'd64, 16'hFFFF);
    ring.core_write_ok(CORE_INJECT, 16'h7FF3);
    ring.core_read_expect(CORE_INJECT, 16'h0013, 16'hFFFF);
    ring.core_write_ok(CORE_INJECT, 16'h8015);
    ring.core_read_expect(CORE_INJECT, 16'h8015, 16'hFFFF);
    ring.core_write_ok(CORE_INJECT, 16'h0000);
    ring.core_read_expect(CORE_INJECT, 16'h0000, 16'hFFFF);
    void'(core.push_command(make_command(INSERT, 22'h012D00, 5'd16, 16'h1616, 0, 0), 0, 0));
    core.wait_quiet(0);
    core.lookup_once(22'h012D44, 0, '0);
    ring.core_read_expect(CORE_SBE_COUNT, 16'd0, 16'hFFFF);
    ring.core_read_expect(CORE_CMD_COUNT, 16'd1, 16'hFFFF);
    ring.core_read_expect(CORE_FREE_BLOCKS, 16'd64, 16'hFFFF);
    void'(core.push_command(make_command(INSERT, 22'h012D44, 5'd24, 16'h2424, 0, 0), 0, 0));
    core.wait_quiet(0);
    ring.core_read_expect(CORE_FREE_BLOCKS, 16'd63, 16'hFFFF);
    ring.core_read_expect(CORE_CMD_COUNT, 16'd2, 16'hFFFF);
    ring.core_write_ok(CORE_CMD_COUNT, 16'h5555);
    ring.core_read_expect(CORE_CMD_COUNT, 16'd0, 16'hFFFF);
    ring.core_write_ok(CORE_LANE_WAIT, 16'h5555);
    ring.core_read_expect(CORE_LANE_WAIT, 16'd0, 16'hFFFF);
    ring.core_read_expect(CORE_STATUS, 16'h0001, 16'h0001);
    finish_run();
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    $display("run %0s, clk_core period %0.5f ns, %0d writer lanes", test, period_ns, lpm_pkg::WRITER_LANES);
    #1;
    case (test)
      "workload": test_workload();
      "single_flow": test_single_flow();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "ring": test_ring();
      "first_level", "blocks", "errors", "ecc", "epoch", "copies", "counters": begin
        start();
        run_case(test);
        finish_run();
      end
      default: fail_now($sformatf("unknown test %0s", test));
    endcase
  end

  final begin
    if (failures + core.failures + ring.failures != 0)
      $display("run %0s: %0d failed checks", test, failures + core.failures + ring.failures);
  end

endmodule
