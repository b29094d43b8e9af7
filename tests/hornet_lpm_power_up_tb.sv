`timescale 1ns/1fs
module hornet_lpm_power_up_tb;

  import lpm_bench_pkg::*;

  localparam real RING_PERIOD_NS = 5.0;
  localparam real RING_FIRST_EDGE_NS = 4.0;
  localparam real WATCHDOG_NS = 100_000.0;
  localparam int CORE_RESET_EDGES = 4;
  localparam int RING_RESET_EDGES = 5;
  localparam bit [13:0] ROUTE_INDEX = 14'h0043;

  // the held access as the ring node keeps it: write bit, core address, write data bits 15 and 4:0. This one is a
  // write of INJECT that arms bank 3 for two bits.
  localparam bit [14:0] HELD_INJECT_WRITE = {1'b1, 8'h07, 1'b1, 5'b1_0011};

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

  // clocks, both running from time 0
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.83333;
    clk_core = 0;
    clk_ring = 0;
    scan_en = 0;
    scan_in = '0;
    failures = 0;
    core.period_ns = period_ns;
    fork
      forever #(period_ns / 2.0) clk_core = ~clk_core;
      begin
        #(RING_FIRST_EDGE_NS);
        forever begin
          clk_ring = ~clk_ring;
          #(RING_PERIOD_NS / 2.0);
        end
      end
    join_none
  end

  // mailbox power-up state
  // the state is held across the first ring edge, whose inputs are still unknown, and released before the second.
  // The mailbox can then raise its request at the second ring edge, after the core has left its reset and before
  // the ring reset has reached the mailbox.
  initial begin
    force dut.u_ring_node.mailbox_state = dut.u_ring_node.MAILBOX_PREPARE;
    force dut.u_ring_node.request = 1'b0;
    force dut.u_ring_node.u_ready_sync.stage = 2'b11;
    force dut.u_ring_node.u_acknowledge_sync.stage = 2'b00;
    force dut.u_ring_node.u_held.q = HELD_INJECT_WRITE;
    @(posedge clk_ring);
    #(RING_PERIOD_NS / 4.0);
    release dut.u_ring_node.mailbox_state;
    release dut.u_ring_node.request;
    release dut.u_ring_node.u_ready_sync.stage;
    release dut.u_ring_node.u_acknowledge_sync.stage;
    release dut.u_ring_node.u_held.q;
  end

  // watchdog
  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: the run did not finish in %0.0f ns of simulated time", WATCHDOG_NS));
    $display("BENCH FAIL");
    $finish;
  end

  function automatic void fail(string message);
    failures++;
    $error("%s", message);
  endfunction

  function automatic int total_failures();
    return failures + core.failures + ring.failures;
  endfunction

  // routes under index ROUTE_INDEX, in first-level bank 3
  task automatic routes();
    lookup_result_t expected;
    bit [21:0] key;
    key = {ROUTE_INDEX, 8'h00};
    void'(core.push_command(make_command(INSERT, 22'h000000, 5'd8, 16'h0800, 0, 0), 1, OK));
    void'(core.push_command(make_command(INSERT, key, 5'd16, 16'h1600, 0, 0), 1, OK));
    void'(core.push_command(make_command(INSERT, key | 22'h000040, 5'd24, 16'h2400, 0, 0), 1, OK));
    core.wait_quiet(0);

    expected.hit = 1;
    expected.length = 5'd24;
    expected.next_hop = 16'h2400;
    core.lookup_once(key | 22'h000040, 1, expected);
    expected.length = 5'd16;
    expected.next_hop = 16'h1600;
    core.lookup_once(key | 22'h000041, 1, expected);
    expected.length = 5'd8;
    expected.next_hop = 16'h0800;
    core.lookup_once(key ^ 22'h000100, 1, expected);
  endtask

  initial begin
    int indices[$];
    real core_release_ns;
    real ring_release_ns;
    $display("power-up, clk_core period %0.5f ns, %0d writer lanes", period_ns, lpm_pkg::WRITER_LANES);

    // both resets low from time 0, the core released first. The agents set themselves up at time 0, so the
    // bench starts them a moment later, before the first clock edge.
    #(RING_PERIOD_NS / 100.0);
    core.running = 1;
    ring.running = 1;
    fork
      begin
        repeat (CORE_RESET_EDGES) @(posedge clk_core);
        core.reset_release();
        core_release_ns = $realtime;
      end
      begin
        repeat (RING_RESET_EDGES) @(posedge clk_ring);
        ring.reset_release();
        ring_release_ns = $realtime;
      end
    join
    core.wait_clear();
    repeat (4) @(negedge clk_ring);
    $display("power-up: rst_core_n released at %0.2f ns, rst_ring_n at %0.2f ns, the clear done at core edge %0d",
             core_release_ns, ring_release_ns, core.clear_done_edge);

    // no access came from the mailbox's power-up state
    ring.read_expect(RING_CORE_STATUS, 16'h0000, 16'hFFFF);
    ring.core_read_expect(CORE_INJECT, 16'h0000, 16'hFFFF);

    // every first-level entry once, then routes in bank 3
    for (int index = 0; index < FIRST_ENTRIES; index++)
      indices.push_back(index);
    core.sweep(indices, BLOCK_ENTRIES);
    routes();
    ring.core_read_expect(CORE_SBE_COUNT, 16'h0000, 16'hFFFF);
    ring.core_read_expect(CORE_DBE_COUNT, 16'h0000, 16'hFFFF);
    ring.core_read_expect(CORE_DBE_INDEX, 16'h0000, 16'hFFFF);
    ring.core_read_expect(CORE_FREE_BLOCKS, 16'(core.accepted_model.free_blocks()), 16'hFFFF);
    ring.core_read_expect(CORE_CMD_COUNT, 16'(core.completed_count), 16'hFFFF);

    $display("power-up: %0d commands accepted, %0d completed, %0d lookups checked, core edge %0d",
             core.accepted_count, core.completed_count, core.response_count, core.edge_count);
    if (total_failures() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
