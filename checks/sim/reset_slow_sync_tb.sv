// ==========================================================================
// reset_slow_sync_tb.sv -- no stale AXI4-Lite response when a reset
// synchronizer takes a cycle more (RTL only)
// ==========================================================================

`timescale 1ns/1ps

// A write and a read of READ_BEATS are left with their responses waiting,
// the master holding bready and rready low. Then one reset of the minimum
// length (4 clk cycles) is applied: the core reset, the AXI4-Lite reset or
// both, in both lite_clk phases, with the core synchronizer, the AXI4-Lite
// synchronizer or both taking a cycle more, and with neither. A slow synchronizer is modelled
// by forcing its output net in gj_reset to the output's value one clk edge
// earlier, so that every change of it, at the start and at the end of the
// reset, reaches the logic one edge late. The master raises its readies as
// the pins rise. s_axil_bvalid and s_axil_rvalid must then be low at every
// axil_aclk rising edge until the master makes a new request, after which a
// write and a read of READ_BEATS must complete with their own data.
//
// The hierarchical names exist only in the RTL, so this bench does not run
// on a netlist. The two-flop clear chains of gj_reset are not slowed: a
// later release of theirs only holds the clear longer.

module reset_slow_sync_tb;

`include "top_ports.vh"

    localparam real    PERIOD       = 0.909;
    localparam         RESET_CYCLES = 4;
    localparam         QUIET_EDGES  = 6;
    localparam         EDGE_LIMIT   = 400;
    localparam [7:0]   READ_BEATS   = 8'h2C;

    integer errors;
    integer cases;
    integer kind;
    integer phase;
    integer slow;
    integer edges;
    integer waited;
    integer clk_edges;
    integer rst_set;
    integer rst_clear;
    reg     [31:0] value;
    reg     [31:0] data;
    reg     core_late;
    reg     lite_late;
    reg     watching;
    reg     write_made;
    reg     read_made;
    string  what;

    task fail(input string text);
        begin
            if (errors < 20)
                $display("FAIL %0s", text);
            errors = errors + 1;
        end
    endtask

    // Clock
    initial clk = 1'b0;
    always #(PERIOD / 2) clk = ~clk;

    // clk edges from the fall of the pins, and the edges at which lite_rst
    // was set and cleared, as the logic saw the synchronizers
    always @(posedge clk) begin
        clk_edges = clk_edges + 1;
        if (dut.u_reset.lite_rst === 1'b1 && rst_set < 0)
            rst_set = clk_edges;
        if (dut.u_reset.lite_rst === 1'b0 && rst_set >= 0 && rst_clear < 0)
            rst_clear = clk_edges;
    end

    // Each synchronizer's output one clk edge late
    always @(posedge clk) begin
        core_late <= dut.u_reset.u_core_sync.stage2;
        lite_late <= dut.u_reset.u_lite_sync.stage2;
    end

    // No response before a request. The values are those before the edge.
    always @(posedge axil_aclk)
        if (watching) begin
            edges = edges + 1;
            if (!write_made && s_axil_bvalid !== 1'b0)
                fail($sformatf("%0s: s_axil_bvalid is %b at axil_aclk edge %0d after the pins rose, before a write request",
                               what, s_axil_bvalid, edges));
            if (!read_made && s_axil_rvalid !== 1'b0)
                fail($sformatf("%0s: s_axil_rvalid is %b at axil_aclk edge %0d after the pins rose, before a read request",
                               what, s_axil_rvalid, edges));
            if (s_axil_awvalid || s_axil_wvalid)
                write_made = 1'b1;
            if (s_axil_arvalid)
                read_made = 1'b1;
        end

    // Master: inputs change just after an axil_aclk rising edge
    task wait_lite(input integer count);
        integer index;
        begin
            for (index = 0; index < count; index = index + 1)
                @(posedge axil_aclk);
            #0.05;
        end
    endtask

    task write_request(input [7:0] addr, input [31:0] word);
        integer waited;
        reg aw_done;
        reg w_done;
        begin
            s_axil_awaddr  = addr;
            s_axil_awvalid = 1'b1;
            s_axil_wdata   = word;
            s_axil_wstrb   = 4'hF;
            s_axil_wvalid  = 1'b1;
            aw_done = 1'b0;
            w_done  = 1'b0;
            waited  = 0;
            while (!(aw_done && w_done) && waited < EDGE_LIMIT) begin
                @(posedge axil_aclk);
                if (s_axil_awvalid && s_axil_awready)
                    aw_done = 1'b1;
                if (s_axil_wvalid && s_axil_wready)
                    w_done = 1'b1;
                #0.05;
                if (aw_done)
                    s_axil_awvalid = 1'b0;
                if (w_done)
                    s_axil_wvalid = 1'b0;
                waited = waited + 1;
            end
            if (!(aw_done && w_done))
                fail($sformatf("%0s: write to %h not taken", what, addr));
        end
    endtask

    task read_request(input [7:0] addr);
        integer waited;
        reg done;
        begin
            s_axil_araddr  = addr;
            s_axil_arvalid = 1'b1;
            done   = 1'b0;
            waited = 0;
            while (!done && waited < EDGE_LIMIT) begin
                @(posedge axil_aclk);
                if (s_axil_arready)
                    done = 1'b1;
                #0.05;
                if (done)
                    s_axil_arvalid = 1'b0;
                waited = waited + 1;
            end
            if (!done)
                fail($sformatf("%0s: read of %h not taken", what, addr));
        end
    endtask

    task write_response;
        integer waited;
        reg done;
        begin
            done   = 1'b0;
            waited = 0;
            while (!done && waited < EDGE_LIMIT) begin
                @(posedge axil_aclk);
                done = s_axil_bvalid && s_axil_bready;
                if (done && s_axil_bresp !== 2'b00)
                    fail($sformatf("%0s: write answered %b", what, s_axil_bresp));
                #0.05;
                waited = waited + 1;
            end
            if (!done)
                fail($sformatf("%0s: no write response", what));
        end
    endtask

    task read_response(output [31:0] word);
        integer waited;
        reg done;
        begin
            done   = 1'b0;
            waited = 0;
            word   = 32'bx;
            while (!done && waited < EDGE_LIMIT) begin
                @(posedge axil_aclk);
                done = s_axil_rvalid && s_axil_rready;
                if (done)
                    word = s_axil_rdata;
                if (done && s_axil_rresp !== 2'b00)
                    fail($sformatf("%0s: read answered %b", what, s_axil_rresp));
                #0.05;
                waited = waited + 1;
            end
            if (!done)
                fail($sformatf("%0s: no read response", what));
        end
    endtask

    // A write and a read whose responses are left waiting
    task leave_responses(input [31:0] word);
        begin
            s_axil_bready = 1'b0;
            s_axil_rready = 1'b0;
            write_request(READ_BEATS, word);
            read_request(READ_BEATS);
            wait_lite(4);
            if (s_axil_bvalid !== 1'b1 || s_axil_rvalid !== 1'b1)
                fail($sformatf("%0s: responses not waiting before the reset (bvalid %b, rvalid %b)",
                               what, s_axil_bvalid, s_axil_rvalid));
        end
    endtask

    // Kind 0 is the core reset, 1 the AXI4-Lite reset and 2 both. Slow 0 is
    // the core synchronizer, 1 the AXI4-Lite one, 2 both and 3 neither, for
    // comparison. Phase 0 puts a fall of lite_clk at the first clk edge of
    // the reset, phase 1 a rise. Each case prints the clk edges, counted from
    // the fall of the pins, at which lite_rst was set and cleared.
    task one_case;
        begin
            what = $sformatf("%0s reset, %0s, lite_clk %0s at the reset's first clk edge",
                             (kind == 0) ? "core" : (kind == 1) ? "AXI4-Lite" : "core and AXI4-Lite",
                             (slow == 0) ? "core synchronizer slow" : (slow == 1) ? "AXI4-Lite synchronizer slow" :
                             (slow == 2) ? "both synchronizers slow" : "synchronizers as built",
                             (phase == 0) ? "falling" : "rising");
            value = {8'h5A, 8'(kind), 8'(slow), 8'(phase)};
            leave_responses(~value);

            // slow synchronizers from here on
            if (slow == 0 || slow == 2)
                force dut.u_reset.core_sync_n = core_late;
            if (slow == 1 || slow == 2)
                force dut.u_reset.lite_sync_n = lite_late;
            wait_lite(2);

            // the pins fall between clk edges
            @(posedge axil_aclk);
            if (phase == 1)
                @(posedge clk);
            #(PERIOD * 0.3);
            clk_edges = 0;
            rst_set   = -1;
            rst_clear = -1;
            if (kind != 1)
                rst_n = 1'b0;
            if (kind != 0)
                axil_rst_n = 1'b0;
            #(PERIOD * RESET_CYCLES);
            edges      = 0;
            write_made = 1'b0;
            read_made  = 1'b0;
            rst_n      = 1'b1;
            axil_rst_n = 1'b1;
            s_axil_bready = 1'b1;
            s_axil_rready = 1'b1;
            watching   = 1'b1;

            // a write and a read after QUIET_EDGES edges
            waited = 0;
            while (edges < QUIET_EDGES && waited < EDGE_LIMIT) begin
                @(posedge clk);
                waited = waited + 1;
            end
            if (edges < QUIET_EDGES)
                fail($sformatf("%0s: %0d axil_aclk edges within %0d clk cycles after the pins rose",
                               what, edges, EDGE_LIMIT));
            wait_lite(0);
            write_request(READ_BEATS, value);
            write_response;
            read_request(READ_BEATS);
            read_response(data);
            if (data !== value)
                fail($sformatf("%0s: READ_BEATS reads %h after a write of %h", what, data, value));
            watching = 1'b0;
            release dut.u_reset.core_sync_n;
            release dut.u_reset.lite_sync_n;
            wait_lite(8);
            $display("case %0d: %0s: lite_rst set at clk edge %0d of the reset and cleared at edge %0d",
                     cases, what, rst_set, rst_clear);
            if (rst_set < 0 || rst_clear < 0)
                fail($sformatf("%0s: lite_rst was not set and cleared", what));
            cases = cases + 1;
        end
    endtask

    initial begin
        errors   = 0;
        cases    = 0;
        edges    = 0;
        clk_edges = 0;
        rst_set   = -1;
        rst_clear = -1;
        watching = 1'b0;
        write_made = 1'b0;
        read_made  = 1'b0;
        what     = "start";

        rst_n = 1'b0;
        axil_rst_n = 1'b0;
        pm_off_req = 1'b0;
        test_mode = 1'b0;
        scan_en = 1'b0;
        scan_in = 20'd0;
        s_tuple_tdata = 256'd0;
        s_tuple_tkeep = 4'd0;
        s_tuple_tlast = 1'b0;
        s_tuple_tvalid = 1'b0;
        s_spill_tdata = 256'd0;
        s_spill_tlast = 1'b0;
        s_spill_tvalid = 1'b0;
        m_spill_tready = 1'b1;
        m_result_tready = 1'b1;
        s_axil_awaddr = 8'd0;
        s_axil_awvalid = 1'b0;
        s_axil_wdata = 32'd0;
        s_axil_wstrb = 4'd0;
        s_axil_wvalid = 1'b0;
        s_axil_bready = 1'b1;
        s_axil_araddr = 8'd0;
        s_axil_arvalid = 1'b0;
        s_axil_rready = 1'b1;

        // a first reset with the synchronizers as built
        repeat (3) @(negedge clk);
        #(PERIOD * 8);
        rst_n = 1'b1;
        axil_rst_n = 1'b1;
        wait_lite(8);

        for (slow = 0; slow < 4; slow = slow + 1)
            for (phase = 0; phase < 2; phase = phase + 1)
                for (kind = 0; kind < 3; kind = kind + 1)
                    one_case;

        $display("%0d cases", cases);
        if (cases != 24)
            fail($sformatf("%0d cases ran, expected 24", cases));
        if (errors == 0)
            $display("SLOWSYNC PASS");
        else
            $display("SLOWSYNC FAIL: %0d errors", errors);
        $finish;
    end

endmodule
