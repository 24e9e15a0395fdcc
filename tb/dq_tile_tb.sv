`timescale 1ns/1ps

module dq_tile_tb;

  import dq_pkg::*;

  localparam int UOP = UOP_BITS;
  localparam int WAKEUP = WAKEUP_BITS;
  localparam int PAYLOAD = PAYLOAD_BITS;
  localparam int RESET_CYCLES = 8;
  localparam int SHORT_RESET_CYCLES = 2;
  localparam int QUIET_CYCLES = 12;

  typedef struct packed {
    int port;
    logic [UOP-1:0] word;
    int first;
    int last;
  } drain_t;

  real clk_period = 1.25;
  logic clk = 0;
  logic rst_n = 0;
  logic enable = 0;
  logic [1:0] wr_valid = '0;
  logic [2*WAKEUP-1:0] wr_wakeup = '0;
  logic [3:0] wr_ready = '0;
  logic [2*PAYLOAD-1:0] wr_payload = '0;
  logic [1:0] result_valid = '0;
  logic [2*TAG_BITS-1:0] result_tag = '0;
  logic warm;
  logic [1:0] credit_return;
  logic [1:0] drain_valid;
  logic [2*UOP-1:0] drain_uop;
  logic [1:0] scan_out;

  dq_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(2'b00),
    .scan_out(scan_out),
    .enable(enable),
    .warm(warm),
    .wr_valid(wr_valid),
    .wr_wakeup(wr_wakeup),
    .wr_ready(wr_ready),
    .credit_return(credit_return),
    .wr_payload(wr_payload),
    .result_valid(result_valid),
    .result_tag(result_tag),
    .drain_valid(drain_valid),
    .drain_uop(drain_uop)
  );

  string test_name = "reset_history";
  int error_count = 0;
  int cycle = 0;
  int next_id = 1;

  // inputs as sampled at the edge that starts the cycle. The gates' enables are
  // registered, so the outputs are judged from the second reset edge on
  logic reset_seen = 0;
  logic reset_at_edge = 0;
  int enabled_cycles = 0;

  logic [1:0] credit_before = '0;
  logic drain_known [2] = '{0, 0};
  logic [UOP-1:0] drain_last [2];
  drain_t expected [$];

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40) $display("ERROR t=%0.3f ns cycle %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic void note(string message);
    $display("cycle %0d: %s", cycle, message);
  endfunction

  function automatic logic [UOP-1:0] make_uop(logic dest_used, logic [7:0] dest, logic used0, logic [7:0] source0,
                                              logic used1, logic [7:0] source1);
    logic [UOP-1:0] word = '0;
    word[71:64] = dest;
    word[63:56] = source0;
    word[55:48] = source1;
    word[47] = dest_used;
    word[46] = used0;
    word[45] = used1;
    word[44:24] = 21'(next_id);
    word[23:0] = 24'(next_id * 32'h9e3779);
    next_id++;
    return word;
  endfunction

  function automatic void expect_drain(int port, logic [UOP-1:0] word, int first, int last);
    drain_t entry;
    entry.port = port;
    entry.word = word;
    entry.first = first;
    entry.last = last;
    expected.push_back(entry);
  endfunction

  function automatic void take_drain(int port, logic [UOP-1:0] word);
    foreach (expected[n]) begin
      if (expected[n].port != port) continue;
      if (word !== expected[n].word) fail($sformatf("port %0d drained %018h, expected %018h", port, word, expected[n].word));
      else if (cycle < expected[n].first || cycle > expected[n].last)
        fail($sformatf("port %0d drained %018h in cycle %0d, expected in %0d to %0d",
                       port, word, cycle, expected[n].first, expected[n].last));
      expected.delete(n);
      return;
    end
    fail($sformatf("port %0d drained %018h while it held nothing that could drain", port, word));
  endfunction

  // edge bookkeeping
  always @(posedge clk) begin
    cycle++;
    if (reset_at_edge && !rst_n) reset_seen = 1;
    reset_at_edge = !rst_n;
    enabled_cycles = (rst_n && enable) ? enabled_cycles + 1 : 0;
  end

  // output checks
  always @(negedge clk) begin
    if (reset_seen) begin
      if (warm !== (enabled_cycles >= HISTORY))
        fail($sformatf("warm is %0b after %0d enabled cycles", warm, enabled_cycles));
      if (reset_at_edge && (credit_return != 0 || drain_valid != 0))
        fail("credit_return or drain_valid is high in the cycle after a reset cycle");
      if (!reset_at_edge && drain_valid !== credit_before)
        fail($sformatf("drain_valid is %02b after credit_return %02b", drain_valid, credit_before));
      for (int p = 0; p < 2; p++) begin
        logic [UOP-1:0] word;
        word = drain_uop[UOP*p +: UOP];
        if (drain_valid[p]) begin
          take_drain(p, word);
          drain_known[p] = 1;
          drain_last[p] = word;
        end else if (drain_known[p] && word !== drain_last[p]) begin
          fail($sformatf("drain port %0d changed while its valid bit is low", p));
          drain_last[p] = word;
        end
      end
    end
    credit_before = credit_return;
  end

  // stimulus, applied between edges

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic reset_tile(int cycles);
    rst_n = 0;
    enable = 0;
    wait_cycles(cycles);
    rst_n = 1;
  endtask

  task automatic wait_warm();
    int waited = 0;
    while (!warm && waited < 4 * HISTORY) begin
      @(negedge clk);
      waited++;
    end
    if (!warm) fail("tile did not turn warm");
  endtask

  // one write cycle, port 1 only together with port 0; ready bits as given
  task automatic write(logic [UOP-1:0] first, logic [1:0] first_ready, logic two = 0,
                       logic [UOP-1:0] second = '0, logic [1:0] second_ready = '0);
    @(negedge clk);
    wr_valid = {two, 1'b1};
    wr_wakeup = {second[71:45], first[71:45]};
    wr_payload = {second[44:0], first[44:0]};
    wr_ready = {second_ready, first_ready};
    @(negedge clk);
    wr_valid = '0;
  endtask

  task automatic present(int bus, logic [7:0] tag);
    @(negedge clk);
    result_valid[bus] = 1;
    result_tag[8*bus +: 8] = tag;
    @(negedge clk);
    result_valid = '0;
  endtask

  task automatic wait_drained(int limit = 40);
    int waited = 0;
    while (expected.size() > 0 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (expected.size() > 0) fail($sformatf("%0d micro-ops never drained", expected.size()));
    expected.delete();
  endtask

  // a producer's tag is in the history when the tile is reset, with the tile
  // disabled before the reset or in it. Writes to the cold tile after the reset
  // must still wait for their tags
  task automatic reset_history(logic disable_first, int reset_cycles, int disable_after = 2);
    logic [7:0] stale = disable_first ? 8'h4d : 8'h6a;
    logic [UOP-1:0] producer;
    logic [UOP-1:0] consumer0;
    logic [UOP-1:0] consumer1;
    int start;

    enable = 1;
    wait_warm();

    // producer granted two cycles after its write cycle, its tag then on the local bus of half 0
    producer = make_uop(1, stale, 0, 0, 0, 0);
    start = cycle;
    expect_drain(0, producer, start + 5, start + 5);
    write(producer, 2'b11);
    if (disable_first) begin
      // disabled after the grant, so the history stops with the tag in it. Disabled
      // at once, the warm flop and the registered gate enable still clock the history
      // in the grant cycle, which leaves the tag in its newest slot
      wait_cycles(disable_after);
      enable = 0;
      wait_drained();
      wait_cycles(8);
    end else begin
      wait_cycles(4);
    end
    reset_tile(reset_cycles);
    wait_drained();
    wait_cycles(3);

    // one waits on the stale tag, the other on tag 0, which the local buses carry during reset
    consumer0 = make_uop(0, 0, 1, stale, 0, 0);
    consumer1 = make_uop(0, 0, 0, 0, 1, 8'h00);
    write(consumer0, 2'b10, 1, consumer1, 2'b01);
    wait_cycles(QUIET_CYCLES);

    start = cycle;
    expect_drain(0, consumer0, start + 5, start + 5);
    present(0, stale);
    wait_drained();
    start = cycle;
    expect_drain(1, consumer1, start + 5, start + 5);
    present(1, 8'h00);
    wait_drained();
  endtask

  task automatic watchdog(real limit_ns);
    #(limit_ns);
    $display("ERROR watchdog: %s still running after %0.0f ns", test_name, limit_ns);
    $display("BENCH FAIL");
    $finish;
  endtask

  task automatic tile_clock();
    forever begin
      #(clk_period / 2) clk = 1;
      #(clk_period / 2) clk = 0;
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", clk_period));
    fork
      tile_clock();
      watchdog(20000.0);
    join_none

    reset_tile(RESET_CYCLES);
    wait_cycles(2);
    case (test_name)
      "reset_history": begin
        note("tile disabled before the reset");
        reset_history(1, RESET_CYCLES);
        note("tile reset while enabled");
        reset_history(0, RESET_CYCLES);
        // the history gate is open in reset, so a long reset shifts the tag out even when
        // the valid bits miss their reset. Two reset cycles move the newest slot two places
        note("tile disabled before a short reset");
        reset_history(1, SHORT_RESET_CYCLES, 0);
      end
      default: fail({"unknown test ", test_name});
    endcase

    wait_cycles(10);
    $display("%s: %0d micro-ops, %0d cycles, %0d errors", test_name, next_id - 1, cycle, error_count);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
