// ==========================================================================
// isolation_tb.sv -- VDDGJ off behind the clamps, then power-up and a query
// ==========================================================================

`timescale 1ns/1ps

module isolation_tb;

`include "top_ports.vh"
`include "registers.vh"

    localparam real PERIOD     = 0.909;
    localparam      OFF_CYCLES = 200;
    localparam      KEY_COUNT  = 10;
    localparam      BEATS      = 6;

    localparam [7:0] CTRL         = 8'h00;
    localparam [7:0] STATUS       = 8'h04;
    localparam [7:0] IN_COUNT     = 8'h08;
    localparam [7:0] SPILL_COUNT  = 8'h0C;
    localparam [7:0] RESULT_COUNT = 8'h10;

    integer errors;
    integer cycle;
    integer index;
    integer slot;
    integer beat;
    integer unknown;
    integer unknown_now;
    integer scan_index;
    integer wrong_parking;
    integer rows_seen;
    integer spill_beats;
    integer ack_cycles;
    reg     off_phase;
    reg     after_power_up;
    reg     drain_seen;
    reg [31:0] value;
    reg [31:0] draw;
    reg [REGISTER_COUNT-1:0] known_before;
    reg [19:0] scan_out_known;

    reg [31:0] keys         [0:KEY_COUNT-1];
    reg [31:0] expect_count [0:KEY_COUNT-1];
    reg [47:0] expect_sum   [0:KEY_COUNT-1];
    integer    found        [0:KEY_COUNT-1];
    reg [63:0] tuples       [0:4*BEATS-1];

    task fail(input string text);
        begin
            if (errors < 20)
                $display("FAIL %0s", text);
            errors = errors + 1;
        end
    endtask

    initial clk = 1'b0;
    always #(PERIOD / 2) clk = ~clk;

    // Watchdog
    initial begin
        #100000;
        fail("time-out");
        $display("ISOLATION FAIL: %0d errors", errors);
        $finish;
    end

    // ----------------------------------------------------------------------
    // AXI4-Lite master
    // ----------------------------------------------------------------------

    task lite_write(input [7:0] address, input [31:0] data);
        reg aw_done;
        reg w_done;
        integer waited;
        begin
            @(negedge axil_aclk);
            s_axil_awaddr = address;
            s_axil_awvalid = 1'b1;
            s_axil_wdata = data;
            s_axil_wstrb = 4'hf;
            s_axil_wvalid = 1'b1;
            aw_done = 1'b0;
            w_done = 1'b0;
            waited = 0;
            while (!(aw_done && w_done) && waited < 100) begin
                @(posedge axil_aclk);
                if (s_axil_awready && s_axil_awvalid)
                    aw_done = 1'b1;
                if (s_axil_wready && s_axil_wvalid)
                    w_done = 1'b1;
                @(negedge axil_aclk);
                s_axil_awvalid = !aw_done;
                s_axil_wvalid = !w_done;
                waited = waited + 1;
            end
            while (s_axil_bvalid !== 1'b1 && waited < 100) begin
                @(posedge axil_aclk);
                waited = waited + 1;
            end
            if (waited >= 100)
                fail($sformatf("write of %02h got no response", address));
            else if (s_axil_bresp !== 2'b00)
                fail($sformatf("write of %02h answered %b", address, s_axil_bresp));
            @(posedge axil_aclk);
        end
    endtask

    task lite_read(input [7:0] address, output [31:0] data);
        integer waited;
        begin
            @(negedge axil_aclk);
            s_axil_araddr = address;
            s_axil_arvalid = 1'b1;
            waited = 0;
            while (s_axil_arvalid && waited < 100) begin
                @(posedge axil_aclk);
                if (s_axil_arready)
                    waited = 1000;
                @(negedge axil_aclk);
                if (waited == 1000) begin
                    s_axil_arvalid = 1'b0;
                    waited = 0;
                end else
                    waited = waited + 1;
            end
            while (s_axil_rvalid !== 1'b1 && waited < 100) begin
                @(posedge axil_aclk);
                waited = waited + 1;
            end
            data = s_axil_rdata;
            if (waited >= 100)
                fail($sformatf("read of %02h got no response", address));
            else if (s_axil_rresp !== 2'b00)
                fail($sformatf("read of %02h answered %b", address, s_axil_rresp));
            @(posedge axil_aclk);
        end
    endtask

    // ----------------------------------------------------------------------
    // Monitors
    // ----------------------------------------------------------------------

    // With VDDGJ off, and from power-up on, every top register and every
    // output port must be known, and the partitions' inputs parked.
    // Registers already unknown when VDDGJ goes off are left out and listed.
    // They load the staging SRAMs' read data in every cycle, which the SRAM
    // model makes unknown in a cycle without a read. scan_out, undefined in
    // functional mode, is held to the bits that were known then, and only
    // while VDDGJ is off: a chain can end on such a register, and after
    // power-up on a partition register that no reset clears.
    `define PARKED(part) \
        ({part.in_valid, part.in_key, part.in_count, part.in_sum, part.in_set, part.in_way, \
          part.in_sub, part.in_level, part.out_ready, part.ctl_drain, part.scan_in, part.scan_en, \
          part.test_mode, part.clk} === 0 && part.rst === 1'b1)

    `define KNOWN(port) \
        if ((^port) === 1'bx) \
            fail($sformatf("%0s is %b at %0.3f ns", `"port`", port, $realtime));

    // Data buses are judged only while their valid is high, as their
    // receivers read them.
    `define KNOWN_WHEN(port, valid) \
        if (valid !== 1'b0 && (^port) === 1'bx) \
            fail($sformatf("%0s is %b at %0.3f ns", `"port`", port, $realtime));

    // Sampled just after the falling edge, once the gated clocks have fallen
    always @(negedge clk) begin
        #0.1;
        if (off_phase || after_power_up)
            sample_registers;
        if ((off_phase || after_power_up) && (^(register_qn & known_before)) === 1'bx) begin
            unknown_now = 0;
            for (scan_index = 0; scan_index < REGISTER_COUNT; scan_index = scan_index + 1)
                if (known_before[scan_index] && register_qn[scan_index] !== 1'b0 && register_qn[scan_index] !== 1'b1) begin
                    if (unknown_now == 0)
                        fail($sformatf("register %0s unknown at %0.3f ns%0s", register_name(scan_index), $realtime,
                                       off_phase ? " with VDDGJ off" : " after power-up"));
                    unknown_now = unknown_now + 1;
                end
        end
        if (off_phase || after_power_up) begin
            `KNOWN(s_tuple_tready)
            `KNOWN(s_spill_tready)
            `KNOWN_WHEN(m_spill_tdata, m_spill_tvalid)
            `KNOWN_WHEN(m_spill_tdest, m_spill_tvalid)
            `KNOWN_WHEN(m_spill_tuser, m_spill_tvalid)
            `KNOWN(m_spill_tlast)
            `KNOWN(m_spill_tvalid)
            `KNOWN_WHEN(m_result_tdata, m_result_tvalid)
            `KNOWN(m_result_tlast)
            `KNOWN(m_result_tvalid)
            `KNOWN(s_axil_awready)
            `KNOWN(s_axil_wready)
            `KNOWN(s_axil_bresp)
            `KNOWN(s_axil_bvalid)
            `KNOWN(s_axil_arready)
            `KNOWN_WHEN(s_axil_rdata, s_axil_rvalid)
            `KNOWN(s_axil_rresp)
            `KNOWN(s_axil_rvalid)
            `KNOWN(axil_aclk)
            `KNOWN(pm_off_ack)
            if (off_phase && (^(scan_out & scan_out_known)) === 1'bx)
                fail($sformatf("scan_out is %b at %0.3f ns", scan_out, $realtime));
        end
        if (off_phase) begin
            if (pm_off_ack !== 1'b1)
                fail("pm_off_ack fell with VDDGJ off");
            if (!(`PARKED(dut.u_part0) && `PARKED(dut.u_part1) && `PARKED(dut.u_part2) && `PARKED(dut.u_part3)))
            begin
                if (wrong_parking == 0)
                    $display("  not parked at %0.3f ns: clk %b rst %b in_valid %b out_ready %b ctl_drain %b scan_en %b test_mode %b",
                             $realtime, dut.u_part0.clk, dut.u_part0.rst, dut.u_part0.in_valid, dut.u_part0.out_ready,
                             dut.u_part0.ctl_drain, dut.u_part0.scan_en, dut.u_part0.test_mode);
                wrong_parking = wrong_parking + 1;
            end
        end
    end

    // Result rows and spill beats
    always @(posedge clk) begin
        if (after_power_up && m_spill_tvalid === 1'b1 && m_spill_tready)
            spill_beats = spill_beats + 1;
        if (after_power_up && m_result_tvalid === 1'b1 && m_result_tready) begin
            for (slot = 0; slot < 2; slot = slot + 1)
                take_row(m_result_tdata[128*slot +: 128]);
            if (m_result_tlast === 1'b1)
                drain_seen = 1'b1;
        end
    end

    task take_row(input [127:0] row);
        integer key_index;
        integer match;
        begin
            if (row[127] === 1'b1) begin
                rows_seen = rows_seen + 1;
                match = -1;
                for (key_index = 0; key_index < KEY_COUNT; key_index = key_index + 1)
                    if (keys[key_index] === row[31:0])
                        match = key_index;
                if (match < 0)
                    fail($sformatf("result row of unknown key %h", row[31:0]));
                else begin
                    found[match] = found[match] + 1;
                    if (row[63:32] !== expect_count[match] || row[111:64] !== expect_sum[match])
                        fail($sformatf("key %h: count %0d sum %h, expected %0d and %h", row[31:0], row[63:32],
                                       row[111:64], expect_count[match], expect_sum[match]));
                end
                if (row[126:112] !== 15'd0)
                    fail($sformatf("reserved bits of key %h are %h", row[31:0], row[126:112]));
            end else if (row !== 128'd0)
                fail($sformatf("empty result slot holds %h", row));
        end
    endtask

    // ----------------------------------------------------------------------
    // Sequence
    // ----------------------------------------------------------------------

    initial begin
        errors = 0;
        off_phase = 1'b0;
        after_power_up = 1'b0;
        drain_seen = 1'b0;
        rows_seen = 0;
        spill_beats = 0;
        wrong_parking = 0;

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

        // Query tuples and their groups
        for (index = 0; index < KEY_COUNT; index = index + 1) begin
            keys[index] = $random(sim_start.seed);
            expect_count[index] = 0;
            expect_sum[index] = 0;
            found[index] = 0;
        end
        for (index = 0; index < 4 * BEATS; index = index + 1) begin
            draw = $random(sim_start.seed);
            slot = draw[19:16] % KEY_COUNT;
            value = $random(sim_start.seed);
            tuples[index] = {value, keys[slot]};
            expect_count[slot] = expect_count[slot] + 1;
            expect_sum[slot] = expect_sum[slot] + {{16{value[31]}}, value};
        end

        // Reset and first power-up
        repeat (8) @(negedge clk);
        rst_n = 1'b1;
        axil_rst_n = 1'b1;
        cycle = 0;
        while (pm_off_ack !== 1'b0 && cycle < 1000) begin
            @(negedge clk);
            cycle = cycle + 1;
        end
        value = 0;
        while (value[4] !== 1'b1 && cycle < 1000) begin
            lite_read(STATUS, value);
            cycle = cycle + 20;
        end
        if (value[4] !== 1'b1)
            fail("STATUS.POWERED did not rise after reset");
        sample_registers;
        unknown = 0;
        for (index = 0; index < REGISTER_COUNT; index = index + 1)
            if (register_qn[index] !== 1'b0 && register_qn[index] !== 1'b1)
                unknown = unknown + 1;
        $display("powered after reset, %0d of %0d top registers unknown", unknown, REGISTER_COUNT);

        // Power-off request and acknowledge
        @(negedge clk);
        pm_off_req = 1'b1;
        cycle = 0;
        while (pm_off_ack !== 1'b1 && cycle < 200) begin
            @(negedge clk);
            cycle = cycle + 1;
        end
        if (pm_off_ack !== 1'b1)
            fail("pm_off_ack did not rise");
        $display("pm_off_ack rose %0d cycles after pm_off_req", cycle);

        // VDDGJ off
        sample_registers;
        unknown = 0;
        for (index = 0; index < REGISTER_COUNT; index = index + 1) begin
            known_before[index] = (register_qn[index] === 1'b0 || register_qn[index] === 1'b1);
            if (!known_before[index]) begin
                if (unknown < 4)
                    $display("  left out, unknown before VDDGJ goes off: %0s", register_name(index));
                unknown = unknown + 1;
            end
        end
        $display("%0d registers unknown before VDDGJ goes off are left out", unknown);
        for (index = 0; index < 20; index = index + 1)
            scan_out_known[index] = (scan_out[index] === 1'b0 || scan_out[index] === 1'b1);
        $display("scan_out before VDDGJ goes off: %b", scan_out);
        vddgj_supply.on = 1'b0;
        off_phase = 1'b1;
        lite_read(STATUS, value);
        $display("STATUS with VDDGJ off: %h", value);
        if (value[4] !== 1'b0 || value[5] !== 1'b1)
            fail("STATUS does not show POWERED low and OFF_REQ high");
        repeat (OFF_CYCLES) @(negedge clk);
        if (wrong_parking != 0)
            fail($sformatf("partition inputs not parked in %0d cycles", wrong_parking));

        // VDDGJ on, then the request falls
        vddgj_supply.on = 1'b1;
        off_phase = 1'b0;
        after_power_up = 1'b1;
        repeat (10) @(negedge clk);
        pm_off_req = 1'b0;
        ack_cycles = 0;
        while (pm_off_ack !== 1'b0 && ack_cycles < 1000) begin
            @(posedge clk);
            ack_cycles = ack_cycles + 1;
        end
        $display("pm_off_ack fell %0d clk edges after pm_off_req", ack_cycles);
        if (pm_off_ack !== 1'b0)
            fail("pm_off_ack did not fall after power-up");
        value = 0;
        cycle = 0;
        while (value[4] !== 1'b1 && cycle < 20) begin
            lite_read(STATUS, value);
            cycle = cycle + 1;
        end
        if (value[4] !== 1'b1)
            fail("STATUS.POWERED did not rise after power-up");

        // Level-0 query
        lite_write(CTRL, 32'h0000_0001);
        for (beat = 0; beat < BEATS; beat = beat + 1) begin
            @(negedge clk);
            s_tuple_tdata = {tuples[4 * beat + 3], tuples[4 * beat + 2], tuples[4 * beat + 1], tuples[4 * beat]};
            s_tuple_tkeep = 4'hf;
            s_tuple_tlast = (beat == BEATS - 1);
            s_tuple_tvalid = 1'b1;
            cycle = 0;
            @(posedge clk);
            while (s_tuple_tready !== 1'b1 && cycle < 2000) begin
                @(posedge clk);
                cycle = cycle + 1;
            end
            if (cycle >= 2000)
                fail($sformatf("beat %0d not accepted", beat));
        end
        @(negedge clk);
        s_tuple_tvalid = 1'b0;
        s_tuple_tlast = 1'b0;
        s_tuple_tkeep = 4'd0;

        value = 0;
        cycle = 0;
        while (value[1] !== 1'b1 && cycle < 200) begin
            lite_read(STATUS, value);
            cycle = cycle + 1;
        end
        if (value[1] !== 1'b1)
            fail("STATUS.DONE did not rise");
        repeat (4) @(negedge clk);

        // Results
        if (!drain_seen)
            fail("no m_result_tlast");
        if (spill_beats != 0)
            fail($sformatf("%0d spill beats for %0d keys", spill_beats, KEY_COUNT));
        for (index = 0; index < KEY_COUNT; index = index + 1)
            if (found[index] != (expect_count[index] != 0))
                fail($sformatf("key %h came %0d times", keys[index], found[index]));
        lite_read(IN_COUNT, value);
        if (value !== 4 * BEATS)
            fail($sformatf("IN_COUNT %0d, expected %0d", value, 4 * BEATS));
        lite_read(RESULT_COUNT, value);
        if (value !== rows_seen)
            fail($sformatf("RESULT_COUNT %0d against %0d rows seen", value, rows_seen));
        $display("query: %0d tuples, %0d result rows, %0d spill beats", 4 * BEATS, rows_seen, spill_beats);

        if (errors == 0)
            $display("ISOLATION PASS");
        else
            $display("ISOLATION FAIL: %0d errors", errors);
        $finish;
    end

endmodule
