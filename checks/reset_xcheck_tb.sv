`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam realtime CORE_PERIOD = 0.83333ns;
  localparam realtime RING_PERIOD = 5.0ns;
  localparam int RESET_EDGES = 6;
  localparam int RING_CLOCK_DELAY = 16;
  localparam int READY_TIMEOUT = 4000;
  localparam int COMPLETION_TIMEOUT = 3000;
  localparam int MAX_REPORTS = 10;

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic lkp_req_valid = 1'b0;
  logic [21:0] lkp_req_key = 'x;
  logic upd_cmd_valid = 1'b0;
  logic [63:0] upd_cmd_data = 'x;
  logic [15:0] ring_in_data = 'x;
  logic ring_in_frame = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = 'x;

  wire lkp_rsp_valid;
  wire lkp_rsp_hit;
  wire [15:0] lkp_rsp_next_hop;
  wire [4:0] lkp_rsp_length;
  wire upd_cmd_ready;
  wire upd_cpl_valid;
  wire [15:0] upd_cpl_data;
  wire [15:0] ring_out_data;
  wire ring_out_frame;
  wire [15:0] scan_out;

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

  string order;
  bit ring_clock_on = 1'b0;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  initial begin
    wait (ring_clock_on);
    forever #(RING_PERIOD / 2) clk_ring = ~clk_ring;
  end

  // outputs are judged after each rising edge, from the fourth edge of each reset on
  bit core_checked = 1'b0;
  bit ring_checked = 1'b0;
  int core_cycles = 0;
  int ring_cycles = 0;
  int unknown = 0;

  function automatic void judge(string name, logic [63:0] value, bit condition);
    if (condition && $isunknown(value)) begin
      unknown++;
      if (unknown <= MAX_REPORTS) begin
        $display("unknown %0s = %0b at %0t", name, value, $realtime);
      end
    end
  endfunction

  always @(negedge clk_core) begin
    if (core_checked) begin
      core_cycles++;
      judge("upd_cmd_ready", upd_cmd_ready, 1'b1);
      judge("upd_cpl_valid", upd_cpl_valid, 1'b1);
      judge("lkp_rsp_valid", lkp_rsp_valid, 1'b1);
      judge("scan_out", scan_out, 1'b1);
      judge("lkp_rsp_hit", lkp_rsp_hit, !$isunknown(lkp_rsp_valid));
      judge("lkp_rsp_next_hop", lkp_rsp_next_hop, !$isunknown(lkp_rsp_valid));
      judge("lkp_rsp_length", lkp_rsp_length, !$isunknown(lkp_rsp_valid));
      judge("upd_cpl_data", upd_cpl_data, !$isunknown(upd_cpl_valid));
    end
  end

  always @(negedge clk_ring) begin
    if (ring_checked) begin
      ring_cycles++;
      judge("ring_out_frame", ring_out_frame, 1'b1);
      judge("ring_out_data", ring_out_data, !$isunknown(ring_out_frame));
    end
  end

  initial begin
    repeat (4) @(posedge clk_core);
    core_checked = 1'b1;
  end

  initial begin
    repeat (4) @(posedge clk_ring);
    ring_checked = 1'b1;
  end

  // both resets low from power-up, each released at a falling edge of its own clock. core-first releases the core
  // while the ring logic has not yet taken its reset, and late-ring-clock starts the ring clock once the core
  // logic runs.
  initial begin
    if (!$value$plusargs("reset_order=%s", order)) begin
      order = "";
    end

    case (order)
      "ring-first": begin
        ring_clock_on = 1'b1;
        repeat (RESET_EDGES) @(posedge clk_ring);
        @(negedge clk_ring);
        rst_ring_n = 1'b1;
        @(posedge clk_ring);
        @(negedge clk_core);
        rst_core_n = 1'b1;
      end
      "core-first": begin
        ring_clock_on = 1'b1;
        repeat (4) @(posedge clk_core);
        @(negedge clk_core);
        rst_core_n = 1'b1;
        repeat (RESET_EDGES) @(posedge clk_ring);
        @(negedge clk_ring);
        rst_ring_n = 1'b1;
      end
      "late-ring-clock": begin
        repeat (RESET_EDGES) @(posedge clk_core);
        @(negedge clk_core);
        rst_core_n = 1'b1;
        repeat (RING_CLOCK_DELAY) @(posedge clk_core);
        ring_clock_on = 1'b1;
        repeat (RESET_EDGES) @(posedge clk_ring);
        @(negedge clk_ring);
        rst_ring_n = 1'b1;
      end
      default: begin
        $display("FAIL reset x-check: no release order '%0s', give +reset_order=ring-first, core-first or late-ring-clock",
                 order);
        $fatal(1, "release order");
      end
    endcase
  end

  task automatic lookup(input logic [21:0] key);
    @(negedge clk_core);
    lkp_req_valid = 1'b1;
    lkp_req_key = key;
    @(negedge clk_core);
    lkp_req_valid = 1'b0;
    lkp_req_key = 'x;
  endtask

  // three words with the frame high, then an idle word; the data of idle words is left unknown
  task automatic ring_frame(input logic [15:0] header, input logic [15:0] address, input logic [15:0] data);
    logic [15:0] words [3];
    words = '{header, address, data};
    foreach (words[i]) begin
      @(negedge clk_ring);
      ring_in_frame = 1'b1;
      ring_in_data = words[i];
    end
    @(negedge clk_ring);
    ring_in_frame = 1'b0;
    ring_in_data = 'x;
  endtask

  bit core_done = 1'b0;
  bit ring_done = 1'b0;
  bit stalled = 1'b0;

  // core side: lookups during the clear, one insert once ready is high, lookups under the new route
  initial begin
    int waited;
    @(posedge rst_core_n);
    repeat (8) @(negedge clk_core);
    for (int i = 0; i < 16; i++) begin
      lookup(22'(i * 32'h0001_2345));
      repeat (20) @(negedge clk_core);
    end

    waited = 0;
    while (upd_cmd_ready !== 1'b1 && waited < READY_TIMEOUT) begin
      @(negedge clk_core);
      waited++;
    end
    if (upd_cmd_ready !== 1'b1) begin
      $display("upd_cmd_ready not high %0d core cycles after the reset", waited + 400);
      stalled = 1'b1;
    end else begin
      $display("upd_cmd_ready high at %0t", $realtime);
      upd_cmd_valid = 1'b1;
      upd_cmd_data = {3'd0, 8'h5a, 22'h2a_5500, 5'd16, 16'h0123, 5'd0, 1'b0, 4'd0};
      @(posedge clk_core);
      while (upd_cmd_ready !== 1'b1) begin
        @(posedge clk_core);
      end
      @(negedge clk_core);
      upd_cmd_valid = 1'b0;
      upd_cmd_data = 'x;

      waited = 0;
      while (upd_cpl_valid !== 1'b1 && waited < COMPLETION_TIMEOUT) begin
        @(negedge clk_core);
        waited++;
      end
      if (upd_cpl_valid !== 1'b1) begin
        $display("no completion within %0d core cycles of the command", waited);
        stalled = 1'b1;
      end else begin
        $display("completion %h at %0t", upd_cpl_data, $realtime);
      end
      for (int i = 0; i < 16; i++) begin
        lookup(22'h2a_5500 + 22'(i * 16));
      end
      repeat (40) @(negedge clk_core);
    end
    core_done = 1'b1;
  end

  // ring side: read the identity, start a conversion, read its status, read a core register
  initial begin
    @(posedge rst_ring_n);
    repeat (6) @(negedge clk_ring);
    ring_frame(16'h0010, 16'h0000, 'x);
    ring_frame(16'h4020, 16'h0002, 16'h0003);
    ring_frame(16'h0030, 16'h0003, 'x);
    ring_frame(16'h4040, 16'h0008, 16'h0001);
    ring_frame(16'h4050, 16'h000a, 16'h0001);
    repeat (20) @(negedge clk_ring);
    ring_frame(16'h0060, 16'h000b, 'x);
    ring_frame(16'h0070, 16'h000c, 'x);
    repeat (30) @(negedge clk_ring);
    ring_frame(16'h0080, 16'h0003, 'x);
    repeat (10) @(negedge clk_ring);
    ring_done = 1'b1;
  end

  initial begin
    fork
      wait (core_done && ring_done);
      #(20us);
    join_any
    if (!(core_done && ring_done)) begin
      $display("FAIL reset x-check %0s: the stimulus did not finish within 20 us", order);
      $error("watchdog");
    end else if (unknown > 0 || stalled) begin
      $display("FAIL reset x-check %0s: %0d unknown output samples%0s", order, unknown,
               stalled ? ", and the block stalled" : "");
      $error("unknown outputs");
    end else begin
      $display("PASS reset x-check %0s: no unknown output in %0d core and %0d ring cycles from the fourth reset edge on",
               order, core_cycles, ring_cycles);
    end
    $finish;
  end

endmodule
