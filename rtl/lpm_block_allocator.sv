module lpm_block_allocator
  import lpm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  output logic init_done,
  output logic [6:0] free_blocks,

  // block for a new second-level block
  input  logic        alloc_request,
  input  logic [13:0] alloc_owner,
  output logic        alloc_valid,
  output logic [5:0]  alloc_block,

  // block given back after its write-back
  input  logic       release_valid,
  input  logic [5:0] release_block,
  output logic       release_ready,

  // owner search for a first-level repair
  input  logic        search_valid,
  input  logic [13:0] search_index,
  output logic        search_done,
  output logic        search_found,
  output logic [5:0]  search_block
);

  localparam int QUARANTINE_DEPTH = 8;
  localparam int QUARANTINE_BITS = 3;

  // free list and owner table
  logic        free_ce;
  logic        free_we;
  logic [5:0]  free_address;
  logic [20:0] free_write_data;
  logic [20:0] free_read_data;
  logic        owner_ce;
  logic        owner_we;
  logic [5:0]  owner_address;
  logic [20:0] owner_write_data;
  logic [20:0] owner_read_data;

  lpm_sram_64x21 u_free_list (
    .clk(clk),
    .ce(free_ce),
    .test_enable(scan_en),
    .we(free_we),
    .address(free_address),
    .write_data(free_write_data),
    .read_data(free_read_data)
  );

  lpm_sram_64x21 u_owner_table (
    .clk(clk),
    .ce(owner_ce),
    .test_enable(scan_en),
    .we(owner_we),
    .address(owner_address),
    .write_data(owner_write_data),
    .read_data(owner_read_data)
  );

  // loading after reset
  logic       init_running;
  logic [5:0] init_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_running <= 1'b1;
      init_address <= '0;
      init_done <= 1'b0;
    end else if (init_running) begin
      init_address <= init_address + 6'd1;
      if (init_address == 6'd63) begin
        init_running <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  // quarantine, in order of release
  logic [QUARANTINE_DEPTH-1:0]      quarantine_valid;
  logic [QUARANTINE_DEPTH-1:0][5:0] quarantine_block;
  logic [QUARANTINE_DEPTH-1:0][4:0] quarantine_wait;
  logic [QUARANTINE_BITS:0]         quarantine_head;
  logic [QUARANTINE_BITS:0]         quarantine_tail;
  logic [QUARANTINE_BITS-1:0]       quarantine_head_index;
  logic                             quarantine_full;
  logic                             quarantine_due;
  logic                             clear_pending;
  logic [5:0]                       clear_block;
  logic                             release_accept;
  logic                             push;

  assign quarantine_head_index = quarantine_head[QUARANTINE_BITS-1:0];
  assign quarantine_full = (quarantine_tail - quarantine_head) == (QUARANTINE_BITS + 1)'(QUARANTINE_DEPTH);
  assign quarantine_due = quarantine_valid[quarantine_head_index] & (quarantine_wait[quarantine_head_index] == 5'd0);
  assign release_ready = !quarantine_full & !clear_pending;
  assign release_accept = release_valid & release_ready;

  for (genvar entry = 0; entry < QUARANTINE_DEPTH; entry++) begin : g_quarantine
    logic enter;
    logic leave;

    assign enter = release_accept & (quarantine_tail[QUARANTINE_BITS-1:0] == QUARANTINE_BITS'(entry));
    assign leave = push & (quarantine_head_index == QUARANTINE_BITS'(entry));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        quarantine_valid[entry] <= 1'b0;
        quarantine_wait[entry] <= '0;
      end else if (enter) begin
        quarantine_valid[entry] <= 1'b1;
        quarantine_wait[entry] <= 5'(QUARANTINE_CYCLES - 1);
      end else begin
        if (leave) begin
          quarantine_valid[entry] <= 1'b0;
        end
        if (quarantine_wait[entry] != 5'd0) begin
          quarantine_wait[entry] <= quarantine_wait[entry] - 5'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (enter) begin
        quarantine_block[entry] <= release_block;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quarantine_head <= '0;
      quarantine_tail <= '0;
    end else begin
      quarantine_head <= quarantine_head + (QUARANTINE_BITS + 1)'(push);
      quarantine_tail <= quarantine_tail + (QUARANTINE_BITS + 1)'(release_accept);
    end
  end

  // free list port, loading first, then pushes, then pops
  logic [5:0] free_head;
  logic [5:0] free_tail;
  logic       pop;
  logic       pop_wait;
  logic       owner_write_pending;

  assign push = !init_running & quarantine_due;
  assign pop = !init_running
             & !push
             & alloc_request
             & !pop_wait
             & !alloc_valid
             & !owner_write_pending
             & (free_blocks != 7'd0);

  always_comb begin
    free_ce = init_running | push | pop;
    free_we = init_running | push;
    if (init_running) begin
      free_address = init_address;
      free_write_data = {15'd0, init_address};
    end else if (push) begin
      free_address = free_tail;
      free_write_data = {15'd0, quarantine_block[quarantine_head_index]};
    end else begin
      free_address = free_head;
      free_write_data = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_head <= '0;
      free_tail <= '0;
      free_blocks <= '0;
      pop_wait <= 1'b0;
      alloc_valid <= 1'b0;
    end else begin
      if (init_running) begin
        free_blocks <= 7'(init_address) + 7'd1;
      end else if (push) begin
        free_tail <= free_tail + 6'd1;
        free_blocks <= free_blocks + 7'd1;
      end else if (pop) begin
        free_head <= free_head + 6'd1;
        free_blocks <= free_blocks - 7'd1;
      end
      pop_wait <= pop;
      alloc_valid <= pop_wait;
    end
  end

  always_ff @(posedge clk) begin
    if (pop_wait) begin
      alloc_block <= free_read_data[5:0];
    end
  end

  // owner table port, loading first, then clears, owner writes and search reads
  logic [5:0]  owner_write_block;
  logic [13:0] owner_write_index;
  logic        owner_write;
  logic        search_running;
  logic [5:0]  search_address;
  logic        search_read;
  logic        search_read_wait;
  logic [5:0]  search_read_address;
  logic        search_hit;
  logic        search_last;

  assign owner_write = !init_running & !clear_pending & owner_write_pending;
  assign search_read = !init_running & !clear_pending & !owner_write_pending & search_running & !search_read_wait;

  always_comb begin
    owner_ce = init_running | clear_pending | owner_write_pending | search_read;
    owner_we = init_running | clear_pending | owner_write_pending;
    if (init_running) begin
      owner_address = init_address;
      owner_write_data = '0;
    end else if (clear_pending) begin
      owner_address = clear_block;
      owner_write_data = '0;
    end else if (owner_write_pending) begin
      owner_address = owner_write_block;
      owner_write_data = {1'b1, 6'd0, owner_write_index};
    end else begin
      owner_address = search_address;
      owner_write_data = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_pending <= 1'b0;
      owner_write_pending <= 1'b0;
    end else begin
      clear_pending <= release_accept;
      if (pop_wait) begin
        owner_write_pending <= 1'b1;
      end else if (owner_write) begin
        owner_write_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (release_accept) begin
      clear_block <= release_block;
    end
  end

  // the sequencer holds alloc_owner until alloc_valid
  logic owner_clk;

  lpm_clock_gate u_owner_gate (
    .clk(clk),
    .enable(pop_wait | !rst_n),
    .test_enable(scan_en),
    .gated_clk(owner_clk)
  );

  always_ff @(posedge owner_clk) begin
    owner_write_block <= free_read_data[5:0];
    owner_write_index <= alloc_owner;
  end

  // owner search, one entry per free cycle
  assign search_hit = owner_read_data[20] & (owner_read_data[13:0] == search_index);
  assign search_last = search_read_address == 6'd63;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      search_running <= 1'b0;
      search_address <= '0;
      search_read_wait <= 1'b0;
      search_done <= 1'b0;
      search_found <= 1'b0;
    end else begin
      search_read_wait <= search_read;
      search_done <= 1'b0;
      if (search_read) begin
        search_address <= search_address + 6'd1;
      end
      if (!search_running) begin
        search_running <= search_valid & !search_done;
        search_address <= '0;
      end else if (search_read_wait & (search_hit | search_last)) begin
        search_running <= 1'b0;
        search_done <= 1'b1;
        search_found <= search_hit;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (search_read) begin
      search_read_address <= search_address;
    end
  end

  always_ff @(posedge clk) begin
    if (search_read_wait & search_hit) begin
      search_block <= search_read_address;
    end
  end

endmodule
