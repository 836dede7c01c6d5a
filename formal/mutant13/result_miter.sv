// ==========================================================================
// result_miter.sv -- original and mutated result packer side by side
// ==========================================================================

module gj_mutant13_result_miter (
    input         clk,
    input         rst,
    input         scan_en,
    input [3:0]   row_valid,
    input [127:0] row_key,
    input [127:0] row_count,
    input [191:0] row_sum,
    input         drain_start,
    input [3:0]   part_busy,
    input [3:0]   part_empty,
    input         m_result_tready
);

    wire [3:0]   original_row_take;
    wire         original_drain_done;
    wire [1:0]   original_result_rows;
    wire [255:0] original_tdata;
    wire         original_tlast;
    wire         original_tvalid;
    wire [3:0]   mutant_row_take;
    wire         mutant_drain_done;
    wire [1:0]   mutant_result_rows;
    wire [255:0] mutant_tdata;
    wire         mutant_tlast;
    wire         mutant_tvalid;

    // Copies
    gj_result original (
        .clk             (clk),
        .rst             (rst),
        .scan_en         (scan_en),
        .row_valid       (row_valid),
        .row_take        (original_row_take),
        .row_key         (row_key),
        .row_count       (row_count),
        .row_sum         (row_sum),
        .drain_start     (drain_start),
        .part_busy       (part_busy),
        .part_empty      (part_empty),
        .drain_done      (original_drain_done),
        .result_rows     (original_result_rows),
        .m_result_tdata  (original_tdata),
        .m_result_tlast  (original_tlast),
        .m_result_tvalid (original_tvalid),
        .m_result_tready (m_result_tready)
    );

    gj_result_mutant mutant (
        .clk             (clk),
        .rst             (rst),
        .scan_en         (scan_en),
        .row_valid       (row_valid),
        .row_take        (mutant_row_take),
        .row_key         (row_key),
        .row_count       (row_count),
        .row_sum         (row_sum),
        .drain_start     (drain_start),
        .part_busy       (part_busy),
        .part_empty      (part_empty),
        .drain_done      (mutant_drain_done),
        .result_rows     (mutant_result_rows),
        .m_result_tdata  (mutant_tdata),
        .m_result_tlast  (mutant_tlast),
        .m_result_tvalid (mutant_tvalid),
        .m_result_tready (m_result_tready)
    );

    // Clock and input timing
    wire [463:0] inputs = {rst, scan_en, row_valid, row_key, row_count, row_sum,
                           drain_start, part_busy, part_empty, m_result_tready};

    reg         clk_last;
    reg [463:0] inputs_last;
    reg         rst_last;
    reg         rise_seen;
    reg         defined;

    wire rise = clk & !clk_last;

    initial begin
        assume (!clk);
        assume (!clk_last);
        assume (!rise_seen);
        assume (!defined);
    end

    always @($global_clock) begin
        clk_last <= clk;
        inputs_last <= inputs;
        rst_last <= rst;
        rise_seen <= rise_seen | rise;
        if (rise && rst_last)
            defined <= 1'b1;
    end

    // Inputs move only together with a rising edge of clk. The first edge
    // is a reset, and scan_en is high throughout. A partition offering a
    // drained row is never empty, since gj_top drives part_empty with the
    // inverted valid of every partition row.
    always @* begin
        if (!rise)
            assume (inputs == inputs_last);
        if (!rise_seen && !rise)
            assume (rst);
        assume (scan_en);
        assume ((row_valid & part_empty) == 4'd0);
    end

    // Outputs after the first reset edge, tdata and tlast with tvalid
    always @*
        if (defined) begin
            assert (mutant_row_take == original_row_take);
            assert (mutant_drain_done == original_drain_done);
            assert (mutant_result_rows == original_result_rows);
            assert (mutant_tvalid == original_tvalid);
            if (original_tvalid) begin
                assert (mutant_tdata == original_tdata);
                assert (mutant_tlast == original_tlast);
            end
        end

endmodule
