module lpm_ring_gated_register #(
  parameter int WIDTH = 16,
  parameter bit HAS_RESET = 1'b1
) (
  input  logic clk,
  input  logic reset_n,
  input  logic test_enable,
  input  logic enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic gate_enable;
  logic gated_clk;

  // open during reset so the group sees its synchronous reset
  assign gate_enable = enable | (HAS_RESET & !reset_n);

  lpm_clock_gate u_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (HAS_RESET && !reset_n) begin
      q <= '0;
    end else begin
      q <= d;
    end
  end

endmodule
