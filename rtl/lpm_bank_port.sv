module lpm_bank_port #(
  parameter int BANK = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        lookup_request_valid,
  input  logic [10:0] lookup_request_address,
  output logic        lookup_word_valid,
  output logic [31:0] lookup_word_data,
  output logic        lookup_word_uncorrectable,

  input  logic        lane_req_valid,
  input  logic        lane_req_write,
  input  logic [10:0] lane_req_address,
  input  logic [31:0] lane_req_data,
  output logic        lane_req_grant,
  output logic        lane_rsp_valid,
  output logic [31:0] lane_rsp_data,
  output logic        lane_rsp_uncorrectable,

  input  logic        inject_arm,
  input  logic        inject_two,
  input  logic [3:0]  inject_bank,
  output logic        inject_taken,
  output logic        bank_sbe,
  output logic        bank_dbe,

  output logic        sram_ce,
  output logic        sram_we,
  output logic [10:0] sram_address,
  output logic [38:0] sram_write_data,
  input  logic [38:0] sram_read_data
);

  // lookup request
  logic        request_valid;
  logic [10:0] request_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= lookup_request_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_address <= lookup_request_address;
  end

  // copies of the last words read by lookups
  logic [1:0]        copy_valid;
  logic [1:0][10:0]  copy_address;
  logic [1:0][31:0]  copy_data;
  logic              copy_oldest;
  logic [1:0]        request_match;
  logic              copy_hit;

  for (genvar copy = 0; copy < 2; copy++) begin : g_match
    assign request_match[copy] = copy_valid[copy] & (copy_address[copy] == request_address);
  end

  assign copy_hit = |request_match;

  // arbitration, the lookup always wins
  logic lookup_read;
  logic lookup_from_copy;
  logic lane_write;
  logic lane_read;

  assign lookup_read = request_valid & !copy_hit;
  assign lookup_from_copy = request_valid & copy_hit;
  assign lane_req_grant = lane_req_valid & !lookup_read;
  assign lane_write = lane_req_grant & lane_req_write;
  assign lane_read = lane_req_grant & !lane_req_write;

  // error injection
  logic inject_armed;
  logic inject_used;
  logic inject_now;

  assign inject_now = lane_write & inject_armed & !inject_used;

  // the arm is ignored after use until it is seen low, so a late clear cannot inject twice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_armed <= 1'b0;
      inject_used <= 1'b0;
      inject_taken <= 1'b0;
    end else begin
      inject_armed <= inject_arm & (inject_bank == 4'(BANK));
      inject_used <= inject_now | (inject_used & inject_armed);
      inject_taken <= inject_now;
    end
  end

  // bank access
  logic [38:0] lane_codeword;

  lpm_ecc_encode u_encode (
    .data(lane_req_data),
    .codeword(lane_codeword)
  );

  assign sram_ce = lookup_read | lane_req_valid;
  assign sram_we = lane_write;
  assign sram_address = lookup_read ? request_address : lane_req_address;
  assign sram_write_data = lane_codeword ^ {37'd0, inject_now & inject_two, inject_now};

  // lane writes to copied addresses
  logic [1:0] lane_update;

  for (genvar copy = 0; copy < 2; copy++) begin : g_update
    assign lane_update[copy] = lane_write & copy_valid[copy] & (copy_address[copy] == lane_req_address);
  end

  // snapshot of the matching copy, with this edge's lane write applied
  logic        read_by_lookup;
  logic        read_by_lane;
  logic        from_copy;
  logic [10:0] held_address;
  logic [31:0] snapshot_data;
  logic [31:0] snapshot_next;
  logic        snapshot_clk;

  always_comb begin
    if (|(request_match & lane_update) & !inject_now) begin
      snapshot_next = lane_req_data;
    end else if (request_match[0]) begin
      snapshot_next = copy_data[0];
    end else begin
      snapshot_next = copy_data[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_by_lookup <= 1'b0;
      read_by_lane <= 1'b0;
      from_copy <= 1'b0;
    end else begin
      read_by_lookup <= lookup_read;
      read_by_lane <= lane_read;
      from_copy <= lookup_from_copy;
    end
  end

  lpm_clock_gate u_snapshot_gate (
    .clk(clk),
    .enable(request_valid | !rst_n),
    .test_enable(test_enable),
    .gated_clk(snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    held_address <= request_address;
    snapshot_data <= snapshot_next;
  end

  // correction of every word read
  logic [31:0] read_data;
  logic        read_corrected;
  logic        read_uncorrectable;

  lpm_ecc_decode u_decode (
    .codeword(sram_read_data),
    .data(read_data),
    .corrected(read_corrected),
    .uncorrectable(read_uncorrectable)
  );

  // a lane write to the held address overrides the word read or copied
  logic held_lane_match;
  logic word_override;
  logic word_spoiled;

  assign held_lane_match = lane_write & (lane_req_address == held_address);
  assign word_override = held_lane_match & !inject_now;
  assign word_spoiled = held_lane_match & inject_now;

  // lookup word
  logic [31:0] word_next;
  logic        word_clk;

  always_comb begin
    if (word_override) begin
      word_next = lane_req_data;
    end else if (read_by_lookup) begin
      word_next = read_data;
    end else begin
      word_next = snapshot_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_word_valid <= 1'b0;
      lookup_word_uncorrectable <= 1'b0;
    end else begin
      lookup_word_valid <= read_by_lookup | from_copy;
      lookup_word_uncorrectable <= read_by_lookup & read_uncorrectable & !word_override;
    end
  end

  lpm_clock_gate u_word_gate (
    .clk(clk),
    .enable(read_by_lookup | from_copy | !rst_n),
    .test_enable(test_enable),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    lookup_word_data <= word_next;
  end

  // insertion of a word read by a lookup
  logic       insert;
  logic [1:0] insert_match;
  logic       insert_target;
  logic [1:0] insert_here;

  for (genvar copy = 0; copy < 2; copy++) begin : g_insert
    assign insert_match[copy] = copy_valid[copy] & (copy_address[copy] == held_address);
    assign insert_here[copy] = insert & (insert_target == copy[0]);
  end

  // double-bit errors and injected writes never enter a copy
  assign insert = read_by_lookup & (word_override | !read_uncorrectable) & !word_spoiled;
  assign insert_target = insert_match[0] ? 1'b0 : insert_match[1] ? 1'b1 : copy_oldest;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_oldest <= 1'b0;
    end else if (insert) begin
      copy_oldest <= !insert_target;
    end
  end

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic        valid;
    logic [10:0] address;
    logic [31:0] data;
    logic        copy_clk;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid <= 1'b0;
      end else if (insert_here[copy]) begin
        valid <= 1'b1;
      end else if (lane_update[copy] & inject_now) begin
        valid <= 1'b0;
      end
    end

    // the gate opens on any lookup read, since whether the word enters depends on its check bits, which come
    // too late in the cycle for the gate's enable; the registers hold when it does not
    lpm_clock_gate u_copy_gate (
      .clk(clk),
      .enable(read_by_lookup | lane_update[copy] | !rst_n),
      .test_enable(test_enable),
      .gated_clk(copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      if (insert_here[copy]) begin
        address <= held_address;
        data <= word_next;
      end else if (lane_update[copy]) begin
        data <= lane_req_data;
      end
    end

    assign copy_valid[copy] = valid;
    assign copy_address[copy] = address;
    assign copy_data[copy] = data;
  end

  // lane read response
  logic lane_rsp_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_rsp_valid <= 1'b0;
      lane_rsp_uncorrectable <= 1'b0;
    end else begin
      lane_rsp_valid <= read_by_lane;
      lane_rsp_uncorrectable <= read_by_lane & read_uncorrectable;
    end
  end

  lpm_clock_gate u_lane_rsp_gate (
    .clk(clk),
    .enable(read_by_lane | !rst_n),
    .test_enable(test_enable),
    .gated_clk(lane_rsp_clk)
  );

  always_ff @(posedge lane_rsp_clk) begin
    lane_rsp_data <= read_data;
  end

  // error pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_sbe <= 1'b0;
      bank_dbe <= 1'b0;
    end else begin
      bank_sbe <= (read_by_lookup | read_by_lane) & read_corrected;
      bank_dbe <= (read_by_lookup | read_by_lane) & read_uncorrectable;
    end
  end

endmodule
