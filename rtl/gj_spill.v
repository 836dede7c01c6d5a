// ==========================================================================
// gj_spill.v -- spill pairing, staging rings and burst reader
// ==========================================================================

module gj_spill (
    input              clk,
    input              rst,
    input              scan_en,

    input  [3:0]       row_valid,
    output [3:0]       row_take,
    input  [4*32-1:0]  row_key,
    input  [4*32-1:0]  row_sum,
    input  [4*2-1:0]   row_sub,
    input  [4*2-1:0]   row_level,

    input              flush_start,
    output             flush_done,
    output [1:0]       spill_rows,
    output [1:0]       spill_sub,
    output             overflow,

    output [255:0]     m_spill_tdata,
    output [1:0]       m_spill_tdest,
    output [1:0]       m_spill_tuser,
    output             m_spill_tlast,
    output             m_spill_tvalid,
    input              m_spill_tready
);

    // A word queue of four covers the rows that reach a sub-partition
    // during its own 16-beat burst, when its SRAM has no write cycle.
    localparam WORD_DEPTH = 4;
    localparam OUTPUT_DEPTH = 4;
    localparam BURST = 16;
    localparam [2:0] OUTPUT_CREDITS = OUTPUT_DEPTH;
    localparam [4:0] BURST_WORDS = BURST;
    localparam [8:0] RING_WORDS = 9'd256;

    // Oldest requester first, counting up from the pointer
    function [3:0] round_robin;
        input [3:0] request;
        input [1:0] first;
        integer step;
        reg [1:0] index;
        reg found;
        begin
            round_robin = 4'd0;
            found = 1'b0;
            for (step = 0; step < 4; step = step + 1) begin
                index = first + step[1:0];
                if (request[index] && !found) begin
                    round_robin[index] = 1'b1;
                    found = 1'b1;
                end
            end
        end
    endfunction

    // Index of a one-hot choice, from its upper three bits
    function [1:0] index_of;
        input [3:1] one_hot;
        begin
            index_of = {one_hot[3] | one_hot[2], one_hot[3] | one_hot[1]};
        end
    endfunction

    // Reader state, used by the pairing and rings below
    reg        flushing;
    reg        reading;
    reg  [1:0] burst_sub;
    reg  [4:0] words_left;
    reg        half_left;
    wire       issue_half;
    wire [3:0] read_now;
    wire [3:0] write_now;

    // ----------------------------------------------------------------------
    // Pairing
    // ----------------------------------------------------------------------

    // Each sub-partition takes at most one row a cycle, from the partitions
    // in turn. Two rows of one sub-partition make a staging word of key and
    // low sum for each (row 0 in bits 63:0, row 1 in bits 127:64).
    wire [3:0]   pending_valid;
    wire [63:0]  pending_row [0:3];
    wire [1:0]   ring_user [0:3];
    wire [3:0]   word_valid;
    wire [3:0]   word_room;
    wire [127:0] word [0:3];
    wire [3:0]   grant [0:3];

    genvar sub;
    generate
        for (sub = 0; sub < 4; sub = sub + 1) begin : g_pair
            wire [3:0] request;
            reg  [1:0] pointer;
            reg        held;
            reg [63:0] held_row;
            reg  [1:0] user;

            genvar part;
            for (part = 0; part < 4; part = part + 1) begin : g_request
                assign request[part] = row_valid[part] & (row_sub[2*part +: 2] == sub);
            end

            wire       accept_open = !held | word_room[sub];
            wire [3:0] chosen = accept_open ? round_robin(request, pointer) : 4'd0;
            wire       accept = |chosen;
            wire [1:0] source = index_of(chosen[3:1]);
            wire [63:0] row = {row_sum[32*source +: 32], row_key[32*source +: 32]};
            wire [1:0] level = row_level[2*source +: 2];

            assign grant[sub] = chosen;

            always @(posedge clk) begin
                if (rst)
                    pointer <= 2'd0;
                else if (accept)
                    pointer <= source + 2'd1;
            end

            // A half pair leaves only at the end of a flush, as the last
            // beat of its sub-partition.
            wire take_half = issue_half & (burst_sub == sub);

            always @(posedge clk) begin
                if (rst)
                    held <= 1'b0;
                else if (accept)
                    held <= !held;
                else if (take_half)
                    held <= 1'b0;
            end

            always @(posedge clk) begin
                if (accept & !held)
                    held_row <= row;
            end

            // Rows of level 2 leave tagged 3, as overflow
            always @(posedge clk) begin
                if (rst)
                    user <= 2'd1;
                else if (accept)
                    user <= (level[1]) ? 2'd3 : level + 2'd1;
            end

            assign pending_valid[sub] = held;
            assign pending_row[sub] = held_row;
            assign ring_user[sub] = user;

            gj_fifo #(
                .WIDTH (128),
                .DEPTH (WORD_DEPTH)
            ) u_words (
                .clk       (clk),
                .rst       (rst),
                .scan_en   (scan_en),
                .in_enable (1'b1),
                .in_valid  (accept & held),
                .in_ready  (word_room[sub]),
                .in_data   ({row, held_row}),
                .out_valid (word_valid[sub]),
                .out_ready (write_now[sub]),
                .out_data  (word[sub])
            );
        end
    endgenerate

    assign row_take = grant[0] | grant[1] | grant[2] | grant[3];

    // ----------------------------------------------------------------------
    // Staging rings
    // ----------------------------------------------------------------------

    // One SRAM per sub-partition, used as a ring of 256 words. A read and a
    // write cannot share a cycle, and the burst reader goes first.
    wire [8:0]   fill [0:3];
    wire [3:0]   sram_ce;
    wire [3:0]   sram_we;
    wire [7:0]   sram_addr [0:3];
    wire [127:0] sram_rdata [0:3];

    generate
        for (sub = 0; sub < 4; sub = sub + 1) begin : g_ring
            reg [7:0] write_address;
            reg [7:0] read_address;
            reg [8:0] words;

            assign write_now[sub] = word_valid[sub] & !read_now[sub] & (words != RING_WORDS);

            always @(posedge clk) begin
                if (rst) begin
                    write_address <= 8'd0;
                    read_address <= 8'd0;
                    words <= 9'd0;
                end else begin
                    if (write_now[sub])
                        write_address <= write_address + 8'd1;
                    if (read_now[sub])
                        read_address <= read_address + 8'd1;
                    if (write_now[sub])
                        words <= words + 9'd1;
                    else if (read_now[sub])
                        words <= words - 9'd1;
                end
            end

            assign fill[sub] = words;
            assign sram_ce[sub] = read_now[sub] | write_now[sub];
            assign sram_we[sub] = write_now[sub];
            assign sram_addr[sub] = write_now[sub] ? write_address : read_address;
        end
    endgenerate

    gj_sram u_stage0 (
        .clk   (clk),
        .ce    (sram_ce[0]),
        .we    (sram_we[0]),
        .addr  (sram_addr[0]),
        .wdata (word[0]),
        .rdata (sram_rdata[0])
    );

    gj_sram u_stage1 (
        .clk   (clk),
        .ce    (sram_ce[1]),
        .we    (sram_we[1]),
        .addr  (sram_addr[1]),
        .wdata (word[1]),
        .rdata (sram_rdata[1])
    );

    gj_sram u_stage2 (
        .clk   (clk),
        .ce    (sram_ce[2]),
        .we    (sram_we[2]),
        .addr  (sram_addr[2]),
        .wdata (word[2]),
        .rdata (sram_rdata[2])
    );

    gj_sram u_stage3 (
        .clk   (clk),
        .ce    (sram_ce[3]),
        .we    (sram_we[3]),
        .addr  (sram_addr[3]),
        .wdata (word[3]),
        .rdata (sram_rdata[3])
    );

    // ----------------------------------------------------------------------
    // Burst reader
    // ----------------------------------------------------------------------

    reg [1:0] burst_pointer;
    reg [2:0] credits_used;

    wire output_room;
    wire credit = (credits_used != OUTPUT_CREDITS) & output_room;
    wire issue_word = reading & credit & (words_left != 5'd0);
    assign issue_half = reading & credit & (words_left == 5'd0) & half_left;
    wire issue = issue_word | issue_half;
    wire issue_last = issue_half | (issue_word & (words_left == 5'd1) & !half_left);

    assign read_now = issue_word ? (4'd1 << burst_sub) : 4'd0;

    // Bursts of 16 words while the pass runs. A flush also sends what is
    // left of each ring, with its half pair as the last beat, once the
    // sub-partition's word queue has gone into the ring.
    wire [3:0] full_burst;
    wire [3:0] last_burst;

    generate
        for (sub = 0; sub < 4; sub = sub + 1) begin : g_ready
            assign full_burst[sub] = (fill[sub] >= {4'd0, BURST_WORDS});
            assign last_burst[sub] = flushing & ((fill[sub] != 9'd0) | pending_valid[sub]) & !word_valid[sub];
        end
    endgenerate

    // The sub-partition that is still being read cannot start again in the
    // same cycle, because its fill does not yet show that read.
    wire       start_open = !reading | issue_last;
    wire [3:0] busy_sub = reading ? (4'd1 << burst_sub) : 4'd0;
    wire [3:0] candidates = (full_burst | last_burst) & ~busy_sub;
    wire [3:0] start_choice = start_open ? round_robin(candidates, burst_pointer) : 4'd0;
    wire       start = |start_choice;
    wire [1:0] start_sub = index_of(start_choice[3:1]);
    wire       start_full = full_burst[start_sub];

    always @(posedge clk) begin
        if (rst) begin
            reading <= 1'b0;
            burst_sub <= 2'd0;
            words_left <= 5'd0;
            half_left <= 1'b0;
            burst_pointer <= 2'd0;
        end else if (start) begin
            reading <= 1'b1;
            burst_sub <= start_sub;
            words_left <= start_full ? BURST_WORDS : fill[start_sub][4:0];
            half_left <= !start_full & pending_valid[start_sub];
            burst_pointer <= start_sub + 2'd1;
        end else begin
            if (issue_last)
                reading <= 1'b0;
            if (issue_word)
                words_left <= words_left - 5'd1;
            if (issue_half)
                half_left <= 1'b0;
        end
    end

    // Read pipeline
    reg       read_valid;
    reg [1:0] read_sub;
    reg       read_half;
    reg       read_last;
    reg [1:0] read_user;

    always @(posedge clk) begin
        if (rst)
            read_valid <= 1'b0;
        else
            read_valid <= issue;
    end

    always @(posedge clk) begin
        read_sub <= burst_sub;
        read_half <= issue_half;
        read_last <= issue_last;
        read_user <= ring_user[burst_sub];
    end

    // The half pair is read from its register a cycle after issue. That is
    // safe because a flush runs with no rows arriving.
    reg         beat_valid;
    reg [127:0] beat_word;
    reg         beat_pair;
    reg [1:0]   beat_sub;
    reg [1:0]   beat_user;
    reg         beat_last;

    always @(posedge clk) begin
        if (rst)
            beat_valid <= 1'b0;
        else
            beat_valid <= read_valid;
    end

    always @(posedge clk) begin
        beat_word <= read_half ? {64'd0, pending_row[read_sub]} : sram_rdata[read_sub];
        beat_pair <= !read_half;
        beat_sub <= read_sub;
        beat_user <= read_user;
        beat_last <= read_last;
    end

    // ----------------------------------------------------------------------
    // Output
    // ----------------------------------------------------------------------

    wire [133:0] head;

    gj_fifo #(
        .WIDTH (134),
        .DEPTH (OUTPUT_DEPTH)
    ) u_output (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .in_enable (1'b1),
        .in_valid  (beat_valid),
        .in_ready  (output_room),
        .in_data   ({beat_last, beat_user, beat_sub, beat_pair, beat_word}),
        .out_valid (m_spill_tvalid),
        .out_ready (m_spill_tready),
        .out_data  (head)
    );

    wire        taken = m_spill_tvalid & m_spill_tready;
    wire        pair = head[128];
    wire [31:0] key0 = head[31:0];
    wire [31:0] sum0 = head[63:32];
    wire [31:0] key1 = head[95:64];
    wire [31:0] sum1 = head[127:96];

    // Each staged row has count 1 and its sum sign-extended from 32 bits
    assign m_spill_tdata = {pair, 15'd0, {16{sum1[31]}}, sum1, 31'd0, pair, key1,
                            1'b1, 15'd0, {16{sum0[31]}}, sum0, 32'd1, key0};
    assign m_spill_tdest = head[130:129];
    assign m_spill_tuser = head[132:131];
    // tlast is held low without a beat, so it is known from the end of a
    // reset, as every control output is.
    assign m_spill_tlast = head[133] & m_spill_tvalid;

    // Beats issued and not yet taken
    always @(posedge clk) begin
        if (rst)
            credits_used <= 3'd0;
        else if (issue & !taken)
            credits_used <= credits_used + 3'd1;
        else if (taken & !issue)
            credits_used <= credits_used - 3'd1;
    end

    // ----------------------------------------------------------------------
    // Flush and counts
    // ----------------------------------------------------------------------

    wire rings_empty = (fill[0] == 9'd0) & (fill[1] == 9'd0) & (fill[2] == 9'd0) & (fill[3] == 9'd0);
    wire staging_empty = rings_empty & !(|pending_valid) & !(|word_valid) & !reading;

    reg       done;
    reg [1:0] rows_taken;
    reg [1:0] sub_taken;
    reg       overflow_taken;

    always @(posedge clk) begin
        if (rst) begin
            flushing <= 1'b0;
            done <= 1'b0;
            rows_taken <= 2'd0;
            sub_taken <= 2'd0;
            overflow_taken <= 1'b0;
        end else begin
            done <= flushing & !done & staging_empty & (credits_used == 3'd0);
            if (flush_start)
                flushing <= 1'b1;
            else if (done)
                flushing <= 1'b0;
            rows_taken <= taken ? {pair, !pair} : 2'd0;
            sub_taken <= m_spill_tdest;
            overflow_taken <= taken & (m_spill_tuser == 2'd3);
        end
    end

    assign flush_done = done;
    assign spill_rows = rows_taken;
    assign spill_sub = sub_taken;
    assign overflow = overflow_taken;

endmodule
