// ==========================================================================
// gj_top_unit_tb.v -- datapath checks of gj_top, one or two passes
// ==========================================================================

`timescale 1ns/1ps

module gj_top_unit_tb;

    // ----------------------------------------------------------------------
    // Settings
    // ----------------------------------------------------------------------

    // Keys are index * KEY_STEP, so a key maps back to its index by the
    // inverse step modulo 2^32.
    localparam [31:0] KEY_STEP    = 32'h9E3779B1;
    localparam [31:0] KEY_INVERSE = 32'h0E8B2F51;
    localparam integer MAX_KEYS   = 65536;
    localparam integer MAX_ROWS   = 65536;

    integer tuples;
    integer keys;
    integer seed;
    integer spill_stall;
    integer spill_block;
    integer spill_blocked_until;
    integer result_stall;
    integer input_gap;
    integer read_back;
    integer empty_pass;
    integer budget_extra;
    integer errors;

    // ----------------------------------------------------------------------
    // Device
    // ----------------------------------------------------------------------

    reg          clk = 1'b0;
    reg          rst_n = 1'b0;
    reg  [255:0] s_tuple_tdata = 256'd0;
    reg  [3:0]   s_tuple_tkeep = 4'd0;
    reg          s_tuple_tlast = 1'b0;
    reg          s_tuple_tvalid = 1'b0;
    wire         s_tuple_tready;
    reg  [255:0] s_spill_tdata = 256'd0;
    reg          s_spill_tvalid = 1'b0;
    wire         s_spill_tready;
    wire [255:0] m_spill_tdata;
    wire [1:0]   m_spill_tdest;
    wire [1:0]   m_spill_tuser;
    wire         m_spill_tlast;
    wire         m_spill_tvalid;
    reg          m_spill_tready = 1'b1;
    wire [255:0] m_result_tdata;
    wire         m_result_tlast;
    wire         m_result_tvalid;
    reg          m_result_tready = 1'b1;
    reg  [7:0]   s_axil_awaddr = 8'd0;
    reg          s_axil_awvalid = 1'b0;
    wire         s_axil_awready;
    reg  [31:0]  s_axil_wdata = 32'd0;
    reg  [3:0]   s_axil_wstrb = 4'd0;
    reg          s_axil_wvalid = 1'b0;
    wire         s_axil_wready;
    wire [1:0]   s_axil_bresp;
    wire         s_axil_bvalid;
    reg          s_axil_bready = 1'b0;
    reg  [7:0]   s_axil_araddr = 8'd0;
    reg          s_axil_arvalid = 1'b0;
    wire         s_axil_arready;
    wire [31:0]  s_axil_rdata;
    wire [1:0]   s_axil_rresp;
    wire         s_axil_rvalid;
    reg          s_axil_rready = 1'b0;
    wire         axil_aclk;
    reg          axil_rst_n = 1'b0;
    reg          pm_off_req = 1'b0;
    wire         pm_off_ack;
    wire [19:0]  scan_out;

    gj_top u_dut (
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
        .scan_in         (20'd0),
        .scan_out        (scan_out),
        .scan_en         (1'b0),
        .test_mode       (1'b0)
    );

    always #0.4545 clk = !clk;

    integer cycle = 0;

    always @(posedge clk)
        cycle <= cycle + 1;

    // ----------------------------------------------------------------------
    // Hash of the specification
    // ----------------------------------------------------------------------

    reg [31:0] mask [0:35];

    initial begin
        mask[0]  = 32'h510C4619; mask[1]  = 32'hE02E553E; mask[2]  = 32'h7BB98F3A;
        mask[3]  = 32'h0183A8B5; mask[4]  = 32'hE6336D1F; mask[5]  = 32'hF989D237;
        mask[6]  = 32'hBA2529D0; mask[7]  = 32'hFCFBEDBF; mask[8]  = 32'hA8C5EE39;
        mask[9]  = 32'hB55A53B8; mask[10] = 32'h1A88A9EE; mask[11] = 32'hF918A8B4;
        mask[12] = 32'h6DC588D3; mask[13] = 32'h472F513C; mask[14] = 32'h0C1870B8;
        mask[15] = 32'h43E1465F; mask[16] = 32'h0E78EA8A; mask[17] = 32'h761DC0DE;
        mask[18] = 32'h0ECA9C7D; mask[19] = 32'hF5E7493F; mask[20] = 32'h84D44CBF;
        mask[21] = 32'hA536E9DE; mask[22] = 32'h79AFAED8; mask[23] = 32'h02E9F4A2;
        mask[24] = 32'hB3C8F91C; mask[25] = 32'h318EC249; mask[26] = 32'hD13543EA;
        mask[27] = 32'h504FD68E; mask[28] = 32'hF9563BE1; mask[29] = 32'hFB6A9A74;
        mask[30] = 32'hACAD82A6; mask[31] = 32'h83D0D79A; mask[32] = 32'hBD58BA6B;
        mask[33] = 32'hE8A46341; mask[34] = 32'hFD4255C7; mask[35] = 32'h48A7297A;
    end

    function [11:0] window;
        input [31:0] key;
        input [1:0]  level;
        integer bit_index;
        begin
            for (bit_index = 0; bit_index < 12; bit_index = bit_index + 1)
                window[bit_index] = ^(key & mask[12*level + bit_index]);
        end
    endfunction

    // ----------------------------------------------------------------------
    // Expected and seen totals per key
    // ----------------------------------------------------------------------

    reg [31:0] expect_count [0:MAX_KEYS-1];
    reg [47:0] expect_sum   [0:MAX_KEYS-1];
    reg [31:0] seen_count   [0:MAX_KEYS-1];
    reg [47:0] seen_sum     [0:MAX_KEYS-1];
    reg [1:0]  fate         [0:MAX_KEYS-1];

    // Rows of one sub-partition kept for the read-back pass
    reg [127:0] kept_row [0:MAX_ROWS-1];
    integer     kept_rows;

    integer pass_level;
    integer spill_rows_seen;
    integer result_rows_seen;
    integer burst_beats;
    integer burst_dest;
    integer sub_beats [0:3];
    integer drain_ended;

    task fail;
        input [8*80-1:0] message;
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("ERROR cycle %0d: %0s", cycle, message);
        end
    endtask

    task take_row;
        input [127:0] row;
        input         spilled;
        input [1:0]   dest;
        input [1:0]   user;
        reg   [31:0]  index;
        reg   [11:0]  fields;
        begin
            index = row[31:0] * KEY_INVERSE;
            fields = window(row[31:0], pass_level);
            if (row[127] !== 1'b1 || row[126:112] !== 15'd0) begin
                fail("row without valid bit or with reserved bits set");
            end else if (index >= keys) begin
                fail("row with an unknown key");
            end else begin
                seen_count[index] = seen_count[index] + row[63:32];
                seen_sum[index] = seen_sum[index] + row[111:64];
                if (spilled) begin
                    if (fate[index] == 2'd1)
                        fail("group both kept and spilled");
                    fate[index] = 2'd2;
                    if (row[63:32] !== 32'd1)
                        fail("spilled row with a count other than 1");
                    if (dest !== fields[11:10])
                        fail("spilled row with a wrong tdest");
                    if (user !== ((pass_level == 2) ? 2'd3 : pass_level + 1))
                        fail("spilled row with a wrong tuser");
                    if (pass_level == 0 && dest == 2'd0 && kept_rows < MAX_ROWS) begin
                        kept_row[kept_rows] = row;
                        kept_rows = kept_rows + 1;
                    end
                end else begin
                    if (fate[index] != 2'd0)
                        fail("group in two result rows or also spilled");
                    fate[index] = 2'd1;
                end
            end
        end
    endtask

    // Spill stream
    always @(posedge clk) begin
        if (m_spill_tvalid && m_spill_tready) begin
            if (burst_beats == 0)
                burst_dest = m_spill_tdest;
            else if (m_spill_tdest != burst_dest)
                fail("tdest changed inside a burst");
            burst_beats = burst_beats + 1;
            sub_beats[m_spill_tdest] = sub_beats[m_spill_tdest] + 1;
            take_row(m_spill_tdata[127:0], 1'b1, m_spill_tdest, m_spill_tuser);
            spill_rows_seen = spill_rows_seen + 1;
            if (m_spill_tdata[255]) begin
                take_row(m_spill_tdata[255:128], 1'b1, m_spill_tdest, m_spill_tuser);
                spill_rows_seen = spill_rows_seen + 1;
            end else if (m_spill_tdata[255:128] !== 128'd0) begin
                fail("empty spill slot not zero");
            end
            if (m_spill_tlast)
                burst_beats = 0;
            else if (burst_beats == 16)
                fail("burst longer than 16 beats");
        end
        if (cycle < spill_blocked_until)
            m_spill_tready <= 1'b0;
        else if (m_spill_tready && $unsigned($random(seed)) % 100 < spill_stall)
            m_spill_tready <= 1'b0;
        else
            m_spill_tready <= 1'b1;
    end

    // Read-back beats taken
    integer spill_accepts;

    always @(posedge clk) begin
        if (s_spill_tvalid && s_spill_tready)
            spill_accepts = spill_accepts + 1;
    end

    // Result stream
    always @(posedge clk) begin
        if (m_result_tvalid && m_result_tready) begin
            if (drain_ended)
                fail("result beat after the one with tlast");
            if (m_result_tdata[127]) begin
                take_row(m_result_tdata[127:0], 1'b0, 2'd0, 2'd0);
                result_rows_seen = result_rows_seen + 1;
            end else if (m_result_tdata[127:0] !== 128'd0) begin
                fail("empty result slot not zero");
            end
            if (m_result_tdata[255]) begin
                if (!m_result_tdata[127])
                    fail("result row 1 without row 0");
                take_row(m_result_tdata[255:128], 1'b0, 2'd0, 2'd0);
                result_rows_seen = result_rows_seen + 1;
            end else if (m_result_tdata[255:128] !== 128'd0) begin
                fail("empty result slot not zero");
            end
            if (m_result_tlast)
                drain_ended = 1;
        end
        if ($unsigned($random(seed)) % 100 < result_stall)
            m_result_tready <= 1'b0;
        else
            m_result_tready <= 1'b1;
    end

    // ----------------------------------------------------------------------
    // AXI4-Lite master on axil_aclk
    // ----------------------------------------------------------------------

    task lite_write;
        input [7:0]  address;
        input [31:0] data;
        begin
            @(posedge axil_aclk);
            s_axil_awaddr <= address;
            s_axil_awvalid <= 1'b1;
            s_axil_wdata <= data;
            s_axil_wstrb <= 4'hF;
            s_axil_wvalid <= 1'b1;
            s_axil_bready <= 1'b1;
            @(posedge axil_aclk);
            while (s_axil_awvalid || s_axil_wvalid) begin
                if (s_axil_awready)
                    s_axil_awvalid <= 1'b0;
                if (s_axil_wready)
                    s_axil_wvalid <= 1'b0;
                @(posedge axil_aclk);
            end
            while (!s_axil_bvalid)
                @(posedge axil_aclk);
            s_axil_bready <= 1'b0;
        end
    endtask

    task lite_read;
        input  [7:0]  address;
        output [31:0] data;
        begin
            @(posedge axil_aclk);
            s_axil_araddr <= address;
            s_axil_arvalid <= 1'b1;
            s_axil_rready <= 1'b1;
            @(posedge axil_aclk);
            while (!s_axil_arready)
                @(posedge axil_aclk);
            s_axil_arvalid <= 1'b0;
            while (!s_axil_rvalid)
                @(posedge axil_aclk);
            data = s_axil_rdata;
            s_axil_rready <= 1'b0;
        end
    endtask

    // ----------------------------------------------------------------------
    // Passes
    // ----------------------------------------------------------------------

    integer first_beat;
    integer stalls;
    integer show_stalls;
    integer miscount;
    integer last_beat;
    integer sent;

    task wait_done;
        reg [31:0] status;
        integer polls;
        begin
            status = 32'd0;
            polls = 0;
            while (!status[1] && polls < 20000) begin
                lite_read(8'h04, status);
                polls = polls + 1;
            end
            if (!status[1])
                fail("pass never finished");
            if (status[3])
                fail("START rejected");
            lite_write(8'h04, 32'h0000000E);
        end
    endtask

    task check_pass;
        input integer rows_in;
        integer index;
        integer missing;
        reg [31:0] value;
        begin
            missing = 0;
            for (index = 0; index < keys; index = index + 1) begin
                if (seen_count[index] !== expect_count[index] || seen_sum[index] !== expect_sum[index])
                    missing = missing + 1;
            end
            if (missing != 0) begin
                $display("ERROR %0d groups with wrong totals", missing);
                errors = errors + 1;
            end
            if (!drain_ended)
                fail("no result beat with tlast");
            lite_read(8'h08, value);
            if (value != rows_in) begin
                $display("IN_COUNT %0d, sent %0d", value, rows_in);
                fail("IN_COUNT differs");
            end
            lite_read(8'h0C, value);
            if (value != spill_rows_seen) begin
                $display("SPILL_COUNT %0d, seen %0d", value, spill_rows_seen);
                fail("SPILL_COUNT differs");
            end
            lite_read(8'h10, value);
            if (value != result_rows_seen) begin
                $display("RESULT_COUNT %0d, seen %0d", value, result_rows_seen);
                fail("RESULT_COUNT differs");
            end
            for (index = 0; index < 4; index = index + 1) begin
                lite_read(8'h30 + 4 * index, value);
                if (value != sub_beats[index]) begin
                    $display("SUB_BEATS%0d %0d, seen %0d", index, value, sub_beats[index]);
                    fail("SUB_BEATS differs");
                end
            end
        end
    endtask

    task clear_seen;
        integer index;
        begin
            for (index = 0; index < keys; index = index + 1) begin
                seen_count[index] = 32'd0;
                seen_sum[index] = 48'd0;
                fate[index] = 2'd0;
            end
            spill_rows_seen = 0;
            result_rows_seen = 0;
            for (index = 0; index < 4; index = index + 1)
                sub_beats[index] = 0;
            burst_beats = 0;
            drain_ended = 0;
        end
    endtask

    task tuple_pass;
        integer index;
        integer lane;
        reg [31:0] key_index;
        reg [31:0] value;
        begin
            for (index = 0; index < keys; index = index + 1) begin
                expect_count[index] = 32'd0;
                expect_sum[index] = 48'd0;
            end
            clear_seen;
            kept_rows = 0;
            pass_level = 0;
            spill_blocked_until = cycle + spill_block;
            lite_write(8'h00, 32'h00000001);
            sent = 0;
            first_beat = -1;
            while (sent < tuples) begin
                @(negedge clk);
                if (!s_tuple_tvalid && ($unsigned($random(seed)) % 100 >= input_gap)) begin
                    for (lane = 0; lane < 4; lane = lane + 1) begin
                        key_index = $unsigned($random(seed)) % keys;
                        value = $unsigned($random(seed));
                        s_tuple_tdata[64*lane +: 64] = {value, key_index * KEY_STEP};
                        s_tuple_tkeep[lane] = (sent + lane < tuples);
                        if (sent + lane < tuples) begin
                            expect_count[key_index] = expect_count[key_index] + 1;
                            expect_sum[key_index] = expect_sum[key_index] + {{16{value[31]}}, value};
                        end
                    end
                    s_tuple_tlast = (sent + 4 >= tuples);
                    s_tuple_tvalid = 1'b1;
                end
                @(posedge clk);
                if (s_tuple_tvalid && s_tuple_tready) begin
                    if (first_beat < 0)
                        first_beat = cycle;
                    last_beat = cycle;
                    sent = sent + 4;
                    #0.1 s_tuple_tvalid = 1'b0;
                end
            end
            // A bad input for the checker itself: one tuple too many expected
            if (miscount)
                expect_count[0] = expect_count[0] + 1;
            wait_done;
            $display("FIGURE pass1_tuples_per_kcycle %0d", (tuples * 1000) / (last_beat - first_beat + 1));
            check_pass(tuples);
            $display("level 0: %0d tuples, %0d result rows, %0d spilled rows", tuples, result_rows_seen, spill_rows_seen);
        end
    endtask

    // Reads back the spilled rows of sub-partition 0 at level 1
    task spill_pass;
        integer index;
        integer row;
        reg [31:0] key_index;
        begin
            for (index = 0; index < keys; index = index + 1) begin
                expect_count[index] = 32'd0;
                expect_sum[index] = 48'd0;
            end
            for (row = 0; row < kept_rows; row = row + 1) begin
                key_index = kept_row[row][31:0] * KEY_INVERSE;
                expect_count[key_index] = expect_count[key_index] + kept_row[row][63:32];
                expect_sum[key_index] = expect_sum[key_index] + kept_row[row][111:64];
            end
            clear_seen;
            pass_level = 1;
            // A bad input for the checker: budget_extra lets the unit take
            // the refused beat too
            lite_write(8'h2C, (kept_rows + 1) / 2 + budget_extra);
            spill_accepts = 0;
            lite_write(8'h00, 32'h00000011);
            row = 0;
            first_beat = -1;
            stalls = 0;
            while (row < kept_rows) begin
                @(negedge clk);
                if (!s_spill_tvalid && ($unsigned($random(seed)) % 100 >= input_gap)) begin
                    s_spill_tdata[127:0] = kept_row[row];
                    s_spill_tdata[255:128] = (row + 1 < kept_rows) ? kept_row[row + 1] : 128'd0;
                    s_spill_tvalid = 1'b1;
                end
                @(posedge clk);
                if (s_spill_tvalid && !s_spill_tready && first_beat >= 0) begin
                    stalls = stalls + 1;
                    if (show_stalls)
                        $display("stall at cycle %0d, row %0d", cycle, row);
                end
                if (s_spill_tvalid && s_spill_tready) begin
                    if (first_beat < 0)
                        first_beat = cycle;
                    last_beat = cycle;
                    row = row + 2;
                    #0.1 s_spill_tvalid = 1'b0;
                end
            end

            // One beat more is offered and must be refused
            @(negedge clk);
            s_spill_tdata = {kept_row[0], kept_row[0]};
            s_spill_tvalid = 1'b1;
            wait_done;
            if (spill_accepts != (kept_rows + 1) / 2)
                fail("read-back beats accepted differ from READ_BEATS");
            s_spill_tvalid = 1'b0;
            $display("FIGURE pass2_rows_per_kcycle %0d", (kept_rows * 1000) / (last_beat - first_beat + 1));
            $display("level 1: %0d beats refused after the first", stalls);
            check_pass(kept_rows);
            $display("level 1: %0d rows, %0d result rows, %0d spilled rows", kept_rows, result_rows_seen, spill_rows_seen);
        end
    endtask

    // A read-back pass with READ_BEATS at 0 still drains
    task empty_spill_pass;
        integer index;
        begin
            for (index = 0; index < keys; index = index + 1) begin
                expect_count[index] = 32'd0;
                expect_sum[index] = 48'd0;
            end
            clear_seen;
            pass_level = 2;
            lite_write(8'h2C, 32'd0);
            spill_accepts = 0;
            lite_write(8'h00, 32'h00000021);
            @(negedge clk);
            s_spill_tdata = 256'd0;
            s_spill_tvalid = 1'b1;
            wait_done;
            if (spill_accepts != 0)
                fail("beat accepted in an empty read-back pass");
            s_spill_tvalid = 1'b0;
            check_pass(0);
            $display("level 2: empty pass, %0d result rows", result_rows_seen);
        end
    endtask

    // ----------------------------------------------------------------------
    // Run
    // ----------------------------------------------------------------------

    reg [31:0] status;

    initial begin
        if (!$value$plusargs("tuples=%d", tuples))
            tuples = 4000;
        if (!$value$plusargs("keys=%d", keys))
            keys = 3000;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("spill_stall=%d", spill_stall))
            spill_stall = 0;
        if (!$value$plusargs("spill_block=%d", spill_block))
            spill_block = 0;
        spill_blocked_until = 0;
        if (!$value$plusargs("result_stall=%d", result_stall))
            result_stall = 0;
        if (!$value$plusargs("input_gap=%d", input_gap))
            input_gap = 0;
        read_back = $test$plusargs("read_back");
        empty_pass = $test$plusargs("empty_pass");
        if (!$value$plusargs("budget_extra=%d", budget_extra))
            budget_extra = 0;
        show_stalls = $test$plusargs("show_stalls");
        miscount = $test$plusargs("miscount");
        errors = 0;
        if (keys > MAX_KEYS)
            keys = MAX_KEYS;

        repeat (8) @(posedge clk);
        rst_n <= 1'b1;
        axil_rst_n <= 1'b1;

        status = 32'd0;
        while (!status[4] && cycle < 5000)
            lite_read(8'h04, status);
        if (!status[4])
            fail("partitions never powered");

        tuple_pass;
        if (read_back)
            spill_pass;
        if (empty_pass)
            empty_spill_pass;

        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d errors", errors);
        $finish;
    end

    initial begin
        #2000000;
        $display("BENCH FAIL timeout");
        $finish;
    end

endmodule
