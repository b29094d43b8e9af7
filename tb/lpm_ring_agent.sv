`timescale 1ns/1ps
module lpm_ring_agent (
  input  logic clk_ring,
  output logic rst_ring_n,
  output logic [15:0] ring_in_data,
  output logic ring_in_frame,
  input  logic [15:0] ring_out_data,
  input  logic ring_out_frame
);

  import lpm_bench_pkg::*;

  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;
  localparam real PERIOD_NS = 5.0;
  // the response header carries the status of the address in word 1, so a word passes two registers
  localparam int NODE_LATENCY = 2;

  bit running;
  int failures;
  longint edge_count;
  longint reset_a2;
  longint release_e1;
  longint checks_from;

  // words to drive, one per ring cycle
  bit [15:0] queue_data[$];
  bit queue_frame[$];
  bit queue_expect[$];
  bit [15:0] queue_expected[$];
  bit [15:0] queue_mask[$];
  longint send_from_edge;

  // expected output words
  longint expect_edge[$];
  bit [15:0] expect_data[$];
  bit [15:0] expect_mask[$];
  int expect_word[$];

  bit [15:0] captured[3];
  int captured_count;
  bit transaction_lost;
  int words_driven;
  int reset_at_word;
  event word_driven;
  bit [3:0] next_tag;
  bit trace;

  initial begin
    rst_ring_n = 0;
    ring_in_data = '0;
    ring_in_frame = 0;
    running = 0;
    failures = 0;
    edge_count = 0;
    reset_a2 = 2;
    release_e1 = NEVER;
    checks_from = 6;
    send_from_edge = 0;
    captured_count = 0;
    transaction_lost = 0;
    words_driven = 0;
    reset_at_word = -1;
    next_tag = 0;
    trace = $test$plusargs("trace_ring");
  end

  always @(posedge clk_ring)
    edge_count <= edge_count + 1;

  function automatic void fail(string message);
    failures++;
    $error("ring edge %0d: %s", edge_count + 1, message);
  endfunction

  initial begin
    wait (running);
    forever begin
      @(negedge clk_ring);
      drive();
      #(PERIOD_NS / 4.0);
      observe(edge_count + 1);
    end
  end

  task automatic drive();
    if (queue_data.size() > 0 && edge_count + 1 >= send_from_edge) begin
      ring_in_data = queue_data.pop_front();
      ring_in_frame = queue_frame.pop_front();
      if (ring_in_frame)
        words_driven++;
      if (ring_in_frame && words_driven - 1 == reset_at_word) begin
        reset_at_word = -1;
        assert_now();
      end
      if (queue_expect.pop_front()) begin
        expect_edge.push_back(edge_count + 1 + NODE_LATENCY);
        expect_data.push_back(queue_expected.pop_front());
        expect_mask.push_back(queue_mask.pop_front());
        expect_word.push_back(words_driven - 1);
      end
      else begin
        void'(queue_expected.pop_front());
        void'(queue_mask.pop_front());
      end
      if (ring_in_frame)
        ->word_driven;
    end
    else begin
      ring_in_frame = 0;
      ring_in_data = 16'($urandom);
    end
  endtask

  task automatic observe(longint edge_number);
    if (trace)
      $display("ring edge %0d: in %0d %04h, out %0d %04h, reset %0d", edge_number, ring_in_frame, ring_in_data,
               ring_out_frame, ring_out_data, rst_ring_n);
    if (edge_number >= checks_from && !ring_out_frame && ring_out_data != 0)
      fail($sformatf("idle ring word %04h is not zero", ring_out_data));
    if (expect_edge.size() > 0 && expect_edge[0] < edge_number) begin
      fail("bench: ring expectation left behind");
      void'(expect_edge.pop_front());
      void'(expect_data.pop_front());
      void'(expect_mask.pop_front());
      void'(expect_word.pop_front());
    end
    if (expect_edge.size() > 0 && expect_edge[0] == edge_number) begin
      if (!ring_out_frame)
        fail($sformatf("ring word %0d of the frame missing at the output (expected %04h)", expect_word[0],
                       expect_data[0]));
      else if ((ring_out_data & expect_mask[0]) != (expect_data[0] & expect_mask[0]))
        fail($sformatf("ring word %0d out %04h, expected %04h (mask %04h)", expect_word[0], ring_out_data,
                       expect_data[0], expect_mask[0]));
      captured[expect_word[0]] = ring_out_data;
      captured_count++;
      void'(expect_edge.pop_front());
      void'(expect_data.pop_front());
      void'(expect_mask.pop_front());
      void'(expect_word.pop_front());
    end
    else if (edge_number >= checks_from && ring_out_frame) begin
      fail($sformatf("unexpected ring word %04h at the output", ring_out_data));
    end
  endtask

  function automatic void push_word(bit frame, bit [15:0] data, bit expect_out, bit [15:0] expected,
                                    bit [15:0] mask);
    queue_data.push_back(data);
    queue_frame.push_back(frame);
    queue_expect.push_back(expect_out);
    queue_expected.push_back(expected);
    queue_mask.push_back(mask);
  endfunction

  // one frame in and the frame that the node must send on (or none), then an idle word
  task automatic transfer(input bit [15:0] word0, input bit [15:0] word1, input bit [15:0] word2,
                          input bit expect_out, input bit [15:0] expected0, input bit [15:0] mask0,
                          input bit [15:0] expected1, input bit [15:0] expected2, input bit [15:0] mask2,
                          output bit [15:0] seen0, output bit [15:0] seen2, output bit lost,
                          input longint from_edge = 0);
    int waited;
    while (queue_data.size() > 0 || expect_edge.size() > 0)
      @(negedge clk_ring);
    captured_count = 0;
    transaction_lost = 0;
    words_driven = 0;
    captured[0] = '0;
    captured[2] = '0;
    send_from_edge = from_edge;
    push_word(1, word0, expect_out, expected0, mask0);
    push_word(1, word1, expect_out, expected1, 16'hFFFF);
    push_word(1, word2, expect_out, expected2, mask2);
    push_word(0, '0, 0, '0, '0);
    waited = 0;
    while ((queue_data.size() > 0 || expect_edge.size() > 0) && !transaction_lost) begin
      @(negedge clk_ring);
      waited++;
      if (waited > 1000 && from_edge == 0) begin
        fail("ring transfer never finished");
        break;
      end
    end
    seen0 = captured[0];
    seen2 = captured[2];
    lost = transaction_lost || (expect_out && captured_count != 3);
  endtask

  // frames queued back to back, one idle word apart, each with the frame that must come out
  function automatic void send_frame(bit [15:0] word0, bit [15:0] word1, bit [15:0] word2, bit [15:0] expected0,
                                      bit [15:0] expected1, bit [15:0] expected2);
    push_word(1, word0, 1, expected0, 16'hFFFF);
    push_word(1, word1, 1, expected1, 16'hFFFF);
    push_word(1, word2, 1, expected2, 16'hFFFF);
    push_word(0, '0, 0, '0, '0);
  endfunction

  task automatic wait_idle();
    int waited;
    waited = 0;
    while ((queue_data.size() > 0 || expect_edge.size() > 0) && waited < 1000) begin
      @(negedge clk_ring);
      waited++;
    end
    if (waited >= 1000)
      fail("queued ring frames never drained");
  endtask

  function automatic bit [15:0] header(bit [1:0] kind, bit [5:0] hops, bit [3:0] tag, bit [3:0] status);
    return {kind, hops, tag, status};
  endfunction

  task automatic read(input bit [15:0] address, output bit [15:0] data, output bit [3:0] status,
                      output bit lost);
    bit [15:0] seen0;
    bit [3:0] tag;
    tag = next_tag++;
    transfer(header(2'b00, 6'd0, tag, 4'd0), address, 16'($urandom), 1, header(2'b10, 6'd0, tag, 4'd0),
             16'hFFF0, address, '0, '0, seen0, data, lost);
    status = seen0[3:0];
  endtask

  task automatic write(input bit [15:0] address, input bit [15:0] data, output bit [3:0] status,
                       output bit lost);
    bit [15:0] seen0;
    bit [15:0] seen2;
    bit [3:0] tag;
    tag = next_tag++;
    transfer(header(2'b01, 6'd0, tag, 4'd0), address, data, 1, header(2'b11, 6'd0, tag, 4'd0), 16'hFFF0,
             address, data, 16'hFFFF, seen0, seen2, lost);
    status = seen0[3:0];
  endtask

  // register access that must succeed
  task automatic read_ok(input bit [15:0] address, output bit [15:0] data);
    bit [3:0] status;
    bit lost;
    read(address, data, status, lost);
    if (lost)
      fail($sformatf("read of ring register %02h got no response", address));
    else if (status != 0)
      fail($sformatf("read of ring register %02h gave status %0d", address, status));
  endtask

  // unmapped or read-only addresses give NO_REGISTER, and a read returns 0
  task automatic refused(input bit write_access, input bit [15:0] address);
    bit [15:0] data;
    bit [3:0] status;
    bit lost;
    if (write_access)
      write(address, 16'($urandom), status, lost);
    else
      read(address, data, status, lost);
    if (lost)
      fail($sformatf("access to ring address %04h got no response", address));
    else if (status != 1)
      fail($sformatf("%0s of ring address %04h gave status %0d, NO_REGISTER expected", write_access ? "write" : "read",
                     address, status));
    else if (!write_access && data != 0)
      fail($sformatf("read of unmapped ring address %04h returned %04h", address, data));
  endtask

  task automatic write_ok(input bit [15:0] address, input bit [15:0] data);
    bit [3:0] status;
    bit lost;
    write(address, data, status, lost);
    if (lost)
      fail($sformatf("write of ring register %02h got no response", address));
    else if (status != 0)
      fail($sformatf("write of ring register %02h gave status %0d", address, status));
  endtask

  task automatic read_expect(input bit [15:0] address, input bit [15:0] expected, input bit [15:0] mask);
    bit [15:0] data;
    read_ok(address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("ring register %02h reads %04h, expected %04h (mask %04h)", address, data, expected, mask));
  endtask

  // core registers through the mailbox
  task automatic core_access(input bit write_access, input bit [7:0] address, input bit [15:0] data,
                             output bit [15:0] read_data, output bit error);
    write_ok(RING_CORE_ADDR, {8'h00, address});
    if (write_access)
      write_ok(RING_CORE_WDATA, data);
    write_ok(RING_CORE_CTRL, {14'd0, write_access, 1'b1});
    finish_access(read_data, error);
  endtask

  task automatic finish_access(output bit [15:0] read_data, output bit error);
    bit [15:0] status;
    int polls;
    polls = 0;
    do begin
      read_ok(RING_CORE_STATUS, status);
      polls++;
    end while (status[0] && polls < 40);
    if (status[0])
      fail("core access still busy after 40 polls");
    if (!status[1] || status[15:3] != 0)
      fail($sformatf("CORE_STATUS %04h after the access, done expected", status));
    error = status[2];
    read_ok(RING_CORE_RDATA, read_data);
    if (error && read_data != 0)
      fail($sformatf("CORE_RDATA %04h after an access that ended with error", read_data));
  endtask

  task automatic core_read_expect(input bit [7:0] address, input bit [15:0] expected, input bit [15:0] mask);
    bit [15:0] data;
    bit error;
    core_access(0, address, '0, data, error);
    if (error)
      fail($sformatf("core register %02h read ended with error", address));
    else if ((data & mask) != (expected & mask))
      fail($sformatf("core register %02h reads %04h, expected %04h (mask %04h)", address, data, expected, mask));
  endtask

  task automatic core_write_ok(input bit [7:0] address, input bit [15:0] data);
    bit [15:0] read_data;
    bit error;
    core_access(1, address, data, read_data, error);
    if (error)
      fail($sformatf("core register %02h write ended with error", address));
  endtask

  task automatic core_read_value(input bit [7:0] address, output bit [15:0] data);
    bit error;
    core_access(0, address, '0, data, error);
    if (error)
      fail($sformatf("core register %02h read ended with error", address));
  endtask

  // resets of the ring domain, both at a falling edge of clk_ring
  task automatic reset_assert();
    @(negedge clk_ring);
    assert_now();
  endtask

  // frame words whose output would come after A2 are lost
  function automatic void assert_now();
    rst_ring_n = 0;
    reset_a2 = edge_count + 2;
    release_e1 = NEVER;
    for (int position = expect_edge.size() - 1; position >= 0; position--)
      if (expect_edge[position] > reset_a2) begin
        expect_edge.delete(position);
        expect_data.delete(position);
        expect_mask.delete(position);
        expect_word.delete(position);
        transaction_lost = 1;
      end
    for (int position = 0; position < queue_expect.size(); position++)
      if (queue_expect[position]) begin
        queue_expect[position] = 0;
        transaction_lost = 1;
      end
  endfunction

  task automatic reset_release();
    @(negedge clk_ring);
    if (edge_count + 1 < reset_a2 + 2)
      fail("bench: ring reset shorter than 4 rising edges");
    rst_ring_n = 1;
    release_e1 = edge_count + 1;
  endtask

endmodule
