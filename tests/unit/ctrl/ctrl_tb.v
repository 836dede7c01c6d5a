// ==========================================================================
// ctrl_tb.v -- unit testbench of the control modules
// ==========================================================================

`timescale 1ns/1ps

`include "gj_config.vh"

module ctrl_tb;

    // ----------------------------------------------------------------------
    // Clocks and ports
    // ----------------------------------------------------------------------

    reg clk_run = 1'b1;
    reg clk     = 1'b0;

    // clk stops low when clk_run falls, as the tester does between shift
    // and capture
    always begin
        #0.5;
        if (clk_run)
            clk = ~clk;
        else
            clk = 1'b0;
    end

    reg rst_n      = 1'b0;
    reg axil_rst_n = 1'b0;
    reg scan_en    = 1'b0;
    reg test_mode  = 1'b0;
    reg pm_off_req = 1'b0;

    wire rst;
    wire lite_rst;
    wire lite_clk;
    wire lite_phase;

    reg  [7:0]  awaddr  = 8'd0;
    reg         awvalid = 1'b0;
    reg  [31:0] wdata   = 32'd0;
    reg  [3:0]  wstrb   = 4'd0;
    reg         wvalid  = 1'b0;
    reg         bready  = 1'b0;
    reg  [7:0]  araddr  = 8'd0;
    reg         arvalid = 1'b0;
    reg         rready  = 1'b0;
    wire        awready;
    wire        wready;
    wire [1:0]  bresp;
    wire        bvalid;
    wire        arready;
    wire [31:0] rdata;
    wire [1:0]  rresp;
    wire        rvalid;

    reg         in_last       = 1'b0;
    reg  [2:0]  in_rows       = 3'd0;
    reg         datapath_idle = 1'b1;
    reg         flush_done    = 1'b0;
    reg         drain_done    = 1'b0;
    reg  [1:0]  spill_rows    = 2'd0;
    reg  [1:0]  spill_sub     = 2'd0;
    reg         overflow      = 1'b0;
    reg  [1:0]  result_rows   = 2'd0;

    wire        powered;
    wire        off_req;
    wire        pass_active;
    wire        in_tuple_en;
    wire        in_spill_en;
    wire [1:0]  pass_level;
    wire        pass_start;
    wire [31:0] read_beats;
    wire        flush_start;
    wire        drain_start;
    wire        pm_off_ack;
    wire        clamp_en;
    wire        park;
    wire        part_clk_en;
    wire        part_rst;
    wire        part_clk;
    wire [3:0]  part_in_ready;

    // ----------------------------------------------------------------------
    // Units under test
    // ----------------------------------------------------------------------

    gj_reset u_reset (
        .clk        (clk),
        .rst_n      (rst_n),
        .axil_rst_n (axil_rst_n),
        .lite_phase (lite_phase),
        .rst        (rst),
        .lite_rst   (lite_rst)
    );

    gj_clkdiv u_clkdiv (
        .clk        (clk),
        .rst        (rst),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .lite_clk   (lite_clk),
        .lite_phase (lite_phase)
    );

    gj_ctrl u_ctrl (
        .clk            (clk),
        .lite_clk       (lite_clk),
        .rst            (rst),
        .lite_rst       (lite_rst),
        .s_axil_awaddr  (awaddr),
        .s_axil_awvalid (awvalid),
        .s_axil_awready (awready),
        .s_axil_wdata   (wdata),
        .s_axil_wstrb   (wstrb),
        .s_axil_wvalid  (wvalid),
        .s_axil_wready  (wready),
        .s_axil_bresp   (bresp),
        .s_axil_bvalid  (bvalid),
        .s_axil_bready  (bready),
        .s_axil_araddr  (araddr),
        .s_axil_arvalid (arvalid),
        .s_axil_arready (arready),
        .s_axil_rdata   (rdata),
        .s_axil_rresp   (rresp),
        .s_axil_rvalid  (rvalid),
        .s_axil_rready  (rready),
        .powered        (powered),
        .off_req        (off_req),
        .pass_active    (pass_active),
        .in_tuple_en    (in_tuple_en),
        .in_spill_en    (in_spill_en),
        .pass_level     (pass_level),
        .pass_start     (pass_start),
        .read_beats     (read_beats),
        .in_last        (in_last),
        .in_rows        (in_rows),
        .datapath_idle  (datapath_idle),
        .flush_start    (flush_start),
        .flush_done     (flush_done),
        .drain_start    (drain_start),
        .drain_done     (drain_done),
        .spill_rows     (spill_rows),
        .spill_sub      (spill_sub),
        .overflow       (overflow),
        .result_rows    (result_rows)
    );

    gj_power u_power (
        .clk           (clk),
        .rst           (rst),
        .pm_off_req    (pm_off_req),
        .test_mode     (test_mode),
        .pass_active   (pass_active),
        .part_in_ready (part_in_ready),
        .pm_off_ack    (pm_off_ack),
        .off_req       (off_req),
        .powered       (powered),
        .clamp_en      (clamp_en),
        .park          (park),
        .part_clk_en   (part_clk_en),
        .part_rst      (part_rst)
    );

    gj_clkgate u_part_cg (
        .clk         (clk),
        .enable      (part_clk_en),
        .test_enable (test_mode),
        .gclk        (part_clk)
    );

    // ----------------------------------------------------------------------
    // Partition model
    // ----------------------------------------------------------------------

    // Each partition clears 256 sets after its reset with in_ready low. While
    // VDDGJ is off its state is unknown.
    localparam CLEAR_CYCLES = 256;

    reg        vddgj_on = 1'b1;
    reg [8:0]  clear_count [0:3];
    reg [3:0]  part_ready;
    integer    part;

    always @(posedge part_clk) begin
        for (part = 0; part < 4; part = part + 1) begin
            if (!vddgj_on) begin
                clear_count[part] <= 9'bx;
                part_ready[part]  <= 1'bx;
            end else if (part_rst) begin
                clear_count[part] <= 9'd0;
                part_ready[part]  <= 1'b0;
            end else if (clear_count[part] != CLEAR_CYCLES) begin
                clear_count[part] <= clear_count[part] + 9'd1;
            end else begin
                part_ready[part]  <= 1'b1;
            end
        end
    end

    always @(negedge vddgj_on) begin
        for (part = 0; part < 4; part = part + 1) begin
            clear_count[part] = 9'bx;
            part_ready[part]  = 1'bx;
        end
    end

    // Clamps as in the top
    assign part_in_ready = part_ready & {4{~clamp_en}};

    // ----------------------------------------------------------------------
    // Checks
    // ----------------------------------------------------------------------

    integer errors = 0;
    reg     checking = 1'b0;

    task automatic fail;
        input [8*96-1:0] message;
        begin
            errors = errors + 1;
            $display("%0t ERROR %0s", $time, message);
        end
    endtask

    // Power rules, from the first reset on
    always @(posedge clk) begin
        if (checking) begin
            if (^{clamp_en, park, part_clk_en, part_rst, pm_off_ack, powered, off_req,
                  pass_active, in_tuple_en, in_spill_en, flush_start, drain_start, lite_rst} === 1'bx)
                fail("control output unknown");
            if (!vddgj_on && !clamp_en && !test_mode)
                fail("clamps off while VDDGJ is off");
            if (!vddgj_on && part_clk_en && !test_mode)
                fail("partition clock runs while VDDGJ is off");
            if (!vddgj_on && pass_active)
                fail("pass running while VDDGJ is off");
            if (park !== clamp_en && !test_mode)
                fail("park differs from clamp_en");
            if (^part_in_ready === 1'bx)
                fail("unknown in_ready passed the clamps");
        end
    end

    reg ack_before = 1'b0;

    always @(posedge clk) begin
        if (checking && pm_off_ack && !ack_before && pass_active)
            fail("pm_off_ack rose during a pass");
        if (checking && !pm_off_ack && ack_before && pm_off_req)
            fail("pm_off_ack fell while pm_off_req is high");
        ack_before <= pm_off_ack;
    end

    // lite_clk may only rise with clk (DR-9)
    always @(posedge lite_clk) begin
        if (checking && clk !== 1'b1)
            fail("lite_clk rose without a clk edge");
    end

    // Handshakes and lite_rst are sampled at the falling clk edge and
    // judged at the next lite_clk edge. A sample at the rising edge would
    // see registers that have already moved in some simulators.
    reg shake_at_edge;
    reg lite_rst_at_edge;

    always @(negedge clk) begin
        shake_at_edge    = (awvalid && awready) || (wvalid && wready) || (arvalid && arready);
        lite_rst_at_edge = lite_rst;
    end

    // No transfer is taken once the AXI4-Lite interface has sampled its
    // reset. The edge at which it first samples it may still take one.
    reg lite_rst_sampled = 1'b0;

    always @(posedge lite_clk) begin
        if (checking && lite_rst_at_edge && lite_rst_sampled && shake_at_edge)
            fail("AXI4-Lite transfer taken during reset");
        lite_rst_sampled = lite_rst_at_edge;
    end

    // lite_clk edges since both reset pins rose. No transfer is taken
    // before the fourth from a master that is reset with the unit.
    // master_legal is cleared only while a step drives a master that
    // breaks that rule, and such a transfer is then recorded, not failed.
    integer lite_edges_after = 0;
    integer first_accept     = 0;
    reg     master_legal     = 1'b1;

    always @(posedge lite_clk) begin
        if (!rst_n || !axil_rst_n) begin
            lite_edges_after = 0;
            first_accept     = 0;
        end else begin
            lite_edges_after = lite_edges_after + 1;
            if (shake_at_edge && first_accept == 0)
                first_accept = lite_edges_after;
            if (checking && shake_at_edge && lite_edges_after < 4 && master_legal)
                fail("AXI4-Lite transfer taken before the fourth lite_clk edge after the resets");
        end
    end

    // clk edges since a reset pin fell, counted until the AXI4-Lite port
    // may take a transfer again. The readies are registers and can still be
    // high at the fifth edge, but never from the sixth. A master that is
    // reset with the unit offers no transfer after the fourth.
    integer fall_edge     = 0;
    reg     fall_watch    = 1'b0;
    reg     ready_at_edge;
    integer take_edge     = 0;

    always @(negedge rst_n or negedge axil_rst_n) begin
        fall_edge  = clk ? 0 : 1;
        fall_watch = 1'b1;
    end

    always @(negedge clk) begin
        ready_at_edge = awready || wready || arready;
        if (fall_watch) begin
            fall_edge = fall_edge + 1;
            if (axil_rst_n && !lite_rst && lite_edges_after >= 3)
                fall_watch = 1'b0;
        end
    end

    always @(posedge clk) begin
        if (checking && fall_watch && fall_edge >= 6 && ready_at_edge)
            fail("AXI4-Lite ready high from the sixth clk edge after a reset pin fell");
    end

    always @(posedge lite_clk) begin
        if (fall_watch && shake_at_edge) begin
            take_edge = fall_edge;
            if (checking && fall_edge >= 5 && master_legal)
                fail("AXI4-Lite transfer taken after the fourth clk edge after a reset pin fell");
        end
    end

    // ----------------------------------------------------------------------
    // AXI4-Lite master on lite_clk
    // ----------------------------------------------------------------------

    localparam [1:0] OKAY   = 2'b00;
    localparam [1:0] SLVERR = 2'b10;

    localparam [3:0]  WAYS         = `GJ_WAYS;
    localparam [31:0] CONFIG_VALUE = {16'h474A, 8'd0, 4'd4, WAYS};

    localparam [7:0] CTRL         = 8'h00;
    localparam [7:0] STATUS       = 8'h04;
    localparam [7:0] IN_COUNT     = 8'h08;
    localparam [7:0] SPILL_COUNT  = 8'h0C;
    localparam [7:0] RESULT_COUNT = 8'h10;
    localparam [7:0] CYCLES       = 8'h14;
    localparam [7:0] SUB_COUNT0   = 8'h18;
    localparam [7:0] CONFIG       = 8'h28;
    localparam [7:0] READ_BEATS   = 8'h2C;
    localparam [7:0] SUB_BEATS0   = 8'h30;
    localparam [7:0] UNMAPPED     = 8'h40;

    task automatic lite_cycles;
        input integer count;
        integer index;
        begin
            for (index = 0; index < count; index = index + 1)
                @(posedge lite_clk);
            #0.1;
        end
    endtask

    task automatic send_aw;
        input [7:0] addr;
        begin
            awaddr  = addr;
            awvalid = 1'b1;
            @(posedge lite_clk);
            while (!awready)
                @(posedge lite_clk);
            #0.1;
            awvalid = 1'b0;
            awaddr  = 8'hxx;
        end
    endtask

    task automatic send_w;
        input [31:0] data;
        input [3:0]  strb;
        begin
            wdata  = data;
            wstrb  = strb;
            wvalid = 1'b1;
            @(posedge lite_clk);
            while (!wready)
                @(posedge lite_clk);
            #0.1;
            wvalid = 1'b0;
            wdata  = 32'hxxxxxxxx;
        end
    endtask

    // order 0: AW and W together, 1: AW first, 2: W first
    task axi_write;
        input [7:0]  addr;
        input [31:0] data;
        input [3:0]  strb;
        input integer order;
        input [1:0]  expect_resp;
        begin
            fork
                begin
                    if (order == 2)
                        lite_cycles(3);
                    send_aw(addr);
                end
                begin
                    if (order == 1)
                        lite_cycles(3);
                    send_w(data, strb);
                end
            join
            bready = 1'b1;
            @(posedge lite_clk);
            while (!bvalid)
                @(posedge lite_clk);
            if (bresp !== expect_resp)
                fail("write response");
            #0.1;
            bready = 1'b0;
        end
    endtask

    task automatic axi_read;
        input  [7:0]  addr;
        input  [1:0]  expect_resp;
        output [31:0] data;
        begin
            araddr  = addr;
            arvalid = 1'b1;
            @(posedge lite_clk);
            while (!arready)
                @(posedge lite_clk);
            #0.1;
            arvalid = 1'b0;
            araddr  = 8'hxx;
            rready  = 1'b1;
            @(posedge lite_clk);
            while (!rvalid)
                @(posedge lite_clk);
            data = rdata;
            if (rresp !== expect_resp)
                fail("read response");
            #0.1;
            rready = 1'b0;
        end
    endtask

    task automatic expect_read;
        input [7:0]  addr;
        input [31:0] mask;
        input [31:0] value;
        reg   [31:0] data;
        begin
            axi_read(addr, OKAY, data);
            if ((data & mask) !== value) begin
                $display("%0t read %h = %h, expected %h under mask %h", $time, addr, data, value, mask);
                fail("register value");
            end
        end
    endtask

    // Master reset by axil_rst_n, joined while a read is in flight and the
    // pin is about to fall. It drops arvalid and rready at its first edge
    // that sees the pin low, and issues the read again at its first edge
    // that sees the pin high.
    task automatic reset_master_read;
        input  [7:0]  addr;
        output [31:0] data;
        begin
            @(posedge lite_clk);
            while (axil_rst_n)
                @(posedge lite_clk);
            #0.1;
            arvalid = 1'b0;
            araddr  = 8'hxx;
            rready  = 1'b0;
            @(posedge lite_clk);
            while (!axil_rst_n)
                @(posedge lite_clk);
            #0.1;
            axi_read(addr, OKAY, data);
        end
    endtask

    // ----------------------------------------------------------------------
    // Resets and power manager
    // ----------------------------------------------------------------------

    task automatic clk_cycles;
        input integer count;
        integer index;
        begin
            for (index = 0; index < count; index = index + 1)
                @(posedge clk);
            #0.1;
        end
    endtask

    task automatic core_reset;
        begin
            rst_n = 1'b0;
            clk_cycles(4);
            rst_n = 1'b1;
        end
    endtask

    task automatic lite_reset;
        begin
            axil_rst_n = 1'b0;
            clk_cycles(4);
            axil_rst_n = 1'b1;
        end
    endtask

    task automatic wait_powered;
        integer waited;
        begin
            waited = 0;
            while (!powered && waited < 2000) begin
                clk_cycles(1);
                waited = waited + 1;
            end
            if (!powered)
                fail("partitions never powered");
        end
    endtask

    task automatic power_off;
        begin
            pm_off_req = 1'b1;
            while (!pm_off_ack)
                clk_cycles(1);
            clk_cycles(3);
            vddgj_on = 1'b0;
        end
    endtask

    // Counts partition clock edges with part_rst high after power returns
    integer reset_edges = 0;

    always @(posedge part_clk) begin
        if (part_rst && vddgj_on)
            reset_edges <= reset_edges + 1;
    end

    // part_rst and the clamps are released in one cycle
    reg part_rst_before = 1'b1;

    always @(posedge clk) begin
        if (checking && part_rst_before && !part_rst && clamp_en && !test_mode)
            fail("clamps still on after part_rst fell");
        part_rst_before <= part_rst;
    end

    task automatic power_on;
        begin
            clk_cycles(10);
            vddgj_on    = 1'b1;
            clk_cycles(10);
            reset_edges = 0;
            pm_off_req  = 1'b0;
            while (pm_off_ack)
                clk_cycles(1);
            if (!powered)
                fail("POWERED low after pm_off_ack fell");
            if (reset_edges < 16)
                fail("partition reset shorter than 16 clock edges");
            if (&part_ready !== 1'b1)
                fail("pm_off_ack fell before every in_ready");
        end
    endtask

    // ----------------------------------------------------------------------
    // Datapath stand-in
    // ----------------------------------------------------------------------

    // idle_lag makes datapath_idle lag the tlast beat by two cycles, as a
    // registered idle flag would
    reg     idle_lag  = 1'b0;
    reg     in_flight = 1'b0;

    always @(posedge clk) begin
        if (checking && flush_start && in_flight)
            fail("flush started with rows in flight");
    end

    integer rows_in;
    integer rows_spilled;
    integer rows_result;
    integer pass_cycles;
    integer sub_beats [0:3];

    always @(posedge clk) begin
        if (pass_active)
            pass_cycles <= pass_cycles + 1;
    end

    // pass_start marks the cycle in which START is accepted
    integer pass_starts = 0;

    always @(posedge clk) begin
        if (checking && pass_start && pass_active)
            fail("pass_start during a pass");
        if (pass_start)
            pass_starts <= pass_starts + 1;
    end

    // Runs the input, flush and drain phases of one pass
    task automatic run_pass;
        input integer beats;
        input         spill_pass;
        integer index;
        begin
            rows_in      = 0;
            rows_spilled = 0;
            rows_result  = 0;
            for (index = 0; index < 4; index = index + 1)
                sub_beats[index] = 0;
            while (!(in_tuple_en || in_spill_en))
                clk_cycles(1);
            if (in_spill_en !== spill_pass)
                fail("input enable of the wrong kind");
            for (index = 0; index < beats; index = index + 1) begin
                in_rows       = spill_pass ? 3'd2 : 3'd4;
                in_last       = (index == beats - 1);
                datapath_idle = idle_lag;
                spill_rows    = index % 3;
                spill_sub     = index % 4;
                rows_in       = rows_in + in_rows;
                rows_spilled  = rows_spilled + spill_rows;
                if (spill_rows != 2'd0)
                    sub_beats[spill_sub] = sub_beats[spill_sub] + 1;
                clk_cycles(1);
            end
            in_rows    = 3'd0;
            in_last    = 1'b0;
            spill_rows = 2'd0;
            if (in_tuple_en || in_spill_en)
                fail("input enable after in_last");
            in_flight = idle_lag;
            if (idle_lag)
                clk_cycles(2);
            datapath_idle = 1'b0;
            clk_cycles(4);
            in_flight     = 1'b0;
            datapath_idle = 1'b1;
            while (!flush_start)
                clk_cycles(1);
            clk_cycles(5);
            spill_rows   = 2'd2;
            spill_sub    = 2'd1;
            rows_spilled = rows_spilled + 2;
            sub_beats[1] = sub_beats[1] + 1;
            clk_cycles(1);
            spill_rows = 2'd0;
            flush_done = 1'b1;
            clk_cycles(1);
            flush_done = 1'b0;
            while (!drain_start)
                clk_cycles(1);
            for (index = 0; index < 7; index = index + 1) begin
                result_rows = 2'd2;
                rows_result = rows_result + 2;
                clk_cycles(1);
            end
            result_rows = 2'd1;
            rows_result = rows_result + 1;
            drain_done  = 1'b1;
            clk_cycles(1);
            result_rows = 2'd0;
            drain_done  = 1'b0;
        end
    endtask

    task start_and_run;
        input [1:0]   level;
        input integer beats;
        integer starts_before;
        begin
            pass_cycles = 0;
            starts_before = pass_starts;
            fork
                axi_write(CTRL, {26'd0, level, 4'd1}, 4'b0001, 0, OKAY);
                run_pass(beats, level != 2'd0);
            join
            clk_cycles(2);
            if (pass_starts != starts_before + 1)
                fail("pass_start not given once for the pass");
            $display("%0t pass level %0d beats %0d rows %0d spilled %0d results %0d cycles %0d", $time, level, beats, rows_in, rows_spilled, rows_result, pass_cycles);
            expect_read(STATUS, 32'h0000_000F, 32'h0000_0002);
            expect_read(CTRL, 32'hFFFF_FFFF, {26'd0, level, 4'd0});
            expect_read(IN_COUNT, 32'hFFFF_FFFF, rows_in);
            expect_read(SPILL_COUNT, 32'hFFFF_FFFF, rows_spilled);
            expect_read(RESULT_COUNT, 32'hFFFF_FFFF, rows_result);
            expect_read(CYCLES, 32'hFFFF_FFFF, pass_cycles);
            expect_read(SUB_BEATS0, 32'hFFFF_FFFF, sub_beats[0]);
            expect_read(SUB_BEATS0 + 8'h4, 32'hFFFF_FFFF, sub_beats[1]);
            expect_read(SUB_BEATS0 + 8'h8, 32'hFFFF_FFFF, sub_beats[2]);
            expect_read(SUB_BEATS0 + 8'hC, 32'hFFFF_FFFF, sub_beats[3]);
            axi_write(STATUS, 32'h0000_0002, 4'b0001, 1, OKAY);
            expect_read(STATUS, 32'h0000_0002, 32'h0000_0000);
        end
    endtask

    // ----------------------------------------------------------------------
    // Sequence
    // ----------------------------------------------------------------------

    reg [31:0] data;
    reg        lite_seen_reset;
    reg        response_seen;
    integer    offset;
    integer    lite_reset_edges;
    integer    rst_length;

    always @(posedge lite_clk) begin
        if (lite_rst)
            lite_reset_edges <= lite_reset_edges + 1;
    end

    always @(posedge clk) begin
        if (rst)
            rst_length <= rst_length + 1;
    end

    initial begin
        lite_reset_edges = 0;
        rst_length       = 0;

        // Power-on reset, both at the minimum length
        $display("%0t -- Power-on reset, both at the minimum length", $time);
        clk_cycles(4);
        rst_n      = 1'b1;
        axil_rst_n = 1'b1;
        clk_cycles(1);
        while (rst)
            clk_cycles(1);
        if (rst_length < 4)
            fail("core reset shorter than 4 cycles");
        checking = 1'b1;
        lite_reset_edges = 0;
        while (lite_rst)
            clk_cycles(1);
        if (lite_reset_edges < 2)
            fail("AXI4-Lite reset missed two lite_clk edges");

        // Register map and responses
        $display("%0t -- Register map and responses", $time);
        expect_read(CONFIG, 32'hFFFF_FFFF, CONFIG_VALUE);
        expect_read(STATUS, 32'h0000_003F, 32'h0000_0000);
        axi_read(UNMAPPED, SLVERR, data);
        if (data !== 32'd0)
            fail("unmapped read not 0");
        axi_read(8'h06, SLVERR, data);
        axi_read(8'h80, SLVERR, data);
        axi_read(8'hFC, SLVERR, data);
        axi_write(UNMAPPED, 32'hFFFF_FFFF, 4'hF, 0, SLVERR);
        axi_write(8'h01, 32'hFFFF_FFFF, 4'hF, 1, SLVERR);
        axi_write(8'h2E, 32'hFFFF_FFFF, 4'hF, 1, SLVERR);
        axi_write(IN_COUNT, 32'hFFFF_FFFF, 4'hF, 2, OKAY);
        expect_read(IN_COUNT, 32'hFFFF_FFFF, 32'd0);
        expect_read(SUB_BEATS0 + 8'hC, 32'hFFFF_FFFF, 32'd0);

        // READ_BEATS, its byte strobes and its reset value
        $display("%0t -- READ_BEATS, its byte strobes and its reset value", $time);
        expect_read(READ_BEATS, 32'hFFFF_FFFF, 32'd0);
        axi_write(READ_BEATS, 32'h1234_5678, 4'hF, 0, OKAY);
        expect_read(READ_BEATS, 32'hFFFF_FFFF, 32'h1234_5678);
        if (read_beats !== 32'h1234_5678)
            fail("read_beats differs from READ_BEATS");
        axi_write(READ_BEATS, 32'hAABB_CCDD, 4'b1010, 1, OKAY);
        expect_read(READ_BEATS, 32'hFFFF_FFFF, 32'hAA34_CC78);
        axi_write(READ_BEATS, 32'h0000_0000, 4'b0000, 2, OKAY);
        expect_read(READ_BEATS, 32'hFFFF_FFFF, 32'hAA34_CC78);
        axi_write(READ_BEATS, 32'h0000_0000, 4'b0101, 0, OKAY);
        expect_read(READ_BEATS, 32'hFFFF_FFFF, 32'hAA00_CC00);
        axi_write(READ_BEATS, 32'h0000_0000, 4'b1111, 0, OKAY);
        expect_read(READ_BEATS, 32'hFFFF_FFFF, 32'd0);
        axi_write(READ_BEATS, 32'h0000_0007, 4'b0001, 0, OKAY);
        expect_read(CTRL, 32'hFFFF_FFFF, 32'd0);
        expect_read(STATUS, 32'h0000_000F, 32'h0000_0000);

        // START while the partitions power up is rejected
        $display("%0t -- START while the partitions power up is rejected", $time);
        axi_write(CTRL, 32'h0000_0001, 4'b0001, 0, OKAY);
        expect_read(STATUS, 32'h0000_0039, 32'h0000_0008);
        axi_write(STATUS, 32'h0000_0008, 4'b0001, 0, OKAY);
        wait_powered;
        expect_read(STATUS, 32'h0000_003F, 32'h0000_0010);

        // START with LEVEL 3 or without byte 0 strobe
        $display("%0t -- START with LEVEL 3 or without byte 0 strobe", $time);
        axi_write(CTRL, 32'h0000_0031, 4'b0001, 2, OKAY);
        expect_read(STATUS, 32'h0000_0009, 32'h0000_0008);
        axi_write(STATUS, 32'h0000_0008, 4'b1110, 0, OKAY);
        expect_read(STATUS, 32'h0000_0008, 32'h0000_0008);
        axi_write(STATUS, 32'hFFFF_FFFF, 4'b0001, 0, OKAY);
        axi_write(CTRL, 32'h0000_0001, 4'b1110, 0, OKAY);
        expect_read(STATUS, 32'h0000_0009, 32'h0000_0000);

        // Passes at each level
        $display("%0t -- Passes at each level", $time);
        start_and_run(2'd0, 9);
        start_and_run(2'd1, 5);
        start_and_run(2'd2, 1);
        idle_lag = 1'b1;
        start_and_run(2'd0, 1);
        idle_lag = 1'b0;
        expect_read(SUB_COUNT0, 32'hFFFF_FFFF, 32'd0);

        // START during a pass is rejected and the pass goes on; overflow
        $display("%0t -- START during a pass is rejected and the pass goes on; overflow", $time);
        fork
            begin
                axi_write(CTRL, 32'h0000_0001, 4'b0001, 0, OKAY);
                axi_write(CTRL, 32'h0000_0011, 4'b0001, 0, OKAY);
                expect_read(STATUS, 32'h0000_0009, 32'h0000_0009);
                expect_read(CTRL, 32'h0000_0030, 32'h0000_0000);
            end
            begin
                run_pass(30, 1'b0);
            end
            begin
                clk_cycles(40);
                overflow = 1'b1;
                clk_cycles(1);
                overflow = 1'b0;
            end
        join
        clk_cycles(2);
        expect_read(STATUS, 32'h0000_000F, 32'h0000_000E);
        axi_write(STATUS, 32'h0000_000E, 4'b0001, 0, OKAY);

        // Power-off request during a pass: the pass ends first
        $display("%0t -- Power-off request during a pass: the pass ends first", $time);
        fork
            start_and_run(2'd0, 20);
            begin
                while (!pass_active)
                    clk_cycles(1);
                clk_cycles(8);
                pm_off_req = 1'b1;
                clk_cycles(4);
                if (!pass_active || pm_off_ack)
                    fail("pass stopped by the power-off request");
            end
        join
        while (!pm_off_ack)
            clk_cycles(1);
        expect_read(STATUS, 32'h0000_0030, 32'h0000_0020);
        axi_write(CTRL, 32'h0000_0001, 4'b0001, 0, OKAY);
        expect_read(STATUS, 32'h0000_0009, 32'h0000_0008);
        axi_write(STATUS, 32'h0000_0008, 4'b0001, 0, OKAY);
        power_off;
        power_on;
        start_and_run(2'd0, 4);

        // Core reset while VDDGJ is off
        $display("%0t -- Core reset while VDDGJ is off", $time);
        power_off;
        core_reset;
        clk_cycles(40);
        if (!pm_off_ack || !clamp_en || part_clk_en)
            fail("not held off after a core reset");
        power_on;
        start_and_run(2'd1, 3);

        // Core reset with no request powers up with pm_off_ack low
        $display("%0t -- Core reset with no request powers up with pm_off_ack low", $time);
        core_reset;
        clk_cycles(2);
        while (!powered) begin
            if (pm_off_ack)
                fail("pm_off_ack high in the power-up after a core reset");
            clk_cycles(1);
        end

        // Core reset mid-pass, then an access as soon as the port allows
        $display("%0t -- Core reset mid-pass, then an access as soon as the port allows", $time);
        fork
            start_and_run(2'd0, 200);
            begin
                clk_cycles(60);
            end
        join_any
        disable fork;
        in_rows = 3'd0;
        in_last = 1'b0;
        rst_n   = 1'b0;
        clk_cycles(8);
        awvalid = 1'b1;
        awaddr  = STATUS;
        wvalid  = 1'b1;
        wdata   = 32'h0000_0008;
        wstrb   = 4'b0001;
        clk_cycles(2);
        rst_n   = 1'b1;
        @(posedge lite_clk);
        while (!awready)
            @(posedge lite_clk);
        if (lite_rst)
            fail("write taken before the AXI4-Lite reset ended");
        #0.1;
        if (first_accept != 4)
            fail("write after a core reset not taken at the fourth lite_clk edge");
        awvalid = 1'b0;
        wvalid  = 1'b0;
        bready  = 1'b1;
        @(posedge lite_clk);
        while (!bvalid)
            @(posedge lite_clk);
        #0.1;
        bready = 1'b0;
        expect_read(STATUS, 32'h0000_000F, 32'h0000_0000);
        wait_powered;

        // AXI4-Lite reset alone mid-pass: the pass runs on
        $display("%0t -- AXI4-Lite reset alone mid-pass: the pass runs on", $time);
        axi_write(READ_BEATS, 32'h0001_0203, 4'hF, 0, OKAY);
        fork
            start_and_run(2'd0, 30);
            begin
                while (!pass_active)
                    clk_cycles(1);
                clk_cycles(10);
                lite_reset;
            end
        join
        expect_read(READ_BEATS, 32'hFFFF_FFFF, 32'h0001_0203);

        // AXI4-Lite reset alone in both lite_clk phases. The master is reset
        // with the unit, so a read in flight as the pin falls is dropped at
        // the master's first edge in reset, and may already have been taken
        // and cleared. A waiting read goes out at its first edge after the
        // reset. The synchronizer puts its transfer at the fourth or fifth
        // lite_clk edge, by phase.
        $display("%0t -- AXI4-Lite reset alone in both lite_clk phases, master reset with the unit", $time);
        for (offset = 0; offset < 2; offset = offset + 1) begin
            @(posedge lite_clk);
            #0.1;
            araddr  = CONFIG;
            arvalid = 1'b1;
            rready  = 1'b1;
            clk_cycles(offset);
            take_edge = 0;
            fork
                lite_reset;
                reset_master_read(CONFIG, data);
            join
            $display("%0t read in flight taken at clk edge %0d after axil_rst_n fell, waiting read at lite_clk edge %0d after it rose",
                     $time, take_edge, first_accept);
            if (take_edge > 4)
                fail("read in flight taken after the fourth clk edge");
            if (first_accept < 4 || first_accept > 5)
                fail("read after an AXI4-Lite reset not taken at the fourth or fifth lite_clk edge");
            if (data !== CONFIG_VALUE)
                fail("read after an AXI4-Lite reset");
        end

        // The same reset with an illegal master, which raises arvalid at
        // its second lite_clk edge in reset and holds it. The readies are
        // registers, so in the second phase the read is taken at the fifth
        // clk edge after the pin falls, which is the first lite_clk edge
        // after it rises, and the reset drops it. The interface allows this,
        // so the step records the edge and checks only the interface's bounds.
        $display("%0t -- AXI4-Lite reset alone in both lite_clk phases, illegal master holding arvalid in reset", $time);
        master_legal = 1'b0;
        for (offset = 0; offset < 2; offset = offset + 1) begin
            @(posedge lite_clk);
            clk_cycles(offset);
            take_edge = 0;
            fork
                lite_reset;
                begin
                    lite_cycles(2);
                    araddr  = CONFIG;
                    arvalid = 1'b1;
                    @(posedge lite_clk);
                    while (!arready)
                        @(posedge lite_clk);
                    lite_seen_reset = lite_rst_at_edge;
                    #0.1;
                    arvalid = 1'b0;
                    araddr  = 8'hxx;
                end
            join
            rready = 1'b1;
            if (lite_seen_reset) begin
                response_seen = 1'b0;
                while (lite_rst || lite_edges_after < 4) begin
                    @(posedge lite_clk);
                    response_seen = response_seen | rvalid;
                end
                $display("%0t illegal master, phase %0d: read taken in reset at clk edge %0d after axil_rst_n fell (lite_clk edge %0d after it rose), response %0s",
                         $time, offset, take_edge, first_accept, response_seen ? "given" : "dropped");
                if (take_edge > 5)
                    fail("read taken in reset after the fifth clk edge");
            end else begin
                @(posedge lite_clk);
                while (!rvalid)
                    @(posedge lite_clk);
                $display("%0t illegal master, phase %0d: read taken at lite_clk edge %0d after the reset", $time, offset, first_accept);
                if (first_accept < 4 || first_accept > 5)
                    fail("held read not taken at the fourth or fifth lite_clk edge");
                if (rdata !== CONFIG_VALUE || rresp !== OKAY)
                    fail("held read after an AXI4-Lite reset");
            end
            #0.1;
            rready = 1'b0;
            expect_read(CONFIG, 32'hFFFF_FFFF, CONFIG_VALUE);
        end
        master_legal = 1'b1;

        // AXI4-Lite reset inside a core reset, with an address held (DR-8),
        // at every offset within a transfer
        $display("%0t -- AXI4-Lite reset inside a core reset, with an address held (DR-8), at every offset within a transfer", $time);
        axi_write(READ_BEATS, 32'h0000_0100, 4'hF, 0, OKAY);
        for (offset = 0; offset < 8; offset = offset + 1) begin
            fork
                send_aw(STATUS);
                begin
                    clk_cycles(offset);
                    rst_n = 1'b0;
                    clk_cycles(1);
                    axil_rst_n = 1'b0;
                    clk_cycles(4);
                    axil_rst_n = 1'b1;
                    clk_cycles(1);
                    rst_n = 1'b1;
                end
            join
            lite_reset_edges = 0;
            while (rst)
                clk_cycles(1);
            while (lite_rst)
                clk_cycles(1);
            if (lite_reset_edges < 2)
                fail("AXI4-Lite reset not applied after a core reset");
            axi_write(UNMAPPED, 32'h0000_0008, 4'b0001, 0, SLVERR);
            expect_read(CONFIG, 32'hFFFF_FFFF, CONFIG_VALUE);
            expect_read(READ_BEATS, 32'hFFFF_FFFF, 32'd0);
            axi_write(READ_BEATS, 32'h0000_0101 + offset, 4'hF, 0, OKAY);
        end
        wait_powered;

        // Scan shift and capture: no lite_clk edge as scan_en changes
        $display("%0t -- Scan shift and capture: no lite_clk edge as scan_en changes", $time);
        for (offset = 12; offset < 14; offset = offset + 1) begin
            clk_run = 1'b0;
            #3;
            test_mode = 1'b1;
            #1;
            if (clamp_en || park || !part_clk_en)
                fail("test_mode overrides");
            scan_en = 1'b1;
            #1;
            clk_run = 1'b1;
            clk_cycles(offset);
            if (lite_phase)
                fail("divider not held during shift");
            clk_run = 1'b0;
            #3;
            scan_en = 1'b0;
            #3;
            clk_run = 1'b1;
            clk_cycles(6);
            clk_run = 1'b0;
            #3;
            test_mode = 1'b0;
            clk_run   = 1'b1;
            core_reset;
            wait_powered;
        end

        if (errors == 0)
            $display("PASS ctrl_tb");
        else
            $display("FAIL ctrl_tb with %0d errors", errors);
        $finish;
    end

    // Time limit
    initial begin
        #200000;
        $display("FAIL ctrl_tb time limit");
        $finish;
    end

endmodule
