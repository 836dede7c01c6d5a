// ==========================================================================
// gj_ingress.v -- stream port registers and split into four lanes
// ==========================================================================

module gj_ingress (
    input              clk,
    input              rst,
    input              scan_en,

    input  [255:0]     s_tuple_tdata,
    input  [3:0]       s_tuple_tkeep,
    input              s_tuple_tlast,
    input              s_tuple_tvalid,
    output             s_tuple_tready,

    // Reserved row bits are ignored on input
    // verilator lint_off UNUSEDSIGNAL
    input  [255:0]     s_spill_tdata,
    // verilator lint_on UNUSEDSIGNAL
    input              s_spill_tvalid,
    output             s_spill_tready,

    input              in_tuple_en,
    input              in_spill_en,
    input              pass_start,
    input  [31:0]      read_beats,
    output             in_last,
    output [2:0]       in_rows,
    output             idle,

    output [3:0]       lane_valid,
    input  [3:0]       lane_room,
    output [4*32-1:0]  lane_key,
    output [4*32-1:0]  lane_count,
    output [4*48-1:0]  lane_sum
);

    // ----------------------------------------------------------------------
    // Port registers
    // ----------------------------------------------------------------------

    wire tuple_accept = s_tuple_tvalid & s_tuple_tready;
    wire spill_accept = s_spill_tvalid & s_spill_tready;
    wire input_phase = in_tuple_en | in_spill_en;

    // Read-back budget
    reg  [31:0] beats_left;
    reg         beats_taken;
    reg         left_one;
    reg         left_two;
    reg         budget_zero;

    // READ_BEATS is taken as START is accepted. The counter takes each
    // accepted beat a cycle late, which keeps s_spill_tvalid off its 32
    // flops, and beat_last allows for that pending beat. Only registered
    // flags reach the ready path, never a 32-bit compare.
    always @(posedge clk) begin
        if (rst) begin
            beats_left  <= 32'd0;
            beats_taken <= 1'b0;
            left_one    <= 1'b0;
            left_two    <= 1'b0;
            budget_zero <= 1'b0;
        end else if (pass_start) begin
            beats_left  <= read_beats;
            beats_taken <= 1'b0;
            left_one    <= (read_beats == 32'd1);
            left_two    <= (read_beats == 32'd2);
            budget_zero <= (read_beats == 32'd0);
        end else begin
            beats_left  <= beats_left - {31'd0, beats_taken};
            beats_taken <= spill_accept;
            left_one    <= beats_taken ? (beats_left == 32'd2) : (beats_left == 32'd1);
            left_two    <= beats_taken ? (beats_left == 32'd3) : (beats_left == 32'd2);
        end
    end

    wire beat_last = beats_taken ? left_two : left_one;

    wire tuple_end = tuple_accept & s_tuple_tlast;
    wire spill_end = spill_accept & beat_last;
    wire empty_end = in_spill_en & budget_zero;

    // Input closes on the tlast beat or the last budgeted beat, or at once
    // for an empty read-back pass, and stays closed until the pass leaves
    // its input phase, because in_tuple_en and in_spill_en fall a cycle or
    // two after in_last.
    reg  closed;
    wire closed_next = (closed | tuple_end | spill_end | empty_end) & input_phase;

    always @(posedge clk) begin
        if (rst)
            closed <= 1'b0;
        else
            closed <= closed_next;
    end

    wire         tuple_head_valid;
    wire         tuple_head_ready;
    wire [259:0] tuple_head;

    gj_fifo #(
        .WIDTH (260),
        .DEPTH (2)
    ) u_tuple_port (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .in_enable (in_tuple_en & !closed_next),
        .in_valid  (s_tuple_tvalid),
        .in_ready  (s_tuple_tready),
        .in_data   ({s_tuple_tkeep, s_tuple_tdata}),
        .out_valid (tuple_head_valid),
        .out_ready (tuple_head_ready),
        .out_data  (tuple_head)
    );

    wire         spill_head_valid;
    wire         spill_head_ready;
    wire [225:0] spill_head;

    gj_fifo #(
        .WIDTH (226),
        .DEPTH (2)
    ) u_spill_port (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .in_enable (in_spill_en & !closed_next),
        .in_valid  (s_spill_tvalid),
        .in_ready  (s_spill_tready),
        .in_data   ({s_spill_tdata[255], s_spill_tdata[239:128], s_spill_tdata[127], s_spill_tdata[111:0]}),
        .out_valid (spill_head_valid),
        .out_ready (spill_head_ready),
        .out_data  (spill_head)
    );

    // ----------------------------------------------------------------------
    // Counts for the pass sequencer
    // ----------------------------------------------------------------------

    wire [2:0] tuple_count = {2'b00, s_tuple_tkeep[0]} + {2'b00, s_tuple_tkeep[1]}
                           + {2'b00, s_tuple_tkeep[2]} + {2'b00, s_tuple_tkeep[3]};
    wire [2:0] spill_count = {2'b00, s_spill_tdata[127]} + {2'b00, s_spill_tdata[255]};

    reg       last_seen;
    reg [2:0] rows_seen;

    always @(posedge clk) begin
        if (rst) begin
            last_seen <= 1'b0;
            rows_seen <= 3'd0;
        end else begin
            last_seen <= tuple_end | spill_end | (empty_end & !closed);
            if (tuple_accept)
                rows_seen <= tuple_count;
            else if (spill_accept)
                rows_seen <= spill_count;
            else
                rows_seen <= 3'd0;
        end
    end

    assign in_last = last_seen;
    assign in_rows = rows_seen;

    // A beat on a port is not yet in any register, so it counts as busy.
    assign idle = !tuple_head_valid & !spill_head_valid & !tuple_accept & !spill_accept;

    // ----------------------------------------------------------------------
    // Lane dispatch
    // ----------------------------------------------------------------------

    // Tuple i goes to lane i. A read-back beat carries two rows, which go to
    // lanes 0 and 1 on even beats and to lanes 2 and 3 on odd beats.
    wire [255:0] tuple_data = tuple_head[255:0];
    wire [3:0]   tuple_keep = tuple_head[259:256];
    wire [1:0]   spill_present = {spill_head[225], spill_head[112]};

    reg spill_odd;

    wire [3:0] spill_lanes = spill_odd ? {spill_present, 2'b00} : {2'b00, spill_present};
    wire       tuple_go = tuple_head_valid & ((tuple_keep & ~lane_room) == 4'd0);
    wire       spill_go = !tuple_head_valid & spill_head_valid & ((spill_lanes & ~lane_room) == 4'd0);

    always @(posedge clk) begin
        if (rst)
            spill_odd <= 1'b0;
        else if (spill_go)
            spill_odd <= !spill_odd;
    end

    assign tuple_head_ready = tuple_go;
    assign spill_head_ready = spill_go;
    assign lane_valid = tuple_go ? tuple_keep : (spill_go ? spill_lanes : 4'd0);

    // Lane rows
    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            wire [31:0]  tuple_key = tuple_data[64*lane +: 32];
            wire [31:0]  tuple_value = tuple_data[64*lane+32 +: 32];
            wire [111:0] spill_row = spill_head[113*(lane%2) +: 112];

            assign lane_key[32*lane +: 32] = tuple_head_valid ? tuple_key : spill_row[31:0];
            assign lane_count[32*lane +: 32] = tuple_head_valid ? 32'd1 : spill_row[63:32];
            assign lane_sum[48*lane +: 48] = tuple_head_valid ? {{16{tuple_value[31]}}, tuple_value} : spill_row[111:64];
        end
    endgenerate

endmodule
