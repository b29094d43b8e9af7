module hornet_sensor (
  input        clk,
  input        start,
  input  [1:0] sel,
  output [9:0] code,
  output       done
);

  reg [9:0] code_value;
  reg done_value;
  reg converting;
  reg [4:0] remaining;
  reg [1:0] selected;

  // power-up state, because the sensor has no reset pin
  initial begin
    code_value = 10'h000;
    done_value = 1'b0;
    converting = 1'b0;
    remaining = 5'd0;
    selected = 2'd0;
  end

  // done rises at the 20th edge after the edge that samples start
  always @(posedge clk) begin
    if (start) begin
      done_value <= 1'b0;
      converting <= 1'b1;
      remaining <= 5'd19;
      selected <= sel;
    end else if (converting) begin
      if (remaining == 5'd0) begin
        done_value <= 1'b1;
        code_value <= 10'h05A + {selected, 8'h00};
        converting <= 1'b0;
      end else begin
        remaining <= remaining - 5'd1;
      end
    end
  end

  assign code = code_value;
  assign done = done_value;

endmodule
