module lpm_ring_node (
  input  logic clk_ring,
  input  logic rst_ring_n,
  input  logic rst_ring_stage2_n,
  input  logic rst_ring_stage3_n,
  input  logic [15:0] ring_in_data,
  input  logic ring_in_frame,
  output logic [15:0] ring_out_data,
  output logic ring_out_frame,
  output logic sensor_start,
  output logic [1:0] sensor_select,
  input  logic [9:0] sensor_code,
  input  logic sensor_done,
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic rst_core_stage2_n,
  input  logic rst_core_stage3_n,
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
  output logic [3:0] inject_bank,
  input  logic scan_en
);

  localparam logic [3:0] ADDRESS_ID = 4'h0;
  localparam logic [3:0] ADDRESS_SCRATCH = 4'h1;
  localparam logic [3:0] ADDRESS_SENSOR_CTRL = 4'h2;
  localparam logic [3:0] ADDRESS_SENSOR_STATUS = 4'h3;
  localparam logic [3:0] ADDRESS_CORE_ADDR = 4'h8;
  localparam logic [3:0] ADDRESS_CORE_WDATA = 4'h9;
  localparam logic [3:0] ADDRESS_CORE_CTRL = 4'hA;
  localparam logic [3:0] ADDRESS_CORE_STATUS = 4'hB;
  localparam logic [3:0] ADDRESS_CORE_RDATA = 4'hC;

  localparam logic [15:0] ID_VALUE = 16'h4C50;
  localparam logic [4:0] OPEN_WAIT_CYCLES = 5'd20;
  localparam logic [3:0] STATUS_OK = 4'd0;
  localparam logic [3:0] STATUS_NO_REGISTER = 4'd1;

  typedef enum logic [1:0] {
    MAILBOX_IDLE,
    MAILBOX_PREPARE,
    MAILBOX_REQUEST
  } mailbox_state_t;

  logic previous_frame;
  logic header_in;
  logic [15:0] stage_word;
  logic stage_valid;
  logic [1:0] stage_position;
  logic stage_header;
  logic stage_last;

  logic [1:0] header_type;
  logic [5:0] header_hops;
  logic header_request;
  logic header_local;
  logic address_mapped;
  logic address_read_only;
  logic address_refused;

  logic frame_local;
  logic frame_write;
  logic frame_refused;
  logic [3:0] frame_address;

  logic [15:0] next_word;
  logic [15:0] read_value;
  logic [15:0] out_data;
  logic out_frame;

  logic register_write;
  logic write_scratch;
  logic write_sensor_ctrl;
  logic write_core_addr;
  logic write_core_wdata;
  logic write_core_ctrl;

  logic [15:0] scratch;
  logic [7:0] core_address;
  logic [15:0] core_write_data;
  logic core_ctrl_write;
  logic sensor_done_q;
  logic [9:0] sensor_code_q;

  mailbox_state_t mailbox_state;
  logic busy;
  logic start;
  logic core_done;
  logic core_error;
  logic core_running;
  logic core_in_reset;
  logic request;
  logic [14:0] held;
  logic acknowledge;
  logic ready;
  logic acknowledge_synced;
  logic ready_synced;
  logic ready_echo;
  logic ring_running;
  logic ready_echo_synced;
  logic [4:0] open_wait;
  logic core_open;
  logic core_request;
  logic registers_ready;
  logic core_lost;
  logic capture;
  logic [15:0] core_read_data;
  logic [15:0] core_read_result;
  logic [15:0] core_read_next;
  logic core_read_enable;

  // input stage
  assign header_in = ring_in_frame & !previous_frame;

  always_ff @(posedge clk_ring) begin
    previous_frame <= ring_in_frame;
    stage_word <= ring_in_data;
  end

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_stage3_n) begin
      stage_valid <= 1'b0;
      stage_position <= '0;
    end else if (header_in) begin
      stage_valid <= 1'b1;
      stage_position <= 2'd0;
    end else if (ring_in_frame && stage_valid && stage_position != 2'd2) begin
      stage_valid <= 1'b1;
      stage_position <= stage_position + 2'd1;
    end else begin
      stage_valid <= 1'b0;
      stage_position <= 2'd0;
    end
  end

  assign stage_header = stage_valid & (stage_position == 2'd0);
  assign stage_last = stage_valid & (stage_position == 2'd2);

  // the status of a local request depends on word 1, which is on the input
  // while the header is in the stage, so the node latency is two ring cycles.
  assign header_type = stage_word[15:14];
  assign header_hops = stage_word[13:8];
  assign header_request = !header_type[1];
  assign header_local = header_request & (header_hops == 6'd0);

  always_comb begin
    address_mapped = 1'b0;
    address_read_only = 1'b0;
    if (ring_in_data[15:4] == 12'h000) begin
      case (ring_in_data[3:0])
        ADDRESS_ID, ADDRESS_SENSOR_STATUS, ADDRESS_CORE_STATUS, ADDRESS_CORE_RDATA: begin
          address_mapped = 1'b1;
          address_read_only = 1'b1;
        end
        ADDRESS_SCRATCH, ADDRESS_SENSOR_CTRL, ADDRESS_CORE_ADDR, ADDRESS_CORE_WDATA, ADDRESS_CORE_CTRL: begin
          address_mapped = 1'b1;
        end
        default: begin
          address_mapped = 1'b0;
        end
      endcase
    end
  end

  assign address_refused = !address_mapped | (header_type[0] & address_read_only);

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_stage3_n) begin
      frame_local <= 1'b0;
      frame_write <= 1'b0;
      frame_refused <= 1'b0;
      frame_address <= '0;
    end else if (stage_header) begin
      frame_local <= header_local;
      frame_write <= header_type[0];
      frame_refused <= address_refused;
      frame_address <= ring_in_data[3:0];
    end
  end

  // register read
  always_comb begin
    case (frame_address)
      ADDRESS_ID: read_value = ID_VALUE;
      ADDRESS_SCRATCH: read_value = scratch;
      ADDRESS_SENSOR_CTRL: read_value = {13'h0000, sensor_select, 1'b0};
      ADDRESS_SENSOR_STATUS: read_value = {sensor_done_q, 5'h00, sensor_code_q};
      ADDRESS_CORE_ADDR: read_value = {8'h00, core_address};
      ADDRESS_CORE_WDATA: read_value = core_write_data;
      ADDRESS_CORE_CTRL: read_value = {14'h0000, core_ctrl_write, 1'b0};
      ADDRESS_CORE_STATUS: read_value = {13'h0000, core_error, core_done, busy};
      ADDRESS_CORE_RDATA: read_value = core_read_result;
      default: read_value = 16'h0000;
    endcase
  end

  // output word
  always_comb begin
    next_word = stage_word;
    if (stage_header && header_request && !header_local) begin
      next_word = {header_type, header_hops - 6'd1, stage_word[7:0]};
    end else if (stage_header && header_local) begin
      next_word = {1'b1, header_type[0], 6'd0, stage_word[7:4], address_refused ? STATUS_NO_REGISTER : STATUS_OK};
    end else if (stage_last && frame_local && !frame_write) begin
      next_word = frame_refused ? 16'h0000 : read_value;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_stage3_n) begin
      out_frame <= 1'b0;
      out_data <= '0;
    end else begin
      out_frame <= stage_valid;
      out_data <= stage_valid ? next_word : 16'h0000;
    end
  end

  // frame closes from stage 2 of the ring reset
  assign ring_out_frame = out_frame & rst_ring_stage2_n;
  assign ring_out_data = out_data & {16{ring_out_frame}};

  // register write
  assign register_write = stage_last & frame_local & frame_write & !frame_refused;
  assign write_scratch = register_write & (frame_address == ADDRESS_SCRATCH);
  assign write_sensor_ctrl = register_write & (frame_address == ADDRESS_SENSOR_CTRL);
  assign write_core_addr = register_write & (frame_address == ADDRESS_CORE_ADDR);
  assign write_core_wdata = register_write & (frame_address == ADDRESS_CORE_WDATA);
  assign write_core_ctrl = register_write & (frame_address == ADDRESS_CORE_CTRL);

  lpm_ring_gated_register #(
    .WIDTH(16),
    .HAS_RESET(1'b1)
  ) u_scratch (
    .clk(clk_ring),
    .reset_n(rst_ring_stage3_n),
    .test_enable(scan_en),
    .enable(write_scratch),
    .d(stage_word),
    .q(scratch)
  );

  lpm_ring_gated_register #(
    .WIDTH(16),
    .HAS_RESET(1'b1)
  ) u_core_write_data (
    .clk(clk_ring),
    .reset_n(rst_ring_stage3_n),
    .test_enable(scan_en),
    .enable(write_core_wdata),
    .d(stage_word),
    .q(core_write_data)
  );

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_stage3_n) begin
      core_address <= '0;
      core_ctrl_write <= 1'b0;
    end else begin
      if (write_core_addr) begin
        core_address <= stage_word[7:0];
      end
      if (write_core_ctrl && !busy) begin
        core_ctrl_write <= stage_word[1];
      end
    end
  end

  // sensor control
  always_ff @(posedge clk_ring) begin
    if (!rst_ring_stage3_n) begin
      sensor_start <= 1'b0;
      sensor_select <= '0;
      sensor_done_q <= 1'b0;
      sensor_code_q <= '0;
    end else begin
      sensor_start <= write_sensor_ctrl & stage_word[0];
      if (write_sensor_ctrl) begin
        sensor_select <= stage_word[2:1];
      end
      sensor_done_q <= sensor_done;
      sensor_code_q <= sensor_code;
    end
  end

  // core reset and handshake seen from the ring domain
  lpm_sync #(
    .STAGES(2)
  ) u_core_reset_sync (
    .clk(clk_ring),
    .d(rst_core_n),
    .q(core_running)
  );

  lpm_sync #(
    .STAGES(2)
  ) u_acknowledge_sync (
    .clk(clk_ring),
    .d(acknowledge),
    .q(acknowledge_synced)
  );

  lpm_sync #(
    .STAGES(2)
  ) u_ready_sync (
    .clk(clk_ring),
    .d(ready),
    .q(ready_synced)
  );

  assign core_in_reset = !core_running;

  // core access mailbox
  assign busy = (mailbox_state != MAILBOX_IDLE);
  assign start = write_core_ctrl & stage_word[0] & !busy;

  // held stable from the start of an access until its request is low again. only
  // bits 15 and 4:0 of the write data cross, because no core register keeps others.
  lpm_ring_gated_register #(
    .WIDTH(15),
    .HAS_RESET(1'b0)
  ) u_held (
    .clk(clk_ring),
    .reset_n(rst_ring_stage3_n),
    .test_enable(scan_en),
    .enable(start),
    .d({stage_word[1], core_address, core_write_data[15], core_write_data[4:0]}),
    .q(held)
  );

  // ready is low from a core reset until the ring side has seen it low, so a
  // low ready seen at any time after the start ends the access with error.
  assign core_lost = core_in_reset | !ready_synced;
  assign capture = (mailbox_state == MAILBOX_REQUEST) & acknowledge_synced & !core_lost;

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_stage3_n) begin
      mailbox_state <= MAILBOX_IDLE;
      request <= 1'b0;
      core_done <= 1'b0;
      core_error <= 1'b0;
    end else begin
      case (mailbox_state)
        MAILBOX_IDLE: begin
          if (start) begin
            core_done <= core_lost;
            core_error <= core_lost;
            if (!core_lost) begin
              mailbox_state <= MAILBOX_PREPARE;
            end
          end
        end
        MAILBOX_PREPARE: begin
          if (core_lost) begin
            mailbox_state <= MAILBOX_IDLE;
            core_done <= 1'b1;
            core_error <= 1'b1;
          end else if (!acknowledge_synced) begin
            mailbox_state <= MAILBOX_REQUEST;
            request <= 1'b1;
          end
        end
        default: begin
          if (core_lost) begin
            mailbox_state <= MAILBOX_IDLE;
            request <= 1'b0;
            core_done <= 1'b1;
            core_error <= 1'b1;
          end else if (acknowledge_synced) begin
            mailbox_state <= MAILBOX_IDLE;
            request <= 1'b0;
            core_done <= 1'b1;
          end
        end
      endcase
    end
  end

  // ready as the mailbox last saw it. the mailbox raises no request while it
  // sees ready low, so a low echo means that no request is left from before.
  always_ff @(posedge clk_ring) begin
    if (!rst_ring_stage3_n) begin
      ready_echo <= 1'b0;
    end else begin
      ready_echo <= ready_synced;
    end
  end

  // read data under the synchronized acknowledge
  assign core_read_enable = (capture & !held[14]) | (start & core_lost) | (busy & core_lost);
  assign core_read_next = capture ? core_read_data : 16'h0000;

  lpm_ring_gated_register #(
    .WIDTH(16),
    .HAS_RESET(1'b1)
  ) u_core_read_result (
    .clk(clk_ring),
    .reset_n(rst_ring_stage3_n),
    .test_enable(scan_en),
    .enable(core_read_enable),
    .d(core_read_next),
    .q(core_read_result)
  );

  // ring reset, handshake request and ready echo seen from the core domain
  lpm_sync #(
    .STAGES(2)
  ) u_ring_reset_sync (
    .clk(clk_core),
    .d(rst_ring_n),
    .q(ring_running)
  );

  lpm_sync #(
    .STAGES(2)
  ) u_ready_echo_sync (
    .clk(clk_core),
    .d(ready_echo),
    .q(ready_echo_synced)
  );

  // after a core reset the core side takes no request until the ring side has
  // echoed the low ready, since a request raised before that can stem from a
  // view of the core from before the reset. the ring domain must also be out of
  // reset, since its flops hold any value until its reset has acted.
  //
  // the echo is not read for OPEN_WAIT_CYCLES after the reset. a second core
  // reset can follow the first before the ring side has echoed the ready that
  // rose between them, and the low echo left from the first would open the gate
  // to a request raised on that ready. 20 core cycles cover two ring cycles and
  // the echo synchronizer at 1.4 GHz with five cycles to spare.
  always_ff @(posedge clk_core) begin
    if (!rst_core_stage3_n) begin
      open_wait <= '0;
    end else if (open_wait != OPEN_WAIT_CYCLES) begin
      open_wait <= open_wait + 5'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_stage3_n) begin
      core_open <= 1'b0;
    end else if (open_wait == OPEN_WAIT_CYCLES && ring_running && !ready_echo_synced) begin
      core_open <= 1'b1;
    end
  end

  // the gate opens only while the request is low, so it never shortens a request
  assign core_request = request & core_open;

  always_ff @(posedge clk_core) begin
    if (!rst_core_stage3_n) begin
      ready <= 1'b0;
    end else begin
      ready <= registers_ready & core_open;
    end
  end

  lpm_ring_core_registers u_core (
    .clk_core(clk_core),
    .rst_core_stage2_n(rst_core_stage2_n),
    .rst_core_stage3_n(rst_core_stage3_n),
    .scan_en(scan_en),
    .request(core_request),
    .request_address(held[13:6]),
    .request_data(held[5:0]),
    .request_write(held[14]),
    .acknowledge(acknowledge),
    .ready(registers_ready),
    .read_data(core_read_data),
    .clear_done(clear_done),
    .free_blocks(free_blocks),
    .bank_sbe(bank_sbe),
    .bank_dbe(bank_dbe),
    .lane_wait(lane_wait),
    .cmd_done(cmd_done),
    .dbe_index_valid(dbe_index_valid),
    .dbe_index(dbe_index),
    .inject_taken(inject_taken),
    .inject_arm(inject_arm),
    .inject_two(inject_two),
    .inject_bank(inject_bank)
  );

endmodule
