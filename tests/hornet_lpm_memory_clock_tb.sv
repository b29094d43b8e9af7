`timescale 1ns/1fs
module hornet_lpm_memory_clock_tb;

  import lpm_bench_pkg::*;

  localparam int MEMORIES = 18;
  localparam int BANKS = 16;
  localparam int FREE_LIST = 16;
  localparam int OWNER_TABLE = 17;
  localparam real RING_PERIOD_NS = 5.0;
  localparam real RING_PHASE_NS = 1.93;
  localparam real SHIFT_PERIOD_NS = 5.0;
  localparam real WATCHDOG_NS = 60_000.0;
  localparam int CHECKS_FROM = 6;
  localparam int SHIFT_CYCLES = 64;
  localparam int INDICES = 16;

  real period_ns;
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

  // the agent's side of the lookup port, which the bench takes over while scan_en is high
  logic agent_lookup_valid;
  logic [21:0] agent_lookup_key;
  logic agent_result_valid;
  logic agent_result_hit;
  logic [15:0] agent_result_next_hop;
  logic [4:0] agent_result_length;
  bit shift_window;
  logic shift_lookup_valid;
  logic [21:0] shift_lookup_key;

  real function_period_ns;
  int failures;
  bit finished;
  string phase;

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

  assign lkp_req_valid = shift_window ? shift_lookup_valid : agent_lookup_valid;
  assign lkp_req_key = shift_window ? shift_lookup_key : agent_lookup_key;
  assign agent_result_valid = shift_window ? 1'b0 : lkp_rsp_valid;
  assign agent_result_hit = shift_window ? 1'b0 : lkp_rsp_hit;
  assign agent_result_next_hop = shift_window ? 16'h0000 : lkp_rsp_next_hop;
  assign agent_result_length = shift_window ? 5'd0 : lkp_rsp_length;

  lpm_core_agent core (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .lkp_req_valid(agent_lookup_valid),
    .lkp_req_key(agent_lookup_key),
    .lkp_rsp_valid(agent_result_valid),
    .lkp_rsp_hit(agent_result_hit),
    .lkp_rsp_next_hop(agent_result_next_hop),
    .lkp_rsp_length(agent_result_length),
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

  // memory pins
  logic [MEMORIES-1:0] memory_clock;
  logic [MEMORIES-1:0] memory_enable;
  logic [MEMORIES-1:0] wrapper_enable;
  logic [MEMORIES-1:0] memory_write;
  logic [MEMORIES-1:0] read_unknown;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank_pins
    assign memory_clock[bank] = dut.g_bank[bank].u_sram.u_ram.clk;
    assign memory_enable[bank] = dut.g_bank[bank].u_sram.u_ram.ce_in;
    assign wrapper_enable[bank] = dut.g_bank[bank].u_sram.ce;
    assign memory_write[bank] = dut.g_bank[bank].u_sram.u_ram.we_in;
    assign read_unknown[bank] = dut.g_bank[bank].u_sram.u_ram.rd_out === {39{1'bx}};
  end

  assign memory_clock[FREE_LIST] = dut.u_allocator.u_free_list.u_ram.clk;
  assign memory_enable[FREE_LIST] = dut.u_allocator.u_free_list.u_ram.ce_in;
  assign wrapper_enable[FREE_LIST] = dut.u_allocator.u_free_list.ce;
  assign memory_write[FREE_LIST] = dut.u_allocator.u_free_list.u_ram.we_in;
  assign read_unknown[FREE_LIST] = dut.u_allocator.u_free_list.u_ram.rd_out === {21{1'bx}};
  assign memory_clock[OWNER_TABLE] = dut.u_allocator.u_owner_table.u_ram.clk;
  assign memory_enable[OWNER_TABLE] = dut.u_allocator.u_owner_table.u_ram.ce_in;
  assign wrapper_enable[OWNER_TABLE] = dut.u_allocator.u_owner_table.ce;
  assign memory_write[OWNER_TABLE] = dut.u_allocator.u_owner_table.u_ram.we_in;
  assign read_unknown[OWNER_TABLE] = dut.u_allocator.u_owner_table.u_ram.rd_out === {21{1'bx}};

  function automatic string memory_name(int memory);
    if (memory < BANKS)
      return $sformatf("g_bank[%0d].u_sram", memory);
    if (memory == FREE_LIST)
      return "u_allocator.u_free_list";
    return "u_allocator.u_owner_table";
  endfunction

  // rising edges of each clock pin, and changes of ce after the bench has sampled it
  int pulse_count[MEMORIES];
  int unknown_count[MEMORIES];
  int late_count[MEMORIES];
  real pulse_ns[MEMORIES];
  real sample_ns;
  logic clock_before[MEMORIES];

  for (genvar memory = 0; memory < MEMORIES; memory++) begin : g_pulse
    initial begin
      pulse_count[memory] = 0;
      unknown_count[memory] = 0;
      late_count[memory] = 0;
      pulse_ns[memory] = -1.0;
      clock_before[memory] = 1'bx;
    end

    always @(memory_clock[memory]) begin
      if (memory_clock[memory] === 1'b1 && clock_before[memory] === 1'b0) begin
        pulse_count[memory]++;
        pulse_ns[memory] = $realtime;
      end
      else if (memory_clock[memory] !== 1'b0 && memory_clock[memory] !== 1'b1) begin
        unknown_count[memory]++;
      end
      clock_before[memory] = memory_clock[memory];
    end

    always @(memory_enable[memory])
      if (clk_core === 1'b0 && $realtime > sample_ns)
        late_count[memory]++;
  end

  longint core_cycle;
  real core_rise_ns;

  always @(posedge clk_core) begin
    core_cycle++;
    core_rise_ns = $realtime;
  end

  // per-memory record
  longint function_cycles[MEMORIES];
  longint accessed_cycles[MEMORIES];
  longint traffic_accesses[MEMORIES];
  longint read_cycles[MEMORIES];
  longint idle_cycles[MEMORIES];
  longint held_cycles[MEMORIES];
  longint pulses_seen[MEMORIES];
  longint shift_cycles[MEMORIES];
  longint shift_idle_cycles[MEMORIES];
  longint shift_pulses[MEMORIES];
  longint mismatch_count[MEMORIES];
  longint first_mismatch_cycle[MEMORIES];
  string first_mismatch[MEMORIES];
  int first_memory;

  // ce and scan_en as they stand before the coming edge
  logic sampled_enable[MEMORIES];
  logic sampled_wrapper[MEMORIES];
  logic sampled_write[MEMORIES];
  logic sampled_scan;
  bit sample_valid;
  bit traffic_sample;

  function automatic void mismatch(int memory, string text);
    mismatch_count[memory]++;
    if (mismatch_count[memory] == 1) begin
      first_mismatch_cycle[memory] = core_cycle;
      first_mismatch[memory] = $sformatf("core cycle %0d (%0s): %0s", core_cycle, phase, text);
      if (first_memory < 0 || first_mismatch_cycle[memory] < first_mismatch_cycle[first_memory])
        first_memory = memory;
      $error("clock check: %0s at %0s", memory_name(memory), first_mismatch[memory]);
    end
  endfunction

  // the edge just passed against the enables sampled before it
  function automatic void check_edge();
    bit expected;
    bit accessed;
    for (int memory = 0; memory < MEMORIES; memory++) begin
      if (sample_valid) begin
        accessed = sampled_enable[memory] === 1'b1;
        expected = accessed || sampled_scan === 1'b1;
        if (sampled_enable[memory] !== 1'b0 && sampled_enable[memory] !== 1'b1)
          mismatch(memory, $sformatf("ce is %b at the edge", sampled_enable[memory]));
        else if (sampled_wrapper[memory] !== sampled_enable[memory])
          mismatch(memory, $sformatf("ce is %b at the wrapper and %b at the macro", sampled_wrapper[memory],
                                     sampled_enable[memory]));
        else if (sampled_scan !== 1'b0 && sampled_scan !== 1'b1)
          mismatch(memory, $sformatf("scan_en is %b at the edge", sampled_scan));
        if (unknown_count[memory] > 0)
          mismatch(memory, "the clock pin went unknown");
        if (late_count[memory] > 0)
          mismatch(memory, "ce changed after it was sampled, before the edge");
        if (pulse_count[memory] > 1)
          mismatch(memory, $sformatf("the clock pin rose %0d times in one core cycle", pulse_count[memory]));
        else if (expected && pulse_count[memory] == 0)
          mismatch(memory, sampled_scan ? "no rising edge with scan_en high" : "no rising edge with ce high");
        else if (!expected && pulse_count[memory] == 1)
          mismatch(memory, "the clock pin rose with ce and scan_en low");
        else if (pulse_count[memory] == 1 && pulse_ns[memory] != core_rise_ns)
          mismatch(memory, $sformatf("the clock pin rose at %0.4f ns, the core edge at %0.4f ns", pulse_ns[memory],
                                     core_rise_ns));

        pulses_seen[memory] += pulse_count[memory];
        if (sampled_scan === 1'b1) begin
          shift_cycles[memory]++;
          shift_idle_cycles[memory] += longint'(!accessed);
          shift_pulses[memory] += pulse_count[memory];
        end
        else begin
          function_cycles[memory]++;
          accessed_cycles[memory] += longint'(accessed);
          traffic_accesses[memory] += longint'(accessed && traffic_sample);
          read_cycles[memory] += longint'(accessed && sampled_write[memory] === 1'b0);
          idle_cycles[memory] += longint'(!accessed);
          held_cycles[memory] += longint'(!accessed && !read_unknown[memory]);
        end
      end
      pulse_count[memory] = 0;
      unknown_count[memory] = 0;
      late_count[memory] = 0;
      sampled_enable[memory] = memory_enable[memory];
      sampled_wrapper[memory] = wrapper_enable[memory];
      sampled_write[memory] = memory_write[memory];
    end
    sampled_scan = scan_en;
    sample_ns = $realtime;
    traffic_sample = !core.in_reset && core.clear_done_edge <= core_cycle;
    sample_valid = core_cycle >= CHECKS_FROM;
  endfunction

  // inputs change at the falling edge, so a quarter period after it every enable holds its value for the next edge
  initial begin
    for (int memory = 0; memory < MEMORIES; memory++) begin
      function_cycles[memory] = 0;
      accessed_cycles[memory] = 0;
      traffic_accesses[memory] = 0;
      read_cycles[memory] = 0;
      idle_cycles[memory] = 0;
      held_cycles[memory] = 0;
      pulses_seen[memory] = 0;
      shift_cycles[memory] = 0;
      shift_idle_cycles[memory] = 0;
      shift_pulses[memory] = 0;
      mismatch_count[memory] = 0;
      first_mismatch_cycle[memory] = -1;
      first_mismatch[memory] = "";
    end
    first_memory = -1;
    sample_valid = 0;
    traffic_sample = 0;
    core_cycle = 0;
    core_rise_ns = 0.0;
    sample_ns = 0.0;
    forever begin
      @(negedge clk_core);
      #(period_ns / 4.0);
      check_edge();
    end
  end

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.83333;
    clk_core = 0;
    clk_ring = 0;
    scan_en = 0;
    scan_in = '0;
    shift_window = 0;
    shift_lookup_valid = 0;
    shift_lookup_key = '0;
    failures = 0;
    finished = 0;
    phase = "reset";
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
    #(WATCHDOG_NS);
    fail("watchdog: the run did not finish in 60 us of simulated time");
    report();
    $finish;
  end

  function automatic void fail(string message);
    failures++;
    $error("%s", message);
  endfunction

  // blocks taken and given back, counted in command order
  int blocks_taken;
  int blocks_given;

  function automatic void send(bit [63:0] word);
    int used;
    used = core.accepted_model.used;
    void'(core.push_command(word, 0, 0));
    if (core.accepted_model.used > used)
      blocks_taken++;
    if (core.accepted_model.used < used)
      blocks_given++;
  endfunction

  // routes that the bench has inserted, as {prefix, length}
  bit [26:0] second_routes[$];
  bit [26:0] first_routes[$];
  int indices[$];

  function automatic bit [21:0] prefix_under(int index);
    return {14'(index), 8'($urandom)};
  endfunction

  function automatic bit [26:0] take_route(ref bit [26:0] routes[$]);
    int pick;
    bit [26:0] route;
    pick = $urandom_range(routes.size() - 1);
    route = routes[pick];
    routes.delete(pick);
    return route;
  endfunction

  // one command: first-level inserts and deletes over the indices, repairs, and second-level inserts, deletes
  // and delete-lasts under them, so that blocks are taken, filled, flipped and given back
  function automatic void random_command();
    int index;
    int length;
    int choice;
    bit [21:0] prefix;
    bit [26:0] route;
    choice = $urandom_range(99);
    index = indices[$urandom_range(indices.size() - 1)];
    if (choice < 12) begin
      length = 8 + $urandom_range(8);
      prefix = {14'(index), 8'h00};
      first_routes.push_back({prefix, 5'(length)});
      send(make_command(INSERT, prefix, 5'(length), 16'($urandom), 0, 0));
      return;
    end
    if (choice < 24) begin
      length = $urandom_range(1) ? 16 : 24;
      send(make_command(REPAIR, prefix_under(index), 5'(length), 16'($urandom), $urandom_range(3) != 0,
                        5'(8 + $urandom_range(8))));
      return;
    end
    if (choice < 30 && first_routes.size() > 0) begin
      route = take_route(first_routes);
      length = int'(route[4:0]);
      send(make_command(DELETE, route[26:5], 5'(length), 16'($urandom), $urandom_range(1),
                        5'($urandom_range(length - 1))));
      return;
    end
    if (core.accepted_model.index[index].entry.kind != POINTER || choice < 60 || second_routes.size() == 0) begin
      length = 17 + $urandom_range(7);
      prefix = prefix_under(index);
      second_routes.push_back({prefix, 5'(length)});
      send(make_command(INSERT, prefix, 5'(length), 16'($urandom), 0, 0));
      return;
    end
    route = take_route(second_routes);
    if (choice < 85)
      send(make_command(DELETE, route[26:5], route[4:0], 16'($urandom), $urandom_range(1),
                        5'($urandom_range(16))));
    else
      send(make_command(DELETE_LAST, route[26:5], route[4:0], 16'($urandom), $urandom_range(1),
                        5'($urandom_range(16))));
  endfunction

  task automatic traffic(int commands);
    for (int step = 0; step < commands; step++) begin
      core.wait_queue_below(2);
      random_command();
    end
  endtask

  task automatic check_free_blocks();
    core.wait_quiet(24);
    ring.core_read_expect(CORE_FREE_BLOCKS, 16'(core.accepted_model.free_blocks()), 16'hFFFF);
  endtask

  task automatic start();
    int index;
    bit used[int];
    while (indices.size() < INDICES) begin
      index = ($urandom_range(2047) << 3) | (indices.size() % 8);
      if (!used.exists(index)) begin
        used[index] = 1;
        indices.push_back(index);
      end
    end
    core.index_list = indices;
    core.set_background(1, 100);
    core.running = 1;
    ring.running = 1;
    fork
      begin
        repeat (8) @(negedge clk_core);
        phase = "clear";
        core.reset_release();
      end
      begin
        repeat (5) @(negedge clk_ring);
        ring.reset_release();
      end
    join
    core.wait_clear();
  endtask

  // lookups at full rate over the indices, then one repeated key, then two keys in turn
  task automatic first_traffic();
    phase = "traffic";
    core.set_background(2, 100);
    traffic(60);
    core.flow_key = {14'(indices[3]), 8'h5C};
    core.set_background(3, 100);
    traffic(20);
    core.flow_key = {14'(indices[4]), 8'h21};
    core.flow_second_key = {14'(indices[12]), 8'hA7};
    core.set_background(4, 100);
    traffic(20);
    core.set_background(2, 100);
    check_free_blocks();
  endtask

  task automatic reset_in_traffic();
    phase = "traffic";
    fork
      traffic(40);
    join_none
    core.wait_cycles(200);
    while (core.outstanding.size() < 2)
      @(negedge clk_core);
    phase = "core reset";
    core.reset_assert();
    disable fork;
    core.wait_cycles(6);
    core.set_background(1, 100);
    core.reset_release();
    phase = "clear";
    core.wait_clear();
    phase = "traffic";
    second_routes.delete();
    first_routes.delete();
    core.set_background(2, 100);
    traffic(40);
    check_free_blocks();
  endtask

  // both clocks at 200 MHz with scan_en high and lookups from the bench, then a core reset
  task automatic shift();
    core.set_background(0, 0);
    core.wait_quiet(0);
    @(posedge clk_core);
    period_ns = SHIFT_PERIOD_NS;
    core.period_ns = SHIFT_PERIOD_NS;
    @(negedge clk_core);
    phase = "shift";
    shift_window = 1;
    scan_en = 1;
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      shift_lookup_valid = $urandom_range(1);
      shift_lookup_key = $urandom_range(1) ? 22'($urandom) : {14'(indices[$urandom_range(INDICES - 1)]), 8'($urandom)};
      scan_in = 16'($urandom);
      @(negedge clk_core);
    end
    shift_lookup_valid = 0;
    scan_en = 0;
    scan_in = '0;
    @(posedge clk_core);
    period_ns = function_period_ns;
    core.period_ns = function_period_ns;
    phase = "core reset";
    core.reset_assert();
    core.wait_cycles(6);
    core.reset_release();
    shift_window = 0;
    phase = "clear";
    core.wait_clear();
    phase = "traffic";
    second_routes.delete();
    first_routes.delete();
    core.set_background(1, 100);
    traffic(20);
    check_free_blocks();
  endtask

  function automatic string padded(string text);
    string result;
    result = text;
    while (result.len() < 26)
      result = {result, " "};
    return result;
  endfunction

  function automatic void report();
    string reason;
    int agent_failures;
    $display("memory clocks: %0d core cycles, %0d blocks taken and %0d given back in command order", core_cycle,
             blocks_taken, blocks_given);
    $display("%0s %9s %9s %9s %9s %9s %9s %9s %9s %9s %9s", padded("memory"), "accessed", "reads", "traffic",
             "cycles", "pulses", "shift", "shift ce0", "shift pls", "held", "faults");
    for (int memory = 0; memory < MEMORIES; memory++)
      $display("%0s %9d %9d %9d %9d %9d %9d %9d %9d %9d %9d", padded(memory_name(memory)), accessed_cycles[memory],
               read_cycles[memory], traffic_accesses[memory], function_cycles[memory], pulses_seen[memory],
               shift_cycles[memory], shift_idle_cycles[memory], shift_pulses[memory], held_cycles[memory],
               mismatch_count[memory]);
    $display("lookups: %0d checked, %0d dropped at a reset; commands: %0d accepted, %0d completed, %0d lost at a reset",
             core.response_count, core.dropped_lookups, core.accepted_count, core.completed_count,
             core.lost_commands);

    reason = "";
    if (first_memory >= 0)
      reason = $sformatf("clock of %0s: %0d faulty cycles, the first at %0s", memory_name(first_memory),
                         mismatch_count[first_memory], first_mismatch[first_memory]);
    for (int memory = 0; memory < MEMORIES && reason == ""; memory++) begin
      if (accessed_cycles[memory] == 0 || accessed_cycles[memory] == function_cycles[memory])
        reason = $sformatf("%0s was not seen both accessed and idle", memory_name(memory));
      else if (traffic_accesses[memory] == 0)
        reason = $sformatf("%0s was not accessed after a clear", memory_name(memory));
      else if (read_cycles[memory] == 0 || read_cycles[memory] == accessed_cycles[memory])
        reason = $sformatf("%0s was not seen both read and written", memory_name(memory));
      else if (shift_cycles[memory] == 0 || shift_idle_cycles[memory] == 0)
        reason = $sformatf("%0s had no shift cycle with ce low", memory_name(memory));
      else if (held_cycles[memory] != 0)
        reason = $sformatf("%0s kept a known word on rd_out after %0d of its %0d idle cycles", memory_name(memory),
                           held_cycles[memory], idle_cycles[memory]);
    end
    agent_failures = core.failures + ring.failures;
    if (reason == "" && failures + agent_failures != 0)
      reason = $sformatf("%0d errors at the ports or in the bench", failures + agent_failures);
    if (reason == "" && !finished)
      reason = "the run stopped before its end";
    if (reason == "" && (blocks_taken == 0 || blocks_given == 0))
      reason = "no block was both taken and given back";
    if (reason == "" && (core.response_count == 0 || core.completed_count == 0))
      reason = "no lookup result or completion was checked";
    if (reason == "") begin
      $display("BENCH PASS");
    end
    else begin
      $display("failed: %0s", reason);
      $display("BENCH FAIL");
    end
  endfunction

  initial begin
    #0;
    function_period_ns = period_ns;
    $display("memory clocks, clk_core period %0.5f ns, %0d writer lanes", period_ns, lpm_pkg::WRITER_LANES);
    start();
    first_traffic();
    reset_in_traffic();
    shift();
    core.set_background(0, 0);
    core.wait_quiet(4);
    finished = 1;
    report();
    $finish;
  end

endmodule
