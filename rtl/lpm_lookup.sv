module lpm_lookup (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            rst_early_n,
  input  logic            test_enable,
  input  logic            clear_done,

  input  logic            lkp_req_valid,
  input  logic [21:0]     lkp_req_key,
  output logic            lkp_rsp_valid,
  output logic            lkp_rsp_hit,
  output logic [15:0]     lkp_rsp_next_hop,
  output logic [4:0]      lkp_rsp_length,

  output logic [7:0]      first_request_valid,
  output logic [10:0]     first_request_address,
  input  logic [7:0]      first_word_valid,
  input  logic [7:0][31:0] first_word_data,
  input  logic [7:0]      first_word_uncorrectable,

  output logic [7:0]      second_request_valid,
  output logic [10:0]     second_request_address,
  input  logic [7:0]      second_word_valid,
  input  logic [7:0][31:0] second_word_data,
  input  logic [7:0]      second_word_uncorrectable
);

  import lpm_pkg::*;

  // edge t: input register
  logic        valid_0;
  logic [21:0] key_0;
  logic        key_clk;
  logic        clear_done_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_0 <= 1'b0;
      clear_done_q <= 1'b0;
    end else begin
      valid_0 <= lkp_req_valid;
      clear_done_q <= clear_done;
    end
  end

  lpm_clock_gate u_key_gate (
    .clk(clk),
    .enable(lkp_req_valid | !rst_n),
    .test_enable(test_enable),
    .gated_clk(key_clk)
  );

  always_ff @(posedge key_clk) begin
    key_0 <= lkp_req_key;
  end

  // edge t+1: first-level request, registered at the bank ports
  // during the clear no bank is read, so the lookup ends as a miss
  for (genvar bank = 0; bank < 8; bank++) begin : g_first_request
    assign first_request_valid[bank] = valid_0 & clear_done_q & (key_0[10:8] == 3'(bank));
  end

  assign first_request_address = key_0[21:11];

  // edges t+1 to t+3: carry the key bits of the second level
  logic       valid_1;
  logic       valid_2;
  logic       valid_3;
  logic [7:0] key_1;
  logic [7:0] key_2;
  logic [7:0] key_3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
    end else begin
      valid_1 <= valid_0;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
    end
  end

  always_ff @(posedge clk) begin
    key_1 <= key_0[7:0];
    key_2 <= key_1;
    key_3 <= key_2;
  end

  // edge t+4: first-level select, second-level request at the bank ports
  entry_t first_entry;
  logic   first_uncorrectable;
  logic   first_route;
  logic   first_pointer;

  // only the bank that served the lookup drives a word
  always_comb begin
    first_entry = '0;
    for (int bank = 0; bank < 8; bank++) begin
      first_entry = first_entry | ({32{first_word_valid[bank]}} & first_word_data[bank]);
    end
  end

  assign first_uncorrectable = |(first_word_valid & first_word_uncorrectable);
  assign first_route = (first_entry.kind == KIND_ROUTE) & !first_uncorrectable;
  assign first_pointer = (first_entry.kind == KIND_POINTER) & !first_uncorrectable;

  for (genvar bank = 0; bank < 8; bank++) begin : g_second_request
    assign second_request_valid[bank] = first_pointer & (key_3[2:0] == 3'(bank));
  end

  assign second_request_address = {first_entry.value[5:0], key_3[7:3]};

  // edges t+4 to t+6: first-level result
  logic        valid_4;
  logic        valid_5;
  logic        valid_6;
  logic        pointer_4;
  logic        pointer_5;
  logic        pointer_6;
  logic        hit_4;
  logic        hit_5;
  logic        hit_6;
  logic [4:0]  length_4;
  logic [4:0]  length_5;
  logic [4:0]  length_6;
  logic [15:0] next_hop_4;
  logic [15:0] next_hop_5;
  logic [15:0] next_hop_6;
  logic        result_4_clk;
  logic        result_5_clk;
  logic        result_6_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_4 <= 1'b0;
      valid_5 <= 1'b0;
      valid_6 <= 1'b0;
    end else begin
      valid_4 <= valid_3;
      valid_5 <= valid_4;
      valid_6 <= valid_5;
    end
  end

  lpm_clock_gate u_result_4_gate (
    .clk(clk),
    .enable(valid_3 | !rst_n),
    .test_enable(test_enable),
    .gated_clk(result_4_clk)
  );

  always_ff @(posedge result_4_clk) begin
    pointer_4 <= first_pointer;
    hit_4 <= first_route;
    length_4 <= first_entry.length;
    next_hop_4 <= first_entry.value;
  end

  lpm_clock_gate u_result_5_gate (
    .clk(clk),
    .enable(valid_4 | !rst_n),
    .test_enable(test_enable),
    .gated_clk(result_5_clk)
  );

  always_ff @(posedge result_5_clk) begin
    pointer_5 <= pointer_4;
    hit_5 <= hit_4;
    length_5 <= length_4;
    next_hop_5 <= next_hop_4;
  end

  lpm_clock_gate u_result_6_gate (
    .clk(clk),
    .enable(valid_5 | !rst_n),
    .test_enable(test_enable),
    .gated_clk(result_6_clk)
  );

  always_ff @(posedge result_6_clk) begin
    pointer_6 <= pointer_5;
    hit_6 <= hit_5;
    length_6 <= length_5;
    next_hop_6 <= next_hop_5;
  end

  // edge t+7: second-level select and the choice of result
  entry_t      second_entry;
  logic        second_uncorrectable;
  logic        second_route;
  logic        choice_hit;
  logic [4:0]  choice_length;
  logic [15:0] choice_next_hop;

  always_comb begin
    second_entry = '0;
    for (int bank = 0; bank < 8; bank++) begin
      second_entry = second_entry | ({32{second_word_valid[bank]}} & second_word_data[bank]);
    end
  end

  // a pointer at the second level reads as a miss
  assign second_route = (second_entry.kind == KIND_ROUTE) & !second_uncorrectable;
  assign second_uncorrectable = |(second_word_valid & second_word_uncorrectable);

  always_comb begin
    if (pointer_6) begin
      choice_hit = second_route;
      choice_length = second_entry.length;
      choice_next_hop = second_entry.value;
    end else begin
      choice_hit = hit_6;
      choice_length = length_6;
      choice_next_hop = next_hop_6;
    end
  end

  logic        valid_7;
  logic        hit_7;
  logic [4:0]  length_7;
  logic [15:0] next_hop_7;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_7 <= 1'b0;
      hit_7 <= 1'b0;
      length_7 <= '0;
      next_hop_7 <= '0;
    end else begin
      valid_7 <= valid_6;
      hit_7 <= valid_6 & choice_hit;
      length_7 <= {5{valid_6 & choice_hit}} & choice_length;
      next_hop_7 <= {16{valid_6 & choice_hit}} & choice_next_hop;
    end
  end

  // edge t+8: output register
  logic        valid_8;
  logic        hit_8;
  logic [4:0]  length_8;
  logic [15:0] next_hop_8;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_8 <= 1'b0;
      hit_8 <= 1'b0;
      length_8 <= '0;
      next_hop_8 <= '0;
    end else begin
      valid_8 <= valid_7;
      hit_8 <= hit_7;
      length_8 <= length_7;
      next_hop_8 <= next_hop_7;
    end
  end

  // the port closes one cycle before the pipeline resets
  assign lkp_rsp_valid = valid_8 & rst_early_n;
  assign lkp_rsp_hit = hit_8 & lkp_rsp_valid;
  assign lkp_rsp_length = length_8 & {5{lkp_rsp_valid}};
  assign lkp_rsp_next_hop = next_hop_8 & {16{lkp_rsp_valid}};

endmodule
