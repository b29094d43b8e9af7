module lpm_sram_64x21 (
  input  logic        clk,
  input  logic        ce,
  input  logic        test_enable,
  input  logic        we,
  input  logic [5:0]  address,
  input  logic [20:0] write_data,
  output logic [20:0] read_data
);

  // the memory's clock pin takes an edge only in the cycles that access it, and every edge in shift
  logic ram_clk;

  lpm_clock_gate u_clock_gate (
    .clk(clk),
    .enable(ce),
    .test_enable(test_enable),
    .gated_clk(ram_clk)
  );

  fakeram7_64x21 u_ram (
    .clk(ram_clk),
    .ce_in(ce),
    .we_in(we),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
