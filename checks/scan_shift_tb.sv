`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int EXTRA_CYCLES = 128;
  localparam int MAX_CYCLES = 4096;
  localparam realtime PERIOD = 5.0ns;

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  wire lkp_rsp_valid;
  wire lkp_rsp_hit;
  wire [15:0] lkp_rsp_next_hop;
  wire [4:0] lkp_rsp_length;
  wire upd_cmd_ready;
  wire upd_cpl_valid;
  wire [15:0] upd_cpl_data;
  wire [15:0] ring_out_data;
  wire ring_out_frame;

  hornet_lpm dut (
    .clk_core(clk_core),
    .rst_core_n(1'b1),
    .lkp_req_valid(1'b0),
    .lkp_req_key(22'd0),
    .lkp_rsp_valid(lkp_rsp_valid),
    .lkp_rsp_hit(lkp_rsp_hit),
    .lkp_rsp_next_hop(lkp_rsp_next_hop),
    .lkp_rsp_length(lkp_rsp_length),
    .upd_cmd_valid(1'b0),
    .upd_cmd_data(64'd0),
    .upd_cmd_ready(upd_cmd_ready),
    .upd_cpl_valid(upd_cpl_valid),
    .upd_cpl_data(upd_cpl_data),
    .clk_ring(clk_ring),
    .rst_ring_n(1'b1),
    .ring_in_data(16'd0),
    .ring_in_frame(1'b0),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // both clocks at the shift rate, the ring clock a quarter period later
  initial begin
    #(PERIOD / 4);
    forever #(PERIOD / 2) clk_ring = ~clk_ring;
  end

  always #(PERIOD / 2) clk_core = ~clk_core;

  int length [CHAINS];
  bit invert [CHAINS];
  bit on_ring [CHAINS];
  int cycles;
  bit pattern [CHAINS][MAX_CYCLES];
  logic seen [CHAINS][MAX_CYCLES];

  // scan_in[i] holds pattern[i][n] at rising edge n, and seen[i][n] is scan_out[i] after it
  task automatic shift(input bit ring);
    for (int n = 0; n < cycles; n++) begin
      if (ring) begin
        @(negedge clk_ring);
      end else begin
        @(negedge clk_core);
      end
      for (int i = 0; i < CHAINS; i++) begin
        if (on_ring[i] == ring) begin
          seen[i][n] = scan_out[i];
          scan_in[i] = pattern[i][n + 1];
        end
      end
    end
  endtask

  // the shift at which a chain's output follows its input, for the report of a failed chain
  function automatic string measured(int i);
    for (int delay = 1; delay < cycles - 16; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        automatic bit follows = 1'b1;
        for (int n = delay; n < cycles; n++) begin
          if (seen[i][n] !== (pattern[i][n - delay + 1] ^ polarity[0])) begin
            follows = 1'b0;
            break;
          end
        end
        if (follows) begin
          return $sformatf("it follows its input after %0d flops, %0s", delay, polarity ? "inverting" : "non-inverting");
        end
      end
    end
    return "its output follows no shift of its input";
  endfunction

  int longest = 0;
  int flops = 0;
  int failed = 0;
  int seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    for (int i = 0; i < CHAINS; i++) begin
      int value;
      if (!$value$plusargs($sformatf("length_%0d=%%d", i), length[i])
          || !$value$plusargs($sformatf("invert_%0d=%%d", i), value)) begin
        $display("FAIL scan shift: no traced length or inversion for chain %0d", i);
        $error("missing plusargs");
        $finish;
      end
      invert[i] = value[0];
      value = 0;
      void'($value$plusargs($sformatf("ring_%0d=%%d", i), value));
      on_ring[i] = value[0];
      longest = length[i] > longest ? length[i] : longest;
      flops += length[i];
    end
    cycles = longest + EXTRA_CYCLES;
    if (cycles >= MAX_CYCLES) begin
      $display("FAIL scan shift: chains of %0d flops are longer than this bench allows", longest);
      $error("chains too long");
      $finish;
    end

    void'($urandom(seed));
    for (int i = 0; i < CHAINS; i++) begin
      for (int n = 0; n <= cycles; n++) begin
        pattern[i][n] = $urandom_range(1);
      end
    end

    for (int i = 0; i < CHAINS; i++) begin
      scan_in[i] = pattern[i][0];
    end
    fork
      shift(1'b0);
      shift(1'b1);
    join

    // from the edge at which the first bit arrives, every bit must come out in order
    for (int i = 0; i < CHAINS; i++) begin
      automatic int wrong = 0;
      automatic int first_wrong = -1;
      for (int n = length[i]; n < cycles; n++) begin
        if (seen[i][n] !== (pattern[i][n - length[i] + 1] ^ invert[i])) begin
          wrong++;
          first_wrong = first_wrong < 0 ? n : first_wrong;
        end
      end
      if (wrong > 0) begin
        failed++;
        $display("chain %0d on %0s: %0d of %0d bits wrong, first at shift %0d (expected %0d flops, %0s); %0s",
                 i, on_ring[i] ? "clk_ring" : "clk_core", wrong, cycles - length[i], first_wrong, length[i],
                 invert[i] ? "inverting" : "non-inverting", measured(i));
      end else begin
        $display("chain %0d on %0s: %0d flops, %0s, %0d bits out in order",
                 i, on_ring[i] ? "clk_ring" : "clk_core", length[i], invert[i] ? "inverting" : "non-inverting",
                 cycles - length[i]);
      end
    end

    if (failed > 0) begin
      $display("FAIL scan shift: %0d of %0d chains do not shift", failed, CHAINS);
      $error("scan shift failed");
    end else begin
      $display("PASS scan shift: %0d chains, %0d flops, %0d cycles at %0.0f MHz on both clocks",
               CHAINS, flops, cycles, 1000.0 / (PERIOD / 1ns));
    end
    $finish;
  end

endmodule
