// ==========================================================================
// scan_capture_tb.sv -- load, capture and unload with a lite_clk monitor
// ==========================================================================

`timescale 1ns/1ps

module scan_capture_tb;

`include "dut.vh"
`include "chains.vh"

    localparam real SHIFT_PERIOD = 10.0;
    localparam real CORE_PERIOD  = 0.909;
    localparam      CAPTURES     = 2;

    // scan_en falls twice with one shift between, so that a divider that
    // is not held meets one of the falls holding a one.
    reg [CHAIN_COUNT-1:0] sent [0:LONGEST];
    reg [CHAIN_COUNT-1:0] next_sent [0:LONGEST];
    reg [FLOP_COUNT-1:0]  loaded;
    reg [FLOP_COUNT-1:0]  held;
    reg [FLOP_COUNT-1:0]  expected_next;
    reg [FLOP_COUNT-1:0]  rose;
    reg [FLOP_COUNT-1:0]  captured;

    integer round;
    integer pulse;
    integer chain;
    integer cycle;
    integer position;
    integer index;
    integer errors;
    integer wrong;
    integer lite_edges;
    reg     expected;
    reg     scan_window;
    reg [31:0] draw;
    realtime last_clk_rise;

    task fail(input string text);
        begin
            $display("FAIL %0s", text);
            errors = errors + 1;
        end
    endtask

    // ----------------------------------------------------------------------
    // lite_clk monitor
    // ----------------------------------------------------------------------

    // Every lite_clk edge must come with a clk edge. scan_window is set from
    // the last shift edge before each fall of scan_en until scan_en rises
    // again or the first capture edge.
    always @(posedge clk)
        last_clk_rise = $realtime;

    always @(lite_clk_probe) begin
        if ($realtime > 1.0 && lite_clk_probe !== 1'b0 && lite_clk_probe !== 1'b1)
            fail($sformatf("lite_clk unknown at %0.3f ns", $realtime));
        if (lite_clk_probe === 1'b1) begin
            lite_edges = lite_edges + 1;
            if ($realtime != last_clk_rise)
                fail($sformatf("lite_clk rises at %0.3f ns with no clk edge%0s", $realtime,
                               scan_window ? ", while scan_en falls" : ""));
        end
    end

    // ----------------------------------------------------------------------
    // Shift
    // ----------------------------------------------------------------------

    // One shift cycle: new scan_in bits, scan_out sampled before the edge
    task shift(input integer cycle_index, input integer unload);
        begin
            for (chain = 0; chain < CHAIN_COUNT; chain = chain + 1) begin
                draw = $random(sim_start.seed);
                next_sent[cycle_index][chain] = draw[16];
                scan_in[chain_port[chain]] = draw[16];
            end
            #(SHIFT_PERIOD / 2 - 0.5);
            if (unload)
                for (chain = 0; chain < CHAIN_COUNT; chain = chain + 1)
                    if (cycle_index < chain_length[chain]) begin
                        index = chain_first[chain] + cycle_index;
                        expected = captured[index] ^ flop_parity[index];
                        if (scan_out[chain_port[chain]] !== expected) begin
                            if (wrong < 10)
                                $display("  unload scan_out[%0d] bit %0d is %b, %0s captured %b",
                                         chain_port[chain], cycle_index, scan_out[chain_port[chain]],
                                         flop_name(index), captured[index]);
                            wrong = wrong + 1;
                        end
                    end
            #0.5 clk = 1'b1;
            #(SHIFT_PERIOD / 2) clk = 1'b0;
        end
    endtask

    task check_load(input integer length);
        begin
            sample_flops;
            wrong = 0;
            for (chain = 0; chain < CHAIN_COUNT; chain = chain + 1)
                for (position = 0; position < chain_length[chain]; position = position + 1) begin
                    index = chain_first[chain] + position;
                    expected = sent[length - chain_length[chain] + position][chain] ^ chain_parity[chain]
                               ^ flop_parity[index];
                    if (flop_qn[index] !== expected)
                        wrong = wrong + 1;
                end
            if (wrong != 0)
                fail($sformatf("%0d flops did not load their bit (%0d)", wrong, round));
        end
    endtask

    // ----------------------------------------------------------------------
    // Sequence
    // ----------------------------------------------------------------------

    initial begin
        errors = 0;
        lite_edges = 0;
        scan_window = 1'b0;
        last_clk_rise = -1.0;
        clk = 1'b0;
        test_mode = 1'b1;
        scan_en = 1'b1;
        scan_in = 0;
        #0.002;
        hold_functional_inputs;
        #4;

        // Load
        for (cycle = 0; cycle < LONGEST; cycle = cycle + 1)
            shift(cycle, 0);
        for (cycle = 0; cycle < LONGEST; cycle = cycle + 1)
            sent[cycle] = next_sent[cycle];

        // scan_en falls and rises with the clock stopped, twice, one shift
        // apart
        for (round = 1; round <= 2; round = round + 1) begin
            if (round == 2) begin
                shift(LONGEST, 0);
                for (cycle = 0; cycle <= LONGEST; cycle = cycle + 1)
                    sent[cycle] = next_sent[cycle];
            end
            check_load(LONGEST + round - 1);
            loaded = flop_qn;
            scan_window = 1'b1;
            #2 scan_en = 1'b0;
            #3;
            sample_flops;
            if (flop_qn !== loaded)
                fail($sformatf("state moved while scan_en fell (%0d)", round));
            if (round == 1) begin
                scan_window = 1'b0;
                #3 scan_en = 1'b1;
                #3;
                sample_flops;
                if (flop_qn !== loaded)
                    fail("state moved while scan_en rose before the capture");
            end
        end

        // Launch and capture at the core clock
        for (pulse = 0; pulse < CAPTURES; pulse = pulse + 1) begin
            sample_flops;
            held = flop_qn;
            expected_next = flop_next;
            if (flop_clk !== {FLOP_COUNT{1'b0}})
                fail($sformatf("a flop clock is not low before capture %0d", pulse));
            clk = 1'b1;
            scan_window = 1'b0;
            #0.1;
            sample_flops;
            rose = flop_clk;
            wrong = 0;
            for (index = 0; index < FLOP_COUNT; index = index + 1) begin
                if (rose[index] !== 1'b0 && rose[index] !== 1'b1)
                    wrong = wrong + 1;
                else if (flop_qn[index] !== (rose[index] ? expected_next[index] : held[index]))
                    wrong = wrong + 1;
            end
            $display("capture %0d: %0d of %0d flops clocked, %0d wrong", pulse, $countones(rose), FLOP_COUNT, wrong);
            if (wrong != 0)
                fail($sformatf("%0d flops did not capture their D at capture %0d", wrong, pulse));
            #(CORE_PERIOD / 2 - 0.1) clk = 1'b0;
            #(CORE_PERIOD / 2);
        end
        // Every flop and input was known before the first pulse, so an X
        // after capture can only come from an SRAM's read data, which the
        // model makes X after a cycle without a read. Such flops are listed,
        // and the unload must return their X as well.
        sample_flops;
        captured = flop_qn;
        wrong = 0;
        for (index = 0; index < FLOP_COUNT; index = index + 1)
            if (captured[index] !== 1'b0 && captured[index] !== 1'b1) begin
                if (wrong < 4)
                    $display("  unknown after capture: %0s", flop_name(index));
                wrong = wrong + 1;
            end
        $display("capture: %0d flops unknown, from SRAM read data", wrong);

        // Unload
        #3 scan_en = 1'b1;
        #3;
        sample_flops;
        if (flop_qn !== captured)
            fail("state moved while scan_en rose after the capture");
        wrong = 0;
        for (cycle = 0; cycle < LONGEST; cycle = cycle + 1)
            shift(cycle, 1);
        $display("unload: %0d bits differ from the captured state", wrong);
        if (wrong != 0)
            fail("unload differs from the captured state");

        $display("lite_clk rose %0d times", lite_edges);
        if (errors == 0)
            $display("CAPTURE PASS");
        else
            $display("CAPTURE FAIL: %0d errors", errors);
        $finish;
    end

endmodule
