module lpm_sram_2048x39 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [10:0] address,
  input  logic [38:0] write_data,
  output logic [38:0] read_data
);

  fakeram7_2048x39 u_ram (
    .clk(clk),
    .ce_in(ce),
    .we_in(we),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
