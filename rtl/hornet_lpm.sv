module hornet_lpm (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        lkp_req_valid,
  input  logic [21:0] lkp_req_key,
  output logic        lkp_rsp_valid,
  output logic        lkp_rsp_hit,
  output logic [15:0] lkp_rsp_next_hop,
  output logic [4:0]  lkp_rsp_length,
  input  logic        upd_cmd_valid,
  input  logic [63:0] upd_cmd_data,
  output logic        upd_cmd_ready,
  output logic        upd_cpl_valid,
  output logic [15:0] upd_cpl_data,
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic [15:0] ring_in_data,
  input  logic        ring_in_frame,
  output logic [15:0] ring_out_data,
  output logic        ring_out_frame,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // core reset
  logic rst_core_stage2_n;
  logic rst_core_stage3_n;

  lpm_sync #(
    .STAGES(2)
  ) u_core_reset_sync (
    .clk(clk_core),
    .d(rst_core_n),
    .q(rst_core_stage2_n)
  );

  always_ff @(posedge clk_core) begin
    rst_core_stage3_n <= rst_core_stage2_n;
  end

  // ring reset
  logic rst_ring_stage2_n;
  logic rst_ring_stage3_n;

  lpm_sync #(
    .STAGES(2)
  ) u_ring_reset_sync (
    .clk(clk_ring),
    .d(rst_ring_n),
    .q(rst_ring_stage2_n)
  );

  always_ff @(posedge clk_ring) begin
    rst_ring_stage3_n <= rst_ring_stage2_n;
  end

  // bank port signals, banks 0-7 first level, 8-15 second level
  logic [15:0]        lookup_request_valid;
  logic [1:0][10:0]   lookup_request_address;
  logic [15:0]        lookup_word_valid;
  logic [15:0][31:0]  lookup_word_data;
  logic [15:0]        lookup_word_uncorrectable;

  logic [15:0]        lane_req_valid;
  logic [15:0]        lane_req_write;
  logic [15:0][10:0]  lane_req_address;
  logic [15:0][31:0]  lane_req_data;
  logic [15:0]        lane_req_grant;
  logic [15:0]        lane_rsp_valid;
  logic [15:0][31:0]  lane_rsp_data;
  logic [15:0]        lane_rsp_uncorrectable;

  logic               inject_arm;
  logic               inject_two;
  logic [3:0]         inject_bank;
  logic [15:0]        inject_taken;
  logic [15:0]        bank_sbe;
  logic [15:0]        bank_dbe;

  // lookup pipeline
  logic clear_done;

  lpm_lookup u_lookup (
    .clk(clk_core),
    .rst_n(rst_core_stage3_n),
    .rst_early_n(rst_core_stage2_n),
    .test_enable(scan_en),
    .clear_done(clear_done),
    .lkp_req_valid(lkp_req_valid),
    .lkp_req_key(lkp_req_key),
    .lkp_rsp_valid(lkp_rsp_valid),
    .lkp_rsp_hit(lkp_rsp_hit),
    .lkp_rsp_next_hop(lkp_rsp_next_hop),
    .lkp_rsp_length(lkp_rsp_length),
    .first_request_valid(lookup_request_valid[7:0]),
    .first_request_address(lookup_request_address[0]),
    .first_word_valid(lookup_word_valid[7:0]),
    .first_word_data(lookup_word_data[7:0]),
    .first_word_uncorrectable(lookup_word_uncorrectable[7:0]),
    .second_request_valid(lookup_request_valid[15:8]),
    .second_request_address(lookup_request_address[1]),
    .second_word_valid(lookup_word_valid[15:8]),
    .second_word_data(lookup_word_data[15:8]),
    .second_word_uncorrectable(lookup_word_uncorrectable[15:8])
  );

  // banks and their ports
  for (genvar bank = 0; bank < 16; bank++) begin : g_bank
    logic        sram_ce;
    logic        sram_we;
    logic [10:0] sram_address;
    logic [38:0] sram_write_data;
    logic [38:0] sram_read_data;

    lpm_bank_port #(
      .BANK(bank)
    ) u_port (
      .clk(clk_core),
      .rst_n(rst_core_stage3_n),
      .test_enable(scan_en),
      .lookup_request_valid(lookup_request_valid[bank]),
      .lookup_request_address(lookup_request_address[bank / 8]),
      .lookup_word_valid(lookup_word_valid[bank]),
      .lookup_word_data(lookup_word_data[bank]),
      .lookup_word_uncorrectable(lookup_word_uncorrectable[bank]),
      .lane_req_valid(lane_req_valid[bank]),
      .lane_req_write(lane_req_write[bank]),
      .lane_req_address(lane_req_address[bank]),
      .lane_req_data(lane_req_data[bank]),
      .lane_req_grant(lane_req_grant[bank]),
      .lane_rsp_valid(lane_rsp_valid[bank]),
      .lane_rsp_data(lane_rsp_data[bank]),
      .lane_rsp_uncorrectable(lane_rsp_uncorrectable[bank]),
      .inject_arm(inject_arm),
      .inject_two(inject_two),
      .inject_bank(inject_bank),
      .inject_taken(inject_taken[bank]),
      .bank_sbe(bank_sbe[bank]),
      .bank_dbe(bank_dbe[bank]),
      .sram_ce(sram_ce),
      .sram_we(sram_we),
      .sram_address(sram_address),
      .sram_write_data(sram_write_data),
      .sram_read_data(sram_read_data)
    );

    lpm_sram_2048x39 u_sram (
      .clk(clk_core),
      .ce(sram_ce),
      .test_enable(scan_en),
      .we(sram_we),
      .address(sram_address),
      .write_data(sram_write_data),
      .read_data(sram_read_data)
    );
  end

  // update sequencer
  localparam int LANE_BANKS = lpm_pkg::BANKS / lpm_pkg::WRITER_LANES;
  localparam int LANES = lpm_pkg::WRITER_LANES;

  logic        cmd_done;
  logic        dbe_index_valid;
  logic [14:0] dbe_index;

  logic [LANES-1:0]                 job_valid;
  logic [LANES-1:0][2:0]            job_op;
  logic [LANES-1:0][2:0]            job_slot;
  logic [LANES-1:0][LANE_BANKS-1:0] job_bank_enable;
  logic [LANES-1:0][10:0]           job_first_address;
  logic [LANES-1:0][10:0]           job_last_address;
  logic [LANES-1:0][4:0]            job_length;
  logic [LANES-1:0][31:0]           job_word;
  logic [LANES-1:0][15:0]           job_value;
  logic [LANES-1:0][7:0]            job_range_first;
  logic [LANES-1:0][7:0]            job_range_last;
  logic [LANES-1:0]                 job_ready;
  logic [LANES-1:0][7:0]            slots_busy;
  logic [LANES-1:0]                 spawn_valid;
  logic [LANES-1:0][2:0]            spawn_slot;
  logic [LANES-1:0][5:0]            spawn_block;
  logic [LANES-1:0]                 spawn_taken;
  logic [LANES-1:0]                 result_valid;
  logic [LANES-1:0][2:0]            result_slot;
  logic [LANES-1:0][31:0]           result_word;
  logic [LANES-1:0]                 result_uncorrectable;
  logic [LANES-1:0]                 result_taken;
  logic [LANES-1:0]                 error_valid;
  logic [LANES-1:0][2:0]            error_slot;
  logic [LANES-1:0][13:0]           error_index;
  logic [LANES-1:0]                 lane_waits;

  logic        allocator_ready;
  logic        alloc_request;
  logic [13:0] alloc_owner;
  logic        alloc_valid;
  logic [5:0]  alloc_block;
  logic        release_valid;
  logic [5:0]  release_block;
  logic        release_ready;
  logic        search_valid;
  logic [13:0] search_index;
  logic        search_done;
  logic        search_found;
  logic [5:0]  search_block;
  logic [6:0]  free_blocks;

  lpm_update_sequencer u_sequencer (
    .clk(clk_core),
    .rst_n(rst_core_stage3_n),
    .rst_port_n(rst_core_stage2_n),
    .scan_en(scan_en),
    .upd_cmd_valid(upd_cmd_valid),
    .upd_cmd_data(upd_cmd_data),
    .upd_cmd_ready(upd_cmd_ready),
    .upd_cpl_valid(upd_cpl_valid),
    .upd_cpl_data(upd_cpl_data),
    .clear_done(clear_done),
    .cmd_done(cmd_done),
    .dbe_index_valid(dbe_index_valid),
    .dbe_index(dbe_index),
    .job_valid(job_valid),
    .job_op(job_op),
    .job_slot(job_slot),
    .job_bank_enable(job_bank_enable),
    .job_first_address(job_first_address),
    .job_last_address(job_last_address),
    .job_length(job_length),
    .job_word(job_word),
    .job_value(job_value),
    .job_range_first(job_range_first),
    .job_range_last(job_range_last),
    .job_ready(job_ready),
    .slots_busy(slots_busy),
    .spawn_valid(spawn_valid),
    .spawn_slot(spawn_slot),
    .spawn_block(spawn_block),
    .spawn_taken(spawn_taken),
    .result_valid(result_valid),
    .result_slot(result_slot),
    .result_word(result_word),
    .result_uncorrectable(result_uncorrectable),
    .result_taken(result_taken),
    .error_valid(error_valid),
    .error_slot(error_slot),
    .error_index(error_index),
    .allocator_ready(allocator_ready),
    .alloc_request(alloc_request),
    .alloc_owner(alloc_owner),
    .alloc_valid(alloc_valid),
    .alloc_block(alloc_block),
    .release_valid(release_valid),
    .release_block(release_block),
    .release_ready(release_ready),
    .search_valid(search_valid),
    .search_index(search_index),
    .search_done(search_done),
    .search_found(search_found),
    .search_block(search_block)
  );

  // writer lanes, each serving LANE_BANKS banks of one level
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    lpm_writer_lane #(
      .LANE(lane)
    ) u_lane (
      .clk(clk_core),
      .rst_n(rst_core_stage3_n),
      .scan_en(scan_en),
      .job_valid(job_valid[lane]),
      .job_op(job_op[lane]),
      .job_slot(job_slot[lane]),
      .job_bank_enable(job_bank_enable[lane]),
      .job_first_address(job_first_address[lane]),
      .job_last_address(job_last_address[lane]),
      .job_length(job_length[lane]),
      .job_word(job_word[lane]),
      .job_value(job_value[lane]),
      .job_range_first(job_range_first[lane]),
      .job_range_last(job_range_last[lane]),
      .job_ready(job_ready[lane]),
      .slots_busy(slots_busy[lane]),
      .spawn_valid(spawn_valid[lane]),
      .spawn_slot(spawn_slot[lane]),
      .spawn_block(spawn_block[lane]),
      .spawn_taken(spawn_taken[lane]),
      .result_valid(result_valid[lane]),
      .result_slot(result_slot[lane]),
      .result_word(result_word[lane]),
      .result_uncorrectable(result_uncorrectable[lane]),
      .result_taken(result_taken[lane]),
      .error_valid(error_valid[lane]),
      .error_slot(error_slot[lane]),
      .error_index(error_index[lane]),
      .lane_wait(lane_waits[lane]),
      .lane_req_valid(lane_req_valid[lane * LANE_BANKS +: LANE_BANKS]),
      .lane_req_write(lane_req_write[lane * LANE_BANKS +: LANE_BANKS]),
      .lane_req_address(lane_req_address[lane * LANE_BANKS +: LANE_BANKS]),
      .lane_req_data(lane_req_data[lane * LANE_BANKS +: LANE_BANKS]),
      .lane_req_grant(lane_req_grant[lane * LANE_BANKS +: LANE_BANKS]),
      .lane_rsp_valid(lane_rsp_valid[lane * LANE_BANKS +: LANE_BANKS]),
      .lane_rsp_data(lane_rsp_data[lane * LANE_BANKS +: LANE_BANKS]),
      .lane_rsp_uncorrectable(lane_rsp_uncorrectable[lane * LANE_BANKS +: LANE_BANKS])
    );
  end

  // block allocator with the free list and owner table
  lpm_block_allocator u_allocator (
    .clk(clk_core),
    .rst_n(rst_core_stage3_n),
    .scan_en(scan_en),
    .init_done(allocator_ready),
    .free_blocks(free_blocks),
    .alloc_request(alloc_request),
    .alloc_owner(alloc_owner),
    .alloc_valid(alloc_valid),
    .alloc_block(alloc_block),
    .release_valid(release_valid),
    .release_block(release_block),
    .release_ready(release_ready),
    .search_valid(search_valid),
    .search_index(search_index),
    .search_done(search_done),
    .search_found(search_found),
    .search_block(search_block)
  );

  // some lane refused this cycle
  logic lane_wait;

  assign lane_wait = |lane_waits;

  // ring node and sensor
  logic       sensor_start;
  logic [1:0] sensor_select;
  logic [9:0] sensor_code;
  logic       sensor_done;

  lpm_ring_node u_ring_node (
    .clk_ring(clk_ring),
    .rst_ring_n(rst_ring_n),
    .rst_ring_stage2_n(rst_ring_stage2_n),
    .rst_ring_stage3_n(rst_ring_stage3_n),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .sensor_start(sensor_start),
    .sensor_select(sensor_select),
    .sensor_code(sensor_code),
    .sensor_done(sensor_done),
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .rst_core_stage2_n(rst_core_stage2_n),
    .rst_core_stage3_n(rst_core_stage3_n),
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
    .inject_bank(inject_bank),
    .scan_en(scan_en)
  );

  hornet_sensor u_sensor (
    .clk(clk_ring),
    .start(sensor_start),
    .sel(sensor_select),
    .code(sensor_code),
    .done(sensor_done)
  );

  // chains are stitched in layout
  assign scan_out = '0;

endmodule
