// ==========================================================================
// reset_xstate_tb.sv -- control outputs known after minimum-length resets
// ==========================================================================

`timescale 1ns/1ps

module reset_xstate_tb;

`include "top_ports.vh"

    localparam real PERIOD       = 0.909;
    localparam      RESET_CYCLES = 4;
    localparam      RUN_CYCLES   = 400;

    integer core_edges;
    integer lite_edges;
    integer errors;
    integer index;
    integer core_last_unknown [0:6];
    integer lite_last_unknown [0:9];
    reg     in_reset;
    reg     reset_ended;

    task fail(input string text);
        begin
            if (errors < 20)
                $display("FAIL %0s", text);
            errors = errors + 1;
        end
    endtask

    // Clocks
    initial clk = 1'b0;
    always #(PERIOD / 2) clk = ~clk;

    always @(posedge clk)
        if (in_reset || reset_ended)
            core_edges = core_edges + 1;

    // Every control output must be known from the clk edge at which the
    // reset pins rise, which is the falling edge after RESET_CYCLES rising
    // ones. No request is made, so both response valids must be low at
    // every axil_aclk edge after it.

    // Response valids
    always @(posedge axil_aclk)
        if (reset_ended) begin
            lite_edges = lite_edges + 1;
            if (s_axil_bvalid !== 1'b0)
                fail($sformatf("s_axil_bvalid is %b at axil_aclk edge %0d after rst_n rose (clk edge %0d after it fell)",
                               s_axil_bvalid, lite_edges, core_edges));
            if (s_axil_rvalid !== 1'b0)
                fail($sformatf("s_axil_rvalid is %b at axil_aclk edge %0d after rst_n rose (clk edge %0d after it fell)",
                               s_axil_rvalid, lite_edges, core_edges));
        end

    // Samples at mid-cycle
    always @(negedge clk) begin
        for (index = 0; index < 7; index = index + 1)
            if (core_control[index] !== 1'b0 && core_control[index] !== 1'b1) begin
                core_last_unknown[index] = core_edges;
                if (core_edges >= RESET_CYCLES)
                    fail($sformatf("%0s is %b at clk edge %0d after rst_n fell", core_control_name(index),
                                   core_control[index], core_edges));
            end
        for (index = 0; index < 10; index = index + 1)
            if (lite_control[index] !== 1'b0 && lite_control[index] !== 1'b1) begin
                lite_last_unknown[index] = core_edges;
                if (core_edges >= RESET_CYCLES)
                    fail($sformatf("%0s is %b at clk edge %0d after rst_n fell (axil_aclk edge %0d after it rose)",
                                   lite_control_name(index), lite_control[index], core_edges, lite_edges));
            end
    end

    initial begin
        errors = 0;
        core_edges = 0;
        lite_edges = 0;
        in_reset = 1'b0;
        reset_ended = 1'b0;
        for (index = 0; index < 7; index = index + 1)
            core_last_unknown[index] = -1;
        for (index = 0; index < 10; index = index + 1)
            lite_last_unknown[index] = -1;

        // Unknown start: resets and data unknown, valids low
        rst_n = 1'bx;
        axil_rst_n = 1'bx;
        pm_off_req = 1'b0;
        test_mode = 1'b0;
        scan_en = 1'b0;
        scan_in = 20'd0;
        s_tuple_tdata = {256{1'bx}};
        s_tuple_tkeep = 4'bx;
        s_tuple_tlast = 1'bx;
        s_tuple_tvalid = 1'b0;
        s_spill_tdata = {256{1'bx}};
        s_spill_tlast = 1'bx;
        s_spill_tvalid = 1'b0;
        m_spill_tready = 1'b1;
        m_result_tready = 1'b1;
        s_axil_awaddr = 8'bx;
        s_axil_awvalid = 1'b0;
        s_axil_wdata = 32'bx;
        s_axil_wstrb = 4'bx;
        s_axil_wvalid = 1'b0;
        s_axil_bready = 1'b1;
        s_axil_araddr = 8'bx;
        s_axil_arvalid = 1'b0;
        s_axil_rready = 1'b1;

        // Both resets at their minimum length
        repeat (3) @(negedge clk);
        rst_n = 1'b0;
        axil_rst_n = 1'b0;
        in_reset = 1'b1;
        repeat (RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
        axil_rst_n = 1'b1;
        reset_ended = 1'b1;
        in_reset = 1'b0;

        repeat (RUN_CYCLES) @(negedge clk);

        for (index = 6; index >= 0; index = index - 1)
            $display("%-16s last unknown at clk edge %0d after rst_n fell", core_control_name(index),
                     core_last_unknown[index]);
        for (index = 9; index >= 0; index = index - 1)
            $display("%-16s last unknown at clk edge %0d after rst_n fell", lite_control_name(index),
                     lite_last_unknown[index]);
        $display("axil_aclk rose %0d times after rst_n rose, pm_off_ack %b, s_tuple_tready %b",
                 lite_edges, pm_off_ack, s_tuple_tready);
        // axil_aclk restarts within two reset lengths of the pins rising
        if (lite_edges < (RUN_CYCLES - 2 * RESET_CYCLES) / 2)
            fail("axil_aclk did not run at half the clk rate after the reset");
        if (s_tuple_tready !== 1'b0 || pm_off_ack !== 1'b0)
            fail("the unit did not power up its partitions");

        if (errors == 0)
            $display("RESET PASS");
        else
            $display("RESET FAIL: %0d errors", errors);
        $finish;
    end

endmodule
