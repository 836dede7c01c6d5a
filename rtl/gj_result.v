// ==========================================================================
// gj_result.v -- drained rows packed onto the result stream
// ==========================================================================

module gj_result (
    input              clk,
    input              rst,
    input              scan_en,

    input  [3:0]       row_valid,
    output [3:0]       row_take,
    input  [4*32-1:0]  row_key,
    input  [4*32-1:0]  row_count,
    input  [4*48-1:0]  row_sum,

    input              drain_start,
    input  [3:0]       part_busy,
    input  [3:0]       part_empty,
    output             drain_done,
    output [1:0]       result_rows,

    output [255:0]     m_result_tdata,
    output             m_result_tlast,
    output             m_result_tvalid,
    input              m_result_tready
);

    localparam ROW_BITS = 112;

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

    function [ROW_BITS-1:0] select_row;
        input [3:0]          choice;
        input [4*ROW_BITS-1:0] rows;
        integer part;
        begin
            select_row = {ROW_BITS{1'b0}};
            for (part = 0; part < 4; part = part + 1) begin
                if (choice[part])
                    select_row = select_row | rows[ROW_BITS*part +: ROW_BITS];
            end
        end
    endfunction

    // ----------------------------------------------------------------------
    // Pairing
    // ----------------------------------------------------------------------

    wire [4*ROW_BITS-1:0] rows;

    genvar part;
    generate
        for (part = 0; part < 4; part = part + 1) begin : g_row
            assign rows[ROW_BITS*part +: ROW_BITS] = {row_sum[48*part +: 48],
                                                      row_count[32*part +: 32],
                                                      row_key[32*part +: 32]};
        end
    endgenerate

    reg                draining;
    reg  [3:0]         busy_seen;
    reg                held;
    reg [ROW_BITS-1:0] held_row;
    reg  [1:0]         pointer;

    wire room;
    wire [3:0] first = round_robin(row_valid, pointer);
    wire [3:0] second = round_robin(row_valid & ~first, pointer);
    wire       have_first = |first;
    wire       have_second = |second;
    wire [ROW_BITS-1:0] first_row = select_row(first, rows);
    wire [ROW_BITS-1:0] second_row = select_row(second, rows);

    // A lone row waits in the holding register for a partner, so that
    // beats normally carry two rows.
    wire pair_held = room & held & have_first;
    wire pair_new = room & !held & have_first & have_second;
    wire hold_new = room & !held & have_first & !have_second;
    wire [3:0] take = (pair_held | hold_new) ? first : (pair_new ? (first | second) : 4'd0);

    // The drain ends once every partition has been busy and gone idle and
    // its queue is empty. The last beat then carries the held row, if any.
    wire drained = draining & (&busy_seen) & !(|part_busy) & (&part_empty);
    wire finish = room & drained;

    always @(posedge clk) begin
        if (rst) begin
            draining <= 1'b0;
            busy_seen <= 4'd0;
        end else if (drain_start) begin
            draining <= 1'b1;
            busy_seen <= 4'd0;
        end else begin
            if (finish)
                draining <= 1'b0;
            busy_seen <= busy_seen | part_busy;
        end
    end

    always @(posedge clk) begin
        if (rst)
            held <= 1'b0;
        else if (hold_new)
            held <= 1'b1;
        else if (pair_held | finish)
            held <= 1'b0;
    end

    always @(posedge clk) begin
        if (hold_new)
            held_row <= first_row;
    end

    always @(posedge clk) begin
        if (rst)
            pointer <= 2'd0;
        else if (take[3])
            pointer <= 2'd0;
        else if (take[2])
            pointer <= 2'd3;
        else if (take[1])
            pointer <= 2'd2;
        else if (take[0])
            pointer <= 2'd1;
    end

    assign row_take = take;

    // ----------------------------------------------------------------------
    // Output
    // ----------------------------------------------------------------------

    reg [ROW_BITS-1:0] beat_row0;
    reg [ROW_BITS-1:0] beat_row1;
    reg [1:0]          beat_rows;

    always @(*) begin
        if (pair_held) begin
            beat_row0 = held_row;
            beat_row1 = first_row;
            beat_rows = 2'b11;
        end else if (pair_new) begin
            beat_row0 = first_row;
            beat_row1 = second_row;
            beat_rows = 2'b11;
        end else begin
            beat_row0 = held ? held_row : {ROW_BITS{1'b0}};
            beat_row1 = {ROW_BITS{1'b0}};
            beat_rows = {1'b0, held};
        end
    end

    wire [2*ROW_BITS+2:0] head;

    gj_fifo #(
        .WIDTH (2*ROW_BITS+3),
        .DEPTH (2)
    ) u_output (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .in_enable (1'b1),
        .in_valid  (pair_held | pair_new | finish),
        .in_ready  (room),
        .in_data   ({finish, beat_rows, beat_row1, beat_row0}),
        .out_valid (m_result_tvalid),
        .out_ready (m_result_tready),
        .out_data  (head)
    );

    wire [1:0] head_rows = head[2*ROW_BITS+1:2*ROW_BITS];

    assign m_result_tdata = {head_rows[1], 15'd0, head[2*ROW_BITS-1:ROW_BITS],
                             head_rows[0], 15'd0, head[ROW_BITS-1:0]};
    // tlast is held low without a beat, so it is known from the end of a
    // reset, as every control output is.
    assign m_result_tlast = head[2*ROW_BITS+2] & m_result_tvalid;

    // ----------------------------------------------------------------------
    // Counts
    // ----------------------------------------------------------------------

    wire taken = m_result_tvalid & m_result_tready;

    reg       done;
    reg [1:0] rows_taken;

    always @(posedge clk) begin
        if (rst) begin
            done <= 1'b0;
            rows_taken <= 2'd0;
        end else begin
            done <= taken & m_result_tlast;
            rows_taken <= taken ? ({1'b0, head_rows[0]} + {1'b0, head_rows[1]}) : 2'd0;
        end
    end

    assign drain_done = done;
    assign result_rows = rows_taken;

endmodule
