`timescale 1ns/1fs
module hornet_lpm_port_cases_tb;

  import lpm_bench_pkg::*;

  localparam real RING_PERIOD_NS = 5.0;
  localparam real RING_PHASE_NS = 1.93;
  localparam real WATCHDOG_NS = 2_000_000.0;
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;
  localparam int LANE_OFFSETS = 16;
  localparam int FLIP_OFFSETS = 10;
  localparam int RESET_OFFSETS = 48;
  localparam int RESET_PHASES = 2;
  localparam int RESET_FAR_OFFSET = 160;
  localparam int RESET_FAR_STEP = 16;
  localparam int STATUS_POLLS = 40;
  localparam int SHORT_RESET_CYCLES = 4;
  localparam int LONG_RESET_CYCLES = 100;
  localparam int PLACEMENTS = 24;
  localparam real PLACEMENT_STEP_NS = 0.2;
  localparam real START_STEP_NS = RING_PERIOD_NS / 5.0;
  localparam bit [15:0] INJECT_VALUE = 16'h0005;
  localparam real RING_LAG = 0.2;
  localparam int LATER_RELEASES = 2;
  localparam int EARLIER_RELEASE_RINGS = 2;
  localparam real FALL_RINGS = 3.5;

  // an access started later than this after rst_core_n rises must end without error (interface, a ring access
  // against a core reset)
  localparam real LATE_ERROR_BOUND_NS = 7.0 * RING_PERIOD_NS;

  real period_ns;
  real ring_delay_ns;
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
    clk_core = 0;
    clk_ring = 0;
    scan_en = 0;
    scan_in = '0;
    failures = 0;
    ring_delay_ns = 0.0;
    core.period_ns = period_ns;
    fork
      forever #(period_ns / 2.0) clk_core = ~clk_core;
      begin
        #(RING_PHASE_NS);
        forever begin
          #(RING_PERIOD_NS / 2.0);
          clk_ring = ~clk_ring;

          // a longer low phase, once, moves the ring clock against the core clock
          if (!clk_ring && ring_delay_ns > 0.0) begin
            #(ring_delay_ns);
            ring_delay_ns = 0.0;
          end
        end
      end
    join_none
  end

  // watchdog
  initial begin
    #(WATCHDOG_NS);
    fail_now($sformatf("watchdog: the run did not finish in %0.0f ns of simulated time", WATCHDOG_NS));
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

  function automatic int total_failures();
    return failures + core.failures + ring.failures;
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

  function automatic bit [15:0] first_level_entry(bit [13:0] index);
    return {2'b10, index};
  endfunction

  task automatic check_accepted(command_record record);
    if (record.accept_edge != record.offer_edge)
      fail($sformatf("bench: %s transferred at edge %0d, offered from %0d", record.text(), record.accept_edge,
                     record.offer_edge));
  endtask

  // a /16 written through an armed bank leaves a double-bit error in the first-level entry of its index
  task automatic damage(bit [13:0] index);
    core.wait_quiet(0);
    ring.core_write_ok(CORE_INJECT, {8'h80, 3'd0, 1'b1, 1'b0, index[2:0]});
    core.arm_inject(1, {1'b0, index[2:0]});
    void'(core.push_command(make_command(INSERT, {index, 8'h00}, 5'd16, 16'hDEAD, 0, 0), 1, OK));
    core.wait_quiet(0);
  endtask

  // a classification that meets an uncorrectable entry against a lane that skips one, in flight together. The
  // register keeps the entry offered first. The interface fixes which one only when a command completes before the
  // other is transferred, because the ports cannot place a classification or a skip in a given cycle.
  task automatic lane_case();
    bit [13:0] classified_index;
    bit [13:0] skipped_index;
    bit [15:0] value;
    longint base;
    int steps;
    command_record classified;
    command_record skipped;
    command_record earlier;
    command_record later;
    string outcomes;
    bit ends_seen[2];
    classified_index = 14'h00A1;
    skipped_index = 14'h00B6;
    damage(classified_index);
    damage(skipped_index);
    ring.core_write_ok(CORE_DBE_COUNT, 16'h0000);
    outcomes = "";
    ends_seen = '{0, 0};
    steps = 0;
    for (int offset = -LANE_OFFSETS; offset <= LANE_OFFSETS; offset++) begin
      if (offset == 0)
        continue;
      core.wait_quiet(0);
      ring.core_write_ok(CORE_DBE_INDEX, 16'h0000);
      base = core_edge() + 4;
      classified = core.push_command(make_command(INSERT, {classified_index, 8'h37}, 5'd24, 16'h2424, 0, 0), 1,
                                     UNCORRECTABLE);
      skipped = core.push_command(make_command(INSERT, {skipped_index, 8'h00}, 5'd16, 16'h1616, 0, 0), 1, PARTIAL);

      // the send queue keeps its order, so the earlier of the two goes first
      if (offset > 0) begin
        classified.offer_edge = base;
        skipped.offer_edge = base + offset;
        earlier = classified;
        later = skipped;
      end
      else begin
        core.send_queue.delete(core.send_queue.size() - 2);
        core.send_queue.push_back(classified);
        skipped.offer_edge = base;
        classified.offer_edge = base - offset;
        earlier = skipped;
        later = classified;
      end
      core.wait_quiet(0);
      check_accepted(classified);
      check_accepted(skipped);
      steps++;

      ring.core_read_value(CORE_DBE_INDEX, value);
      if (value == first_level_entry(classified_index))
        outcomes = {outcomes, "c"};
      else if (value == first_level_entry(skipped_index))
        outcomes = {outcomes, "l"};
      else begin
        outcomes = {outcomes, "x"};
        fail($sformatf("DBE_INDEX %04h after %s and %s, expected %04h or %04h", value, classified.text(),
                       skipped.text(), first_level_entry(classified_index), first_level_entry(skipped_index)));
      end

      // an entry is offered by the completion of its command, and no word is read before its command is taken
      if (earlier.complete_edge < later.accept_edge) begin
        ends_seen[offset > 0] = 1;
        if (value != first_level_entry(14'(earlier.first_low)))
          fail($sformatf("DBE_INDEX %04h, although %s completed at edge %0d before %s was transferred at %0d",
                         value, earlier.text(), earlier.complete_edge, later.text(), later.accept_edge));
      end
    end
    $display("classification against lane: offsets -%0d to %0d, outcomes %0s (c classification, l lane)",
             LANE_OFFSETS, LANE_OFFSETS, outcomes);
    if (!ends_seen[0] || !ends_seen[1])
      fail("bench: the offsets did not reach a command that completes before the other is transferred, on both sides");
    ring.core_read_expect(CORE_DBE_COUNT, 16'(2 * steps), 16'hFFFF);
  endtask

  // a classification that meets an uncorrectable entry in the cycles around the flip of an earlier insert. A flip
  // meets an uncorrectable F only if F changed after its classification, which the holds exclude, so the register
  // keeps the refused insert's entry whichever cycle the two share. The offsets are centred where the two
  // completions come together, found from each command run alone.
  task automatic flip_case();
    bit [13:0] damaged_index;
    bit [13:0] fill_index;
    bit [15:0] value;
    bit [7:0] key;
    longint base;
    longint fill_span;
    longint refused_span;
    int centre;
    int steps;
    int first_offset;
    command_record filled;
    command_record refused;
    lookup_result_t expected;
    string outcomes;
    damaged_index = 14'h00C3;
    fill_index = 14'h1000;
    key = 8'h5A;
    damage(damaged_index);
    void'(core.push_command(make_command(INSERT, 22'h100000, 5'd8, 16'h0808, 0, 0), 1, OK));
    core.wait_quiet(0);

    // each command alone
    filled = core.push_command(make_command(INSERT, {fill_index, key}, 5'd24, 16'h2400, 0, 0), 1, OK);
    core.wait_quiet(0);
    fill_span = filled.complete_edge - filled.accept_edge;
    refused = core.push_command(make_command(INSERT, {damaged_index, key}, 5'd24, 16'h2401, 0, 0), 1,
                                UNCORRECTABLE);
    core.wait_quiet(0);
    refused_span = refused.complete_edge - refused.accept_edge;
    centre = int'(fill_span - refused_span);
    first_offset = centre - FLIP_OFFSETS < 1 ? 1 : centre - FLIP_OFFSETS;
    $display("classification against flip: the fill and flip take %0d cycles, the refused insert %0d", fill_span,
             refused_span);

    outcomes = "";
    steps = 0;
    for (int offset = first_offset; offset <= centre + FLIP_OFFSETS; offset++) begin
      core.wait_quiet(0);
      ring.core_write_ok(CORE_DBE_INDEX, 16'h0000);
      base = core_edge() + 4;
      filled = core.push_command(make_command(INSERT, {fill_index + 14'(1 + steps), key}, 5'd24, 16'(16'h2410 + steps),
                                              0, 0), 1, OK);
      refused = core.push_command(make_command(INSERT, {damaged_index, key}, 5'd24, 16'h2401, 0, 0), 1,
                                  UNCORRECTABLE);
      filled.offer_edge = base;
      refused.offer_edge = base + offset;
      core.wait_quiet(0);
      check_accepted(filled);
      check_accepted(refused);
      steps++;

      ring.core_read_value(CORE_DBE_INDEX, value);
      if (value == first_level_entry(damaged_index))
        outcomes = {outcomes, "c"};
      else begin
        outcomes = {outcomes, "x"};
        fail($sformatf("DBE_INDEX %04h after %s, whose flip met no uncorrectable entry, and %s, expected %04h",
                       value, filled.text(), refused.text(), first_level_entry(damaged_index)));
      end

      // the new block holds the /24 and the covering /8 around it
      expected.hit = 1;
      expected.length = 5'd24;
      expected.next_hop = filled.next_hop();
      core.lookup_once({fill_index + 14'(steps), key}, 1, expected);
      expected.length = 5'd8;
      expected.next_hop = 16'h0808;
      core.lookup_once({fill_index + 14'(steps), key ^ 8'h01}, 1, expected);
    end
    $display("classification against flip: offsets %0d to %0d, outcomes %0s (c classification)", first_offset,
             centre + FLIP_OFFSETS, outcomes);
    ring.core_read_expect(CORE_FREE_BLOCKS, 16'(core.accepted_model.free_blocks()), 16'hFFFF);
  endtask

  // one core access with the core reset asserted the given number of core cycles after word 0 of its CORE_CTRL
  // frame. An access that the reset overlaps ends with error and CORE_RDATA at 0, or, when the core took it at A1
  // or A2 and its acknowledge reached the ring side first, with done alone and the value from before the reset.
  task automatic reset_step(input bit write_access, input int offset, output byte outcome, output bit started_in_reset,
                            output bit done_before_reset);
    bit [15:0] status;
    bit [15:0] read_data;
    real word_ns;
    real start_ns;
    real reset_ns;
    real done_ns;
    int polls;
    ring.core_write_ok(CORE_INJECT, 16'h0013);
    ring.core_read_expect(CORE_INJECT, 16'h0013, 16'hFFFF);
    if (write_access)
      ring.write_ok(RING_CORE_WDATA, 16'h0015);

    // the access starts as word 2 of the CORE_CTRL frame passes the node
    status = '0;
    read_data = '0;
    done_ns = 0.0;
    fork
      begin
        ring.write_ok(RING_CORE_CTRL, {14'd0, write_access, 1'b1});
        polls = 0;
        do begin
          ring.read_ok(RING_CORE_STATUS, status);
          polls++;
        end while (status[0] && polls < STATUS_POLLS);
        done_ns = $realtime;
        ring.read_ok(RING_CORE_RDATA, read_data);
      end
      begin
        @(ring.word_driven);
        word_ns = $realtime;
        repeat (offset)
          @(negedge clk_core);
        core.reset_assert();
        reset_ns = $realtime;
      end
    join
    start_ns = word_ns + 2.5 * RING_PERIOD_NS;

    // CORE_RDATA still holds the read made before the access, unless the access read or ended with error
    if (status != 16'h0002 && status != 16'h0006) begin
      outcome = "x";
      fail($sformatf("CORE_STATUS %04h after a core %0s with the core reset at offset %0d, done expected", status,
                     write_access ? "write" : "read", offset));
    end
    else if (status[2]) begin
      outcome = "e";
      if (read_data != 16'h0000)
        fail($sformatf("CORE_RDATA %04h after a core access that ended with error", read_data));
    end
    else begin
      outcome = "o";
      if (read_data != 16'h0013)
        fail($sformatf("CORE_RDATA %04h after a core %0s that ended with done alone at offset %0d, 0013 expected",
                       read_data, write_access ? "write" : "read", offset));
    end

    // started while the core is in reset, or seen finished before it
    started_in_reset = reset_ns < start_ns;
    done_before_reset = done_ns < reset_ns;
    if (started_in_reset && status != 16'h0006)
      fail($sformatf("a core access started %0.2f ns after rst_core_n fell ended with CORE_STATUS %04h",
                     start_ns - reset_ns, status));
    if (done_before_reset && status != 16'h0002)
      fail($sformatf("a core access seen done %0.2f ns before rst_core_n fell ended with CORE_STATUS %04h",
                     reset_ns - done_ns, status));

    // the reset leaves INJECT at its reset value, so no write lands after it
    core.wait_cycles(4);
    core.reset_release();
    repeat (4) @(negedge clk_ring);
    ring.core_read_expect(CORE_INJECT, 16'h0000, 16'hFFFF);
  endtask

  // every offset in steps of one core cycle, at two phases of the ring clock against the core clock, then offsets
  // far enough for the access to be seen done before the reset
  task automatic reset_case(bit write_access);
    byte outcome;
    bit started_in_reset;
    bit done_before_reset;
    int anchor_count[2];
    string outcomes;
    anchor_count = '{0, 0};
    for (int phase = 0; phase < RESET_PHASES; phase++) begin
      ring_delay_ns = period_ns / real'(RESET_PHASES);
      outcomes = "";
      for (int offset = 0; offset < RESET_OFFSETS; offset++) begin
        reset_step(write_access, offset, outcome, started_in_reset, done_before_reset);
        outcomes = {outcomes, string'(outcome)};
        anchor_count[0] += int'(started_in_reset);
        anchor_count[1] += int'(done_before_reset);
      end
      $display("core %0s against core reset, ring phase %0d of %0d: offsets 0 to %0d, outcomes %0s (o done, e error)",
               write_access ? "write" : "read", phase, RESET_PHASES, RESET_OFFSETS - 1, outcomes);
    end
    outcomes = "";
    for (int offset = RESET_OFFSETS; offset <= RESET_FAR_OFFSET; offset += RESET_FAR_STEP) begin
      reset_step(write_access, offset, outcome, started_in_reset, done_before_reset);
      outcomes = {outcomes, string'(outcome)};
      anchor_count[0] += int'(started_in_reset);
      anchor_count[1] += int'(done_before_reset);
    end
    $display("core %0s against core reset: offsets %0d to %0d in steps of %0d, outcomes %0s",
             write_access ? "write" : "read", RESET_OFFSETS, RESET_FAR_OFFSET, RESET_FAR_STEP, outcomes);
    $display("core %0s against core reset: %0d accesses started in reset, %0d seen done before it",
             write_access ? "write" : "read", anchor_count[0], anchor_count[1]);
    if (anchor_count[0] == 0 || anchor_count[1] == 0)
      fail("bench: the offsets did not reach both an access started in reset and one seen done before it");
  endtask

  // the agent moves rst_core_n only at a falling edge of clk_core, so these two move it at any time and keep the
  // agent's reset bookkeeping
  function automatic void core_reset_fall();
    core.rst_core_n = 0;
    core.in_reset = 1;
    core.reset_a2 = core.edge_count + 2;
    core.release_e1 = NEVER;
    core.clear_done_edge = NEVER;
    foreach (core.in_flight[position])
      if (core.in_flight[position].request_edge + core.LATENCY > core.reset_a2)
        core.in_flight[position].expect_response = 0;
  endfunction

  function automatic void core_reset_rise();
    core.rst_core_n = 1;
    core.in_reset = 0;
    core.release_e1 = core.edge_count + 1;
  endfunction

  // one write of INJECT with a core reset of reset_cycles that falls fall_ns after the ring edge e that samples
  // word 2 of the CORE_CTRL frame. The access starts at the ring edge after e, and the reset always falls before
  // that, so the core cannot take the write before the reset. An access that ends with error must then leave INJECT
  // at 0 after the clear, and one that ends with done alone must have written it.
  task automatic reset_pulse_step(input int reset_cycles, input real fall_ns, output byte outcome,
                                  output real start_after_rise_ns);
    bit [15:0] read_data;
    bit [15:0] value;
    bit error;
    int lead;
    longint fall_edge;
    real base_ns;
    real edge_ns;
    real seen_edge_ns;
    real start_ns;
    real fall_time_ns;
    real rise_ns;
    string reset_text;
    if (fall_ns >= RING_PERIOD_NS)
      fail("bench: the core reset falls after the access starts");
    ring.write_ok(RING_CORE_ADDR, {8'h00, CORE_INJECT});
    ring.write_ok(RING_CORE_WDATA, INJECT_VALUE);

    // word 0 goes out at the falling edge after the frame is queued, so e is the third rising edge after that
    lead = fall_ns < 0.0 ? int'($ceil(-fall_ns / RING_PERIOD_NS)) + 1 : 0;
    @(posedge clk_ring);
    base_ns = $realtime;
    edge_ns = base_ns + real'(lead + 3) * RING_PERIOD_NS;
    start_ns = edge_ns + RING_PERIOD_NS;
    seen_edge_ns = 0.0;
    fall_time_ns = 0.0;
    rise_ns = 0.0;
    fork
      begin
        repeat (lead) @(posedge clk_ring);
        ring.write_ok(RING_CORE_CTRL, 16'h0003);
        ring.finish_access(read_data, error);
      end
      begin
        repeat (3) @(ring.word_driven);
        @(posedge clk_ring);
        seen_edge_ns = $realtime;
      end
      begin
        #(edge_ns + fall_ns - $realtime);
        core_reset_fall();
        fall_time_ns = $realtime;
        fall_edge = core.edge_count;
        #(real'(reset_cycles) * period_ns);
        core_reset_rise();
        rise_ns = $realtime;
        if (core.edge_count - fall_edge != reset_cycles)
          fail($sformatf("bench: the core reset held %0d rising edges, %0d intended", core.edge_count - fall_edge,
                         reset_cycles));
      end
    join
    start_after_rise_ns = start_ns - rise_ns;
    if (seen_edge_ns < edge_ns - 0.001 || seen_edge_ns > edge_ns + 0.001)
      fail($sformatf("bench: word 2 of CORE_CTRL sampled at %0.3f ns, expected at %0.3f ns", seen_edge_ns, edge_ns));

    // INJECT after the clear
    reset_text = $sformatf("rst_core_n low from %0.2f to %0.2f ns after the access start", fall_time_ns - start_ns,
                           rise_ns - start_ns);
    core.wait_clear();
    repeat (4) @(negedge clk_ring);
    ring.core_read_value(CORE_INJECT, value);
    if (error) begin
      outcome = "e";
      if (value != 16'h0000)
        fail($sformatf("INJECT %04h after a core write that ended with error, %0s: the write was made after the reset",
                       value, reset_text));
    end
    else begin
      outcome = "o";
      if (start_ns < rise_ns)
        fail($sformatf("a core write started %0.2f ns before rst_core_n rose ended without error",
                       rise_ns - start_ns));
      if (value != INJECT_VALUE)
        fail($sformatf("INJECT %04h after a core write that ended with done alone, %0s, %04h expected", value,
                       reset_text, INJECT_VALUE));
    end
  endtask

  // the shortest core reset falling from 0.2 to 4.8 ns after the ring edge that samples word 2 of the CORE_CTRL
  // write, so that it ends shortly before the access starts or overlaps the start. Some of these resets fall between
  // two ring edges.
  task automatic short_reset_case();
    byte outcome;
    real start_after_rise_ns;
    string placements;
    string outcomes;
    outcomes = "";
    for (int placement = 1; placement <= PLACEMENTS; placement++) begin
      reset_pulse_step(SHORT_RESET_CYCLES, real'(placement) * PLACEMENT_STEP_NS, outcome, start_after_rise_ns);
      outcomes = {outcomes, string'(outcome)};
    end
    placements = $sformatf("rst_core_n falls %0.1f to %0.1f ns after word 2 is sampled, in steps of %0.1f ns",
                           PLACEMENT_STEP_NS, real'(PLACEMENTS) * PLACEMENT_STEP_NS, PLACEMENT_STEP_NS);
    $display("core write against short core reset: %0s, outcomes %0s (o done, e error)", placements, outcomes);
  endtask

  // access starts from the rise of rst_core_n until two ring cycles past the bound. They are half a step off the
  // ring edges, so that rst_core_n never rises at a ring edge.
  task automatic late_start_case(int reset_cycles);
    byte outcome;
    real start_after_rise_ns;
    real latest_ns;
    real reset_ns;
    int steps;
    string title;
    string outcomes;
    reset_ns = real'(reset_cycles) * period_ns;
    steps = int'((LATE_ERROR_BOUND_NS + 2.0 * RING_PERIOD_NS) / START_STEP_NS);
    latest_ns = -1.0;
    outcomes = "";
    for (int step = 0; step <= steps; step++) begin
      reset_pulse_step(reset_cycles, RING_PERIOD_NS - reset_ns - (real'(step) + 0.5) * START_STEP_NS, outcome,
                       start_after_rise_ns);
      outcomes = {outcomes, string'(outcome)};
      if (outcome == "e") begin
        latest_ns = start_after_rise_ns;
        if (start_after_rise_ns > LATE_ERROR_BOUND_NS)
          fail($sformatf("a core write started %0.2f ns after rst_core_n rose ended with error, bound %0.2f ns",
                         start_after_rise_ns, LATE_ERROR_BOUND_NS));
      end
    end
    title = $sformatf("access start after a core reset of %0d cycles", reset_cycles);
    $display("%0s: %0.1f to %0.1f ns after rst_core_n rises, in steps of %0.1f ns, outcomes %0s (o done, e error)",
             title, 0.5 * START_STEP_NS, (real'(steps) + 0.5) * START_STEP_NS, START_STEP_NS, outcomes);
    $display("%0s: the latest start ending with error is %0.1f ns (%0.2f ring cycles) after the rise, bound %0.1f ns",
             title, latest_ns, latest_ns / RING_PERIOD_NS, LATE_ERROR_BOUND_NS);
    if (latest_ns < 0.0)
      fail("bench: no access ended with error, so the starts did not begin early enough");
  endtask

  // rising edges of clk_ring RING_LAG core periods after a rising edge of clk_core. The two clocks are close to a
  // whole ratio at both grades, so the order of their edges stays put for a whole step.
  task automatic align_ring_clock();
    real lag_ns;
    @(posedge clk_ring);
    lag_ns = $realtime - period_ns / 2.0;
    lag_ns = lag_ns - $floor(lag_ns / period_ns) * period_ns;
    ring_delay_ns = RING_LAG * period_ns - lag_ns;
    if (ring_delay_ns < 0.0)
      ring_delay_ns += period_ns;
    wait (ring_delay_ns == 0.0);
    @(posedge clk_ring);
  endtask

  // one write of INJECT whose access starts at ring edge s, after a long core reset that rises release_cycles and a
  // half core cycles before the core edge ahead of s, and a shortest core reset that falls fall_cycles and a half
  // before it (none when negative). rst_core_n thus moves midway between core edges and away from the ring edges.
  task automatic double_reset_step(input int release_cycles, input int fall_cycles, output byte outcome);
    bit [15:0] read_data;
    bit [15:0] value;
    bit error;
    int lead;
    longint fall_edge;
    real base_ns;
    real edge_ns;
    real seen_edge_ns;
    real start_ns;
    real release_ns;
    real first_fall_ns;
    real fall_ns;
    real rise_ns;
    bit overlapped;
    string reset_text;
    ring.write_ok(RING_CORE_ADDR, {8'h00, CORE_INJECT});
    ring.write_ok(RING_CORE_WDATA, INJECT_VALUE);
    align_ring_clock();

    // the CORE_CTRL frame waits lead ring cycles so that the long reset falls after this edge
    lead = int'($ceil((real'(release_cycles + LONG_RESET_CYCLES) + RING_LAG + 0.5) * period_ns / RING_PERIOD_NS)) - 3;
    if (lead < 0)
      lead = 0;
    base_ns = $realtime;
    edge_ns = base_ns + real'(lead + 3) * RING_PERIOD_NS;
    start_ns = edge_ns + RING_PERIOD_NS;
    release_ns = start_ns - (real'(release_cycles) + RING_LAG + 0.5) * period_ns;
    first_fall_ns = release_ns - real'(LONG_RESET_CYCLES) * period_ns;
    fall_ns = start_ns - (real'(fall_cycles) + RING_LAG + 0.5) * period_ns;
    rise_ns = fall_ns + real'(SHORT_RESET_CYCLES) * period_ns;
    overlapped = fall_cycles >= 0 && rise_ns > start_ns;
    seen_edge_ns = 0.0;
    fork
      begin
        repeat (lead) @(posedge clk_ring);
        ring.write_ok(RING_CORE_CTRL, 16'h0003);
        ring.finish_access(read_data, error);
      end
      begin
        repeat (3) @(ring.word_driven);
        @(posedge clk_ring);
        seen_edge_ns = $realtime;
      end
      begin
        #(first_fall_ns - $realtime);
        core_reset_fall();
        fall_edge = core.edge_count;
        #(release_ns - $realtime);
        core_reset_rise();
        if (core.edge_count - fall_edge != LONG_RESET_CYCLES)
          fail($sformatf("bench: the first core reset held %0d rising edges, %0d intended", core.edge_count - fall_edge,
                         LONG_RESET_CYCLES));
        if (fall_cycles >= 0) begin
          #(fall_ns - $realtime);
          core_reset_fall();
          fall_edge = core.edge_count;
          #(rise_ns - $realtime);
          core_reset_rise();
          if (core.edge_count - fall_edge != SHORT_RESET_CYCLES)
            fail($sformatf("bench: the second core reset held %0d rising edges, %0d intended",
                           core.edge_count - fall_edge, SHORT_RESET_CYCLES));
        end
      end
    join
    if (seen_edge_ns < edge_ns - 0.001 || seen_edge_ns > edge_ns + 0.001)
      fail($sformatf("bench: word 2 of CORE_CTRL sampled at %0.3f ns, expected at %0.3f ns", seen_edge_ns, edge_ns));

    // INJECT after the clear
    if (fall_cycles >= 0)
      reset_text = $sformatf("rst_core_n rising %0.2f ns and falling again %0.2f ns before the access start",
                             start_ns - release_ns, start_ns - fall_ns);
    else
      reset_text = $sformatf("rst_core_n rising %0.2f ns before the access start", start_ns - release_ns);
    core.wait_clear();
    repeat (4) @(negedge clk_ring);
    ring.core_read_value(CORE_INJECT, value);
    if (error) begin
      outcome = "e";
      if (value != 16'h0000) begin
        outcome = "w";
        fail($sformatf("INJECT %04h after a core write that ended with error, %0s: the write was made after the reset",
                       value, reset_text));
      end
    end
    else begin
      outcome = "o";
      if (value != INJECT_VALUE && !(overlapped && value == 16'h0000)) begin
        outcome = "m";
        fail($sformatf("INJECT %04h after a core write that ended with done alone, %0s, %04h expected", value,
                       reset_text, INJECT_VALUE));
      end
    end
  endtask

  // a shortest core reset soon after the ready that follows a long one. The first sweep moves the release of the long
  // reset alone back from the start, and the first release for which the access ends without error puts the rise of
  // ready just before the ring edges that the start looks back to. The second sweep moves the first release from
  // two core cycles after that one to two ring cycles before it, and the second fall from the start back to 3.5
  // ring cycles before it. The falls reach the start itself because the request can follow the start.
  task automatic double_reset_case();
    byte outcome;
    int ring_cycles;
    int locate_cycles;
    int first_done;
    int first_release;
    int last_release;
    int last_fall;
    int steps;
    real offset;
    string placements;
    string legend;
    string outcomes;
    ring_cycles = int'(RING_PERIOD_NS / period_ns);
    locate_cycles = int'($ceil((LATE_ERROR_BOUND_NS + RING_PERIOD_NS) / period_ns));
    offset = RING_LAG + 0.5;
    legend = "o done, e error, w error with the write made, m done without the write";

    // long reset alone
    first_done = -1;
    outcomes = "";
    for (int release_cycles = 0; release_cycles <= locate_cycles; release_cycles++) begin
      double_reset_step(release_cycles, -1, outcome);
      outcomes = {outcomes, string'(outcome)};
      if (outcome == "e")
        first_done = -1;
      else if (first_done < 0)
        first_done = release_cycles;
    end
    placements = $sformatf("starts %0.1f to %0.1f core cycles after rst_core_n rises", offset,
                           real'(locate_cycles) + offset);
    $display("core write after a long core reset: %0s, outcomes %0s (%0s)", placements, outcomes, legend);
    if (first_done <= 0) begin
      fail("bench: the starts after the long reset did not go from error to done");
      return;
    end

    // second reset, one group of outcomes for each first release
    first_release = first_done - LATER_RELEASES;
    last_release = first_done + EARLIER_RELEASE_RINGS * ring_cycles - 1;
    last_fall = int'(FALL_RINGS * real'(ring_cycles)) - 1;
    outcomes = "";
    steps = 0;
    for (int release_cycles = first_release; release_cycles <= last_release; release_cycles++) begin
      if (release_cycles > first_release)
        outcomes = {outcomes, " "};
      for (int fall_cycles = 0; fall_cycles <= last_fall; fall_cycles++) begin
        if (fall_cycles >= release_cycles) begin
          outcomes = {outcomes, "-"};
          continue;
        end
        double_reset_step(release_cycles, fall_cycles, outcome);
        outcomes = {outcomes, string'(outcome)};
        steps++;
      end
    end
    placements = $sformatf("first rise %0.1f to %0.1f and second fall %0.1f to %0.1f core cycles before the start",
                           real'(first_release) + offset, real'(last_release) + offset, offset,
                           real'(last_fall) + offset);
    $display("core write against two core resets: %0s, %0d placements, outcomes %0s (%0s, - none)", placements,
             steps, outcomes, legend);
  endtask

  initial begin
    $display("port cases, clk_core period %0.5f ns, %0d writer lanes", period_ns, lpm_pkg::WRITER_LANES);
    #1;
    start();
    lane_case();
    flip_case();
    reset_case(0);
    reset_case(1);
    short_reset_case();
    late_start_case(SHORT_RESET_CYCLES);
    late_start_case(LONG_RESET_CYCLES);
    double_reset_case();
    core.wait_quiet(0);
    $display("port cases: %0d commands accepted, %0d completed, %0d lookups checked, core edge %0d",
             core.accepted_count, core.completed_count, core.response_count, core_edge());
    if (total_failures() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
