// ==========================================================================
// gj_part_way.v -- one table way: SRAM, write queue, history
// ==========================================================================

module gj_part_way (
  input              clk,
  input              rst,
  input      [2:0]   cycle,

  input              read_now,
  input              clear_now,
  input      [7:0]   access_set,
  input              read_next,
  input              capture,

  input              push,
  input      [7:0]   push_set,
  input      [112:0] push_row,
  input      [2:0]   push_deadline,

  input      [7:0]   lookup_set,
  input      [31:0]  lookup_key,
  output             newest_valid,
  output             newest_hit,
  output     [31:0]  newest_count,
  output     [47:0]  newest_sum,
  output reg [112:0] read_row,

  output             force_free,
  output             pending,
  output             pending_next
);

  // A row is held in 113 bits: key 31:0, count 63:32, sum 111:64 and valid
  // 112. The reserved bits of the SRAM word are written as zero.
  localparam ROW   = 113;
  localparam SLOTS = 3;

  // --------------------------------------------------------------------------
  // Write queue
  // --------------------------------------------------------------------------

  // Slot 0 is the row in P5 or the oldest buffered row, and it is written
  // in every cycle without a read or a clearing write. Slots 1 and 2 are
  // the write buffer.
  reg  [SLOTS-1:0]     slot_valid;
  reg  [SLOTS*8-1:0]   slot_set;
  reg  [SLOTS*ROW-1:0] slot_row;
  reg  [SLOTS*3-1:0]   slot_deadline;

  wire         write_now = slot_valid[0] & ~read_now & ~clear_now;
  wire [7:0]   head_set  = slot_set[7:0];
  wire [112:0] head_row  = slot_row[ROW-1:0];

  // A new row replaces a queued row of its set, which it already includes
  // through forwarding. The slot keeps the older deadline, so the queue
  // never holds two rows of one set.
  reg  [SLOTS:0] same;
  always @(*) begin : match_push
    integer k;
    for (k = 0; k < SLOTS; k = k + 1)
      same[k] = push & slot_valid[k] & (slot_set[k*8 +: 8] == push_set) & ~(k == 0 & write_now);
    same[SLOTS] = 1'b0;
  end

  wire       insert    = push & ~|same;
  wire [1:0] filled    = {1'b0, slot_valid[0]} + {1'b0, slot_valid[1]} + {1'b0, slot_valid[2]};
  wire [1:0] remaining = filled - {1'b0, write_now};
  wire [2:0] new_count = {1'b0, remaining} + {2'd0, insert};

  always @(posedge clk) begin
    if (rst)
      slot_valid <= {SLOTS{1'b0}};
    else
      slot_valid <= {new_count > 3'd2, new_count > 3'd1, new_count > 3'd0};
  end

  genvar s;
  generate
    for (s = 0; s < SLOTS; s = s + 1) begin : gen_slot
      wire from_above = write_now & (s + 1 < SLOTS) & slot_valid[(s + 1) % SLOTS];
      wire from_push  = insert & (remaining == s);
      wire merge      = write_now ? same[s + 1] : same[s];

      always @(posedge clk) begin
        if (from_push) begin
          slot_set[s*8 +: 8]      <= push_set;
          slot_deadline[s*3 +: 3] <= push_deadline;
        end else if (from_above) begin
          slot_set[s*8 +: 8]      <= slot_set[((s + 1) % SLOTS)*8 +: 8];
          slot_deadline[s*3 +: 3] <= slot_deadline[((s + 1) % SLOTS)*3 +: 3];
        end
        if (from_push | merge)
          slot_row[s*ROW +: ROW] <= push_row;
        else if (from_above)
          slot_row[s*ROW +: ROW] <= slot_row[((s + 1) % SLOTS)*ROW +: ROW];
      end
    end
  endgenerate

  // --------------------------------------------------------------------------
  // SRAM
  // --------------------------------------------------------------------------

  // Reads and clearing writes take the address from the control flops,
  // lookup rows are written straight from slot 0.
  wire         ram_ce    = read_now | clear_now | slot_valid[0];
  wire         ram_we    = ~read_now & (clear_now | slot_valid[0]);
  wire [7:0]   ram_addr  = (read_now | clear_now) ? access_set : head_set;
  wire [127:0] ram_wdata = {head_row[112], 15'd0, head_row[111:0]} & {128{~clear_now}};
  // verilator lint_off UNUSEDSIGNAL
  wire [127:0] ram_rdata;
  // verilator lint_on UNUSEDSIGNAL

  gj_sram u_sram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  // Read data is registered at the end of P2, because rd_out settles late
  // in the cycle and the SRAMs stand at the edges of the partition.
  always @(posedge clk) begin
    if (capture)
      read_row <= {ram_rdata[127], ram_rdata[111:0]};
  end

  // Row written in the last cycle
  reg         hist_valid;
  reg [7:0]   hist_set;
  reg [112:0] hist_row;

  always @(posedge clk) begin
    if (rst)
      hist_valid <= 1'b0;
    else
      hist_valid <= write_now;
    hist_set <= head_set;
    hist_row <= head_row;
  end

  // --------------------------------------------------------------------------
  // Deadline
  // --------------------------------------------------------------------------

  // A slot due two cycles from now must be written by the end of the next
  // cycle. If too few of this cycle and the next are free of reads, the
  // input must stop for one cycle so that the cycle after has no read.
  wire [2:0] due = cycle + 3'd2;
  wire [1:0] free_cycles = {1'b0, ~read_now & ~clear_now} + {1'b0, ~read_next};
  reg        late;
  always @(*) begin : deadline_rule
    integer k;
    late = 1'b0;
    for (k = 0; k < SLOTS; k = k + 1)
      if (slot_valid[k] && slot_deadline[k*3 +: 3] == due && free_cycles <= k[1:0])
        late = 1'b1;
  end

  assign force_free   = late;
  assign pending      = slot_valid[0];
  assign pending_next = (new_count != 3'd0);

  // --------------------------------------------------------------------------
  // Newest row of the lookup set
  // --------------------------------------------------------------------------

  // The read was sampled two cycles before the compare, so the rows written
  // in this cycle (slot 0) and the last one (history) are missing from it.
  // Every source is compared with the key in parallel with the set match.
  reg          found_hit;
  reg [112:32] found_row;
  always @(*) begin : newest
    integer k;
    found_hit = read_row[112] & (read_row[31:0] == lookup_key);
    found_row = read_row[112:32];
    if (hist_valid && hist_set == lookup_set) begin
      found_hit = hist_row[112] & (hist_row[31:0] == lookup_key);
      found_row = hist_row[112:32];
    end
    for (k = 0; k < SLOTS; k = k + 1)
      if (slot_valid[k] && slot_set[k*8 +: 8] == lookup_set) begin
        found_hit = slot_row[k*ROW + 112] & (slot_row[k*ROW +: 32] == lookup_key);
        found_row = slot_row[k*ROW + 32 +: 81];
      end
  end

  assign newest_valid = found_row[112];
  assign newest_hit   = found_hit;
  assign newest_count = found_row[63:32];
  assign newest_sum   = found_row[111:64];

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // The deadline is the accept cycle plus 7. Every queued row has zero to
  // two cycles left, and a row due now must be written now.
  reg deadline_ok;
  always @(*) begin : deadline_check
    integer k;
    deadline_ok = 1'b1;
    for (k = 0; k < SLOTS; k = k + 1)
      if (slot_valid[k]) begin
        if (slot_deadline[k*3 +: 3] - cycle > 3'd2)
          deadline_ok = 1'b0;
        if (slot_deadline[k*3 +: 3] == cycle && (k != 0 || !write_now))
          deadline_ok = 1'b0;
      end
  end

`ifndef SYNTHESIS
  // The checks judge the state only once a reset has been seen. At the top
  // the reset comes through a synchronizer, whose random start state can
  // read "out of reset" for the first cycles, before any reset has arrived.
  reg reset_seen = 1'b0;
  always @(posedge clk)
    if (rst)
      reset_seen <= 1'b1;

  always @(posedge clk) begin
    if (!rst && reset_seen) begin
      assert (deadline_ok);
      assert (!(insert && new_count > 3'd3));
      assert (!(slot_valid[1] && slot_set[7:0] == slot_set[15:8]));
      assert (!(slot_valid[2] && slot_set[7:0] == slot_set[23:16]));
      assert (!(slot_valid[2] && slot_set[15:8] == slot_set[23:16]));
    end
  end
`endif

endmodule
