// ==========================================================================
// gj_part_unit_tb.sv -- unit testbench of the partition
// ==========================================================================

`timescale 1ns/1ps
`include "gj_config.vh"

module gj_part_unit_tb;

  localparam WAYS = `GJ_WAYS;

  // --------------------------------------------------------------------------
  // Clock and DUT
  // --------------------------------------------------------------------------

  reg clk = 1'b0;
  always #0.4545 clk = ~clk;

  reg          rst = 1'b1;
  reg          in_valid = 1'b0;
  wire         in_ready;
  reg  [31:0]  in_key = 32'd0;
  reg  [31:0]  in_count = 32'd0;
  reg  [47:0]  in_sum = 48'd0;
  reg  [7:0]   in_set = 8'd0;
  reg  [2:0]   in_way = 3'd0;
  reg  [1:0]   in_sub = 2'd0;
  reg  [1:0]   in_level = 2'd0;
  wire         out_valid;
  reg          out_ready = 1'b1;
  wire         out_kind;
  wire [31:0]  out_key;
  wire [31:0]  out_count;
  wire [47:0]  out_sum;
  wire [1:0]   out_sub;
  wire [1:0]   out_level;
  reg          ctl_drain = 1'b0;
  wire         sts_busy;
  wire [3:0]   scan_out;

  gj_part #(.WAYS(WAYS)) dut (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_key    (in_key),
    .in_count  (in_count),
    .in_sum    (in_sum),
    .in_set    (in_set),
    .in_way    (in_way),
    .in_sub    (in_sub),
    .in_level  (in_level),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_kind  (out_kind),
    .out_key   (out_key),
    .out_count (out_count),
    .out_sum   (out_sum),
    .out_sub   (out_sub),
    .out_level (out_level),
    .ctl_drain (ctl_drain),
    .sts_busy  (sts_busy),
    .scan_in   (4'd0),
    .scan_out  (scan_out),
    .scan_en   (1'b0),
    .test_mode (1'b0)
  );

  // SRAM pins of every way, seen one cycle before the edge that writes
  wire [WAYS-1:0]       pin_write;
  wire [WAYS*8-1:0]     pin_addr;
  wire [WAYS*128-1:0]   pin_data;

  genvar g;
  generate
    for (g = 0; g < WAYS; g = g + 1) begin : gen_probe
      assign pin_write[g]            = dut.gen_way[g].u_way.u_sram.ce & dut.gen_way[g].u_way.u_sram.we;
      assign pin_addr[g*8 +: 8]      = dut.gen_way[g].u_way.u_sram.addr;
      assign pin_data[g*128 +: 128]  = dut.gen_way[g].u_way.u_sram.wdata;
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Reference model
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic        kind;
    logic [1:0]  level;
    logic [1:0]  sub;
    logic [47:0] sum;
    logic [31:0] count;
    logic [31:0] key;
  } out_row_t;

  typedef struct packed {
    logic [63:0]  accepted;
    logic [7:0]   set;
    logic [127:0] word;
  } write_t;

  logic [127:0] table_row [0:255][0:WAYS-1];
  out_row_t     expect_out [$];
  // Eight queues for any WAYS: Verilator 5.046 loses pushes into an array
  // of queues whose size is not a power of two.
  write_t       expect_write [8][$];

  longint cycle_count = 0;
  longint accepted = 0;
  longint spilled = 0;
  longint taken = 0;
  longint writes = 0;
  longint covered = 0;
  longint stalls = 0;
  longint last_request = -1;
  longint last_activity = -1;
  int     errors = 0;
  int     inject = 0;
  bit     force_ready = 0;
  bit     hold_out = 0;
  bit     force_held = 0;
  bit     busy_gap = 0;

  task automatic fail(input string text);
    errors = errors + 1;
    $display("BENCH FAIL at cycle %0d: %s", cycle_count, text);
    if (errors > 10) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endtask

  task automatic model_clear();
    for (int s = 0; s < 256; s++)
      for (int w = 0; w < WAYS; w++)
        table_row[s][w] = 128'd0;
  endtask

  // One lookup in acceptance order: hit, else first free way from the
  // starting way, else spill
  task automatic model_lookup(input logic [31:0] key, input logic [31:0] count,
                              input logic [47:0] sum, input logic [7:0] set,
                              input logic [2:0] way, input logic [1:0] sub,
                              input logic [1:0] level);
    int      chosen;
    int      start;
    write_t  entry;
    out_row_t row;
    chosen = -1;
    for (int w = 0; w < WAYS; w++)
      if (table_row[set][w][127] && table_row[set][w][31:0] == key)
        chosen = w;
    if (chosen >= 0) begin
      table_row[set][chosen][63:32]  = table_row[set][chosen][63:32] + count;
      table_row[set][chosen][111:64] = table_row[set][chosen][111:64] + sum;
    end else begin
      start = way % WAYS;
      for (int k = 0; k < WAYS; k++)
        if (chosen < 0 && !table_row[set][(start + k) % WAYS][127])
          chosen = (start + k) % WAYS;
      if (chosen >= 0)
        table_row[set][chosen] = {1'b1, 15'd0, sum, count, key};
    end
    last_request = cycle_count;
    if (chosen >= 0) begin
      if (inject == 1 && accepted == 100)
        table_row[set][chosen][32] = ~table_row[set][chosen][32];
      entry.accepted = cycle_count;
      entry.set      = set;
      entry.word     = table_row[set][chosen];
      expect_write[chosen].push_back(entry);
    end else begin
      row.kind  = 1'b0;
      row.level = level;
      row.sub   = sub;
      row.sum   = sum;
      row.count = count;
      row.key   = key;
      expect_out.push_back(row);
      spilled++;
    end
  endtask

  task automatic model_drain();
    out_row_t row;
    for (int s = 0; s < 256; s++)
      for (int w = 0; w < WAYS; w++)
        if (table_row[s][w][127]) begin
          row.kind  = 1'b1;
          row.level = 2'd0;
          row.sub   = 2'd0;
          row.sum   = table_row[s][w][111:64];
          row.count = table_row[s][w][63:32];
          row.key   = table_row[s][w][31:0];
          expect_out.push_back(row);
          table_row[s][w] = 128'd0;
        end
  endtask

  // --------------------------------------------------------------------------
  // Checkers, on the falling edge where every register has settled
  // --------------------------------------------------------------------------

  bit       clearing = 1'b0;
  bit       out_stalled = 1'b0;
  out_row_t out_offer;

  always @(negedge clk) begin
    cycle_count <= cycle_count + 1;

    // A row offered and not taken stays on out_ until it is
    if (!rst && out_stalled) begin
      if (!out_valid)
        fail("out_valid fell before the row was taken");
      else if ({out_kind, out_level, out_sub, out_sum, out_count, out_key} != out_offer)
        fail($sformatf("out_ row changed from key %h to key %h while out_ready was low",
                       out_offer.key, out_key));
    end

    out_ready = !hold_out && ($urandom % 100) < ready_pct;
    out_stalled = !rst && out_valid && !out_ready;
    out_offer   = {out_kind, out_level, out_sub, out_sum, out_count, out_key};
    if (!rst) begin
      // Writes into the SRAMs. A write may carry several lookups of one
      // set, the newest of which gives the word.
      for (int w = 0; w < WAYS; w++) begin
        if (pin_write[w]) begin
          int oldest;
          int newest;
          oldest = -1;
          newest = -1;
          for (int i = 0; i < expect_write[w].size(); i++)
            if (expect_write[w][i].set == pin_addr[w*8 +: 8]) begin
              if (oldest < 0)
                oldest = i;
              if (expect_write[w][i].word == pin_data[w*128 +: 128])
                newest = i;
            end
          if (oldest < 0) begin
            if (pin_data[w*128 +: 128] != 128'd0 || !clearing)
              fail($sformatf("way %0d wrote set %0d with no lookup pending", w, pin_addr[w*8 +: 8]));
          end else if (newest < 0) begin
            fail($sformatf("way %0d wrote set %0d word %h, expected word %h",
                           w, pin_addr[w*8 +: 8], pin_data[w*128 +: 128], expect_write[w][oldest].word));
            expect_write[w].delete(oldest);
          end else begin
            if (cycle_count - expect_write[w][oldest].accepted > 7)
              fail($sformatf("way %0d write %0d cycles after its lookup was accepted",
                             w, cycle_count - expect_write[w][oldest].accepted));
            if (cycle_count - expect_write[w][newest].accepted < 5)
              fail($sformatf("way %0d write %0d cycles after its lookup was accepted",
                             w, cycle_count - expect_write[w][newest].accepted));
            writes++;
            last_activity = cycle_count;
            for (int i = newest; i >= 0; i--)
              if (expect_write[w][i].set == pin_addr[w*8 +: 8]) begin
                expect_write[w].delete(i);
                covered++;
              end
          end
        end
        if (expect_write[w].size() != 0 && cycle_count - expect_write[w][0].accepted > 7) begin
          fail($sformatf("way %0d: lookup accepted at cycle %0d not written after 7 cycles",
                         w, expect_write[w][0].accepted));
          void'(expect_write[w].pop_front());
        end
      end

      // Rows taken on out_
      if (out_valid && out_ready) begin
        out_row_t row;
        taken++;
        last_activity = cycle_count;
        if (expect_out.size() == 0) begin
          fail($sformatf("unexpected row key %h kind %0d", out_key, out_kind));
        end else begin
          row = expect_out.pop_front();
          if (row != {out_kind, out_level, out_sub, out_sum, out_count, out_key})
            fail($sformatf("row kind %0d key %h count %0d sum %0d sub %0d level %0d, expected kind %0d key %h count %0d sum %0d sub %0d level %0d",
                           out_kind, out_key, out_count, out_sum, out_sub, out_level,
                           row.kind, row.key, row.count, row.sum, row.sub, row.level));
        end
      end

      // Status
      // sts_busy is high whenever a lookup is inside, from the cycle after
      // it is accepted until its write or its row on out_, and low from the
      // second cycle after the last of them when no clear or drain runs.
      begin
        int waiting;
        waiting = expect_out.size();
        for (int w = 0; w < WAYS; w++)
          waiting += expect_write[w].size();
        if (!sts_busy && waiting != 0 && last_request != cycle_count)
          fail($sformatf("sts_busy low with %0d lookups or rows inside", waiting));
        if (sts_busy && waiting == 0 && !clearing &&
            cycle_count - last_activity >= 2 && cycle_count - last_request >= 2)
          fail("sts_busy high with nothing inside");
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  int unsigned seed = 1;
  int          key_pool = 24;
  int          set_pool = 4;
  int          gap_max = 4;
  int          ready_pct = 100;
  int          drain_every = 0;
  string       test;

  // Present one lookup for a key; returns when it is accepted
  task automatic offer(input logic [31:0] key, input logic [31:0] count, input logic [47:0] sum);
    @(negedge clk);
    offer_now(key, count, sum);
  endtask

  // Drive in_ for a key, from a falling edge
  task automatic present(input logic [31:0] key, input logic [31:0] count, input logic [47:0] sum);
    in_valid = 1'b1;
    in_key   = key;
    in_count = count;
    in_sum   = sum;
    in_set   = 8'((key * 37) % set_pool);
    in_sub   = 2'(key >> 3);
    in_way   = 3'((key >> 3) % 4 % WAYS);
    in_level = 2'(key >> 5);
  endtask

  // The same from a falling edge
  task automatic offer_now(input logic [31:0] key, input logic [31:0] count, input logic [47:0] sum);
    present(key, count, sum);
    if (!in_ready)
      stalls++;
    while (!in_ready) begin
      @(negedge clk);
    end
    model_lookup(in_key, in_count, in_sum, in_set, in_way, in_sub, in_level);
    accepted++;
    @(posedge clk);
    #0.1;
    in_valid = 1'b0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_quiet();
    int guard;
    guard = 0;
    @(negedge clk);
    while (sts_busy) begin
      @(negedge clk);
      guard++;
      if (guard > 5000) begin
        fail("sts_busy never fell");
        return;
      end
    end
  endtask

  // A drain, optionally with a lookup accepted in the cycle of ctl_drain
  // and with in_valid held high while the table drains
  task automatic drain(input bit with_lookup = 1'b0);
    int guard;
    wait_quiet();
    @(negedge clk);
    if (sts_busy)
      fail("sts_busy rose with no input");
    if (with_lookup) begin
      in_valid = 1'b1;
      in_key   = 32'd1;
      in_count = 32'd1;
      in_sum   = 48'd1;
      in_set   = 8'(32'd37 % set_pool);
      in_sub   = 2'd0;
      in_way   = 3'd0;
      in_level = 2'd0;
      if (!in_ready)
        fail("in_ready low while idle");
      model_lookup(in_key, in_count, in_sum, in_set, in_way, in_sub, in_level);
      accepted++;
    end
    model_drain();
    last_request = cycle_count;
    clearing  = 1'b1;
    ctl_drain = 1'b1;
    @(negedge clk);
    ctl_drain = 1'b0;
    if (with_lookup)
      in_key = 32'd2;
    // in_ready may rise once the table is clear and only drained rows
    // wait in the output queue, so the held lookup is withdrawn then.
    guard = 0;
    while (sts_busy && guard < 5000) begin
      if (in_ready)
        in_valid = 1'b0;
      @(negedge clk);
      guard++;
    end
    if (sts_busy)
      fail("sts_busy never fell");
    in_valid = 1'b0;
    clearing = 1'b0;
  endtask

  task automatic reset_dut(input int cycles);
    int low;
    @(negedge clk);
    rst = 1'b1;
    in_valid = 1'b0;
    repeat (cycles) @(negedge clk);
    rst = 1'b0;
    model_clear();
    for (int w = 0; w < WAYS; w++)
      expect_write[w].delete();
    expect_out.delete();
    clearing = 1'b1;
    low = 0;
    while (!in_ready) begin
      @(negedge clk);
      low++;
      if (low > 400) begin
        fail("in_ready never rose after reset");
        break;
      end
    end
    if (low != 256)
      fail($sformatf("in_ready low for %0d cycles after reset, expected 256", low));
    clearing = 1'b0;
  endtask

  // Random traffic over a small pool of keys and sets
  task automatic random_traffic(input int lookups);
    logic [31:0] key;
    for (int n = 0; n < lookups; n++) begin
      key = $urandom % key_pool;
      offer(key, 32'($urandom % 3 + 1), {{16{1'b0}}, 32'($urandom)} - 48'd1000000);
      if (gap_max > 0)
        idle($urandom % (gap_max + 1));
      if (drain_every > 0 && n % drain_every == drain_every - 1)
        drain();
    end
  endtask

  // Output queue held
  // out_ready stays low for at least the given cycles, and further until
  // in_ready has refused an offer on as many cycles. Returns the refusals.
  task automatic hold_output(input int cycles, input int refusals_wanted, output int refusals);
    int held;
    refusals = 0;
    held = 0;
    @(negedge clk);
    hold_out  = 1'b1;
    out_ready = 1'b0;
    if (force_held)
      force dut.in_ready = 1'b1;
    while ((held < cycles || refusals < refusals_wanted) && held < 400) begin
      @(posedge clk);
      if (out_valid && out_ready)
        fail("a row left the output queue while out_ready was held low");
      if (in_valid && !in_ready)
        refusals++;
      held++;
    end
    if (force_held)
      release dut.in_ready;
    hold_out = 1'b0;
  endtask

  // Spills of new keys to the full sets 0 to 3, back to back while
  // in_ready stays high, then hits back to back from the first cycle that
  // in_ready is low. Every offer stands until it is taken.
  task automatic fill_then_hits(input int hits, input int spread, inout int next_key);
    @(negedge clk);
    while (in_ready) begin
      offer_now(32'(next_key), 32'd1, 48'(next_key));
      next_key += 4;
      @(negedge clk);
    end
    for (int n = 0; n < hits; n++) begin
      offer_now(hit_key(spread), 32'd1 + 32'(n % 3), 48'(n) - 48'd20);
      @(negedge clk);
    end
  endtask

  // One group (way fixed), or any group of the four full sets
  function automatic logic [31:0] hit_key(input int spread);
    return (spread == 0) ? 32'd5 : 32'($urandom % (4 * WAYS));
  endfunction

  // Output queue held full
  // Spills of new keys to the full sets 0 to 3 are offered on every cycle
  // while out_ready is held low. The queue takes exactly its eight entries,
  // then in_ready stays low until the hold ends.
  task automatic hold_full(input int cycles, inout int next_key);
    int taken_in;
    int refused;
    wait_quiet();
    hold_out  = 1'b1;
    out_ready = 1'b0;
    taken_in  = 0;
    refused   = 0;
    if (force_held)
      force dut.in_ready = 1'b1;
    for (int n = 0; n < cycles; n++) begin
      present(32'(next_key), 32'd1, 48'(next_key));
      if (in_ready) begin
        model_lookup(in_key, in_count, in_sum, in_set, in_way, in_sub, in_level);
        accepted++;
        taken_in++;
        next_key += 4;
        if (taken_in > 8)
          fail($sformatf("in_ready high with %0d spilled rows held in the output queue", taken_in - 1));
      end else begin
        refused++;
      end
      @(negedge clk);
    end
    in_valid = 1'b0;
    if (force_held)
      release dut.in_ready;
    if (!out_valid)
      fail("out_valid low at the end of a hold with spilled rows queued");
    $display("held %0d cycles: %0d rows taken in, %0d offers refused", cycles, taken_in, refused);
    if (taken_in != 8)
      fail($sformatf("the output queue took %0d spilled rows while held, expected 8", taken_in));
    hold_out = 1'b0;
  endtask

  // A lookup into an idle partition, and ctl_drain in the first cycle
  // that sts_busy is seen low, as early as the top may give it
  task automatic race_drain(input logic [31:0] key, input logic [31:0] count, input logic [47:0] sum);
    int guard;
    wait_quiet();
    idle($urandom % 3);
    offer(key, count, sum);
    if (busy_gap) begin
      force dut.sts_busy = 1'b0;
      @(negedge clk);
      #0.1;
      release dut.sts_busy;
    end
    guard = 0;
    @(negedge clk);
    while (sts_busy && guard < 100) begin
      @(negedge clk);
      guard++;
    end
    if (sts_busy)
      fail("sts_busy still high 100 cycles after a lookup into an idle partition");
    model_drain();
    last_request = cycle_count;
    clearing  = 1'b1;
    ctl_drain = 1'b1;
    @(negedge clk);
    ctl_drain = 1'b0;
    wait_quiet();
    clearing = 1'b0;
  endtask

  // Watchdog
  initial begin
    #2000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "random";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("inject=%d", inject));
    force_ready = $test$plusargs("force_ready");
    force_held  = $test$plusargs("force_held");
    busy_gap    = $test$plusargs("busy_gap");
    void'($urandom(seed));
    model_clear();
    reset_dut(16);

    if (force_ready)
      force dut.in_ready = 1'b1;

    case (test)
      "random": begin
        ready_pct = 70;
        random_traffic(3000);
        drain();
        key_pool = 64;
        set_pool = 8;
        gap_max = 2;
        drain_every = 500;
        random_traffic(3000);
        ready_pct = 20;
        gap_max = 0;
        random_traffic(1000);
      end
      "gaps": begin
        // One group with gaps of 0 to 4 cycles, others of its set around it
        set_pool = 1;
        for (int gap = 0; gap <= 4; gap++) begin
          for (int n = 0; n < 40; n++) begin
            offer(32'd7, 32'd1, 48'(n));
            idle(gap);
            if (n % 5 == 4)
              offer(32'($urandom % 10), 32'd2, 48'd5);
          end
          if (gap % 2 == 1)
            drain(gap == 3);
        end
      end
      "reset": begin
        ready_pct = 60;
        random_traffic(500);
        reset_dut(4);
        random_traffic(500);
        // An access in the first cycle after the clear
        reset_dut(16);
        offer(32'd3, 32'd1, 48'd1);
        random_traffic(200);
      end
      "stream": begin
        // A full set takes a stream of spills with a hit now and then, so
        // a buffered write must win a cycle between back-to-back reads
        set_pool = 1;
        for (int k = 0; k < WAYS; k++)
          offer(32'(k), 32'd1, 48'd1);
        for (int n = 0; n < 400; n++)
          offer((n % 10 == 9) ? 32'(n % WAYS) : 32'(100 + n), 32'd1, 48'(n));
      end
      "backpressure": begin
        // Output queue full of spilled rows and held, hits waiting
        int next_key;
        int refused;
        int refused_total;
        set_pool = 4;
        ready_pct = 100;
        for (int k = 0; k < 4 * WAYS; k++)
          offer(32'(k), 32'd1, 48'(k));
        idle(8);
        next_key = 1000;
        refused_total = 0;
        for (int round = 0; round < 4; round++) begin
          fork
            hold_output(10 + 4 * round, 10, refused);
            fill_then_hits(24, round % 2, next_key);
          join
          if (refused < 10)
            fail($sformatf("in_ready refused %0d offers with the output queue full and held", refused));
          refused_total += refused;
          idle(4);
        end

        // Part fills, then hits and spills mixed back to back, held
        for (int fill = 1; fill <= 8; fill++) begin
          fork
            hold_output(14, 0, refused);
            begin
              for (int n = 0; n < fill; n++) begin
                offer(32'(next_key), 32'd1, 48'(next_key));
                next_key += 4;
              end
              for (int n = 0; n < 20; n++)
                if (n % 5 == fill % 5) begin
                  offer(32'(next_key), 32'd1, 48'(next_key));
                  next_key += 4;
                end else begin
                  offer(hit_key(n % 2), 32'd1, 48'(n));
                end
            end
          join
          refused_total += refused;
        end
        $display("FIGURE refused_while_held %0d", refused_total);
      end
      "queue_full": begin
        // Output queue full of spilled rows and held well past the point
        // where in_ready must fall, then released
        int next_key;
        set_pool = 4;
        for (int k = 0; k < 4 * WAYS; k++)
          offer(32'(k), 32'd1, 48'(k));
        next_key = 1000;
        for (int round = 0; round < 4; round++) begin
          ready_pct = (round < 2) ? 100 : 30;
          hold_full(20 + 30 * round, next_key);
          if (round % 2)
            random_traffic(40);
        end
        ready_pct = 100;
      end
      "drain_race": begin
        // A few lookups of one set, then a last one that hits, inserts or
        // spills, each followed by a drain
        set_pool = 1;
        key_pool = 2 * WAYS;
        gap_max = 1;
        for (int n = 0; n < 60; n++) begin
          random_traffic(n % (WAYS + 3));
          race_drain(32'($urandom % key_pool), 32'd1 + 32'(n % 3), 48'(n) - 48'd30);
        end
      end
      "alternate": begin
        // A lookup every other cycle never sees in_ready low
        key_pool = 256;
        set_pool = 256;
        gap_max = 0;
        for (int n = 0; n < 2000; n++) begin
          offer(32'($urandom % key_pool), 32'd1, 48'd1);
          idle(1);
        end
        if (stalls != 0)
          fail($sformatf("in_ready low at %0d of 2000 lookups one cycle apart", stalls));
      end
      "rate": begin
        // Every lookup writes: at most WAYS / 2 keys per set, so none spill
        longint start_cycle;
        longint start_count;
        key_pool = 128 * WAYS;
        set_pool = 256;
        gap_max = 0;
        random_traffic(200);
        start_cycle = cycle_count;
        start_count = accepted;
        random_traffic(4000);
        $display("FIGURE spread_lookups_per_kcycle %0d",
                 (accepted - start_count) * 1000 / (cycle_count - start_cycle));
        if ((accepted - start_count) * 1000 / (cycle_count - start_cycle) < 600)
          fail("spread lookups ran below 0.6 per cycle");
        start_cycle = cycle_count;
        start_count = accepted;
        for (int n = 0; n < 1000; n++)
          offer(32'd5, 32'd1, 48'd3);
        $display("FIGURE one_group_lookups_per_kcycle %0d",
                 (accepted - start_count) * 1000 / (cycle_count - start_cycle));
        if ((accepted - start_count) * 1000 / (cycle_count - start_cycle) < 500)
          fail("one group ran below 0.5 lookups per cycle");
        if (spilled != 0)
          fail("rows spilled in the rate test");
      end
      default: fail({"unknown test ", test});
    endcase

    drain();
    if (expect_out.size() != 0)
      fail($sformatf("%0d rows never left", expect_out.size()));
    for (int w = 0; w < WAYS; w++)
      if (expect_write[w].size() != 0)
        fail($sformatf("way %0d: %0d writes never happened", w, expect_write[w].size()));
    $display("FIGURE accepted %0d spilled %0d taken %0d writes %0d covering %0d cycles %0d",
             accepted, spilled, taken, writes, covered, cycle_count);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
