`timescale 1ns/1ps
module memory_access_monitor;

  localparam int BANKS = 16;
  localparam int MEMORIES = BANKS + 2;

  string trace_path;
  int trace_file;
  longint edge_count;
  logic [MEMORIES-1:0] ce;
  logic [MEMORIES-1:0] we;
  logic [MEMORIES-1:0] memory_clock;
  longint clock_edges[MEMORIES];
  longint idle_clock_edges[MEMORIES];
  string names[MEMORIES];

  // pins of each memory
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    assign ce[bank] = hornet_lpm_tb.dut.g_bank[bank].u_sram.u_ram.ce_in;
    assign we[bank] = hornet_lpm_tb.dut.g_bank[bank].u_sram.u_ram.we_in;
    assign memory_clock[bank] = hornet_lpm_tb.dut.g_bank[bank].u_sram.u_ram.clk;
  end
  assign ce[BANKS] = hornet_lpm_tb.dut.u_allocator.u_free_list.u_ram.ce_in;
  assign we[BANKS] = hornet_lpm_tb.dut.u_allocator.u_free_list.u_ram.we_in;
  assign memory_clock[BANKS] = hornet_lpm_tb.dut.u_allocator.u_free_list.u_ram.clk;
  assign ce[BANKS + 1] = hornet_lpm_tb.dut.u_allocator.u_owner_table.u_ram.ce_in;
  assign we[BANKS + 1] = hornet_lpm_tb.dut.u_allocator.u_owner_table.u_ram.we_in;
  assign memory_clock[BANKS + 1] = hornet_lpm_tb.dut.u_allocator.u_owner_table.u_ram.clk;

  // rising edges at each memory's clock pin, and those without ce
  for (genvar memory = 0; memory < MEMORIES; memory++) begin : g_clock
    always @(posedge memory_clock[memory]) begin
      clock_edges[memory]++;
      if (ce[memory] !== 1'b1)
        idle_clock_edges[memory]++;
    end
  end

  initial begin
    for (int bank = 0; bank < BANKS; bank++)
      names[bank] = $sformatf("g_bank[%0d].u_sram.u_ram", bank);
    names[BANKS] = "u_allocator.u_free_list.u_ram";
    names[BANKS + 1] = "u_allocator.u_owner_table.u_ram";
    foreach (clock_edges[memory]) begin
      clock_edges[memory] = 0;
      idle_clock_edges[memory] = 0;
    end
    edge_count = 0;
    if (!$value$plusargs("memory_access_trace=%s", trace_path))
      $fatal(1, "memory access: +memory_access_trace=FILE is missing");
    trace_file = $fopen(trace_path, "w");
    if (trace_file == 0)
      $fatal(1, "memory access: %s cannot be written", trace_path);
    foreach (names[memory])
      $fwrite(trace_file, "memory %0d %s\n", memory, names[memory]);
  end

  // one line per core edge: ports as sampled at the edge, then r, w, - or x for each memory
  function automatic string access_codes();
    string codes;
    codes = "";
    for (int memory = 0; memory < MEMORIES; memory++)
      if (ce[memory] === 1'b0)
        codes = {codes, "-"};
      else if (ce[memory] === 1'b1 && we[memory] === 1'b1)
        codes = {codes, "w"};
      else if (ce[memory] === 1'b1 && we[memory] === 1'b0)
        codes = {codes, "r"};
      else
        codes = {codes, "x"};
    return codes;
  endfunction

  always @(posedge hornet_lpm_tb.clk_core) begin
    edge_count++;
    $fwrite(trace_file, "edge %0d %b %b %b %b %0d %b %b %b %s\n", edge_count, hornet_lpm_tb.rst_core_n,
            hornet_lpm_tb.upd_cmd_ready, hornet_lpm_tb.upd_cmd_valid,
            hornet_lpm_tb.upd_cmd_valid & hornet_lpm_tb.upd_cmd_ready, hornet_lpm_tb.upd_cmd_data[30:26],
            hornet_lpm_tb.upd_cpl_valid, hornet_lpm_tb.lkp_req_valid, hornet_lpm_tb.scan_en, access_codes());
  end

  final begin
    foreach (names[memory])
      $fwrite(trace_file, "clock %0d %0d %0d\n", memory, clock_edges[memory], idle_clock_edges[memory]);
    $fwrite(trace_file, "end %0d %0.3f\n", edge_count, $realtime);
    $fclose(trace_file);
  end

endmodule

bind hornet_lpm_tb memory_access_monitor u_memory_access ();
