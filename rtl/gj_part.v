// ==========================================================================
// gj_part.v -- lookup pipeline and table of one partition
// ==========================================================================

`include "gj_config.vh"

module gj_part #(
  parameter WAYS = `GJ_WAYS
) (
  input          clk,
  input          rst,

  input          in_valid,
  output reg     in_ready,
  input  [31:0]  in_key,
  input  [31:0]  in_count,
  input  [47:0]  in_sum,
  input  [7:0]   in_set,
  input  [2:0]   in_way,
  input  [1:0]   in_sub,
  input  [1:0]   in_level,

  output         out_valid,
  input          out_ready,
  output         out_kind,
  output [31:0]  out_key,
  output [31:0]  out_count,
  output [47:0]  out_sum,
  output [1:0]   out_sub,
  output [1:0]   out_level,

  input          ctl_drain,
  output reg     sts_busy,

  // verilator lint_off UNUSEDSIGNAL
  input  [3:0]   scan_in,
  output [3:0]   scan_out,
  input          scan_en,
  input          test_mode
  // verilator lint_on UNUSEDSIGNAL
);

  localparam ROW   = 113;
  localparam QUEUE = 8;

  localparam S_IDLE    = 3'd0;
  localparam S_CLEAR   = 3'd1;
  localparam S_ZERO    = 3'd2;
  localparam S_CAPTURE = 3'd3;
  localparam S_EMIT    = 3'd4;

  // Scan chains are stitched after synthesis
  assign scan_out = 4'd0;

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------

  reg  [2:0]        cycle;

  reg               p1_valid;
  reg  [31:0]       p1_key;
  reg  [31:0]       p1_count;
  reg  [47:0]       p1_sum;
  reg  [7:0]        p1_set;
  reg  [2:0]        p1_way;
  reg  [1:0]        p1_sub;
  reg  [1:0]        p1_level;
  reg  [2:0]        p1_deadline;

  reg               p2_valid;
  reg  [31:0]       p2_key;
  reg  [31:0]       p2_count;
  reg  [47:0]       p2_sum;
  reg  [7:0]        p2_set;
  reg  [2:0]        p2_way;
  reg  [1:0]        p2_sub;
  reg  [1:0]        p2_level;
  reg  [2:0]        p2_deadline;

  reg               p3_valid;
  reg  [31:0]       p3_key;
  reg  [31:0]       p3_count;
  reg  [47:0]       p3_sum;
  reg  [7:0]        p3_set;
  reg  [WAYS*WAYS-1:0] p3_ahead;
  reg  [1:0]        p3_sub;
  reg  [1:0]        p3_level;
  reg  [2:0]        p3_deadline;

  reg               p4_valid;
  reg               p4_write;
  reg               p4_spill;
  reg               p4_forward;
  reg  [WAYS-1:0]   p4_way;
  reg  [31:0]       p4_key;
  reg  [31:0]       p4_count;
  reg  [47:0]       p4_sum;
  reg  [31:0]       p4_base_count;
  reg  [47:0]       p4_base_sum;
  reg  [7:0]        p4_set;
  reg  [1:0]        p4_sub;
  reg  [1:0]        p4_level;
  reg  [2:0]        p4_deadline;

  reg  [31:0]       p5_count;
  reg  [47:0]       p5_sum;

  // Synthesis keeps the state's encoding, so that the netlist's registers
  // match the RTL's by name in the sign-off's RTL comparison. Recoded to one
  // hot, the state left in_ready and sts_busy unproved there.
  (* fsm_encoding = "none" *)
  reg  [2:0]        state;
  reg  [2:0]        state_next;
  reg  [8:0]        clear_count;
  reg               drain_pending;
  reg  [7:0]        drain_set;
  reg  [WAYS-1:0]   drain_mask;
  reg               read_now;
  reg               clear_now;
  reg  [7:0]        access_set;
  reg               capture;

  wire [WAYS-1:0]     newest_valid;
  wire [WAYS-1:0]     newest_hit;
  wire [WAYS*32-1:0]  newest_count;
  wire [WAYS*48-1:0]  newest_sum;
  wire [WAYS*ROW-1:0] read_rows;
  wire [WAYS-1:0]     way_force_free;
  wire [WAYS-1:0]     way_pending;
  wire [WAYS-1:0]     way_pending_next;
  wire [WAYS-1:0]     way_push;

  wire              accept;
  wire              read_next;
  wire [7:0]        read_set;
  wire              clear_next;
  wire [7:0]        clear_set;
  wire [ROW-1:0]    update_row;

  wire [3:0]        queue_count;
  wire [3:0]        queue_count_next;
  wire              queue_valid_next;

  assign accept = in_valid & in_ready;

  always @(posedge clk) begin
    if (rst)
      cycle <= 3'd0;
    else
      cycle <= cycle + 3'd1;
  end

  // --------------------------------------------------------------------------
  // P0 and P1: input register, read of every way
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (rst)
      p1_valid <= 1'b0;
    else
      p1_valid <= accept;
    p1_key      <= in_key;
    p1_count    <= in_count;
    p1_sum      <= in_sum;
    p1_set      <= in_set;
    p1_way      <= in_way;
    p1_sub      <= in_sub;
    p1_level    <= in_level;
    p1_deadline <= cycle + 3'd7;
  end

  // --------------------------------------------------------------------------
  // P2: SRAM access
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (rst)
      p2_valid <= 1'b0;
    else
      p2_valid <= p1_valid;
    p2_key      <= p1_key;
    p2_count    <= p1_count;
    p2_sum      <= p1_sum;
    p2_set      <= p1_set;
    p2_way      <= p1_way;
    p2_sub      <= p1_sub;
    p2_level    <= p1_level;
    p2_deadline <= p1_deadline;
  end

  // Ways ahead of each way in insertion order, from the starting way
  reg [WAYS*WAYS-1:0] ahead_next;
  always @(*) begin : ahead_order
    integer s;
    integer w;
    integer j;
    ahead_next = {WAYS*WAYS{1'b0}};
    for (s = 0; s < 8; s = s + 1)
      for (w = 0; w < WAYS; w = w + 1)
        for (j = 0; j < WAYS; j = j + 1)
          if ((p2_way == s[2:0]) &&
              ((j + WAYS - s % WAYS) % WAYS < (w + WAYS - s % WAYS) % WAYS))
            ahead_next[w*WAYS+j] = 1'b1;
  end

  always @(posedge clk) begin
    if (rst)
      p3_valid <= 1'b0;
    else
      p3_valid <= p2_valid;
    p3_key      <= p2_key;
    p3_count    <= p2_count;
    p3_sum      <= p2_sum;
    p3_set      <= p2_set;
    p3_ahead    <= ahead_next;
    p3_sub      <= p2_sub;
    p3_level    <= p2_level;
    p3_deadline <= p2_deadline;
  end

  // --------------------------------------------------------------------------
  // P3: key compare and way choice
  // --------------------------------------------------------------------------

  // The row that P4 is updating is newer than anything a way holds. Its
  // count and sum are not ready yet, so a hit on it takes them from P5.
  wire            p4_same_set = p4_write & (p4_set == p3_set);
  wire            p4_same_key = (p4_key == p3_key);

  reg  [WAYS-1:0] override;
  reg  [WAYS-1:0] hit;
  reg  [WAYS-1:0] free;
  reg  [WAYS-1:0] pick_free;
  reg  [31:0]     base_count;
  reg  [47:0]     base_sum;

  always @(*) begin : compare
    integer w;
    base_count = 32'd0;
    base_sum   = 48'd0;
    for (w = 0; w < WAYS; w = w + 1) begin
      override[w] = p4_same_set & p4_way[w];
      if (override[w]) begin
        hit[w]  = p4_same_key;
        free[w] = 1'b0;
      end else begin
        hit[w]  = newest_hit[w];
        free[w] = ~newest_valid[w];
      end
      if (hit[w] & ~override[w]) begin
        base_count = base_count | newest_count[w*32 +: 32];
        base_sum   = base_sum | newest_sum[w*48 +: 48];
      end
    end
    for (w = 0; w < WAYS; w = w + 1)
      pick_free[w] = free[w] & ~|(free & p3_ahead[w*WAYS +: WAYS]);
  end

  wire            any_hit = |hit;
  wire            any_free = |free;
  wire [WAYS-1:0] chosen = any_hit ? hit : pick_free;
  wire            spill = ~any_hit & ~any_free;

  always @(posedge clk) begin
    if (rst) begin
      p4_valid <= 1'b0;
      p4_write <= 1'b0;
      p4_spill <= 1'b0;
    end else begin
      p4_valid <= p3_valid;
      p4_write <= p3_valid & ~spill;
      p4_spill <= p3_valid & spill;
    end
    p4_forward    <= |(hit & override);
    p4_way        <= chosen;
    p4_key        <= p3_key;
    p4_count      <= p3_count;
    p4_sum        <= p3_sum;
    p4_base_count <= base_count;
    p4_base_sum   <= base_sum;
    p4_set        <= p3_set;
    p4_sub        <= p3_sub;
    p4_level      <= p3_level;
    p4_deadline   <= p3_deadline;
  end

  // --------------------------------------------------------------------------
  // P4: count and sum update
  // --------------------------------------------------------------------------

  // Critical loop: P5 sum, forward mux, 48-bit adder, P5 sum
  wire [31:0] add_count = p4_forward ? p5_count : p4_base_count;
  wire [47:0] add_sum   = p4_forward ? p5_sum : p4_base_sum;
  wire [31:0] new_count = add_count + p4_count;
  wire [47:0] new_sum   = add_sum + p4_sum;

  always @(posedge clk) begin
    p5_count <= new_count;
    p5_sum   <= new_sum;
  end

  assign update_row = {1'b1, new_sum, new_count, p4_key};
  assign way_push   = p4_way & {WAYS{p4_write}};

  // --------------------------------------------------------------------------
  // Ways
  // --------------------------------------------------------------------------

  genvar g;
  generate
    for (g = 0; g < WAYS; g = g + 1) begin : gen_way
      gj_part_way u_way (
        .clk           (clk),
        .rst           (rst),
        .cycle         (cycle),
        .read_now      (read_now),
        .clear_now     (clear_now),
        .access_set    (access_set),
        .read_next     (read_next),
        .capture       (capture),
        .push          (way_push[g]),
        .push_set      (p4_set),
        .push_row      (update_row),
        .push_deadline (p4_deadline),
        .lookup_set    (p3_set),
        .lookup_key    (p3_key),
        .newest_valid  (newest_valid[g]),
        .newest_hit    (newest_hit[g]),
        .newest_count  (newest_count[g*32 +: 32]),
        .newest_sum    (newest_sum[g*48 +: 48]),
        .read_row      (read_rows[g*ROW +: ROW]),
        .force_free    (way_force_free[g]),
        .pending       (way_pending[g]),
        .pending_next  (way_pending_next[g])
      );
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Drain and clear
  // --------------------------------------------------------------------------

  reg [WAYS-1:0] drain_first;
  reg [111:0]    drain_row;
  wire [WAYS-1:0] drain_valid;

  for (g = 0; g < WAYS; g = g + 1) begin : gen_valid
    assign drain_valid[g] = drain_mask[g] & read_rows[g*ROW + 112];
  end

  always @(*) begin : drain_pick
    integer w;
    reg     found;
    drain_first = {WAYS{1'b0}};
    drain_row   = 112'd0;
    found       = 1'b0;
    for (w = 0; w < WAYS; w = w + 1)
      if (drain_valid[w] & ~found) begin
        drain_first[w] = 1'b1;
        drain_row      = read_rows[w*ROW +: 112];
        found          = 1'b1;
      end
  end

  wire pipeline_empty = ~p1_valid & ~p2_valid & ~p3_valid & ~p4_valid & ~|way_pending;
  wire drain_start    = (state == S_IDLE) & drain_pending & pipeline_empty & ~accept;
  wire emit_push      = (state == S_EMIT) & (|drain_valid) & (queue_count != QUEUE);
  wire emit_done      = (state == S_EMIT) & ((drain_valid & ~(drain_first & {WAYS{emit_push}})) == {WAYS{1'b0}});
  wire drain_read     = drain_start | (emit_done & (drain_set != 8'hFF));
  wire [7:0] drain_read_set = drain_start ? 8'd0 : drain_set + 8'd1;

  always @(*) begin
    state_next = state;
    case (state)
      S_IDLE:    if (drain_start) state_next = S_ZERO;
      S_CLEAR:   if (clear_count[8]) state_next = S_IDLE;
      S_ZERO:    state_next = S_CAPTURE;
      S_CAPTURE: state_next = S_EMIT;
      S_EMIT:    if (emit_done) state_next = drain_read ? S_ZERO : S_IDLE;
      default:   state_next = S_IDLE;
    endcase
  end

  wire drain_pending_next = drain_start ? 1'b0 :
                            (ctl_drain & (state == S_IDLE | state == S_CLEAR)) ? 1'b1 :
                            drain_pending;

  // SRAM control, one cycle ahead. The reset loads the first clearing
  // write, so the table is clear 256 cycles after the reset falls.
  always @(posedge clk) begin
    if (rst) begin
      state         <= S_CLEAR;
      clear_count   <= 9'd1;
      drain_pending <= 1'b0;
      read_now      <= 1'b0;
      capture       <= 1'b0;
    end else begin
      state         <= state_next;
      clear_count   <= clear_count + {8'd0, state == S_CLEAR};
      drain_pending <= drain_pending_next;
      read_now      <= read_next;
      capture       <= read_now;
    end
    clear_now  <= clear_next;
    access_set <= clear_next ? clear_set : read_set;
    if (drain_read)
      drain_set <= drain_read_set;
    if (state == S_CAPTURE)
      drain_mask <= {WAYS{1'b1}};
    else if (emit_push)
      drain_mask <= drain_mask & ~drain_first;
  end

  assign clear_next = rst | ((state == S_CLEAR) & ~clear_count[8]) | (state == S_ZERO);
  assign clear_set  = rst ? 8'd0 : (state == S_ZERO) ? drain_set : clear_count[7:0];
  assign read_next  = accept | drain_read;
  assign read_set   = accept ? in_set : drain_read_set;

  // --------------------------------------------------------------------------
  // Output queue
  // --------------------------------------------------------------------------

  wire         queue_push = p4_spill | emit_push;
  wire [116:0] queue_data = p4_spill ? {1'b0, p4_level, p4_sub, p4_sum, p4_count, p4_key} :
                                       {1'b1, 4'd0, drain_row};
  wire [116:0] queue_head;

  gj_part_outq #(
    .WIDTH (117)
  ) u_outq (
    .clk        (clk),
    .rst        (rst),
    .push       (queue_push),
    .push_data  (queue_data),
    .pop        (out_ready),
    .head       (queue_head),
    .valid      (out_valid),
    .valid_next (queue_valid_next),
    .count      (queue_count),
    .count_next (queue_count_next)
  );

  assign out_key   = queue_head[31:0];
  assign out_count = queue_head[63:32];
  assign out_sum   = queue_head[111:64];
  assign out_sub   = queue_head[113:112];
  assign out_level = queue_head[115:114];
  assign out_kind  = queue_head[116];

  // --------------------------------------------------------------------------
  // Input ready and status
  // --------------------------------------------------------------------------

  // Every lookup in P1 to P4 next cycle, and the one accepted then, may
  // still spill, so the queue must have room for all of them.
  wire [3:0] in_flight = {3'd0, accept} + {3'd0, p1_valid} + {3'd0, p2_valid} + {3'd0, p3_valid};
  wire       credit_ok = (queue_count_next + in_flight) < QUEUE;

  wire ready_next = (state_next == S_IDLE) & ~drain_pending_next & ~|way_force_free & credit_ok;

  always @(posedge clk) begin
    if (rst)
      in_ready <= 1'b0;
    else
      in_ready <= ready_next;
  end

  // sts_busy is loaded with the next state of every flag it covers, so it
  // matches their OR in every cycle. It resets high because the table is
  // cleared after the reset.
  wire busy_next = (state_next != S_IDLE) | drain_pending_next | accept | p1_valid | p2_valid |
                   p3_valid | (|way_pending_next) | queue_valid_next;

  always @(posedge clk) begin
    if (rst)
      sts_busy <= 1'b1;
    else
      sts_busy <= busy_next;
  end

`ifndef SYNTHESIS
  // The check judges the state only once a reset has been seen (see
  // gj_part_way.v).
  wire busy_now = (state != S_IDLE) | drain_pending | p1_valid | p2_valid | p3_valid |
                  p4_valid | (|way_pending) | out_valid;

  reg reset_seen = 1'b0;
  always @(posedge clk)
    if (rst)
      reset_seen <= 1'b1;

  always @(posedge clk) begin
    if (!rst && reset_seen)
      assert (sts_busy == busy_now);
  end
`endif

endmodule
