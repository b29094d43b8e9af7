`timescale 1ns / 1ps

module lpm_ring_core_registers_tb;

  localparam realtime PERIOD = 0.83333ns;
  localparam logic [7:0] ADDRESS_STATUS = 8'h00;
  localparam logic [7:0] ADDRESS_DBE_INDEX = 8'h04;
  localparam int LEAD_EDGES = 4;
  localparam int TIMEOUT_EDGES = 40;
  localparam int RESET_EDGES = 4;

  logic clk_core = 1'b0;
  logic rst_core_stage2_n = 1'b0;
  logic rst_core_stage3_n = 1'b0;
  logic request = 1'b0;
  logic [7:0] request_address = '0;
  logic [5:0] request_data = '0;
  logic request_write = 1'b0;
  logic dbe_index_valid = 1'b0;
  logic [14:0] dbe_index = '0;

  wire acknowledge;
  wire ready;
  wire [15:0] read_data;
  wire inject_arm;
  wire inject_two;
  wire [3:0] inject_bank;

  lpm_ring_core_registers dut (
    .clk_core(clk_core),
    .rst_core_stage2_n(rst_core_stage2_n),
    .rst_core_stage3_n(rst_core_stage3_n),
    .scan_en(1'b0),
    .request(request),
    .request_address(request_address),
    .request_data(request_data),
    .request_write(request_write),
    .acknowledge(acknowledge),
    .ready(ready),
    .read_data(read_data),
    .clear_done(1'b1),
    .free_blocks(7'd64),
    .bank_sbe(16'h0000),
    .bank_dbe(16'h0000),
    .lane_wait(1'b0),
    .cmd_done(1'b0),
    .dbe_index_valid(dbe_index_valid),
    .dbe_index(dbe_index),
    .inject_taken(16'h0000),
    .inject_arm(inject_arm),
    .inject_two(inject_two),
    .inject_bank(inject_bank)
  );

  always #(PERIOD / 2) clk_core = ~clk_core;

  int checks = 0;
  int failures = 0;
  longint edge_number = 0;

  // entries to drive, by the edge that samples them
  logic [14:0] entries[longint];

  // the register as the rules give it, and the entry in the input stage
  logic [15:0] index_expected = '0;
  logic entry_staged = 1'b0;
  logic [14:0] entry_staged_index = '0;

  // the access in progress and what the monitor saw of it
  logic access_write = 1'b0;
  logic [7:0] access_address = '0;
  logic acknowledge_before = 1'b0;
  logic ready_before = 1'b0;
  logic [15:0] read_held = '0;
  longint acknowledge_edge = -1;
  longint clear_edge = -1;
  bit request_seen_low = 1'b0;
  int entries_lost_at_clear = 0;
  int entries_taken_after_clear = 0;
  int reads_at_entry = 0;

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) begin
      failures++;
      $display("edge %0d: %s", edge_number, message);
    end
  endfunction

  // inputs change at the falling edge, for the next rising edge
  always @(negedge clk_core) begin
    if (entries.exists(edge_number + 1)) begin
      dbe_index_valid = 1'b1;
      dbe_index = entries[edge_number + 1];
      entries.delete(edge_number + 1);
    end else begin
      dbe_index_valid = 1'b0;
      dbe_index = 15'($urandom);
    end
  end

  // the inputs read here are those that the edge sampled, since they change only at the falling edge
  always begin
    @(posedge clk_core);
    edge_number++;
    #(PERIOD / 4);
    monitor();
  end

  function automatic void monitor();
    bit acknowledge_rose;
    bit clearing;
    acknowledge_rose = (acknowledge === 1'b1) && !acknowledge_before;
    clearing = 1'b0;

    if (!rst_core_stage3_n) begin
      check(acknowledge === 1'b0 && ready === 1'b0,
            $sformatf("acknowledge %b, ready %b in reset", acknowledge, ready));
      index_expected = '0;
      request_seen_low = 1'b0;
    end else begin
      check(!$isunknown({acknowledge, ready}), "acknowledge or ready unknown after reset");
      if (!request)
        request_seen_low = 1'b1;
      if (ready === 1'b1 && !ready_before)
        check(request_seen_low, "ready rose before the request was seen low");
      if (acknowledge_rose) begin
        check(request === 1'b1, "acknowledge rose without a request");
        acknowledge_edge = edge_number;
        read_held = read_data;
        if (access_write && access_address == ADDRESS_DBE_INDEX) begin
          clearing = 1'b1;
          clear_edge = edge_number;
        end
        if (!access_write && access_address == ADDRESS_DBE_INDEX) begin
          check(read_data === index_expected,
                $sformatf("DBE_INDEX read %04h, expected %04h", read_data, index_expected));
          if (entry_staged && !index_expected[15])
            reads_at_entry++;
        end
      end
      if (acknowledge === 1'b1 && !acknowledge_rose && !access_write)
        check(read_data === read_held, "read data changed under the acknowledge");
      if (entry_staged && clearing)
        entries_lost_at_clear++;
      if (entry_staged && clear_edge == edge_number - 1 && !index_expected[15])
        entries_taken_after_clear++;
      if (clearing)
        index_expected = '0;
      else if (entry_staged && !index_expected[15])
        index_expected = {1'b1, entry_staged_index};
    end

    entry_staged = rst_core_stage3_n && dbe_index_valid;
    entry_staged_index = dbe_index;
    acknowledge_before = (acknowledge === 1'b1);
    ready_before = (ready === 1'b1);
  endfunction

  // resets follow the synchronizer: stage 2 one edge ahead of stage 3
  task automatic reset_assert();
    @(negedge clk_core);
    rst_core_stage2_n = 1'b0;
    @(negedge clk_core);
    rst_core_stage3_n = 1'b0;
  endtask

  task automatic reset_release();
    @(negedge clk_core);
    rst_core_stage2_n = 1'b1;
    @(negedge clk_core);
    rst_core_stage3_n = 1'b1;
  endtask

  task automatic wait_edges(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (ready !== 1'b1 && waited < TIMEOUT_EDGES) begin
      @(negedge clk_core);
      waited++;
    end
    check(ready === 1'b1, "ready never rose");
  endtask

  // raise the request lead edges after the call, so entries can be placed before it
  task automatic request_start(input bit write_access, input logic [7:0] address, output longint request_edge,
                               input int lead = LEAD_EDGES);
    request_edge = edge_number + lead + 1;
    wait_edges(lead);
    access_write = write_access;
    access_address = address;
    request_write = write_access;
    request_address = address;
    request_data = 6'($urandom);
    request = 1'b1;
  endtask

  task automatic request_finish(output logic [15:0] value);
    int waited;
    waited = 0;
    while (acknowledge !== 1'b1 && waited < TIMEOUT_EDGES) begin
      @(negedge clk_core);
      waited++;
    end
    check(acknowledge === 1'b1, "no acknowledge");
    value = read_data;
    @(negedge clk_core);
    request = 1'b0;
    request_data = 6'($urandom);
    waited = 0;
    while (acknowledge !== 1'b0 && waited < TIMEOUT_EDGES) begin
      @(negedge clk_core);
      waited++;
    end
    check(acknowledge === 1'b0, "acknowledge stayed high after the request fell");
  endtask

  // the edge that raises acknowledge is the edge at which a write takes effect and a read takes its value. An
  // offset places an entry that reaches the register that many edges after it, since an entry passes one input
  // register first.
  int latency = -1;

  task automatic access(input bit write_access, input logic [7:0] address, output logic [15:0] value,
                        input int offsets[$], input logic [14:0] indices[$], input int lead = LEAD_EDGES);
    longint request_edge;
    request_edge = edge_number + lead + 1;
    foreach (offsets[position])
      entries[request_edge + latency + offsets[position] - 1] = indices[position];
    request_start(write_access, address, request_edge, lead);
    request_finish(value);
    if (latency < 0)
      latency = int'(acknowledge_edge - request_edge);
    check(acknowledge_edge - request_edge == latency,
          $sformatf("acknowledge %0d edges after the request, %0d before", acknowledge_edge - request_edge, latency));
  endtask

  int no_offsets[$];
  logic [14:0] no_entries[$];

  task automatic read_index(output logic [15:0] value, input int lead = LEAD_EDGES);
    access(1'b0, ADDRESS_DBE_INDEX, value, no_offsets, no_entries, lead);
  endtask

  task automatic clear_index();
    logic [15:0] ignored;
    access(1'b1, ADDRESS_DBE_INDEX, ignored, no_offsets, no_entries);
  endtask

  // entries at quiet edges, two or more edges from now
  task automatic entries_now(logic [14:0] indices[$], int spacing = 1);
    foreach (indices[position])
      entries[edge_number + 2 + position * spacing] = indices[position];
    wait_edges(2 + indices.size() * spacing + 2);
  endtask

  initial begin
    logic [15:0] value;
    longint request_edge;

    // reset, then the reset value and the access latency
    wait_edges(6);
    reset_release();
    wait_ready();
    read_index(value);
    check(value === 16'h0000, $sformatf("DBE_INDEX %04h after reset", value));
    access(1'b0, ADDRESS_STATUS, value, no_offsets, no_entries);
    check(value === 16'h0001, $sformatf("STATUS %04h", value));

    // an entry into the register at the edge of the clearing write is lost, one edge later it is kept
    for (int offset = -3; offset <= 2; offset++) begin
      clear_index();
      entries_now('{15'h2A55});
      read_index(value);
      check(value === 16'hAA55, $sformatf("DBE_INDEX %04h before the clear", value));
      access(1'b1, ADDRESS_DBE_INDEX, value, '{offset}, '{15'h1234});
      read_index(value);
      if (offset <= 0)
        check(value === 16'h0000,
              $sformatf("entry %0d edges after the clearing write: DBE_INDEX %04h, 0000 expected", offset, value));
      else
        check(value === 16'h9234,
              $sformatf("entry %0d edges after the clearing write: DBE_INDEX %04h, 9234 expected", offset, value));
      entries_now('{15'h0F0F});
      read_index(value);
      clear_index();
      access(1'b1, ADDRESS_DBE_INDEX, value, '{offset}, '{15'h4321});
      read_index(value);
      check(value === (offset <= 0 ? 16'h0000 : 16'hC321),
            $sformatf("entry %0d edges after a clearing write of the empty register: DBE_INDEX %04h", offset, value));
    end

    // the first entry after a clear is kept, whatever follows
    clear_index();
    entries_now('{15'h0001, 15'h0002, 15'h0003});
    entries_now('{15'h7FFF, 15'h4000}, 5);
    read_index(value);
    check(value === 16'h8001, $sformatf("DBE_INDEX %04h after a burst, 8001 expected", value));
    access(1'b1, ADDRESS_DBE_INDEX, value, '{0, 1, 2, 3}, '{15'h0100, 15'h0200, 15'h0300, 15'h0400});
    read_index(value);
    check(value === 16'h8200, $sformatf("DBE_INDEX %04h after entries from the clear on, 8200 expected", value));

    // a read in the edge that takes an entry returns the old value, and the next read the entry
    for (int offset = -2; offset <= 2; offset++) begin
      clear_index();
      access(1'b0, ADDRESS_DBE_INDEX, value, '{offset}, '{15'h7FFF});
      if (offset == 0)
        check(value === 16'h0000, $sformatf("read in the edge of the entry returned %04h, 0000 expected", value));
      read_index(value);
      check(value === 16'hFFFF, $sformatf("DBE_INDEX %04h after the entry, FFFF expected", value));
    end
    clear_index();
    entries_now('{15'h5555});
    access(1'b0, ADDRESS_DBE_INDEX, value, '{-1, 0, 1}, '{15'h2AAA, 15'h7FFF, 15'h0001});
    check(value === 16'hD555, $sformatf("read across later entries returned %04h, D555 expected", value));
    read_index(value);

    // core reset in each edge of an access, with entries before, during and after it
    for (int phase = 0; phase <= latency + 2; phase++) begin
      clear_index();
      entries_now('{15'h3C3C});
      request_edge = edge_number + LEAD_EDGES + 1;
      for (int edge_offset = phase - 2; edge_offset <= phase + RESET_EDGES + 4; edge_offset++)
        entries[request_edge + edge_offset] = 15'(16'h0400 + edge_offset);
      request_start(phase % 2 == 1, ADDRESS_DBE_INDEX, request_edge);
      wait_edges(phase);
      reset_assert();
      wait_edges(RESET_EDGES);
      reset_release();
      wait_edges(6);
      check(ready === 1'b0 && acknowledge === 1'b0, "ready or acknowledge high while the request is still high");
      @(negedge clk_core);
      request = 1'b0;
      wait_ready();

      // an access in the first cycle that ready is seen; the register holds the entry sampled at the first edge
      // out of reset
      read_index(value, 0);
      check(value === 16'h8000 + 16'h0400 + 16'(phase + RESET_EDGES + 4),
            $sformatf("DBE_INDEX %04h after a reset in edge %0d of an access, %04h expected", value, phase,
                      16'h8000 + 16'h0400 + 16'(phase + RESET_EDGES + 4)));
    end
    check(entries_lost_at_clear > 0, "bench: no entry reached the register at the edge of a clearing write");
    check(entries_taken_after_clear > 0, "bench: no entry reached the register one edge after a clearing write");
    check(reads_at_entry > 0, "bench: no read met an entry in its edge");

    if (failures == 0)
      $display("PASS lpm_ring_core_registers: %0d checks", checks);
    else
      $display("FAIL lpm_ring_core_registers: %0d of %0d checks failed", failures, checks);
    $finish;
  end

  initial begin
    #(20000ns);
    $display("FAIL lpm_ring_core_registers: the bench did not finish in 20 us");
    $finish;
  end

endmodule
