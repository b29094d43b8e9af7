module lpm_ring_event_counter #(
  parameter int STEP_BITS = 1,
  parameter bit SATURATE = 1'b1
) (
  input  logic clk,
  input  logic reset_n,
  input  logic test_enable,
  input  logic clear,
  input  logic [STEP_BITS-1:0] step,
  output logic [15:0] count
);

  logic [16:0] sum;
  logic [15:0] next_count;
  logic enable;

  assign sum = {1'b0, count} + 17'(step);

  always_comb begin
    if (clear) begin
      next_count = '0;
    end else if (SATURATE && sum[16]) begin
      next_count = '1;
    end else begin
      next_count = sum[15:0];
    end
  end

  assign enable = clear | (step != '0);

  lpm_ring_gated_register #(
    .WIDTH(16),
    .HAS_RESET(1'b1)
  ) u_count (
    .clk(clk),
    .reset_n(reset_n),
    .test_enable(test_enable),
    .enable(enable),
    .d(next_count),
    .q(count)
  );

endmodule
