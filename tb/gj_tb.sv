// ==========================================================================
// gj_tb.sv -- self-checking testbench of the groupjoin unit
// ==========================================================================

`timescale 1ns/1ps
`include "gj_config.vh"

module gj_tb;

localparam integer WAYS         = `GJ_WAYS;
localparam integer CASE_WORDS   = 32768;
localparam integer MAX_KEYS     = 16384;
localparam integer SETS         = 1024;
localparam integer MAX_ERRORS   = 40;
localparam integer LITE_TIMEOUT = 200;
localparam integer BURST_BEATS  = 16;

localparam [7:0] REG_CTRL         = 8'h00;
localparam [7:0] REG_STATUS       = 8'h04;
localparam [7:0] REG_IN_COUNT     = 8'h08;
localparam [7:0] REG_SPILL_COUNT  = 8'h0C;
localparam [7:0] REG_RESULT_COUNT = 8'h10;
localparam [7:0] REG_CYCLES       = 8'h14;
localparam [7:0] REG_SUB_COUNT0   = 8'h18;
localparam [7:0] REG_CONFIG       = 8'h28;
localparam [7:0] REG_READ_BEATS   = 8'h2C;
localparam [7:0] REG_SUB_BEATS0   = 8'h30;

localparam [31:0] STATUS_BUSY     = 32'h01;
localparam [31:0] STATUS_DONE     = 32'h02;
localparam [31:0] STATUS_OVERFLOW = 32'h04;
localparam [31:0] STATUS_REJECTED = 32'h08;
localparam [31:0] STATUS_POWERED  = 32'h10;
localparam [31:0] STATUS_OFF_REQ  = 32'h20;
localparam [31:0] STATUS_STICKY   = STATUS_DONE | STATUS_OVERFLOW | STATUS_REJECTED;
localparam [31:0] CONFIG_VALUE    = {16'h474A, 8'h00, 4'd4, 4'(WAYS)};

localparam [1:0] RESP_OKAY   = 2'b00;
localparam [1:0] RESP_SLVERR = 2'b10;

localparam [31:0] TAG_FILE  = 32'h474A0001;
localparam [31:0] TAG_DIR   = 32'h44495200;
localparam [31:0] TAG_BLOCK = 32'h424C4B00;
localparam [7:0]  TAG_KEY   = 8'h4B;

localparam [1:0] FATE_KEPT  = 2'd1;
localparam [1:0] FATE_SPILL = 2'd2;

localparam integer PASS_IDLE    = 0;
localparam integer PASS_RUNNING = 1;
localparam integer PASS_DRAINED = 2;

// ==========================================================================
// Ports of the design
// ==========================================================================

reg          clk;
reg          rst_n;
reg  [255:0] s_tuple_tdata;
reg  [3:0]   s_tuple_tkeep;
reg          s_tuple_tlast;
reg          s_tuple_tvalid;
wire         s_tuple_tready;
reg  [255:0] s_spill_tdata;
reg          s_spill_tvalid;
wire         s_spill_tready;
wire [255:0] m_spill_tdata;
wire [1:0]   m_spill_tdest;
wire [1:0]   m_spill_tuser;
wire         m_spill_tlast;
wire         m_spill_tvalid;
reg          m_spill_tready;
wire [255:0] m_result_tdata;
wire         m_result_tlast;
wire         m_result_tvalid;
reg          m_result_tready;
reg  [7:0]   s_axil_awaddr;
reg          s_axil_awvalid;
wire         s_axil_awready;
reg  [31:0]  s_axil_wdata;
reg  [3:0]   s_axil_wstrb;
reg          s_axil_wvalid;
wire         s_axil_wready;
wire [1:0]   s_axil_bresp;
wire         s_axil_bvalid;
reg          s_axil_bready;
reg  [7:0]   s_axil_araddr;
reg          s_axil_arvalid;
wire         s_axil_arready;
wire [31:0]  s_axil_rdata;
wire [1:0]   s_axil_rresp;
wire         s_axil_rvalid;
reg          s_axil_rready;
wire         axil_aclk;
reg          axil_rst_n;
reg          pm_off_req;
wire         pm_off_ack;
reg  [19:0]  scan_in;
wire [19:0]  scan_out;
reg          scan_en;
reg          test_mode;

gj_top dut (
  .clk             (clk),
  .rst_n           (rst_n),
  .s_tuple_tdata   (s_tuple_tdata),
  .s_tuple_tkeep   (s_tuple_tkeep),
  .s_tuple_tlast   (s_tuple_tlast),
  .s_tuple_tvalid  (s_tuple_tvalid),
  .s_tuple_tready  (s_tuple_tready),
  .s_spill_tdata   (s_spill_tdata),
  .s_spill_tvalid  (s_spill_tvalid),
  .s_spill_tready  (s_spill_tready),
  .m_spill_tdata   (m_spill_tdata),
  .m_spill_tdest   (m_spill_tdest),
  .m_spill_tuser   (m_spill_tuser),
  .m_spill_tlast   (m_spill_tlast),
  .m_spill_tvalid  (m_spill_tvalid),
  .m_spill_tready  (m_spill_tready),
  .m_result_tdata  (m_result_tdata),
  .m_result_tlast  (m_result_tlast),
  .m_result_tvalid (m_result_tvalid),
  .m_result_tready (m_result_tready),
  .s_axil_awaddr   (s_axil_awaddr),
  .s_axil_awvalid  (s_axil_awvalid),
  .s_axil_awready  (s_axil_awready),
  .s_axil_wdata    (s_axil_wdata),
  .s_axil_wstrb    (s_axil_wstrb),
  .s_axil_wvalid   (s_axil_wvalid),
  .s_axil_wready   (s_axil_wready),
  .s_axil_bresp    (s_axil_bresp),
  .s_axil_bvalid   (s_axil_bvalid),
  .s_axil_bready   (s_axil_bready),
  .s_axil_araddr   (s_axil_araddr),
  .s_axil_arvalid  (s_axil_arvalid),
  .s_axil_arready  (s_axil_arready),
  .s_axil_rdata    (s_axil_rdata),
  .s_axil_rresp    (s_axil_rresp),
  .s_axil_rvalid   (s_axil_rvalid),
  .s_axil_rready   (s_axil_rready),
  .axil_aclk       (axil_aclk),
  .axil_rst_n      (axil_rst_n),
  .pm_off_req      (pm_off_req),
  .pm_off_ack      (pm_off_ack),
  .scan_in         (scan_in),
  .scan_out        (scan_out),
  .scan_en         (scan_en),
  .test_mode       (test_mode)
);

// ==========================================================================
// Run options, clock and bookkeeping
// ==========================================================================

real         period_ns;
string       test_name;
string       case_name;
int unsigned seed;
int unsigned cycle;
int          errors;
bit          armed;
bit          finished;
bit          noise;
bit          clk_stop;

initial begin
  period_ns = 0.909;
  if ($value$plusargs("period_ns=%f", period_ns)) begin
    if (period_ns <= 0.0)
      period_ns = 0.909;
  end
  clk = 1'b0;
  forever #(period_ns / 2.0) clk = ~clk & !clk_stop;
end

always @(posedge clk)
  cycle <= cycle + 1;

function automatic void fail(input string message);
  errors = errors + 1;
  if (errors <= MAX_ERRORS)
    $display("ERROR at %0.3f ns (cycle %0d): %s", $realtime, cycle, message);
  if (errors == MAX_ERRORS)
    $display("ERROR limit reached, later errors are counted only");
endfunction

event never;

// The caller stops here, since $finish only ends the current time step.
task automatic finish_run;
  if (!finished) begin
    finished = 1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
    $finish;
  end
  @(never);
endtask

task automatic stop_run(input string message);
  fail(message);
  finish_run();
endtask

// Random numbers come from own xorshift streams so that every simulator and
// every netlist start draws the same sequence for a given seed.
localparam integer RNG_MAIN   = 0;
localparam integer RNG_TUPLE  = 1;
localparam integer RNG_SPILL  = 2;
localparam integer RNG_RESULT = 3;
localparam integer RNG_LITE   = 4;
localparam integer RNG_NOISE  = 5;

int unsigned rng_state [0:7];

function automatic int unsigned random_next(input integer stream);
  int unsigned value;
  value = rng_state[stream];
  value = value ^ (value << 13);
  value = value ^ (value >> 17);
  value = value ^ (value << 5);
  rng_state[stream] = value;
  return value;
endfunction

function automatic int random_below(input integer stream, input int limit);
  return (limit <= 1) ? 0 : int'(random_next(stream) % limit);
endfunction

function automatic bit chance(input integer stream, input int percent);
  return random_below(stream, 100) < percent;
endfunction

// Transfers at the first four clk edges after rst_n falls belong to the
// traffic that the reset clears; from the fifth edge none may be taken.
int rst_low_edges;

always @(posedge clk)
  rst_low_edges <= rst_n ? 0 : rst_low_edges + 1;

function automatic bit core_reset_acted();
  return !rst_n && rst_low_edges + 1 >= 5;
endfunction

function automatic bit core_reset_starting();
  return !rst_n && rst_low_edges + 1 < 5;
endfunction

// ==========================================================================
// Cases
// ==========================================================================

reg [287:0] case_mem [0:CASE_WORDS-1];
int         case_passes;

task automatic load_case(input string name);
  string path;
  path = $sformatf("tests/cases/%s.hex", name);
  case_mem[0] = '0;
  $readmemh(path, case_mem);
  if (case_mem[0][287:256] != TAG_FILE)
    stop_run($sformatf("%s is missing or not a case file: run make cases", path));
  if (case_mem[0][7:0] != WAYS)
    stop_run($sformatf("%s was generated for %0d ways, the design has %0d: run make cases",
                       path, case_mem[0][7:0], WAYS));
  case_passes = case_mem[0][15:8];
  $display("case %s: %0d passes", path, case_passes);
endtask

int blk_number;
int blk_level;
bit blk_ordered;
bit blk_overflow;
bit blk_exact;
bit blk_early_burst;
bit blk_follow;
int blk_beats;
int blk_keys;
int blk_first_beat;
int blk_first_key;
int blk_in_count;
int blk_result_count;
int blk_spill_count;
int blk_sub_count [0:3];
int blk_sub_beats [0:3];
int blk_source;
int blk_source_sub;

task automatic block_head(input int number, output int offset);
  reg [287:0] entry;
  if (number >= case_passes)
    stop_run($sformatf("case %s has no pass %0d", case_name, number));
  entry = case_mem[1 + number];
  if (entry[287:256] != (TAG_DIR | number))
    stop_run($sformatf("case %s: directory entry %0d is damaged", case_name, number));
  offset = entry[31:0];
  if (case_mem[offset][287:264] != TAG_BLOCK[31:8])
    stop_run($sformatf("case %s: pass %0d header is damaged", case_name, number));
endtask

task automatic select_block(input int number);
  reg [255:0] head;
  int         offset;
  block_head(number, offset);
  head = case_mem[offset][255:0];
  blk_number       = number;
  blk_level        = head[1:0];
  blk_ordered      = head[2];
  blk_overflow     = head[3];
  blk_exact        = head[4];
  blk_early_burst  = head[5];
  blk_follow       = head[6];
  blk_beats        = head[63:32];
  blk_keys         = head[95:64];
  blk_in_count     = head[127:96];
  blk_result_count = head[159:128];
  blk_spill_count  = head[191:160];
  for (int sub = 0; sub < 4; sub++)
    blk_sub_count[sub] = head[192 + 16 * sub +: 16];
  head = case_mem[offset + 1][255:0];
  for (int sub = 0; sub < 4; sub++)
    blk_sub_beats[sub] = head[16 * sub +: 16];
  blk_source     = (head[71:64] == 8'hFF) ? -1 : int'(head[71:64]);
  blk_source_sub = head[73:72];
  blk_first_beat = offset + 2;
  blk_first_key  = offset + 2 + blk_beats;
  if (blk_keys > MAX_KEYS || blk_first_key + blk_keys > CASE_WORDS)
    stop_run($sformatf("case %s: pass %0d does not fit the bench", case_name, number));
endtask

function automatic int beat_gap(input int index);
  return case_mem[index][271:256];
endfunction

// ==========================================================================
// Expected groups of the running pass
// ==========================================================================

int         exp_level;
int         exp_keys;
reg [31:0]  exp_key        [0:MAX_KEYS-1];
reg [31:0]  exp_count      [0:MAX_KEYS-1];
reg [47:0]  exp_sum        [0:MAX_KEYS-1];
int         exp_items      [0:MAX_KEYS-1];
reg [47:0]  exp_spill_sum  [0:MAX_KEYS-1];
reg [9:0]   exp_set        [0:MAX_KEYS-1];
reg [1:0]   exp_sub        [0:MAX_KEYS-1];
reg [1:0]   exp_fate       [0:MAX_KEYS-1];
int         key_slot       [bit [31:0]];
int         set_groups     [0:SETS-1];

bit         got_result     [0:MAX_KEYS-1];
int         got_spill_rows [0:MAX_KEYS-1];
reg [47:0]  got_spill_sum  [0:MAX_KEYS-1];

int          pass_state;
bit          result_started;
int          seen_spill_rows;
int          seen_result_rows;
int          seen_sub_rows [0:3];
int          seen_sub_beats [0:3];
int          pass_sub_beats [0:255][0:3];
int          burst_beats;
int          early_bursts;
reg [1:0]    burst_dest;
reg [1:0]    burst_user;
int unsigned result_last_cycle;

task automatic expect_block(input int number);
  reg [255:0] entry;
  select_block(number);
  exp_level = blk_level;
  exp_keys  = blk_keys;
  key_slot.delete();
  for (int set = 0; set < SETS; set++)
    set_groups[set] = 0;
  for (int slot = 0; slot < blk_keys; slot++) begin
    if (case_mem[blk_first_key + slot][287:280] != TAG_KEY)
      stop_run($sformatf("case %s: pass %0d group %0d is damaged", case_name, number, slot));
    entry = case_mem[blk_first_key + slot][255:0];
    exp_key[slot]        = entry[31:0];
    exp_count[slot]      = entry[63:32];
    exp_sum[slot]        = entry[111:64];
    exp_items[slot]      = entry[143:112];
    exp_spill_sum[slot]  = entry[191:144];
    exp_set[slot]        = entry[201:192];
    exp_sub[slot]        = entry[203:202];
    exp_fate[slot]       = entry[205:204];
    got_result[slot]     = 0;
    got_spill_rows[slot] = 0;
    got_spill_sum[slot]  = '0;
    key_slot[entry[31:0]] = slot;
    set_groups[entry[201:192]] += 1;
  end
  result_started   = 0;
  seen_spill_rows  = 0;
  seen_result_rows = 0;
  for (int sub = 0; sub < 4; sub++) begin
    seen_sub_rows[sub]  = 0;
    seen_sub_beats[sub] = 0;
  end
  burst_beats  = 0;
  early_bursts = 0;
endtask

// --------------------------------------------------------------------------
// Spill rows
// --------------------------------------------------------------------------

function automatic void take_spill_row(input [127:0] row, input [1:0] dest);
  int slot;
  if (row[126:112] != 0)
    fail($sformatf("m_spill row %h has reserved bits set", row));
  if (!key_slot.exists(row[31:0])) begin
    fail($sformatf("m_spill row with key %h that this pass never received", row[31:0]));
    return;
  end
  slot = key_slot[row[31:0]];
  if (dest != exp_sub[slot])
    fail($sformatf("key %h spilled with tdest %0d, its sub-partition at level %0d is %0d",
                   row[31:0], dest, exp_level, exp_sub[slot]));
  if (row[63:32] != 1)
    fail($sformatf("key %h spilled with count %0d, not 1", row[31:0], row[63:32]));
  if (row[111:95] != 0 && row[111:95] != 17'h1FFFF)
    fail($sformatf("key %h spilled with sum %h outside the 32-bit range", row[31:0], row[111:64]));
  if (got_result[slot])
    fail($sformatf("key %h spilled after its result row", row[31:0]));
  if (exp_fate[slot] == FATE_KEPT && got_spill_rows[slot] == 0)
    fail($sformatf("key %h spilled, but its set has room or it arrived among the first %0d groups",
                   row[31:0], WAYS));
  got_spill_rows[slot] += 1;
  got_spill_sum[slot]  = got_spill_sum[slot] + row[111:64];
  seen_spill_rows += 1;
  seen_sub_rows[dest] += 1;
endfunction

function automatic void take_spill_beat(input [255:0] data, input [1:0] dest,
                                        input [1:0] user, input last);
  reg [1:0] want_user;
  if (pass_state != PASS_RUNNING) begin
    fail("m_spill beat while no pass is running");
    return;
  end
  if (result_started)
    fail("m_spill beat after the drain began");
  want_user = (exp_level == 2) ? 2'd3 : 2'(exp_level + 1);
  if (user != want_user)
    fail($sformatf("m_spill_tuser %0d in a level-%0d pass, expected %0d", user, exp_level, want_user));
  if (burst_beats == 0) begin
    burst_dest = dest;
    burst_user = user;
  end else if (dest != burst_dest || user != burst_user) begin
    fail($sformatf("m_spill burst changed tdest or tuser from %0d/%0d to %0d/%0d",
                   burst_dest, burst_user, dest, user));
  end
  burst_beats += 1;
  seen_sub_beats[dest] += 1;
  if (burst_beats == BURST_BEATS + 1)
    fail("m_spill burst longer than 16 beats");

  // Only the flush sends bursts shorter than 16 beats.
  if (last && !in_done) begin
    if (burst_beats == BURST_BEATS)
      early_bursts += 1;
    else
      fail($sformatf("m_spill burst of %0d beats before the input ended", burst_beats));
  end
  if (last)
    burst_beats = 0;
  if (!data[127]) begin
    fail("m_spill beat with an empty slot 0");
  end else begin
    take_spill_row(data[127:0], dest);
  end
  if (data[255])
    take_spill_row(data[255:128], dest);
  else if (data[255:128] != 0)
    fail("m_spill beat with one row whose slot 1 is not zero");
endfunction

// --------------------------------------------------------------------------
// Result rows
// --------------------------------------------------------------------------

function automatic void take_result_row(input [127:0] row);
  int slot;
  if (row[126:112] != 0)
    fail($sformatf("m_result row %h has reserved bits set", row));
  if (!key_slot.exists(row[31:0])) begin
    fail($sformatf("m_result row with key %h that this pass never received", row[31:0]));
    return;
  end
  slot = key_slot[row[31:0]];
  if (got_result[slot])
    fail($sformatf("key %h has a second result row", row[31:0]));
  if (got_spill_rows[slot] != 0)
    fail($sformatf("key %h has a result row and %0d spilled rows", row[31:0], got_spill_rows[slot]));
  if (exp_fate[slot] == FATE_SPILL)
    fail($sformatf("key %h kept, but it reached a full set", row[31:0]));
  if (row[63:32] != exp_count[slot] || row[111:64] != exp_sum[slot])
    fail($sformatf("key %h: count %0d sum %h, expected count %0d sum %h",
                   row[31:0], row[63:32], row[111:64], exp_count[slot], exp_sum[slot]));
  got_result[slot] = 1;
  seen_result_rows += 1;
endfunction

function automatic void take_result_beat(input [255:0] data, input last);
  if (pass_state != PASS_RUNNING) begin
    fail((pass_state == PASS_DRAINED) ? "m_result beat after the beat with tlast"
                                      : "m_result beat while no pass is running");
    return;
  end
  result_started = 1;
  if (data[127])
    take_result_row(data[127:0]);
  if (data[255]) begin
    if (!data[127])
      fail("m_result beat with a row in slot 1 and slot 0 empty");
    take_result_row(data[255:128]);
  end else if (data[127] && data[255:128] != 0) begin
    fail("m_result beat with one row whose slot 1 is not zero");
  end
  if (!data[127] && !data[255] && !last)
    fail("m_result beat without rows before the last beat");
  if (last) begin
    pass_state        = PASS_DRAINED;
    result_last_cycle = cycle;
  end
endfunction

// ==========================================================================
// Input streams
// ==========================================================================

int          tuple_next;
int          tuple_stop;
int          tuple_wait;
bit          tuple_open;
int          spill_next;
int          spill_stop;
int          spill_wait;
bit          spill_open;
int          in_gap_pct;
int          in_gap_max;
int          last_gap;
bit          in_done;
int          in_beats;
int          in_items;
int unsigned in_first_cycle;
int unsigned in_last_item_cycle;
int          in_waits;
int          window_from_beat;
int          window_to_beat;
realtime     window_from_ns;
realtime     window_to_ns;
int          window_spill_beats;
int          window_cycles;
bit          in_window;

function automatic int next_gap(input integer stream, input int index);
  int gap;
  gap = beat_gap(index);
  if (in_gap_pct > 0 && chance(stream, in_gap_pct))
    gap += 1 + random_below(stream, in_gap_max);
  return gap;
endfunction

function automatic void note_input(input int items, input bit last);
  if (in_beats == 0)
    in_first_cycle = cycle;
  in_beats += 1;
  in_items += items;
  if (items > 0)
    in_last_item_cycle = cycle;
  if (in_beats == window_from_beat) begin
    window_from_ns = $realtime;
    in_window = 1;
  end
  if (in_beats == window_to_beat) begin
    window_to_ns = $realtime;
    in_window = 0;
  end
  if (last && blk_early_burst && early_bursts == 0)
    fail("input ended with 16 words staged long before, but no burst was sent");
  if (last)
    in_done = 1;
endfunction

always @(posedge clk) begin : tuple_driver
  reg [287:0] beat;
  if (s_tuple_tvalid && !s_tuple_tready && in_beats > 0)
    in_waits += 1;
  if (s_tuple_tvalid && s_tuple_tready) begin
    if (armed && core_reset_acted())
      fail("s_tuple beat accepted during the core reset");
    else if (armed && !tuple_open && !core_reset_starting())
      fail("s_tuple beat accepted outside the input phase of a level-0 pass");
    note_input($countones(s_tuple_tkeep), s_tuple_tlast);
    if (s_tuple_tlast)
      tuple_open = 0;
    tuple_next += 1;
    if (tuple_next < tuple_stop)
      tuple_wait = next_gap(RNG_TUPLE, tuple_next);
    if (tuple_next == tuple_stop - 1)
      tuple_wait += last_gap;
  end
  if (noise) begin
  end else if (!rst_n) begin
    s_tuple_tvalid <= 1'b0;
    tuple_next = tuple_stop;
    tuple_open = 0;
  end else if (!s_tuple_tvalid || s_tuple_tready) begin
    if (tuple_next < tuple_stop && tuple_wait == 0) begin
      beat = case_mem[tuple_next];
      s_tuple_tdata  <= beat[255:0];
      s_tuple_tkeep  <= beat[279:276];
      s_tuple_tlast  <= beat[272];
      s_tuple_tvalid <= 1'b1;
    end else begin
      s_tuple_tvalid <= 1'b0;
      if (tuple_wait > 0)
        tuple_wait -= 1;
    end
  end
end

// A read-back pass takes exactly its budget of beats (READ_BEATS). The
// beats of a later pass can be queued behind, so that the first of them is
// offered in the cycle after the last budgeted beat.
int spill_budget;
int spill_queue_first [$];
int spill_queue_stop  [$];
int spill_refused;

always @(posedge clk) begin : spill_driver
  reg [287:0] beat;
  bit         budget_last;
  if (s_spill_tvalid && !s_spill_tready && in_beats > 0)
    in_waits += 1;
  if (s_spill_tvalid && !s_spill_tready && !spill_open && pass_state == PASS_RUNNING)
    spill_refused += 1;
  if (armed && rst_n && s_spill_tready && !spill_open && !core_reset_starting())
    fail("s_spill_tready high outside the input phase of a read-back pass");
  if (s_spill_tvalid && s_spill_tready) begin
    budget_last = spill_open && in_beats + 1 >= spill_budget;
    if (armed && core_reset_acted())
      fail("s_spill beat accepted during the core reset");
    else if (armed && !spill_open && !core_reset_starting())
      fail("s_spill beat accepted outside the input phase of a read-back pass");
    note_input(int'(s_spill_tdata[127]) + int'(s_spill_tdata[255]), budget_last);
    if (budget_last)
      spill_open = 0;
    spill_next += 1;
    if (spill_next < spill_stop)
      spill_wait = next_gap(RNG_SPILL, spill_next);
    if (spill_next == spill_stop - 1)
      spill_wait += last_gap;
  end
  if (spill_next >= spill_stop && spill_queue_first.size() > 0) begin
    spill_next = spill_queue_first.pop_front();
    spill_stop = spill_queue_stop.pop_front();
    spill_wait = beat_gap(spill_next);
  end
  if (noise) begin
  end else if (!rst_n) begin
    s_spill_tvalid <= 1'b0;
    spill_next = spill_stop;
    spill_open = 0;
    spill_queue_first.delete();
    spill_queue_stop.delete();
  end else if (!s_spill_tvalid || s_spill_tready) begin
    if (spill_next < spill_stop && spill_wait == 0) begin
      beat = case_mem[spill_next];
      s_spill_tdata  <= beat[255:0];
      s_spill_tvalid <= 1'b1;
    end else begin
      s_spill_tvalid <= 1'b0;
      if (spill_wait > 0)
        spill_wait -= 1;
    end
  end
end

// Present the beats of a pass; they wait for its input phase to open.
task automatic arm_input(input int number);
  int offset;
  int first;
  int beats;
  block_head(number, offset);
  first = offset + 2;
  beats = case_mem[offset][63:32];
  if (case_mem[offset][1:0] == 0) begin
    tuple_wait = beat_gap(first);
    tuple_stop = first + beats;
    tuple_next = first;
  end else if (spill_next < spill_stop || spill_queue_first.size() > 0) begin
    spill_queue_first.push_back(first);
    spill_queue_stop.push_back(first + beats);
  end else begin
    spill_wait = beat_gap(first);
    spill_stop = first + beats;
    spill_next = first;
  end
endtask

// ==========================================================================
// Output streams
// ==========================================================================

int       spill_ready_pct;
int       result_ready_pct;
bit       spill_hold;
bit       spill_stalled;
reg [260:0] spill_last_offer;
bit       result_stalled;
reg [256:0] result_last_offer;

always @(posedge clk) begin : spill_sink
  if (armed && !core_reset_starting() && m_spill_tlast && !m_spill_tvalid)
    fail("m_spill_tlast high while m_spill_tvalid is low");
  if (armed && rst_n && spill_stalled) begin
    if (!m_spill_tvalid)
      fail("m_spill_tvalid fell before the beat was taken");
    else if ({m_spill_tdata, m_spill_tdest, m_spill_tuser, m_spill_tlast} != spill_last_offer)
      fail("m_spill beat changed while waiting for tready");
  end
  if (armed && m_spill_tvalid && m_spill_tready && !core_reset_starting()) begin
    if (core_reset_acted())
      fail("m_spill beat taken during the core reset");
    else
      take_spill_beat(m_spill_tdata, m_spill_tdest, m_spill_tuser, m_spill_tlast);
    if (in_window)
      window_spill_beats += 1;
  end
  if (in_window)
    window_cycles += 1;
  spill_stalled    = rst_n && m_spill_tvalid && !m_spill_tready;
  spill_last_offer = {m_spill_tdata, m_spill_tdest, m_spill_tuser, m_spill_tlast};
  m_spill_tready <= !spill_hold && chance(RNG_SPILL, spill_ready_pct);
end

always @(posedge clk) begin : result_sink
  if (armed && !core_reset_starting() && m_result_tlast && !m_result_tvalid)
    fail("m_result_tlast high while m_result_tvalid is low");
  if (armed && rst_n && result_stalled) begin
    if (!m_result_tvalid)
      fail("m_result_tvalid fell before the beat was taken");
    else if ({m_result_tdata, m_result_tlast} != result_last_offer)
      fail("m_result beat changed while waiting for tready");
  end
  if (armed && m_result_tvalid && m_result_tready && !core_reset_starting()) begin
    if (core_reset_acted())
      fail("m_result beat taken during the core reset");
    else
      take_result_beat(m_result_tdata, m_result_tlast);
  end
  result_stalled    = rst_n && m_result_tvalid && !m_result_tready;
  result_last_offer = {m_result_tdata, m_result_tlast};
  m_result_tready <= chance(RNG_RESULT, result_ready_pct);
end

// Quiet ports during a core reset and while the partitions are off
always @(posedge clk) begin : quiet_check
  if (armed && core_reset_acted()) begin
    if (s_tuple_tready || s_spill_tready)
      fail($sformatf("s_tuple_tready %0d, s_spill_tready %0d at clk edge %0d of the core reset",
                     s_tuple_tready, s_spill_tready, rst_low_edges + 1));
    if (m_spill_tvalid || m_result_tvalid)
      fail($sformatf("m_spill_tvalid %0d, m_result_tvalid %0d at clk edge %0d of the core reset",
                     m_spill_tvalid, m_result_tvalid, rst_low_edges + 1));
  end
  // pm_off_ack comes from a register that the core reset clears, so in the
  // reset's first four edges it is as unknown as the streams.
  if (armed && pm_off_ack && !core_reset_starting()) begin
    if (s_tuple_tready || s_spill_tready)
      fail($sformatf("an input stream is ready while pm_off_ack is high%s", rst_n ? "" : ", in a core reset"));
    if (m_spill_tvalid || m_result_tvalid)
      fail($sformatf("an output stream is valid while pm_off_ack is high%s", rst_n ? "" : ", in a core reset"));
  end
end

// From before a core reset in the off state until pm_off_req falls
bit ack_must_hold;
int off_reset_edges;

always @(posedge clk) begin : off_hold_check
  if (armed && ack_must_hold && !pm_off_ack)
    fail($sformatf("pm_off_ack fell %s while pm_off_req stood", rst_n ? "after a core reset" : "during a core reset"));
  if (armed && ack_must_hold && !rst_n) begin
    if (pm_off_req && pm_off_ack)
      off_reset_edges += 1;
    else
      fail("core reset edge of the off state without pm_off_req and pm_off_ack both high");
  end
end

always @(posedge pm_off_ack)
  if (armed && rst_n && pass_state == PASS_RUNNING)
    fail("pm_off_ack rose before the running pass had drained");

// ==========================================================================
// Power-up and lite_clk timing
// ==========================================================================

// A clk edge is numbered by the value that cycle takes at it. Outputs are
// sampled at the falling edge, after every register has moved.
localparam integer PART_RESET_CYCLES = 16;
localparam integer CLEAR_CYCLES      = 256;
localparam integer ACK_FALL_CYCLES   = 275;
localparam integer POWERED_CYCLES    = 282;
localparam integer PHASE_RESET_CYCLES = 8;

int unsigned last_edge;
int unsigned rst_high_edge;
int unsigned req_low_edge;
bit          rst_sampled;
bit          req_sampled;
bit          timed_by_reset;
bit          timed_by_request;
bit          ack_level;
bit          lite_level;
bit          phase_due;
int          phase_first;

// First edges that sample rst_n high and pm_off_req low
always @(posedge clk) begin : input_edges
  if (rst_n && !rst_sampled && rst_low_edges >= 4) begin
    rst_high_edge  = cycle + 1;
    timed_by_reset = !pm_off_req;
    phase_due      = rst_low_edges >= PHASE_RESET_CYCLES || phase_first >= 0;
  end
  if (!pm_off_req && req_sampled) begin
    req_low_edge     = cycle + 1;
    timed_by_request = rst_n;
  end
  if (pm_off_req) begin
    timed_by_reset   = 0;
    timed_by_request = 0;
  end
  if (!rst_n)
    timed_by_request = 0;
  rst_sampled = rst_n;
  req_sampled = pm_off_req;
end

always @(negedge clk) begin : output_edges
  int unsigned after;
  last_edge = cycle;

  // pm_off_ack after the request falls
  if (armed && timed_by_request && ack_level && !pm_off_ack) begin
    after = cycle - req_low_edge;
    $display("power-up: pm_off_ack fell %0d cycles after pm_off_req", after);
    if (after < PART_RESET_CYCLES + CLEAR_CYCLES)
      fail($sformatf("pm_off_ack fell %0d cycles after pm_off_req, before the partition reset and clear",
                     after));
    else if (after < ACK_FALL_CYCLES || after > ACK_FALL_CYCLES + 1)
      fail($sformatf("pm_off_ack fell %0d cycles after pm_off_req, expected %0d or %0d",
                     after, ACK_FALL_CYCLES, ACK_FALL_CYCLES + 1));
    timed_by_request = 0;
  end
  ack_level = pm_off_ack;

  // lite_clk restart phase. The first reset of eight cycles or more sets
  // the reference, because the divider may still run through the first
  // cycles of a reset. A reset given in test mode restarts it in the same
  // phase, unless scan_en is high.
  if (phase_due && !rst_n)
    phase_due = 0;
  if (phase_due && scan_en)
    phase_due = 0;
  if (phase_due && phase_first < 0 && axil_aclk && !lite_level) begin
    phase_first = cycle - rst_high_edge;
    phase_due   = 0;
    $display("lite_clk restarts with a rising edge %0d cycles after the core reset", phase_first);
  end else if (phase_due && phase_first >= 0 && cycle == rst_high_edge + phase_first) begin
    if (armed && !(axil_aclk && !lite_level))
      fail($sformatf("lite_clk has no rising edge %0d cycles after a core reset, as after the first",
                     phase_first));
    phase_due = 0;
  end
  lite_level = axil_aclk;
end

// A STATUS read after a core reset that ended with pm_off_req low. Its value
// is sampled after the edge that takes the address and before the edge that
// takes the data. The synchronizer may add a cycle to the rise.
function automatic void check_powered_read(input bit powered, input int unsigned taken,
                                           input int unsigned returned);
  if (!armed || !timed_by_reset || test_mode)
    return;
  if (powered && returned <= rst_high_edge + PART_RESET_CYCLES + CLEAR_CYCLES)
    fail($sformatf("STATUS.POWERED read high %0d cycles after the core reset, before the partition reset and clear",
                   returned - rst_high_edge));
  else if (powered && returned <= rst_high_edge + POWERED_CYCLES)
    fail($sformatf("STATUS.POWERED read high %0d cycles after the core reset, before cycle %0d",
                   returned - rst_high_edge, POWERED_CYCLES));
  if (!powered && taken >= rst_high_edge + POWERED_CYCLES + 2)
    fail($sformatf("STATUS.POWERED read low %0d cycles after the core reset, after cycle %0d",
                   taken - rst_high_edge, POWERED_CYCLES + 1));
endfunction

// ==========================================================================
// AXI4-Lite master and monitor
// ==========================================================================

int lite_edges_after;
int lite_aw_open;
int lite_w_open;
int lite_r_open;
bit lite_b_stalled;
bit lite_r_stalled;
reg [1:0]  lite_b_offer;
reg [33:0] lite_r_offer;
int lite_delay_max;
int lite_delay_min;
int lite_write_order;
int lite_aw_count;
int lite_w_count;
int lite_b_count;
int lite_ar_count;
int lite_r_count;
int lite_accept_edge;
int unsigned lite_read_edge;
bit lite_read_status;

// The lite_clk edge comes through the divider register, so its processes can
// run after the design's registers have moved. Every AXI4-Lite signal is
// therefore sampled at the clk edge, which is the same instant.
reg        lite_awvalid;
reg        lite_awready;
reg        lite_wvalid;
reg        lite_wready;
reg        lite_bvalid;
reg        lite_bready;
reg [1:0]  lite_bresp;
reg        lite_arvalid;
reg        lite_arready;
reg [7:0]  lite_araddr;
reg        lite_rvalid;
reg        lite_rready;
reg [31:0] lite_rdata;
reg [1:0]  lite_rresp;

always @(posedge clk) begin : lite_sample
  lite_awvalid = s_axil_awvalid;
  lite_awready = s_axil_awready;
  lite_wvalid  = s_axil_wvalid;
  lite_wready  = s_axil_wready;
  lite_bvalid  = s_axil_bvalid;
  lite_bready  = s_axil_bready;
  lite_bresp   = s_axil_bresp;
  lite_arvalid = s_axil_arvalid;
  lite_arready = s_axil_arready;
  lite_araddr  = s_axil_araddr;
  lite_rvalid  = s_axil_rvalid;
  lite_rready  = s_axil_rready;
  lite_rdata   = s_axil_rdata;
  lite_rresp   = s_axil_rresp;
end

always @(posedge axil_aclk) begin : lite_monitor
  bit aw_shake;
  bit w_shake;
  bit ar_shake;
  aw_shake = lite_awvalid && lite_awready;
  w_shake  = lite_wvalid && lite_wready;
  ar_shake = lite_arvalid && lite_arready;
  if (!rst_n || !axil_rst_n) begin
    if (armed && (aw_shake || w_shake || ar_shake))
      fail("AXI4-Lite transfer accepted during a reset");
    if (armed && (lite_awvalid || lite_wvalid || lite_arvalid))
      fail("bench master drove an AXI4-Lite valid during a reset");
    lite_edges_after = 0;
    lite_aw_open     = 0;
    lite_w_open      = 0;
    lite_r_open      = 0;
    lite_b_stalled   = 0;
    lite_r_stalled   = 0;
  end else begin
    // The master leaves its reset at this edge, so nothing it drives shows yet.
    if (armed && lite_edges_after == 0 && (lite_awvalid || lite_wvalid || lite_arvalid))
      fail("bench master drove an AXI4-Lite valid before the edge that ends its reset");
    lite_edges_after += 1;
    // Responses count from the fourth edge, since the interface may show an
    // old response until its reset has acted.
    if (armed) begin
      if ((aw_shake || w_shake || ar_shake) && lite_edges_after < 4)
        fail($sformatf("AXI4-Lite transfer accepted at lite_clk edge %0d after the resets ended, before the fourth",
                       lite_edges_after));
      if ((aw_shake || w_shake || ar_shake) && lite_accept_edge == 0)
        lite_accept_edge = lite_edges_after;
      if (lite_b_stalled && (!lite_bvalid || lite_bresp != lite_b_offer))
        fail("s_axil_bvalid or bresp changed before bready");
      if (lite_r_stalled && (!lite_rvalid || {lite_rdata, lite_rresp} != lite_r_offer))
        fail("s_axil_rvalid, rdata or rresp changed before rready");
      if (lite_edges_after >= 4 && lite_bvalid && (lite_aw_open == 0 || lite_w_open == 0))
        fail("s_axil_bvalid without a write address and data taken");
      if (lite_edges_after >= 4 && lite_rvalid && lite_r_open == 0)
        fail("s_axil_rvalid without a read address taken");
    end
    if (lite_bvalid && lite_bready && lite_aw_open > 0 && lite_w_open > 0) begin
      lite_aw_open -= 1;
      lite_w_open  -= 1;
    end
    if (lite_rvalid && lite_rready && lite_r_open > 0) begin
      lite_r_open -= 1;
      if (lite_read_status && lite_rresp == RESP_OKAY)
        check_powered_read(lite_rdata[4], lite_read_edge, last_edge + 1);
    end
    if (ar_shake) begin
      lite_read_edge   = last_edge + 1;
      lite_read_status = lite_araddr == REG_STATUS;
    end
    if (aw_shake)
      lite_aw_open += 1;
    if (w_shake)
      lite_w_open += 1;
    if (ar_shake)
      lite_r_open += 1;

    // handshake counts, read where a reset cuts a transfer
    lite_aw_count += int'(aw_shake);
    lite_w_count  += int'(w_shake);
    lite_ar_count += int'(ar_shake);
    lite_b_count  += int'(lite_bvalid && lite_bready);
    lite_r_count  += int'(lite_rvalid && lite_rready);
    lite_b_stalled = lite_edges_after >= 4 && lite_bvalid && !lite_bready;
    lite_r_stalled = lite_edges_after >= 4 && lite_rvalid && !lite_rready;
    lite_b_offer   = lite_bresp;
    lite_r_offer   = {lite_rdata, lite_rresp};
  end
end

task automatic lite_forget;
  lite_edges_after = 0;
  lite_aw_open     = 0;
  lite_w_open      = 0;
  lite_r_open      = 0;
  lite_b_stalled   = 0;
  lite_r_stalled   = 0;
endtask

task automatic lite_drop;
  s_axil_awvalid <= 1'b0;
  s_axil_wvalid  <= 1'b0;
  s_axil_arvalid <= 1'b0;
  s_axil_bready  <= 1'b0;
  s_axil_rready  <= 1'b0;
endtask

// Master reset
// The master is reset with the unit. Either reset pin drops every valid and
// ready at once and ends the transfer in progress. The monitor forgets here
// too, because lite_clk stops during a core reset.
always @(negedge rst_n or negedge axil_rst_n) begin : lite_master_reset
  lite_drop();
  lite_forget();
end

// The master drives at the falling clk edge after a lite_clk edge, and first
// after the edge that finds both reset pins high, as AXI4 requires. Inputs
// changed in the same time step as a lite_clk edge race the design's
// registers in a simulation without delays: on the synthesized netlist the
// registers took the new value, and a read address that the master had seen
// accepted was lost (runs/top_signoff.rst). Handshakes are still judged
// from the values sampled at the clk edge that is the lite_clk edge.
task automatic lite_align;
  do
    @(posedge axil_aclk);
  while (!rst_n || !axil_rst_n);
  @(negedge clk);
endtask

// One lite_clk edge, or the start of a reset, which ends the transfer.
task automatic lite_edge(output bit aborted);
  if (!rst_n || !axil_rst_n) begin
    aborted = 1;
  end else begin
    @(posedge axil_aclk or negedge rst_n or negedge axil_rst_n);
    if (rst_n && axil_rst_n)
      @(negedge clk);
    aborted = !rst_n || !axil_rst_n;
  end
  if (aborted)
    lite_drop();
endtask

task automatic lite_write_body(input [7:0] addr, input [31:0] data, input [3:0] strb,
                          output [1:0] resp, output bit ok);
  bit aw_done;
  bit w_done;
  bit aborted;
  int aw_wait;
  int w_wait;
  int edges;
  int order;
  ok      = 0;
  resp    = 2'bxx;
  aw_done = 0;
  w_done  = 0;
  order   = lite_write_order;
  lite_write_order = (lite_write_order + 1) % 3;
  aw_wait = (order == 2) ? 1 + random_below(RNG_LITE, 3) : 0;
  w_wait  = (order == 1) ? 1 + random_below(RNG_LITE, 3) : 0;
  edges   = 0;
  lite_align();

  // address and data, in the order chosen
  while (!(aw_done && w_done)) begin
    if (!aw_done && aw_wait == 0) begin
      s_axil_awaddr  <= addr;
      s_axil_awvalid <= 1'b1;
    end
    if (!w_done && w_wait == 0) begin
      s_axil_wdata  <= data;
      s_axil_wstrb  <= strb;
      s_axil_wvalid <= 1'b1;
    end
    lite_edge(aborted);
    if (aborted)
      return;
    if (lite_awvalid && lite_awready) begin
      aw_done = 1;
      s_axil_awvalid <= 1'b0;
    end
    if (lite_wvalid && lite_wready) begin
      w_done = 1;
      s_axil_wvalid <= 1'b0;
    end
    if (aw_wait > 0)
      aw_wait -= 1;
    if (w_wait > 0)
      w_wait -= 1;
    edges += 1;
    if (edges > LITE_TIMEOUT) begin
      fail($sformatf("write of %h to %h not accepted after %0d lite_clk edges", data, addr, edges));
      lite_drop();
      return;
    end
  end

  // response
  repeat (lite_delay_min + random_below(RNG_LITE, lite_delay_max - lite_delay_min + 1)) begin
    lite_edge(aborted);
    if (aborted)
      return;
  end
  s_axil_bready <= 1'b1;
  edges = 0;
  do begin
    lite_edge(aborted);
    if (aborted)
      return;
    edges += 1;
    if (edges > LITE_TIMEOUT) begin
      fail($sformatf("no write response from %h after %0d lite_clk edges", addr, edges));
      lite_drop();
      return;
    end
  end while (!(lite_bvalid && lite_bready));
  resp = lite_bresp;
  s_axil_bready <= 1'b0;
  ok = 1;
endtask

task automatic lite_read_body(input [7:0] addr, output [31:0] data, output [1:0] resp, output bit ok);
  bit aborted;
  int edges;
  ok   = 0;
  data = 'x;
  resp = 2'bxx;
  lite_align();
  s_axil_araddr  <= addr;
  s_axil_arvalid <= 1'b1;
  edges = 0;
  do begin
    lite_edge(aborted);
    if (aborted)
      return;
    edges += 1;
    if (edges > LITE_TIMEOUT) begin
      fail($sformatf("read of %h not accepted after %0d lite_clk edges", addr, edges));
      lite_drop();
      return;
    end
  end while (!(lite_arvalid && lite_arready));
  s_axil_arvalid <= 1'b0;
  repeat (lite_delay_min + random_below(RNG_LITE, lite_delay_max - lite_delay_min + 1)) begin
    lite_edge(aborted);
    if (aborted)
      return;
  end
  s_axil_rready <= 1'b1;
  edges = 0;
  do begin
    lite_edge(aborted);
    if (aborted)
      return;
    edges += 1;
    if (edges > LITE_TIMEOUT) begin
      fail($sformatf("no read data from %h after %0d lite_clk edges", addr, edges));
      lite_drop();
      return;
    end
  end while (!(lite_rvalid && lite_rready));
  data = lite_rdata;
  resp = lite_rresp;
  s_axil_rready <= 1'b0;
  ok = 1;
endtask

// A task with timing is copied into every caller by the simulator, so the long ones
// run in server processes and callers only post a request and wait.
reg [7:0]  write_addr;
reg [31:0] write_data;
reg [3:0]  write_strb;
reg [1:0]  write_resp;
bit        write_ok;
int        write_calls;
int        write_served;
reg [7:0]  read_addr;
reg [31:0] read_data;
reg [1:0]  read_resp;
bit        read_ok;
int        read_calls;
int        read_served;

initial begin : write_server
  write_calls  = 0;
  write_served = 0;
  forever begin
    wait (write_served != write_calls);
    lite_write_body(write_addr, write_data, write_strb, write_resp, write_ok);
    write_served += 1;
  end
end

initial begin : read_server
  read_calls  = 0;
  read_served = 0;
  forever begin
    wait (read_served != read_calls);
    lite_read_body(read_addr, read_data, read_resp, read_ok);
    read_served += 1;
  end
end

task automatic lite_write(input [7:0] addr, input [31:0] data, input [3:0] strb,
                          output [1:0] resp, output bit ok);
  write_addr  = addr;
  write_data  = data;
  write_strb  = strb;
  write_calls += 1;
  wait (write_served == write_calls);
  resp = write_resp;
  ok   = write_ok;
endtask

task automatic lite_read(input [7:0] addr, output [31:0] data, output [1:0] resp, output bit ok);
  read_addr  = addr;
  read_calls += 1;
  wait (read_served == read_calls);
  data = read_data;
  resp = read_resp;
  ok   = read_ok;
endtask

// Transfers left open on purpose, for a reset to cut
task automatic lite_open_write_address(input [7:0] addr);
  lite_align();
  s_axil_awaddr  <= addr;
  s_axil_awvalid <= 1'b1;
endtask

task automatic lite_open_read(input [7:0] addr);
  lite_align();
  s_axil_araddr  <= addr;
  s_axil_arvalid <= 1'b1;
  s_axil_rready  <= 1'b0;
endtask

task automatic reg_write_resp(input [7:0] addr, input [31:0] data, input [3:0] strb,
                              input [1:0] want);
  reg [1:0] resp;
  bit       ok;
  lite_write(addr, data, strb, resp, ok);
  if (ok && resp != want)
    fail($sformatf("write of %h to %h answered %b, expected %b", data, addr, resp, want));
  if (!ok)
    fail($sformatf("write of %h to %h did not complete", data, addr));
endtask

task automatic reg_write(input [7:0] addr, input [31:0] data);
  reg_write_resp(addr, data, 4'hF, RESP_OKAY);
endtask

task automatic reg_read_resp(input [7:0] addr, output [31:0] data, input [1:0] want);
  reg [1:0] resp;
  bit       ok;
  lite_read(addr, data, resp, ok);
  if (ok && resp != want)
    fail($sformatf("read of %h answered %b, expected %b", addr, resp, want));
  if (!ok)
    fail($sformatf("read of %h did not complete", addr));
endtask

task automatic reg_read(input [7:0] addr, output [31:0] data);
  reg_read_resp(addr, data, RESP_OKAY);
endtask

task automatic reg_expect(input [7:0] addr, input [31:0] want, input [31:0] mask, input string what);
  reg [31:0] data;
  reg_read(addr, data);
  if ((data & mask) != (want & mask))
    fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, addr, data, want, mask));
endtask

// The first access after a reset is driven after the first lite_clk edge with
// both reset pins high, and must wait for the fourth edge.
task automatic first_access_read(input [7:0] addr, output [31:0] data);
  lite_accept_edge = 0;
  reg_read(addr, data);
  $display("first access after reset: read of %h accepted at lite_clk edge %0d", addr, lite_accept_edge);
endtask

task automatic first_access_write(input [7:0] addr, input [31:0] data);
  lite_accept_edge = 0;
  reg_write(addr, data);
  $display("first access after reset: write of %h accepted at lite_clk edge %0d", addr, lite_accept_edge);
endtask

// ==========================================================================
// Resets and power
// ==========================================================================

task automatic wait_cycles(input int count);
  repeat (count) @(posedge clk);
endtask

// Port resets change away from the clock edge, since they are asynchronous.
task automatic off_edge;
  @(posedge clk);
  #(period_ns * (0.1 + 0.8 * random_below(RNG_MAIN, 100) / 100.0));
endtask

task automatic abandon_pass;
  pass_state = PASS_IDLE;
  tuple_open = 0;
  spill_open = 0;
endtask

task automatic core_reset(input int length);
  off_edge();
  rst_n = 1'b0;
  #(period_ns * length);
  abandon_pass();
  rst_n = 1'b1;
endtask

task automatic lite_reset(input int length);
  off_edge();
  axil_rst_n = 1'b0;
  #(period_ns * length);
  axil_rst_n = 1'b1;
endtask

task automatic wait_powered;
  reg [31:0] status;
  int        polls;
  polls = 0;
  do begin
    reg_read(REG_STATUS, status);
    polls += 1;
    if (polls > 500)
      stop_run("STATUS.POWERED did not rise after the reset or power-up");
  end while (!status[4]);
endtask

task automatic start_up(input int length);
  rst_n      = 1'b0;
  axil_rst_n = 1'b0;
  wait_cycles(4);
  armed = 1;
  wait_cycles(length - 4);
  #(period_ns * 0.3);
  axil_rst_n = 1'b1;
  rst_n      = 1'b1;
  wait_powered();
endtask

// ==========================================================================
// Passes
// ==========================================================================

bit          expect_rejected;
bit          keep_sticky;
int          expect_powered;
bit          check_counters_at_start;
int unsigned start_issue_cycle;

// READ_BEATS of a read-back pass. A pass that reads back a whole
// sub-partition takes the SUB_BEATS count that its source pass left.
task automatic read_budget;
  int budget;
  budget = blk_beats;
  if (blk_source >= 0) begin
    budget = pass_sub_beats[blk_source][blk_source_sub];
    if (budget < 0)
      stop_run($sformatf("pass %0d reads back sub-partition %0d of pass %0d, which has not run",
                         blk_number, blk_source_sub, blk_source));
    if (budget != blk_beats)
      stop_run($sformatf("pass %0d: SUB_BEATS%0d of pass %0d is %0d, the case holds %0d beats",
                         blk_number, blk_source_sub, blk_source, budget, blk_beats));
  end
  reg_write(REG_READ_BEATS, budget);
endtask

// Expectations, sticky bits cleared, input phase allowed to open
task automatic pass_prepare(input int number);
  expect_block(number);
  in_done  = 0;
  in_beats = 0;
  in_items = 0;
  in_waits = 0;
  spill_refused = 0;
  if (!keep_sticky)
    reg_write(REG_STATUS, STATUS_STICKY);
  if (blk_level == 0) begin
    tuple_open = 1;
  end else begin
    read_budget();
    spill_budget = blk_beats;
    spill_open   = blk_beats > 0;
    in_done      = blk_beats == 0;
  end
  pass_state        = PASS_RUNNING;
  start_issue_cycle = cycle;
endtask

task automatic pass_start;
  reg_write(REG_CTRL, 32'h1 | (blk_level << 4));
  reg_expect(REG_CTRL, blk_level << 4, 32'hFFFF_FFFF, "CTRL after START");
  reg_expect(REG_STATUS, STATUS_BUSY | (keep_sticky ? STATUS_DONE : 0), STATUS_BUSY | STATUS_DONE,
             "STATUS after START");
endtask

task automatic pass_begin(input int number, input bit pre_armed);
  pass_prepare(number);
  pass_start();
  if (!pre_armed) begin
    if (check_counters_at_start) begin
      reg_expect(REG_IN_COUNT, 0, 32'hFFFF_FFFF, "IN_COUNT after START");
      reg_expect(REG_SPILL_COUNT, 0, 32'hFFFF_FFFF, "SPILL_COUNT after START");
      reg_expect(REG_RESULT_COUNT, 0, 32'hFFFF_FFFF, "RESULT_COUNT after START");
      for (int sub = 0; sub < 4; sub++)
        reg_expect(REG_SUB_BEATS0 + 8'(4 * sub), 0, 32'hFFFF_FFFF, "SUB_BEATS after START");
    end
    arm_input(number);
  end
endtask

task automatic wait_input(input int limit);
  int unsigned deadline;
  deadline = cycle + limit;
  while (!in_done) begin
    @(posedge clk);
    if (cycle > deadline)
      stop_run($sformatf("pass %0d: input not taken after %0d cycles (%0d of %0d beats)",
                         blk_number, limit, in_beats, blk_beats));
  end
endtask

task automatic wait_drained(input int limit);
  int unsigned deadline;
  deadline = cycle + limit;
  while (pass_state != PASS_DRAINED) begin
    @(posedge clk);
    if (cycle > deadline)
      stop_run($sformatf("pass %0d: no m_result beat with tlast %0d cycles after the input",
                         blk_number, limit));
  end
endtask

task automatic pass_end_body;
  reg [31:0]   status;
  reg [31:0]   data;
  int          polls;
  int          held;
  int          kept_in_set [0:SETS-1];
  int unsigned done_cycle;
  int unsigned low;
  wait_input(4000 + 40 * blk_beats);
  wait_drained(8000 + 40 * blk_keys);

  // DONE
  polls = 0;
  do begin
    reg_read(REG_STATUS, status);
    polls += 1;
    if (polls > 50)
      stop_run($sformatf("pass %0d: STATUS.BUSY still high after the last result beat", blk_number));
  end while (status[0]);
  done_cycle = cycle;
  if (!status[1])
    fail($sformatf("pass %0d: STATUS.DONE not set at the end", blk_number));
  if (status[2] != blk_overflow)
    fail($sformatf("pass %0d: STATUS.OVERFLOW is %0d, expected %0d", blk_number, status[2], blk_overflow));
  if (status[3] != expect_rejected)
    fail($sformatf("pass %0d: STATUS.REJECTED is %0d, expected %0d", blk_number, status[3], expect_rejected));
  if (expect_powered < 2 && status[4] != expect_powered[0])
    fail($sformatf("pass %0d: STATUS.POWERED is %0d, expected %0d", blk_number, status[4], expect_powered));

  // groups
  for (int set = 0; set < SETS; set++)
    kept_in_set[set] = 0;
  for (int slot = 0; slot < exp_keys; slot++) begin
    if (got_result[slot]) begin
      kept_in_set[exp_set[slot]] += 1;
    end else if (got_spill_rows[slot] == 0) begin
      fail($sformatf("pass %0d: key %h neither kept nor spilled", blk_number, exp_key[slot]));
    end else begin
      if (exp_fate[slot] == FATE_KEPT)
        fail($sformatf("pass %0d: key %h spilled, expected kept", blk_number, exp_key[slot]));
      if (got_spill_rows[slot] != exp_items[slot] || got_spill_sum[slot] != exp_spill_sum[slot])
        fail($sformatf("pass %0d: key %h spilled %0d rows summing to %h, expected %0d rows and %h",
                       blk_number, exp_key[slot], got_spill_rows[slot], got_spill_sum[slot],
                       exp_items[slot], exp_spill_sum[slot]));
    end
  end
  for (int set = 0; set < SETS; set++) begin
    held = (set_groups[set] < WAYS) ? set_groups[set] : WAYS;
    if (kept_in_set[set] != held)
      fail($sformatf("pass %0d: partition %0d set %0d kept %0d of %0d groups, expected %0d",
                     blk_number, set >> 8, set & 255, kept_in_set[set], set_groups[set], held));
  end
  if (burst_beats != 0)
    fail($sformatf("pass %0d: the last m_spill burst has no tlast", blk_number));
  if (seen_result_rows != blk_result_count)
    fail($sformatf("pass %0d: %0d result rows, expected %0d", blk_number, seen_result_rows, blk_result_count));
  if ((blk_ordered || blk_exact) && seen_spill_rows != blk_spill_count)
    fail($sformatf("pass %0d: %0d spilled rows, expected %0d", blk_number, seen_spill_rows, blk_spill_count));
  if (in_items != blk_in_count)
    fail($sformatf("pass %0d: bench sent %0d items, the case holds %0d", blk_number, in_items, blk_in_count));

  // counters
  reg_expect(REG_IN_COUNT, blk_in_count, 32'hFFFF_FFFF, "IN_COUNT");
  reg_expect(REG_SPILL_COUNT, seen_spill_rows, 32'hFFFF_FFFF, "SPILL_COUNT against m_spill");
  reg_expect(REG_RESULT_COUNT, seen_result_rows, 32'hFFFF_FFFF, "RESULT_COUNT against m_result");
  for (int sub = 0; sub < 4; sub++)
    reg_expect(REG_SUB_COUNT0 + 8'(4 * sub), seen_sub_rows[sub], 32'hFFFF_FFFF,
               $sformatf("SUB_COUNT%0d against m_spill_tdest", sub));
  for (int sub = 0; sub < 4; sub++) begin
    reg_read(REG_SUB_BEATS0 + 8'(4 * sub), data);
    if (data != seen_sub_beats[sub])
      fail($sformatf("pass %0d: SUB_BEATS%0d reads %0d, m_spill carried %0d beats with tdest %0d",
                     blk_number, sub, data, seen_sub_beats[sub], sub));
    if ((blk_ordered || blk_exact) && seen_sub_beats[sub] != blk_sub_beats[sub])
      fail($sformatf("pass %0d: %0d m_spill beats with tdest %0d, expected %0d",
                     blk_number, seen_sub_beats[sub], sub, blk_sub_beats[sub]));
    pass_sub_beats[blk_number][sub] = data;
  end
  reg_read(REG_CYCLES, data);
  low = (in_beats > 0) ? result_last_cycle - in_first_cycle : 0;
  if (data < low || data > done_cycle - start_issue_cycle)
    fail($sformatf("pass %0d: CYCLES reads %0d, outside %0d to %0d", blk_number, data,
                   low, done_cycle - start_issue_cycle));
  $display("pass %0d done: level %0d, %0d items, %0d spilled, %0d results, %0d cycles",
           blk_number, blk_level, in_items, seen_spill_rows, seen_result_rows, data);
  pass_state = PASS_IDLE;
endtask

int pass_end_calls;
int pass_end_served;

initial begin : pass_end_server
  pass_end_calls  = 0;
  pass_end_served = 0;
  forever begin
    wait (pass_end_served != pass_end_calls);
    pass_end_body();
    pass_end_served += 1;
  end
end

task automatic pass_end;
  pass_end_calls += 1;
  wait (pass_end_served == pass_end_calls);
endtask

task automatic run_pass(input int number);
  pass_begin(number, 0);
  pass_end();
endtask

task automatic all_ready;
  spill_ready_pct  = 100;
  result_ready_pct = 100;
  spill_hold       = 0;
  in_gap_pct       = 0;
  last_gap         = 0;
  lite_delay_max   = 0;
endtask

task automatic random_pressure;
  spill_ready_pct  = 20 + random_below(RNG_MAIN, 81);
  result_ready_pct = 20 + random_below(RNG_MAIN, 81);
  in_gap_pct       = random_below(RNG_MAIN, 4) * 15;
  in_gap_max       = 1 + random_below(RNG_MAIN, 6);
  lite_delay_max   = random_below(RNG_MAIN, 4);
endtask

task automatic wait_beats(input int count, input int limit);
  int unsigned deadline;
  deadline = cycle + limit;
  while (in_beats < count && !in_done) begin
    @(posedge clk);
    if (cycle > deadline)
      stop_run($sformatf("pass %0d: %0d of %0d beats taken after %0d cycles", blk_number, in_beats, count, limit));
  end
endtask

task automatic wait_ack(input bit level, input int limit, input string what);
  int unsigned deadline;
  deadline = cycle + limit;
  while (pm_off_ack != level) begin
    @(posedge clk);
    if (cycle > deadline)
      stop_run($sformatf("pm_off_ack not %0d %0d cycles after %s", level, limit, what));
  end
endtask

// ==========================================================================
// Runs
// ==========================================================================

// Least load of the power window, a cycle
localparam real WINDOW_MIN_TUPLES = 1.9;
localparam real WINDOW_MIN_BEATS  = 0.95;

int window_tuples;
int window_tuple_beats;

always @(posedge clk) begin : window_input
  if (in_window && s_tuple_tvalid && s_tuple_tready) begin
    window_tuple_beats += 1;
    window_tuples      += $countones(s_tuple_tkeep);
  end
end

// Sustained level-0 pass and full-rate read-back, with the power window
task automatic test_workload;
  int  pass1;
  int  pass2;
  int  offset;
  real tuple_rate;
  real beat_rate;
  start_up(16);
  all_ready();
  check_counters_at_start = 0;

  // The case gives the window in s_tuple beats of its level-0 pass.
  select_block(0);
  block_head(0, offset);
  window_from_beat = case_mem[offset + 1][127:96];
  window_to_beat   = case_mem[offset + 1][159:128];
  if (blk_level != 0 || window_from_beat == 0 || window_to_beat <= window_from_beat
      || window_to_beat >= blk_beats)
    stop_run($sformatf("case %s: pass 0 has no power window inside a level-0 input: run make cases",
                       case_name));
  run_pass(0);
  pass1 = (in_items * 1000) / (in_last_item_cycle - in_first_cycle + 1);
  $display("level-0 input: %0d tuples in %0d beats, %0d cycles waiting for s_tuple_tready",
           in_items, in_beats, in_waits);
  $display("FIGURE pass1_tuples_per_kcycle %0d", pass1);
  $display("FIGURE power_from_ns %0.3f", window_from_ns);
  $display("FIGURE power_to_ns %0.3f", window_to_ns);
  if (window_cycles == 0 || window_to_ns <= window_from_ns) begin
    fail($sformatf("the power window from s_tuple beat %0d to %0d did not open and close",
                   window_from_beat, window_to_beat));
  end else begin
    tuple_rate = real'(window_tuples) / window_cycles;
    beat_rate  = real'(window_spill_beats) / window_cycles;
    $display("power window: %0d tuples in %0d s_tuple beats, %0d m_spill beats in %0d cycles",
             window_tuples, window_tuple_beats, window_spill_beats, window_cycles);
    $display("power window: %0.3f tuples and %0.3f m_spill beats a cycle", tuple_rate, beat_rate);
    if (tuple_rate < WINDOW_MIN_TUPLES)
      fail($sformatf("the power window took %0.3f tuples a cycle, below %0.2f", tuple_rate, WINDOW_MIN_TUPLES));
    if (beat_rate < WINDOW_MIN_BEATS)
      fail($sformatf("the power window carried %0.3f m_spill beats a cycle, below %0.2f",
                     beat_rate, WINDOW_MIN_BEATS));
  end
  window_from_beat = 0;
  window_to_beat   = 0;

  run_pass(1);
  pass2 = (in_items * 1000) / (in_last_item_cycle - in_first_cycle + 1);
  $display("read-back input: %0d rows in %0d beats, %0d cycles waiting for s_spill_tready",
           in_items, in_beats, in_waits);
  $display("FIGURE pass2_rows_per_kcycle %0d", pass2);
  if (pass1 < 2000)
    fail($sformatf("level-0 pass took %0d tuples per 1000 cycles, the specification asks 2000", pass1));
  if (pass2 < 2000)
    fail($sformatf("read-back pass took %0d rows per 1000 cycles, the specification asks 2000", pass2));
endtask

// Passes in order. The beats of a pass that follows a read-back pass are
// offered right behind its budget, and must wait for their own START.
task automatic run_series(input int first, input int stop);
  bit queued;
  bit follow;
  queued = 0;
  for (int number = first; number < stop; number++) begin
    pass_begin(number, queued);
    follow = blk_follow && number + 1 < case_passes;
    queued = 0;
    if (follow) begin
      arm_input(number + 1);
      queued = 1;
    end
    pass_end();
    if (follow) begin
      $display("pass %0d: the next pass's beats waited %0d cycles behind a budget of %0d",
               number, spill_refused, blk_beats);
      if (spill_refused == 0)
        fail($sformatf("pass %0d: no s_spill beat was offered past the budget", number));
    end
  end
endtask

// Spills at every level, down to overflow, bursts of one sub-partition and
// read-back passes ended by their budget
task automatic test_spill;
  start_up(16);
  all_ready();
  run_series(0, 8);

  // A part burst left alone at the flush goes out slowly, so that a drain
  // that does not wait for it shows.
  spill_ready_pct = 30;
  run_series(8, case_passes);
endtask

// Wait until s_tuple has stalled for a number of cycles in a row
task automatic wait_stall(input int length, input int limit);
  int          stalled;
  int unsigned deadline;
  stalled  = 0;
  deadline = cycle + limit;
  while (stalled < length && !in_done && cycle < deadline) begin
    @(posedge clk);
    stalled = (s_tuple_tvalid && !s_tuple_tready) ? stalled + 1 : 0;
  end
  $display("staging overrun: input %s with m_spill stopped, %0d of %0d beats taken",
           (stalled >= length) ? "stalled" : "did not stall", in_beats, blk_beats);
  if (stalled < length)
    fail("s_tuple did not stall while m_spill was stopped and more rows spilled than staging holds");
endtask

// Random readiness on every stream, and staging overrun
task automatic test_backpressure;
  start_up(16);
  lite_delay_max   = 2;
  spill_ready_pct  = 40;
  result_ready_pct = 30;
  in_gap_pct       = 30;
  in_gap_max       = 4;
  run_pass(0);

  // m_spill stopped until the input stalls
  all_ready();
  spill_hold = 1;
  pass_begin(1, 0);
  wait_stall(300, 20000);
  spill_ready_pct = 70;
  spill_hold      = 0;
  pass_end();

  spill_ready_pct  = 50;
  result_ready_pct = 50;
  in_gap_pct       = 40;
  in_gap_max       = 3;
  run_pass(2);

  // core reset with the staging of sub-partition 0 full, then a clean pass
  all_ready();
  spill_hold = 1;
  pass_begin(3, 0);
  wait_stall(300, 20000);
  core_reset(4);
  spill_hold = 0;
  wait_powered();
  run_pass(4);

  // The same with partition 1 alone stalled. A reset of four cycles holds
  // the top's registers for seven, fewer than the eight entries of a full
  // crossbar queue, so an entry that the reset missed reaches the table
  // and shows in the next drain.
  spill_hold = 1;
  pass_begin(5, 0);
  wait_stall(300, 20000);
  core_reset(4);
  spill_hold = 0;
  wait_powered();
  run_pass(6);
endtask

// One group at every spacing, exact totals. The last beat of each pass is
// held back, so that its rows reach partitions that have gone idle just as
// their crossbar queues empty, and the drain must wait for them.
task automatic test_group_gaps;
  start_up(16);
  all_ready();
  for (int number = 0; number < case_passes; number++) begin
    last_gap = 3 + 5 * number;
    $display("pass %0d: last beat held back %0d cycles", number, last_gap);
    run_pass(number);
  end
endtask

// Power-off during a pass, START while off and during power-up, a query
// after, and a core reset in a held drain with the request standing
task automatic test_power;
  start_up(16);
  all_ready();
  result_ready_pct = 40;

  // request in mid-traffic; the pass drains first
  pass_begin(0, 0);
  wait_beats(blk_beats / 3, 20000);
  #(period_ns * random_below(RNG_MAIN, 100) / 100.0);
  pm_off_req = 1'b1;
  wait_cycles(8);
  reg_expect(REG_STATUS, STATUS_OFF_REQ | STATUS_BUSY, STATUS_OFF_REQ | STATUS_BUSY,
             "STATUS with a power-off request during a pass");
  expect_powered = 2;
  pass_end();
  expect_powered = 1;

  // off
  wait_ack(1, 2000, "a power-off request and the end of the pass");
  reg_expect(REG_STATUS, STATUS_OFF_REQ, STATUS_OFF_REQ | STATUS_POWERED | STATUS_BUSY, "STATUS while off");
  arm_input(1);
  wait_cycles(40);
  reg_write(REG_CTRL, 32'h1);
  wait_cycles(40);
  reg_expect(REG_STATUS, STATUS_REJECTED, STATUS_REJECTED | STATUS_BUSY, "START while off");

  // core reset while the request stands. The unit must stay off for
  // longer than a power-up takes, with no stream moving.
  if (!pm_off_req || !pm_off_ack)
    fail("the off state is not reached before its core reset");
  ack_must_hold   = 1;
  off_reset_edges = 0;
  core_reset(10);
  if (off_reset_edges < 4)
    fail($sformatf("core reset of the off state took %0d clk edges with pm_off_req and pm_off_ack high",
                   off_reset_edges));
  $display("core reset of %0d cycles with pm_off_req and pm_off_ack high", off_reset_edges);
  wait_cycles(60);
  reg_expect(REG_STATUS, STATUS_OFF_REQ, STATUS_OFF_REQ | STATUS_POWERED | STATUS_BUSY | STATUS_REJECTED,
             "STATUS after a core reset while off");
  arm_input(1);
  for (int poll = 0; poll < 8; poll++) begin
    wait_cycles(50);
    reg_expect(REG_STATUS, STATUS_OFF_REQ, STATUS_OFF_REQ | STATUS_POWERED | STATUS_BUSY,
               $sformatf("STATUS %0d cycles after a core reset while off", cycle - rst_high_edge));
  end
  reg_write(REG_CTRL, 32'h1);
  wait_cycles(20);
  reg_expect(REG_STATUS, STATUS_REJECTED, STATUS_REJECTED | STATUS_BUSY | STATUS_POWERED,
             "START after a core reset while off");
  $display("off after the core reset: pm_off_ack high and STATUS.POWERED low for %0d cycles",
           cycle - rst_high_edge);

  // power-up with a START in the middle
  off_edge();
  ack_must_hold = 0;
  pm_off_req = 1'b0;
  wait_cycles(6);
  reg_write(REG_CTRL, 32'h1);
  reg_expect(REG_STATUS, STATUS_REJECTED, STATUS_REJECTED | STATUS_BUSY, "START during power-up");
  wait_ack(0, 3000, "pm_off_req fell");
  wait_cycles(4);
  reg_expect(REG_STATUS, STATUS_POWERED, STATUS_POWERED | STATUS_OFF_REQ | STATUS_BUSY, "STATUS after power-up");

  // query after power-up
  all_ready();
  pass_prepare(1);
  pass_start();
  pass_end();

  // off and on when idle, then a query
  off_edge();
  pm_off_req = 1'b1;
  wait_ack(1, 2000, "a power-off request when idle");
  wait_cycles(100);
  off_edge();
  pm_off_req = 1'b0;
  wait_powered();
  if (pm_off_ack)
    fail("STATUS.POWERED high while pm_off_ack is still high");
  run_pass(2);

  // Core reset in a held drain with the request standing. The partition
  // clocks stop before the partition reset acts, so the rows that the
  // partitions were offering stay at their outputs, and only the clamps
  // keep them out of the top until the next power-up.
  result_ready_pct = 0;
  pass_begin(3, 0);
  wait_input(4000 + 40 * blk_beats);
  wait_result_stall(50, 20000);
  off_edge();
  pm_off_req = 1'b1;
  wait_cycles(8);
  if (pm_off_ack)
    fail("pm_off_ack rose during a held drain");
  core_reset(6);
  if (!pm_off_ack)
    fail("pm_off_ack low after a core reset with pm_off_req high");
  ack_must_hold    = 1;
  result_ready_pct = 100;
  wait_cycles(400);
  reg_expect(REG_STATUS, STATUS_OFF_REQ, STATUS_OFF_REQ | STATUS_POWERED | STATUS_BUSY,
             "STATUS after a core reset in a held drain");
  off_edge();
  ack_must_hold = 0;
  pm_off_req = 1'b0;
  wait_powered();
  run_pass(4);
endtask

// Wait until m_result has been held for a number of cycles in a row
task automatic wait_result_stall(input int length, input int limit);
  int          stalled;
  int unsigned deadline;
  stalled  = 0;
  deadline = cycle + limit;
  while (stalled < length) begin
    @(posedge clk);
    stalled = (m_result_tvalid && !m_result_tready) ? stalled + 1 : 0;
    if (cycle > deadline)
      stop_run($sformatf("pass %0d: m_result not held for %0d cycles within %0d", blk_number, length, limit));
  end
endtask

// Core reset in mid-traffic, AXI4-Lite reset alone, and one inside the other
task automatic test_reset_core;
  reg [31:0] data;
  start_up(16);

  // core reset in mid-traffic and in mid-transfer. A level-0 pass
  // ignores READ_BEATS, and the core reset clears it.
  reg_write(REG_READ_BEATS, 32'h0000_5A5A);
  random_pressure();
  pass_begin(0, 0);
  wait_beats(blk_beats * 2 / 5, 20000);
  lite_open_read(REG_CONFIG);
  core_reset(6 + random_below(RNG_MAIN, 12));
  arm_input(1);
  first_access_write(REG_CTRL, 32'h1);
  reg_expect(REG_STATUS, STATUS_REJECTED, 32'hFFFF_FFFF, "STATUS after a core reset and an early START");
  reg_expect(REG_CTRL, 0, 32'hFFFF_FFFF, "CTRL after a core reset");
  for (int index = 2; index < 16; index++)
    if (8'(4 * index) != REG_CONFIG)
      reg_expect(8'(4 * index), 0, 32'hFFFF_FFFF, "counter or READ_BEATS after a core reset");
  wait_powered();
  all_ready();
  pass_prepare(1);
  pass_start();
  pass_end();

  // AXI4-Lite reset alone, mid-write and mid-read. READ_BEATS is kept.
  spill_ready_pct  = 60;
  result_ready_pct = 40;
  reg_write(REG_READ_BEATS, 32'h0000_0777);
  pass_begin(2, 0);
  wait_beats(blk_beats / 3, 20000);
  lite_open_write_address(REG_CTRL);
  wait_cycles(6);
  lite_reset(4 + random_below(RNG_MAIN, 8));
  first_access_read(REG_STATUS, data);
  if (data[3])
    fail("a write cut by the AXI4-Lite reset reached CTRL");
  lite_open_read(REG_IN_COUNT);
  wait_cycles(6);
  lite_reset(4 + random_below(RNG_MAIN, 8));
  first_access_read(REG_CTRL, data);
  if (data != 0)
    fail($sformatf("CTRL reads %h after an AXI4-Lite reset in a level-0 pass", data));
  reg_expect(REG_READ_BEATS, 32'h0000_0777, 32'hFFFF_FFFF, "READ_BEATS after an AXI4-Lite reset");
  pass_end();

  // AXI4-Lite reset inside a core reset, with a write address left open
  all_ready();
  lite_open_write_address(REG_READ_BEATS);
  wait_cycles(6);
  off_edge();
  rst_n = 1'b0;
  #(period_ns * 3);
  axil_rst_n = 1'b0;
  #(period_ns * 5.5);
  axil_rst_n = 1'b1;
  #(period_ns * 3);
  abandon_pass();
  rst_n = 1'b1;
  first_access_write(REG_CTRL, 32'h11);
  reg_expect(REG_STATUS, STATUS_REJECTED, STATUS_REJECTED | STATUS_BUSY,
             "read-back of a START written after both resets");
  reg_expect(REG_CTRL, 0, 32'hFFFF_FFFF, "CTRL after a rejected START");
  reg_expect(REG_READ_BEATS, 0, 32'hFFFF_FFFF, "READ_BEATS after the cut write address");
  wait_powered();
  run_pass(3);

  // scan clocking, then both resets and a query
  check_scan_clocks();
  test_exit_reset(8);
  wait_powered();
  run_pass(1);
endtask

// Streams, results and registers are not judged from the time test_mode
// rises until a core reset has acted after it falls, because the netlists
// shift and capture state that the RTL keeps. The bench checks lite_clk
// alone in that time.
task automatic test_enter;
  wait_cycles(4);
  armed = 0;
  off_edge();
  test_mode = 1'b1;
endtask

task automatic test_exit_reset(input int length);
  off_edge();
  rst_n      = 1'b0;
  axil_rst_n = 1'b0;
  wait_cycles(4);
  armed = 1;
  #(period_ns * (length - 4));
  abandon_pass();
  rst_n      = 1'b1;
  axil_rst_n = 1'b1;
endtask

int lite_rises;

always @(posedge axil_aclk)
  lite_rises += 1;

// lite_clk in shift and capture. The divider is held while scan_en is high,
// so axil_aclk must not rise when scan_en falls with clk stopped low.
task automatic check_scan_clocks;
  int       misses;
  reg [7:0] levels;

  // shift
  test_enter();
  scan_en = 1'b1;
  misses    = 0;
  repeat (8) begin
    @(posedge clk);
    #(period_ns * 0.25);
    if (!axil_aclk)
      misses += 1;
    @(negedge clk);
    #(period_ns * 0.25);
    if (axil_aclk)
      misses += 1;
  end
  if (misses != 0)
    fail($sformatf("axil_aclk missed clk %0d times in shift", misses));

  // clk stopped low while scan_en falls
  @(negedge clk);
  clk_stop = 1;
  #(period_ns * 2);
  lite_rises = 0;
  scan_en    = 1'b0;
  #(period_ns * 2);
  if (lite_rises != 0 || axil_aclk)
    fail("axil_aclk rose as scan_en fell with clk stopped");
  clk_stop = 0;

  // capture
  // Four pulses from the stopped clock. lite_clk rises at the first and
  // third and falls at the second and fourth, whatever the shift loaded,
  // and stays low after the last. It is sampled in both halves of each
  // pulse.
  levels = 8'd0;
  repeat (4) begin
    @(posedge clk);
    #(period_ns * 0.25);
    levels = {levels[6:0], axil_aclk};
    @(negedge clk);
    #(period_ns * 0.25);
    levels = {levels[6:0], axil_aclk};
  end
  clk_stop = 1;
  #(period_ns * 2);
  $display("capture: axil_aclk %b over four pulses, %0d rises", levels, lite_rises);
  if (levels !== 8'b1100_1100 || lite_rises != 2 || axil_aclk !== 1'b0)
    fail($sformatf("axil_aclk over capture pulses 1 to 4 was %b with %0d rises and %b after, expected 11001100, 2 and 0",
                   levels, lite_rises, axil_aclk));

  // scan_en rises and falls again with clk stopped
  scan_en = 1'b1;
  #(period_ns * 2);
  scan_en = 1'b0;
  #(period_ns * 2);
  if (lite_rises != 2 || axil_aclk)
    fail("axil_aclk rose as scan_en changed with clk stopped after the capture");
  clk_stop = 0;
  off_edge();
  test_mode = 1'b0;
  $display("scan clocking: shift, clock stop and capture checked");
endtask

// Responses waiting across a reset
localparam integer QUIET_EDGES = 6;
localparam integer QUIET_LIMIT = 200;

int quiet_edges;

function automatic string reset_pins_name(input int kind);
  return (kind == 0) ? "core reset" : (kind == 1) ? "AXI4-Lite reset" : "core and AXI4-Lite resets";
endfunction

// A write of READ_BEATS and a read of CONFIG, both answered and left
// waiting with bready and rready low
task automatic lite_leave_responses(input [31:0] value);
  bit aborted;
  int edges;
  lite_align();
  s_axil_bready  <= 1'b0;
  s_axil_rready  <= 1'b0;
  s_axil_awaddr  <= REG_READ_BEATS;
  s_axil_awvalid <= 1'b1;
  s_axil_wdata   <= value;
  s_axil_wstrb   <= 4'hF;
  s_axil_wvalid  <= 1'b1;
  s_axil_araddr  <= REG_CONFIG;
  s_axil_arvalid <= 1'b1;
  edges = 0;
  do begin
    lite_edge(aborted);
    if (aborted)
      stop_run("a reset cut the write and read meant to wait across the next one");
    if (lite_awvalid && lite_awready)
      s_axil_awvalid <= 1'b0;
    if (lite_wvalid && lite_wready)
      s_axil_wvalid <= 1'b0;
    if (lite_arvalid && lite_arready)
      s_axil_arvalid <= 1'b0;
    edges += 1;
    if (edges > LITE_TIMEOUT)
      stop_run($sformatf("write and read responses not both offered after %0d lite_clk edges", edges));
  end while (!(lite_bvalid && lite_rvalid));
endtask

// Every axil_aclk rising edge from the rise of the reset pins must find
// s_axil_bvalid low until the master's next write request, and
// s_axil_rvalid low until its next read request. A rising edge is found at
// the following clk fall, where lite_sample still holds the values taken
// at it.
task automatic expect_no_stale_response(input string what);
  bit level;
  bit write_made;
  bit read_made;
  int cycles;
  level      = axil_aclk;
  write_made = 0;
  read_made  = 0;
  cycles     = 0;
  while (!(write_made && read_made)) begin
    @(negedge clk);
    cycles += 1;
    if (axil_aclk && !level) begin
      quiet_edges += 1;
      if (!write_made && lite_bvalid)
        fail($sformatf("%s: s_axil_bvalid high at axil_aclk edge %0d after the reset pins rose, before a write request",
                       what, quiet_edges));
      if (!read_made && lite_rvalid)
        fail($sformatf("%s: s_axil_rvalid high at axil_aclk edge %0d after the reset pins rose, before a read request",
                       what, quiet_edges));
      write_made = write_made || lite_awvalid || lite_wvalid;
      read_made  = read_made || lite_arvalid;
    end
    level = axil_aclk;
    if (cycles > QUIET_LIMIT)
      stop_run($sformatf("%s: %0d axil_aclk edges, write request %0d and read request %0d within %0d clk cycles after the reset pins rose",
                         what, quiet_edges, write_made, read_made, QUIET_LIMIT));
  end
endtask

// The master holds bready and rready high from the end of its reset. After
// QUIET_EDGES edges a write and a read of READ_BEATS must complete with
// their own data.
task automatic lite_request_after_quiet(input string what, input [31:0] value);
  reg [31:0] data;
  quiet_edges = 0;
  fork
    expect_no_stale_response(what);
    begin
      wait (quiet_edges >= QUIET_EDGES);
      reg_write(REG_READ_BEATS, value);
      reg_read(REG_READ_BEATS, data);
      if (data != value)
        fail($sformatf("%s: READ_BEATS reads %h after a write of %h", what, data, value));
    end
  join
endtask

// One reset of the given kind and length with a write and a read response
// waiting. Kind 0 is the core reset, 1 the AXI4-Lite reset and 2 both.
// Phase 0 puts a fall of lite_clk at the first clk edge of the reset,
// phase 1 a rise.
task automatic reset_over_responses(input int kind, input int length, input int phase);
  reg [31:0] value;
  string     lite_edge_name;
  string     what;
  lite_edge_name = "falling";
  if (phase == 1)
    lite_edge_name = "rising";
  value = {8'hB0, 8'(kind), 8'(length), 8'(phase)};
  what  = $sformatf("%s of %0d cycles, lite_clk %s at its first clk edge", reset_pins_name(kind), length,
                    lite_edge_name);
  lite_leave_responses(~value);
  @(posedge axil_aclk);
  if (phase == 1)
    @(posedge clk);
  #(period_ns * (0.1 + 0.8 * random_below(RNG_MAIN, 100) / 100.0));

  if (kind != 1)
    rst_n = 1'b0;
  if (kind != 0)
    axil_rst_n = 1'b0;
  #(period_ns * length);
  if (kind != 1)
    abandon_pass();
  rst_n         = 1'b1;
  axil_rst_n    = 1'b1;
  s_axil_bready = 1'b1;
  s_axil_rready = 1'b1;
  $display("responses waiting: %s", what);
  lite_request_after_quiet(what, value);
endtask

// Minimum-length resets, alone and together, in both lite_clk phases
task automatic test_reset_min;
  reg [31:0] data;
  int        kind;
  int        phase;
  int        busy;

  // random stimulus before any reset
  noise      = 1;
  rst_n      = 1'b1;
  axil_rst_n = 1'b1;
  spill_ready_pct  = 50;
  result_ready_pct = 50;
  repeat (20 + random_below(RNG_MAIN, 180)) begin
    @(posedge clk);
    s_tuple_tdata  <= {8{random_next(RNG_NOISE)}};
    s_tuple_tkeep  <= 4'(random_next(RNG_NOISE));
    s_tuple_tlast  <= chance(RNG_NOISE, 10);
    s_tuple_tvalid <= chance(RNG_NOISE, 50);
    s_spill_tdata  <= {8{random_next(RNG_NOISE)}};
    s_spill_tvalid <= chance(RNG_NOISE, 50);
    s_axil_awaddr  <= 8'(random_next(RNG_NOISE));
    s_axil_awvalid <= chance(RNG_NOISE, 30);
    s_axil_wdata   <= random_next(RNG_NOISE);
    s_axil_wstrb   <= 4'(random_next(RNG_NOISE));
    s_axil_wvalid  <= chance(RNG_NOISE, 30);
    s_axil_araddr  <= 8'(random_next(RNG_NOISE));
    s_axil_arvalid <= chance(RNG_NOISE, 30);
    s_axil_bready  <= chance(RNG_NOISE, 50);
    s_axil_rready  <= chance(RNG_NOISE, 50);
  end

  // both resets at their minimum from that state
  off_edge();
  s_tuple_tvalid <= 1'b0;
  s_spill_tvalid <= 1'b0;
  noise = 0;
  rst_n      = 1'b0;
  axil_rst_n = 1'b0;
  #(period_ns * 4);
  armed      = 1;
  rst_n      = 1'b1;
  axil_rst_n = 1'b1;
  first_access_read(REG_CONFIG, data);
  if (data != CONFIG_VALUE)
    fail($sformatf("CONFIG reads %h, expected %h", data, CONFIG_VALUE));
  wait_powered();
  all_ready();
  run_pass(0);

  for (int round = 0; round < 6; round++) begin
    kind  = round % 3;
    phase = round / 3;
    busy  = 1 + 2 * round;

    // a pass and a transfer in flight
    random_pressure();
    pass_begin(busy, 0);
    wait_beats(1 + random_below(RNG_MAIN, blk_beats / 2), 20000);
    if (round % 2)
      lite_open_read(REG_IN_COUNT);
    else
      lite_open_write_address(REG_STATUS);
    repeat (2) @(posedge axil_aclk);
    if (phase == 1)
      @(posedge clk);
    #(period_ns * 0.25);

    // reset of exactly four cycles
    if (kind != 1)
      rst_n = 1'b0;
    if (kind != 0)
      axil_rst_n = 1'b0;
    #(period_ns * 4);
    if (kind != 1)
      abandon_pass();
    rst_n      = 1'b1;
    axil_rst_n = 1'b1;
    $display("reset of 4 cycles: %s, lite_clk phase %0d",
             (kind == 0) ? "core" : (kind == 1) ? "AXI4-Lite" : "both", phase);
    first_access_read(REG_STATUS, data);

    // the unit works afterwards
    if (kind == 1)
      pass_end();
    else
      wait_powered();
    all_ready();
    run_pass(busy + 1);
    reg_expect(REG_CONFIG, CONFIG_VALUE, 32'hFFFF_FFFF, "CONFIG after a minimum reset");
  end

  // write and read responses waiting across resets of 4 to 6 cycles
  all_ready();
  for (int length = 4; length <= 6; length++)
    for (int phase = 0; phase < 2; phase++)
      for (int kind = 0; kind < 3; kind++) begin
        reset_over_responses(kind, length, phase);
        if (kind != 1)
          wait_powered();
      end
endtask

// Core resets given in test mode, with test_mode falling after each and no
// other reset. The divider is held and restarts in its fixed phase, so
// register reads return their own data and a pass runs. Without a shift the
// reset leaves a defined state, so the bench judges the unit again from the
// end of the reset, the restart phase included.
task automatic test_testmode_reset;
  reg [31:0] first;
  reg [31:0] second;
  start_up(16);
  all_ready();
  for (int round = 0; round < 6; round++) begin
    test_enter();
    wait_cycles(random_below(RNG_MAIN, 4));
    core_reset(4 + round);
    armed = 1;
    wait_cycles((round % 2) ? 350 : 10 + random_below(RNG_MAIN, 20));
    off_edge();
    test_mode = 1'b0;
    $display("round %0d: core reset of %0d cycles in test mode, test_mode fell %0d cycles after it",
             round, 4 + round, cycle - rst_high_edge);

    // reads that would return the previous read's data
    first  = 32'h0001_0000 * (round + 1) + random_below(RNG_MAIN, 65536);
    second = ~first;
    first_access_write(REG_READ_BEATS, first);
    reg_expect(REG_READ_BEATS, first, 32'hFFFF_FFFF, "READ_BEATS after a reset in test mode");
    reg_expect(REG_CONFIG, CONFIG_VALUE, 32'hFFFF_FFFF, "CONFIG after a reset in test mode");
    reg_expect(REG_READ_BEATS, first, 32'hFFFF_FFFF, "READ_BEATS read again after CONFIG");
    reg_write_resp(REG_READ_BEATS, second, 4'h3, RESP_OKAY);
    reg_expect(REG_CTRL, 0, 32'hFFFF_FFFF, "CTRL after a reset in test mode");
    reg_expect(REG_READ_BEATS, {first[31:16], second[15:0]}, 32'hFFFF_FFFF,
               "READ_BEATS after a write of its low bytes");
    reg_expect(REG_IN_COUNT, 0, 32'hFFFF_FFFF, "IN_COUNT after a reset in test mode");

    wait_powered();
    run_pass(0);
  end
endtask

localparam integer CUT_OFFSETS  = 18;
localparam integer CUT_VARIANTS = 5;

// A reset of the minimum length, pins falling together. Kind 0 is the core
// reset, 1 the AXI4-Lite reset and 2 both.
task automatic pulse_reset(input int kind);
  if (kind != 1)
    rst_n = 1'b0;
  if (kind != 0)
    axil_rst_n = 1'b0;
  #(period_ns * 4);
  if (kind != 1)
    abandon_pass();
  rst_n      = 1'b1;
  axil_rst_n = 1'b1;
endtask

function automatic string reset_kind_name(input int kind);
  return (kind == 0) ? "core" : (kind == 1) ? "AXI4-Lite" : "both";
endfunction

// The run starts from random register contents (+verilator+rand+reset+2),
// with both reset pins low together for 5 to 13 cycles. The master's
// readies are high from the end of the reset. The draws come from the noise
// stream, which this run uses nowhere else, so that the later resets of the
// run keep their timing.
task automatic random_start_over_responses;
  int        length;
  reg [31:0] value;
  reg [1:0]  first;
  reg [1:0]  last;
  string     what;
  length = 5 + random_below(RNG_NOISE, 9);
  value  = 32'hB1A5_0000 | length;
  what   = $sformatf("random start and %s of %0d cycles", reset_pins_name(2), length);

  // The pins are high for the first two clk edges, so that the clear chains
  // leave their random start. In RTL simulation a clear acts where it
  // rises, and one that is high from time 0 never does, while the cells
  // clear on its level.
  rst_n      = 1'b1;
  axil_rst_n = 1'b1;
  repeat (2) @(posedge clk);
  @(negedge clk);
  rst_n      = 1'b0;
  axil_rst_n = 1'b0;
  @(negedge clk);
  first = {s_axil_bvalid, s_axil_rvalid};
  wait_cycles(3);
  armed = 1;
  wait_cycles(length - 4);
  #(period_ns * (0.1 + 0.8 * random_below(RNG_NOISE, 100) / 100.0));
  last = {s_axil_bvalid, s_axil_rvalid};

  rst_n         = 1'b1;
  axil_rst_n    = 1'b1;
  s_axil_bready = 1'b1;
  s_axil_rready = 1'b1;
  $display("%s: s_axil_bvalid and s_axil_rvalid %b after its first clk edge, %b as the pins rise",
           what, first, last);
  lite_request_after_quiet(what, value);
endtask

// A core reset alone of minimum length, with axil_rst_n high, must leave a
// working unit.
task automatic random_start_core_reset;
  reg [31:0] data;
  rst_n      = 1'b1;
  axil_rst_n = 1'b1;
  wait_cycles(20 + random_below(RNG_MAIN, 40));
  off_edge();
  rst_n = 1'b0;
  #(period_ns * 4);
  armed = 1;
  rst_n = 1'b1;
  $display("core reset alone of 4 cycles");
  first_access_read(REG_READ_BEATS, data);
  if (data != 0)
    fail($sformatf("READ_BEATS reads %h after a core reset alone", data));
  reg_expect(REG_CTRL, 0, 32'hFFFF_FFFF, "CTRL after a core reset alone");
  reg_expect(REG_STATUS, 0, STATUS_STICKY | STATUS_BUSY, "STATUS after a core reset alone");
  wait_powered();
  all_ready();
  run_pass(0);
endtask

// One minimum-length reset falling in a given clk cycle of an AXI4-Lite
// transfer. Variants 0 to 2 write READ_BEATS: AW and W together, W late
// with bready two edges late, and AW late. Variants 3 and 4 read CONFIG
// with rready at once and two edges late. Offset n puts the fall just
// before the (n+1)th clk edge after the master drives the transfer, so
// even and odd offsets fall in the two halves of a lite_clk cycle.
task automatic cut_transfer(input int kind, input int variant, input int offset);
  reg [31:0] data;
  reg [31:0] old_value;
  reg [31:0] new_value;
  reg [1:0]  resp;
  bit        ok;
  int        aw_before;
  int        w_before;
  int        b_before;
  int        ar_before;
  int        r_before;
  bit        issued;
  bit        answered;
  string     what;
  string     stage;

  old_value = {8'h5A, 8'(offset), 8'(variant), 8'(kind)};
  new_value = ~old_value;
  what      = (variant < 3) ? $sformatf("write %0d", variant) : $sformatf("read %0d", variant);
  reg_write(REG_READ_BEATS, old_value);
  lite_delay_min = (variant == 1 || variant == 4) ? 2 : 0;
  lite_delay_max = lite_delay_min;
  aw_before = lite_aw_count;
  w_before  = lite_w_count;
  b_before  = lite_b_count;
  ar_before = lite_ar_count;
  r_before  = lite_r_count;

  // The transfer and the reset start from the same lite_clk edge.
  fork
    begin
      if (variant < 3) begin
        lite_write_order = variant;
        lite_write(REG_READ_BEATS, new_value, 4'hF, resp, ok);
      end else begin
        lite_read(REG_CONFIG, data, resp, ok);
      end
    end
    begin
      @(posedge axil_aclk);
      @(negedge clk);
      #(period_ns * (offset + 0.1 + 0.3 * random_below(RNG_MAIN, 100) / 100.0));
      stage = "";
      if (lite_aw_count > aw_before)
        stage = {stage, " AW"};
      if (lite_w_count > w_before)
        stage = {stage, " W"};
      if (lite_ar_count > ar_before)
        stage = {stage, " AR"};
      if (lite_b_count > b_before || lite_r_count > r_before)
        stage = {stage, " response"};
      else if ((variant < 3) ? lite_bvalid : lite_rvalid)
        stage = {stage, " response offered"};
      issued   = lite_aw_count > aw_before && lite_w_count > w_before;
      answered = lite_b_count > b_before || lite_r_count > r_before;
      pulse_reset(kind);
    end
  join
  lite_delay_min = 0;
  lite_delay_max = 0;
  $display("%s reset at clk %0d of %s, taken before it:%s", reset_kind_name(kind), offset, what,
           (stage == "") ? " none" : stage);

  // First access, a read of READ_BEATS. A write answered before the reset
  // has landed, one not taken has not, and one taken but not answered may
  // go either way. The core reset clears the register. A read that returns
  // CONFIG here is the cut read's data.
  first_access_read(REG_READ_BEATS, data);
  if (kind != 1) begin
    if (data != 0)
      fail($sformatf("READ_BEATS reads %h after a %s reset at clk %0d of %s, expected 0",
                     data, reset_kind_name(kind), offset, what));
  end else if (variant < 3 && answered) begin
    if (data != new_value)
      fail($sformatf("READ_BEATS reads %h after an AXI4-Lite reset at clk %0d of %s, answered before it: expected %h",
                     data, offset, what, new_value));
  end else if (variant < 3 && issued) begin
    if (data != new_value && data != old_value)
      fail($sformatf("READ_BEATS reads %h after an AXI4-Lite reset at clk %0d of %s, expected %h or %h",
                     data, offset, what, old_value, new_value));
  end else if (data != old_value) begin
    fail($sformatf("READ_BEATS reads %h after an AXI4-Lite reset at clk %0d of %s, expected %h",
                   data, offset, what, old_value));
  end

  // A write after the reset lands once, and nothing else moved
  reg_write(REG_READ_BEATS, new_value ^ 32'h00FF_0000);
  reg_expect(REG_READ_BEATS, new_value ^ 32'h00FF_0000, 32'hFFFF_FFFF, "READ_BEATS written after the reset");
  reg_expect(REG_STATUS, 0, STATUS_STICKY | STATUS_BUSY, "STATUS after a reset in a transfer");
  reg_expect(REG_CTRL, 0, 32'hFFFF_FFFF, "CTRL after a reset in a transfer");
endtask

// START written back to back from the fall of pm_off_req. Every START is
// rejected until STATUS.POWERED rises, and the first one accepted runs a
// pass whose beats were offered through the whole power-up. A beat taken
// before that START shows in IN_COUNT, which the START clears.
task automatic start_through_power_up(input int number);
  reg [31:0]   status;
  int          starts;
  int unsigned ack_fall;
  off_edge();
  pm_off_req = 1'b1;
  wait_ack(1, 2000, "a power-off request when idle");
  wait_cycles(30);
  pass_prepare(number);
  arm_input(number);
  off_edge();
  pm_off_req = 1'b0;
  starts = 0;
  while (pm_off_ack) begin
    reg_write(REG_CTRL, 32'h1);
    starts += 1;
    if (starts > 200)
      stop_run("pm_off_ack still high after 200 START writes");
  end
  ack_fall = last_edge;
  reg_read(REG_STATUS, status);
  if (!status[0]) begin
    reg_write(REG_CTRL, 32'h1);
    starts += 1;
  end
  $display("power-up: %0d START writes, the last within %0d cycles of pm_off_ack falling",
           starts, cycle - ack_fall);
  expect_rejected = 1;
  pass_end();
  expect_rejected = 0;
endtask

// pm_off_req falls in the fourth cycle of a core reset given in the off
// state. pm_off_ack must fall within three clk edges, inside the reset,
// and the reset then ends as one with the request low.
task automatic request_fall_in_reset(input int number);
  int ack_edge;
  off_edge();
  pm_off_req = 1'b1;
  wait_ack(1, 2000, "a power-off request when idle");
  wait_cycles(20);
  off_edge();
  rst_n = 1'b0;
  #(period_ns * 3);
  pm_off_req = 1'b0;
  ack_edge = -1;
  for (int edge_count = 1; edge_count <= 9; edge_count++) begin
    @(posedge clk);
    #(period_ns * 0.25);
    if (!pm_off_ack && ack_edge < 0)
      ack_edge = edge_count;
  end
  abandon_pass();
  rst_n = 1'b1;
  $display("pm_off_req fell in a core reset: pm_off_ack fell at clk edge %0d after it", ack_edge);
  if (ack_edge < 0 || ack_edge > 3)
    fail($sformatf("pm_off_ack fell at clk edge %0d after pm_off_req fell in a core reset, expected 1 to 3",
                   ack_edge));
  wait_powered();
  all_ready();
  run_pass(number);
endtask

// A reset over waiting responses from a random start, a core reset alone,
// then minimum resets of each kind in every clk cycle of AXI4-Lite writes
// and reads, then the partition reset of a power-up and a request falling
// inside a core reset
task automatic test_reset_phase;
  random_start_over_responses();
  random_start_core_reset();

  // The restart phase of lite_clk is taken from this reset, and every
  // later core reset must give the same one.
  core_reset(8);
  wait_powered();
  for (int offset = 0; offset < CUT_OFFSETS; offset++)
    for (int variant = 0; variant < CUT_VARIANTS; variant++)
      for (int kind = 0; kind < 3; kind++)
        cut_transfer(kind, variant, offset);
  wait_powered();
  all_ready();
  run_pass(2);
  start_through_power_up(0);
  request_fall_in_reset(4);
endtask

function automatic [7:0] bad_address(input int index);
  case (index)
    0:       return 8'h44;
    1:       return 8'h7C;
    2:       return 8'hC0;
    3:       return 8'h40;
    4:       return 8'h80;
    5:       return 8'hFC;
    6:       return 8'h01;
    7:       return 8'h02;
    8:       return 8'h03;
    9:       return 8'h06;
    default: return 8'h2B;
  endcase
endfunction

// Register map, access rules and pass control
task automatic test_regs;
  reg [31:0] data;
  start_up(16);
  all_ready();
  lite_delay_max = 3;

  // reset values
  reg_expect(REG_CTRL, 0, 32'hFFFF_FFFF, "CTRL reset value");
  reg_expect(REG_STATUS, STATUS_POWERED, 32'hFFFF_FFFF, "STATUS reset value");
  for (int index = 2; index < 16; index++)
    if (8'(4 * index) != REG_CONFIG)
      reg_expect(8'(4 * index), 0, 32'hFFFF_FFFF, "counter or READ_BEATS reset value");
  reg_expect(REG_CONFIG, CONFIG_VALUE, 32'hFFFF_FFFF, "CONFIG");

  // unmapped and unaligned addresses
  for (int index = 0; index < 11; index++) begin
    reg_read_resp(bad_address(index), data, RESP_SLVERR);
    if (data != 0)
      fail($sformatf("read of unmapped or unaligned %h returned %h", bad_address(index), data));
    reg_write_resp(bad_address(index), 32'h0000_0011, 4'hF, RESP_SLVERR);
  end
  wait_cycles(20);
  reg_expect(REG_STATUS, STATUS_POWERED, 32'hFFFF_FFFF, "STATUS after writes to bad addresses");
  reg_expect(REG_CTRL, 0, 32'hFFFF_FFFF, "CTRL after writes to bad addresses");

  // read-only registers and bits
  for (int index = 2; index < 16; index++)
    if (8'(4 * index) != REG_READ_BEATS)
      reg_write(8'(4 * index), 32'hFFFF_FFFF);
  for (int index = 2; index < 16; index++)
    if (8'(4 * index) != REG_READ_BEATS && 8'(4 * index) != REG_CONFIG)
      reg_expect(8'(4 * index), 0, 32'hFFFF_FFFF, "counter after a write");
  reg_expect(REG_CONFIG, CONFIG_VALUE, 32'hFFFF_FFFF, "CONFIG after a write");
  reg_write(REG_STATUS, STATUS_BUSY | STATUS_POWERED | STATUS_OFF_REQ);
  reg_expect(REG_STATUS, STATUS_POWERED, 32'hFFFF_FFFF, "STATUS after writing its read-only bits");

  // READ_BEATS and its byte strobes
  reg_write_resp(REG_READ_BEATS, 32'h1234_5678, 4'h5, RESP_OKAY);
  reg_expect(REG_READ_BEATS, 32'h0034_0078, 32'hFFFF_FFFF, "READ_BEATS after a write of bytes 0 and 2");
  reg_write_resp(REG_READ_BEATS, 32'hA5A5_A5A5, 4'hA, RESP_OKAY);
  reg_expect(REG_READ_BEATS, 32'hA534_A578, 32'hFFFF_FFFF, "READ_BEATS after a write of bytes 1 and 3");
  reg_write_resp(REG_READ_BEATS, 32'h0, 4'h0, RESP_OKAY);
  reg_expect(REG_READ_BEATS, 32'hA534_A578, 32'hFFFF_FFFF, "READ_BEATS after a write without strobes");

  // byte strobes on CTRL
  reg_write_resp(REG_CTRL, 32'h11, 4'h0, RESP_OKAY);
  reg_write_resp(REG_CTRL, 32'h11, 4'hE, RESP_OKAY);
  wait_cycles(20);
  reg_expect(REG_STATUS, STATUS_POWERED, 32'hFFFF_FFFF, "STATUS after START without its byte strobe");

  // a pass started through byte 0 alone
  pass_prepare(0);
  reg_write_resp(REG_CTRL, 32'hFFFF_FF01, 4'h1, RESP_OKAY);
  reg_expect(REG_CTRL, 0, 32'hFFFF_FFFF, "CTRL of a level-0 pass");
  arm_input(0);
  pass_end();
  reg_expect(REG_STATUS, STATUS_POWERED | STATUS_DONE, 32'hFFFF_FFFF, "STATUS after a pass");

  // write-one-to-clear
  reg_write(REG_STATUS, 0);
  reg_expect(REG_STATUS, STATUS_DONE, STATUS_DONE, "DONE after writing 0");
  reg_write_resp(REG_STATUS, STATUS_STICKY, 4'h0, RESP_OKAY);
  reg_expect(REG_STATUS, STATUS_DONE, STATUS_DONE, "DONE after a write without strobes");
  reg_write(REG_STATUS, STATUS_DONE);
  reg_expect(REG_STATUS, STATUS_POWERED, 32'hFFFF_FFFF, "STATUS after clearing DONE");

  // counters cleared by START, START while busy, clearing during a pass
  result_ready_pct = 20;
  pass_begin(1, 0);
  reg_write(REG_CTRL, 32'h21);
  reg_expect(REG_STATUS, STATUS_REJECTED | STATUS_BUSY, STATUS_REJECTED | STATUS_BUSY, "START while busy");
  reg_expect(REG_CTRL, 0, 32'hFFFF_FFFF, "LEVEL after a rejected START");
  fork
    reg_write(REG_STATUS, STATUS_REJECTED);
    reg_read(REG_STATUS, data);
  join
  if (!data[0])
    fail("STATUS.BUSY low during a pass");
  $display("a read beside the clearing write saw REJECTED = %0d", data[3]);
  reg_expect(REG_STATUS, 0, STATUS_REJECTED, "REJECTED after clearing it during a pass");
  pass_end();
  result_ready_pct = 100;

  // LEVEL = 3
  reg_write(REG_CTRL, 32'h31);
  wait_cycles(20);
  reg_expect(REG_STATUS, STATUS_REJECTED, STATUS_REJECTED | STATUS_BUSY, "START with LEVEL = 3");
  reg_expect(REG_CTRL, 0, 32'hFFFF_FFFF, "LEVEL after START with LEVEL = 3");

  // overflow and its clearing; START leaves DONE and REJECTED set
  keep_sticky     = 1;
  expect_rejected = 1;
  run_pass(2);
  keep_sticky     = 0;
  expect_rejected = 0;
  reg_expect(REG_STATUS, STATUS_OVERFLOW | STATUS_DONE, STATUS_OVERFLOW | STATUS_DONE, "STATUS after overflow");
  reg_write(REG_STATUS, STATUS_OVERFLOW);
  reg_expect(REG_STATUS, STATUS_DONE, STATUS_OVERFLOW | STATUS_DONE, "OVERFLOW cleared alone");

  // START beside a read of CTRL; a tuple beat waits through a read-back pass
  pass_prepare(3);
  fork
    reg_write(REG_CTRL, 32'h11);
    reg_read(REG_CTRL, data);
  join
  if (data != 32'h20 && data != 32'h10)
    fail($sformatf("CTRL read beside a START reads %h", data));
  reg_expect(REG_CTRL, 32'h10, 32'hFFFF_FFFF, "CTRL of a level-1 pass");
  arm_input(3);
  arm_input(4);
  reg_write(REG_READ_BEATS, 32'd1);
  reg_expect(REG_READ_BEATS, 32'd1, 32'hFFFF_FFFF, "READ_BEATS written during a read-back pass");
  pass_end();

  // the waiting tuple beat opens the next pass; a spill beat waits through it
  pass_prepare(4);
  arm_input(5);
  pass_start();
  pass_end();
  pass_prepare(5);
  pass_start();
  pass_end();
endtask

// Random mixes of the runs above
task automatic test_random;
  reg [31:0] data;
  int        action;
  start_up(16);
  for (int number = 0; number < case_passes; number++) begin
    random_pressure();
    action = random_below(RNG_MAIN, 8);
    pass_begin(number, 0);
    case (action)
      0: begin
        wait_beats(random_below(RNG_MAIN, blk_beats), 40000);
        $display("pass %0d: core reset", number);
        core_reset(4 + random_below(RNG_MAIN, 20));
        wait_powered();
      end
      1: begin
        wait_beats(random_below(RNG_MAIN, blk_beats), 40000);
        $display("pass %0d: AXI4-Lite reset", number);
        lite_open_read(REG_STATUS);
        wait_cycles(random_below(RNG_MAIN, 6));
        lite_reset(4 + random_below(RNG_MAIN, 20));
        pass_end();
      end
      2: begin
        wait_beats(random_below(RNG_MAIN, blk_beats), 40000);
        $display("pass %0d: START while busy", number);
        reg_write(REG_CTRL, 32'h1 | (random_below(RNG_MAIN, 4) << 4));
        expect_rejected = 1;
        pass_end();
        expect_rejected = 0;
      end
      3: begin
        $display("pass %0d: power off and on after it", number);
        pass_end();
        off_edge();
        pm_off_req = 1'b1;
        wait_ack(1, 2000, "a power-off request");
        wait_cycles(random_below(RNG_MAIN, 200));
        off_edge();
        pm_off_req = 1'b0;
        wait_powered();
      end
      default: begin
        repeat (random_below(RNG_MAIN, 4)) begin
          reg_read(REG_STATUS, data);
          if (!data[0] && pass_state == PASS_RUNNING)
            fail("STATUS.BUSY low before the last result beat");
        end
        pass_end();
      end
    endcase
  end
endtask

// ==========================================================================
// Main
// ==========================================================================

initial begin : main
  errors   = 0;
  finished = 0;
  armed    = 0;
  cycle    = 0;
  rst_low_edges = 0;

  rst_n           = 1'b0;
  axil_rst_n      = 1'b0;
  pm_off_req      = 1'b0;
  scan_in         = '0;
  scan_en         = 1'b0;
  test_mode       = 1'b0;
  s_tuple_tdata   = '0;
  s_tuple_tkeep   = '0;
  s_tuple_tlast   = 1'b0;
  s_tuple_tvalid  = 1'b0;
  s_spill_tdata   = '0;
  s_spill_tvalid  = 1'b0;
  m_spill_tready  = 1'b0;
  m_result_tready = 1'b0;
  s_axil_awaddr   = '0;
  s_axil_awvalid  = 1'b0;
  s_axil_wdata    = '0;
  s_axil_wstrb    = '0;
  s_axil_wvalid   = 1'b0;
  s_axil_bready   = 1'b0;
  s_axil_araddr   = '0;
  s_axil_arvalid  = 1'b0;
  s_axil_rready   = 1'b0;

  tuple_next = 0;
  tuple_stop = 0;
  tuple_wait = 0;
  tuple_open = 0;
  spill_next = 0;
  spill_stop = 0;
  spill_wait = 0;
  spill_open = 0;
  in_done    = 0;
  in_beats   = 0;
  in_items   = 0;
  in_waits   = 0;
  window_from_beat   = 0;
  window_to_beat     = 0;
  window_spill_beats = 0;
  window_cycles      = 0;
  in_window          = 0;
  spill_hold         = 0;
  spill_stalled      = 0;
  result_stalled     = 0;
  lite_b_stalled     = 0;
  lite_r_stalled     = 0;
  lite_edges_after   = 0;
  lite_aw_open       = 0;
  lite_w_open        = 0;
  lite_r_open        = 0;
  lite_write_order   = 0;
  lite_accept_edge   = 0;
  lite_read_status   = 0;
  lite_rises         = 0;
  lite_delay_min     = 0;
  lite_aw_count      = 0;
  lite_w_count       = 0;
  lite_b_count       = 0;
  lite_ar_count      = 0;
  lite_r_count       = 0;
  clk_stop           = 0;
  rst_sampled        = 0;
  req_sampled        = 0;
  timed_by_reset     = 0;
  timed_by_request   = 0;
  ack_level          = 0;
  lite_level         = 0;
  phase_due          = 0;
  phase_first        = -1;
  pass_state         = PASS_IDLE;
  expect_rejected    = 0;
  expect_powered     = 1;
  noise              = 0;
  ack_must_hold      = 0;
  off_reset_edges    = 0;
  keep_sticky        = 0;
  check_counters_at_start = 1;
  spill_budget  = 0;
  spill_refused = 0;
  for (int number = 0; number < 256; number++)
    for (int sub = 0; sub < 4; sub++)
      pass_sub_beats[number][sub] = -1;
  all_ready();

  if (!$value$plusargs("test=%s", test_name))
    test_name = "workload";
  if (!$value$plusargs("seed=%d", seed))
    seed = 1;
  for (int stream = 0; stream < 8; stream++)
    rng_state[stream] = 32'h9E37_79B9 * (seed + 1) + 32'h7F4A_7C15 * (stream + 1);
  case_name = (test_name == "random") ? $sformatf("random_%0d", seed) : test_name;

  // The test mode and reset phase runs use short passes of the reset_min case
  if (test_name == "testmode_reset" || test_name == "reset_phase")
    case_name = "reset_min";
  $display("run %s, seed %0d, clk period %0.3f ns, WAYS %0d", test_name, seed, period_ns, WAYS);
  load_case(case_name);

  fork
    begin
      #(period_ns * 150000);
      stop_run("watchdog: the run did not finish within 150000 cycles");
    end
  join_none

  case (test_name)
    "workload":       test_workload();
    "spill":          test_spill();
    "backpressure":   test_backpressure();
    "group_gaps":     test_group_gaps();
    "power":          test_power();
    "reset_core":     test_reset_core();
    "reset_min":      test_reset_min();
    "regs":           test_regs();
    "testmode_reset": test_testmode_reset();
    "reset_phase":    test_reset_phase();
    "random":         test_random();
    default:          stop_run($sformatf("unknown test %s", test_name));
  endcase
  wait_cycles(20);
  finish_run();
end

endmodule
