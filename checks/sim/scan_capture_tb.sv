// ==========================================================================
// scan_capture_tb.sv -- load, capture and unload with a lite_clk monitor
// ==========================================================================

`timescale 1ns/1ps

module scan_capture_tb;

`include "dut.vh"
`include "chains.vh"

    localparam real SHIFT_PERIOD = 10.0;
    localparam real CORE_PERIOD  = 0.909;
    localparam      CAPTURES     = 4;

    // scan_en falls twice with one shift between, so that a divider that
    // is not held meets one of the falls holding a one.
    reg [CHAIN_COUNT-1:0] sent [0:LONGEST];
    reg [CHAIN_COUNT-1:0] next_sent [0:LONGEST];
    reg [CHAIN_COUNT-1:0] chosen [0:LONGEST];
    reg [CHAIN_COUNT-1:0] chosen_bit [0:LONGEST];
    reg [FLOP_COUNT-1:0]  loaded;
    reg [FLOP_COUNT-1:0]  held;
    reg [FLOP_COUNT-1:0]  expected_next;
    reg [FLOP_COUNT-1:0]  clock_before;
    reg [FLOP_COUNT-1:0]  open_before;
    reg [FLOP_COUNT-1:0]  on_lite;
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
    integer capture_edges;
    integer reset_flops;
    reg     expected;
    reg     want_rise;
    reg     want_qn;
    reg     scan_window;
    reg [31:0] draw;
    realtime last_clk_rise;
    string  name;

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
                if (chosen[cycle_index][chain])
                    draw[16] = chosen_bit[cycle_index][chain];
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
    // Reset state in the pattern
    // ----------------------------------------------------------------------

    // The core reset synchronizer and hold are loaded asserted, any divider
    // flop left on a chain is loaded with a one, and rst_n stays low through
    // the capture. A divider hold that followed the loaded state would then
    // stop lite_clk at the first pulse. Every other bit is random.
    function integer starts_with(input string text, input string prefix);
        begin
            starts_with = text.len() >= prefix.len() && text.substr(0, prefix.len() - 1) == prefix;
        end
    endfunction

    task choose_reset_state;
        begin
            reset_flops = 0;
            for (cycle = 0; cycle <= LONGEST; cycle = cycle + 1) begin
                chosen[cycle] = 0;
                chosen_bit[cycle] = 0;
            end
            for (chain = 0; chain < CHAIN_COUNT; chain = chain + 1)
                for (position = 0; position < chain_length[chain]; position = position + 1) begin
                    index = chain_first[chain] + position;
                    name = $sformatf("%0s", flop_name(index));
                    want_qn = 1'bx;
                    if (starts_with(name, "u_reset/core_hold") || starts_with(name, "u_clkdiv/"))
                        want_qn = 1'b0;
                    else if (starts_with(name, "u_reset/u_core_sync/"))
                        want_qn = 1'b1;
                    if (want_qn !== 1'bx) begin
                        cycle = LONGEST + 1 - chain_length[chain] + position;
                        chosen[cycle][chain] = 1'b1;
                        chosen_bit[cycle][chain] = want_qn ^ chain_parity[chain] ^ flop_parity[index];
                        reset_flops = reset_flops + 1;
                        $display("reset state: %0s loaded with Q = %b", name, !want_qn);
                    end
                end
            if (reset_flops == 0)
                fail("no core reset flop found on the chains");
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
        rst_n = 1'b0;
        choose_reset_state;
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
        // lite_clk rises at the first and third pulses and falls at the
        // second and fourth. Every flop takes the first and third, and the
        // flops whose clock is still high before the second pulse are those
        // on lite_clk, which must miss the second and fourth. A flop behind
        // a queue clock gate takes a pulse only where its gate's enable was
        // high before it, since scan_en is low. The test enable (SE) of
        // every such gate must be low, so that the gates follow their
        // enables in capture.
        capture_edges = lite_edges;
        on_lite = 0;
        for (pulse = 1; pulse <= CAPTURES; pulse = pulse + 1) begin
            want_rise = pulse % 2;
            sample_flops;
            held = flop_qn;
            expected_next = flop_next;
            clock_before = flop_clk;
            open_before = flop_open;
            if (flop_test_enable !== {FLOP_COUNT{1'b0}})
                fail($sformatf("%0d flops behind a queue clock gate whose test enable is not low before pulse %0d",
                               FLOP_COUNT - $countones(~flop_test_enable), pulse));
            if (want_rise && clock_before !== {FLOP_COUNT{1'b0}})
                fail($sformatf("a flop clock is not low before pulse %0d", pulse));
            if (pulse == 2) begin
                on_lite = clock_before;
                if (on_lite === {FLOP_COUNT{1'b0}} || on_lite === {FLOP_COUNT{1'b1}} || ^on_lite === 1'bx)
                    fail($sformatf("%0d flop clocks high before pulse 2, expected those on lite_clk",
                                   $countones(clock_before)));
            end
            if (pulse == 4 && clock_before !== on_lite)
                fail("the flop clocks high before pulse 4 are not those high before pulse 2");
            clk = 1'b1;
            scan_window = 1'b0;
            #0.1;
            if (lite_clk_probe !== want_rise)
                fail($sformatf("lite_clk is %b after pulse %0d, expected %b", lite_clk_probe, pulse, want_rise));
            sample_flops;
            wrong = 0;
            for (index = 0; index < FLOP_COUNT; index = index + 1) begin
                rose[index] = !clock_before[index] && flop_clk[index];
                if (clock_before[index] === 1'bx || flop_clk[index] === 1'bx)
                    wrong = wrong + 1;
                else if (open_before[index] === 1'bx)
                    wrong = wrong + 1;
                else if (rose[index] !== ((want_rise || !on_lite[index]) && open_before[index]))
                    wrong = wrong + 1;
                else if (flop_qn[index] !== (rose[index] ? expected_next[index] : held[index]))
                    wrong = wrong + 1;
            end
            $display("capture pulse %0d: %0d of %0d flops clocked, %0d of %0d gated flops behind a closed gate, lite_clk %b, %0d wrong",
                     pulse, $countones(rose), FLOP_COUNT, FLOP_COUNT - $countones(open_before), GATED_COUNT,
                     lite_clk_probe, wrong);
            if (wrong != 0)
                fail($sformatf("%0d flops missed their clock or their D at pulse %0d", wrong, pulse));
            #(CORE_PERIOD / 2 - 0.1) clk = 1'b0;
            #(CORE_PERIOD / 2);
        end

        // Divider back at zero
        sample_flops;
        capture_edges = lite_edges - capture_edges;
        $display("capture: lite_clk rose %0d times, %0d flops on lite_clk", capture_edges, $countones(on_lite));
        if (capture_edges != 2)
            fail($sformatf("lite_clk rose %0d times in the capture, expected 2", capture_edges));
        if (lite_clk_probe !== 1'b0 || flop_clk !== {FLOP_COUNT{1'b0}})
            fail("lite_clk or a flop clock is not low after the fourth pulse");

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
