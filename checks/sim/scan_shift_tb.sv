// ==========================================================================
// scan_shift_tb.sv -- shift test through every scan chain
// ==========================================================================

`timescale 1ns/1ps

module scan_shift_tb;

`include "dut.vh"
`include "chains.vh"

    localparam real PERIOD = 10.0;
    localparam      SHIFTS = 2 * LONGEST + 8;

    reg [CHAIN_COUNT-1:0] sent [0:SHIFTS-1];
    reg [CHAIN_COUNT-1:0] seen [0:SHIFTS-1];

    integer chain;
    integer cycle;
    integer delay;
    integer measured;
    integer polarity;
    integer position;
    integer index;
    integer errors;
    integer unknown;
    integer ones;
    reg     matched;
    reg     expected;
    reg [31:0] draw;

    task fail(input string text);
        begin
            $display("FAIL %0s", text);
            errors = errors + 1;
        end
    endtask

    initial begin
        errors = 0;
        clk = 1'b0;
        test_mode = 1'b1;
        scan_en = 1'b1;
        scan_in = 0;
        #0.002;
        hold_functional_inputs;

        // Start state
        #4;
        sample_flops;
        unknown = 0;
        ones = 0;
        for (index = 0; index < FLOP_COUNT; index = index + 1) begin
            if (flop_qn[index] === 1'b1)
                ones = ones + 1;
            else if (flop_qn[index] !== 1'b0)
                unknown = unknown + 1;
        end
        $display("start state: %0d flops on %0d chains, %0d ones, %0d unknown", FLOP_COUNT, CHAIN_COUNT, ones, unknown);
        if (unknown != 0)
            fail("flops unknown at the start");

        // Shift a random stream through every chain
        for (cycle = 0; cycle < SHIFTS; cycle = cycle + 1) begin
            for (chain = 0; chain < CHAIN_COUNT; chain = chain + 1) begin
                draw = $random(sim_start.seed);
                sent[cycle][chain] = draw[16];
                scan_in[chain_port[chain]] = draw[16];
            end
            #(PERIOD / 2 - 0.5);
            for (chain = 0; chain < CHAIN_COUNT; chain = chain + 1)
                seen[cycle][chain] = scan_out[chain_port[chain]];
            #0.5 clk = 1'b1;
            #(PERIOD / 2) clk = 1'b0;
        end
        #1;

        // Length and polarity of each chain
        for (chain = 0; chain < CHAIN_COUNT; chain = chain + 1) begin
            unknown = 0;
            for (cycle = 0; cycle < SHIFTS; cycle = cycle + 1)
                if (seen[cycle][chain] !== 1'b0 && seen[cycle][chain] !== 1'b1)
                    unknown = unknown + 1;
            measured = -1;
            polarity = 0;
            for (delay = 1; delay <= LONGEST + 4 && measured < 0; delay = delay + 1) begin
                matched = 1'b1;
                for (cycle = delay; cycle < SHIFTS && matched; cycle = cycle + 1)
                    if (seen[cycle][chain] !== (sent[cycle - delay][chain] ^ seen[delay][chain] ^ sent[0][chain]))
                        matched = 1'b0;
                if (matched) begin
                    measured = delay;
                    polarity = seen[delay][chain] ^ sent[0][chain];
                end
            end
            $display("chain scan_in[%0d] to scan_out[%0d]: length %0d (netlist %0d), inversion %0d (netlist %0d), %0d unknown bits",
                     chain_port[chain], chain_port[chain], measured, chain_length[chain], polarity,
                     chain_parity[chain], unknown);
            if (unknown != 0)
                fail($sformatf("scan_out[%0d] unknown in %0d cycles", chain_port[chain], unknown));
            if (measured < 0)
                fail($sformatf("scan_out[%0d] does not return the pattern at any length", chain_port[chain]));
            else if (measured != chain_length[chain] || polarity != chain_parity[chain])
                fail($sformatf("scan_out[%0d] differs from the netlist's chain", chain_port[chain]));
        end

        // Each flop holds the bit that the netlist's chain order gives it
        sample_flops;
        unknown = 0;
        for (chain = 0; chain < CHAIN_COUNT; chain = chain + 1) begin
            for (position = 0; position < chain_length[chain]; position = position + 1) begin
                index = chain_first[chain] + position;
                expected = sent[SHIFTS - chain_length[chain] + position][chain] ^ chain_parity[chain] ^ flop_parity[index];
                if (flop_qn[index] !== expected) begin
                    if (unknown < 10)
                        $display("  %0s holds %b, expected %b", flop_name(index), flop_qn[index], expected);
                    unknown = unknown + 1;
                end
            end
        end
        if (unknown != 0)
            fail($sformatf("%0d flops hold a bit other than their chain position gives", unknown));

        if (errors == 0)
            $display("SCAN PASS");
        else
            $display("SCAN FAIL: %0d errors", errors);
        $finish;
    end

endmodule
