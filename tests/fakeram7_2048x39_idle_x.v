module fakeram7_2048x39 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [10:0] addr_in,
  input  wire [38:0] wd_in,
  output reg  [38:0] rd_out
);

  reg [38:0] memory [0:2047];

  always @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
  end

  always @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= {39{1'bx}};
    end
  end

  // the macro's clock pin is gated by ce, so the word is also made unknown at each edge of the bench's ungated
  // core clock without a read, and read data is valid only in the cycle after the read
  wire core_clk = $root.hornet_lpm_memory_clock_tb.clk_core;

  always @(posedge core_clk) begin
    if (!(ce_in && !we_in)) begin
      rd_out <= {39{1'bx}};
    end
  end

endmodule
