module lpm_ring_core_registers (
  input  logic clk_core,
  input  logic rst_core_stage2_n,
  input  logic rst_core_stage3_n,
  input  logic scan_en,
  input  logic request,
  input  logic [7:0] request_address,
  input  logic [5:0] request_data,
  input  logic request_write,
  output logic acknowledge,
  output logic ready,
  output logic [15:0] read_data,
  input  logic clear_done,
  input  logic [6:0] free_blocks,
  input  logic [15:0] bank_sbe,
  input  logic [15:0] bank_dbe,
  input  logic lane_wait,
  input  logic cmd_done,
  input  logic dbe_index_valid,
  input  logic [14:0] dbe_index,
  input  logic [15:0] inject_taken,
  output logic inject_arm,
  output logic inject_two,
  output logic [3:0] inject_bank
);

  localparam logic [7:0] ADDRESS_STATUS = 8'h00;
  localparam logic [7:0] ADDRESS_FREE_BLOCKS = 8'h01;
  localparam logic [7:0] ADDRESS_SBE_COUNT = 8'h02;
  localparam logic [7:0] ADDRESS_DBE_COUNT = 8'h03;
  localparam logic [7:0] ADDRESS_DBE_INDEX = 8'h04;
  localparam logic [7:0] ADDRESS_LANE_WAIT = 8'h05;
  localparam logic [7:0] ADDRESS_CMD_COUNT = 8'h06;
  localparam logic [7:0] ADDRESS_INJECT = 8'h07;

  typedef enum logic [1:0] {
    WAIT_LOW,
    IDLE,
    ACCESS,
    ACKNOWLEDGE
  } state_t;

  state_t state;
  logic request_synced;
  logic accept;
  logic [14:0] captured;
  logic [7:0] address;
  logic [5:0] data;
  logic write;
  logic write_strobe;
  logic [15:0] read_value;

  logic clear_done_q;
  logic [6:0] free_blocks_q;
  logic [15:0] bank_sbe_q;
  logic [15:0] bank_dbe_q;
  logic lane_wait_q;
  logic cmd_done_q;
  logic dbe_index_valid_q;
  logic [14:0] dbe_index_q;
  logic [4:0] sbe_step;
  logic [4:0] dbe_step;

  logic [15:0] sbe_count;
  logic [15:0] dbe_count;
  logic [15:0] lane_wait_count;
  logic [15:0] cmd_count;
  logic [15:0] dbe_index_register;
  logic [15:0] dbe_index_next;
  logic dbe_index_enable;
  logic clear_sbe;
  logic clear_dbe;
  logic clear_dbe_index;
  logic clear_lane_wait;
  logic clear_cmd_count;
  logic write_inject;

  function automatic logic [4:0] count_ones(input logic [15:0] bits);
    logic [4:0] total;
    total = '0;
    for (int i = 0; i < 16; i++) begin
      total = total + 5'(bits[i]);
    end
    return total;
  endfunction

  // request from the ring domain
  lpm_sync #(
    .STAGES(2)
  ) u_request_sync (
    .clk(clk_core),
    .d(request),
    .q(request_synced)
  );

  // handshake
  assign accept = (state == IDLE) & request_synced & rst_core_stage2_n;

  always_ff @(posedge clk_core) begin
    if (!rst_core_stage3_n) begin
      state <= WAIT_LOW;
      acknowledge <= 1'b0;
      ready <= 1'b0;
    end else begin
      case (state)
        WAIT_LOW: begin
          if (!request_synced) begin
            state <= IDLE;
            ready <= 1'b1;
          end
        end
        IDLE: begin
          if (accept) begin
            state <= ACCESS;
          end
        end
        ACCESS: begin
          state <= ACKNOWLEDGE;
          acknowledge <= 1'b1;
        end
        default: begin
          if (!request_synced) begin
            state <= IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // request capture under the synchronized request
  lpm_ring_gated_register #(
    .WIDTH(15),
    .HAS_RESET(1'b0)
  ) u_captured (
    .clk(clk_core),
    .reset_n(rst_core_stage3_n),
    .test_enable(scan_en),
    .enable(accept),
    .d({request_write, request_address, request_data}),
    .q(captured)
  );

  assign write = captured[14];
  assign address = captured[13:6];
  assign data = captured[5:0];
  assign write_strobe = (state == ACCESS) & write;

  // status inputs
  always_ff @(posedge clk_core) begin
    if (!rst_core_stage3_n) begin
      clear_done_q <= 1'b0;
      free_blocks_q <= '0;
      bank_sbe_q <= '0;
      bank_dbe_q <= '0;
      lane_wait_q <= 1'b0;
      cmd_done_q <= 1'b0;
      dbe_index_valid_q <= 1'b0;
      dbe_index_q <= '0;
      sbe_step <= '0;
      dbe_step <= '0;
    end else begin
      clear_done_q <= clear_done;
      free_blocks_q <= free_blocks;
      bank_sbe_q <= bank_sbe;
      bank_dbe_q <= bank_dbe;
      lane_wait_q <= lane_wait;
      cmd_done_q <= cmd_done;
      dbe_index_valid_q <= dbe_index_valid;
      dbe_index_q <= dbe_index;
      sbe_step <= count_ones(bank_sbe_q);
      dbe_step <= count_ones(bank_dbe_q);
    end
  end

  // counters
  assign clear_sbe = write_strobe & (address == ADDRESS_SBE_COUNT);
  assign clear_dbe = write_strobe & (address == ADDRESS_DBE_COUNT);
  assign clear_dbe_index = write_strobe & (address == ADDRESS_DBE_INDEX);
  assign clear_lane_wait = write_strobe & (address == ADDRESS_LANE_WAIT);
  assign clear_cmd_count = write_strobe & (address == ADDRESS_CMD_COUNT);
  assign write_inject = write_strobe & (address == ADDRESS_INJECT);

  lpm_ring_event_counter #(
    .STEP_BITS(5),
    .SATURATE(1'b1)
  ) u_sbe_count (
    .clk(clk_core),
    .reset_n(rst_core_stage3_n),
    .test_enable(scan_en),
    .clear(clear_sbe),
    .step(sbe_step),
    .count(sbe_count)
  );

  lpm_ring_event_counter #(
    .STEP_BITS(5),
    .SATURATE(1'b1)
  ) u_dbe_count (
    .clk(clk_core),
    .reset_n(rst_core_stage3_n),
    .test_enable(scan_en),
    .clear(clear_dbe),
    .step(dbe_step),
    .count(dbe_count)
  );

  lpm_ring_event_counter #(
    .STEP_BITS(1),
    .SATURATE(1'b1)
  ) u_lane_wait_count (
    .clk(clk_core),
    .reset_n(rst_core_stage3_n),
    .test_enable(scan_en),
    .clear(clear_lane_wait),
    .step(lane_wait_q),
    .count(lane_wait_count)
  );

  lpm_ring_event_counter #(
    .STEP_BITS(1),
    .SATURATE(1'b0)
  ) u_cmd_count (
    .clk(clk_core),
    .reset_n(rst_core_stage3_n),
    .test_enable(scan_en),
    .clear(clear_cmd_count),
    .step(cmd_done_q),
    .count(cmd_count)
  );

  // first uncorrectable index since the reset or the last write. a write clears the entries of its own cycle too,
  // since the clear is taken ahead of them
  assign dbe_index_enable = clear_dbe_index | (dbe_index_valid_q & !dbe_index_register[15]);
  assign dbe_index_next = clear_dbe_index ? 16'h0000 : {1'b1, dbe_index_q};

  lpm_ring_gated_register #(
    .WIDTH(16),
    .HAS_RESET(1'b1)
  ) u_dbe_index (
    .clk(clk_core),
    .reset_n(rst_core_stage3_n),
    .test_enable(scan_en),
    .enable(dbe_index_enable),
    .d(dbe_index_next),
    .q(dbe_index_register)
  );

  // error injection
  always_ff @(posedge clk_core) begin
    if (!rst_core_stage3_n) begin
      inject_arm <= 1'b0;
      inject_two <= 1'b0;
      inject_bank <= '0;
    end else if (write_inject) begin
      inject_arm <= data[5];
      inject_two <= data[4];
      inject_bank <= data[3:0];
    end else if (inject_taken[inject_bank]) begin
      inject_arm <= 1'b0;
    end
  end

  // read
  always_comb begin
    case (address)
      ADDRESS_STATUS: read_value = {15'h0000, clear_done_q};
      ADDRESS_FREE_BLOCKS: read_value = {9'h000, free_blocks_q};
      ADDRESS_SBE_COUNT: read_value = sbe_count;
      ADDRESS_DBE_COUNT: read_value = dbe_count;
      ADDRESS_DBE_INDEX: read_value = dbe_index_register;
      ADDRESS_LANE_WAIT: read_value = lane_wait_count;
      ADDRESS_CMD_COUNT: read_value = cmd_count;
      ADDRESS_INJECT: read_value = {inject_arm, 10'h000, inject_two, inject_bank};
      default: read_value = 16'h0000;
    endcase
  end

  // read data has no reset. a core reset must not change it under an acknowledge
  // that the ring side has not seen yet.
  lpm_ring_gated_register #(
    .WIDTH(16),
    .HAS_RESET(1'b0)
  ) u_read_data (
    .clk(clk_core),
    .reset_n(rst_core_stage3_n),
    .test_enable(scan_en),
    .enable(state == ACCESS),
    .d(read_value),
    .q(read_data)
  );

endmodule
