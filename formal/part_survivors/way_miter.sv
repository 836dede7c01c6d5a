// ==========================================================================
// way_miter.sv -- original and mutated table way side by side
// ==========================================================================

// Outputs, SRAM pins and registers of one gj_part_way copy, as the miter
// script exposes them
`define WAY_PORTS(bus) \
    .clk              (clk), \
    .rst              (rst), \
    .cycle            (cycle), \
    .read_now         (read_now), \
    .clear_now        (clear_now), \
    .access_set       (access_set), \
    .read_next        (read_next), \
    .capture          (capture), \
    .push             (push), \
    .push_set         (push_set), \
    .push_row         (push_row), \
    .push_deadline    (push_deadline), \
    .lookup_set       (lookup_set), \
    .lookup_key       (lookup_key), \
    .\u_sram.rdata    (read_data), \
    .newest_valid     (bus[0]), \
    .newest_hit       (bus[1]), \
    .newest_count     (bus[33:2]), \
    .newest_sum       (bus[81:34]), \
    .read_row         (bus[194:82]), \
    .force_free       (bus[195]), \
    .pending          (bus[196]), \
    .pending_next     (bus[197]), \
    .\u_sram.ce       (bus[198]), \
    .\u_sram.we       (bus[199]), \
    .\u_sram.addr     (bus[207:200]), \
    .\u_sram.wdata    (bus[335:208]), \
    .hist_valid       (bus[336]), \
    .hist_set         (bus[344:337]), \
    .hist_row         (bus[457:345]), \
    .slot_valid       (bus[460:458]), \
    .slot_set         (bus[484:461]), \
    .slot_row         (bus[823:485]), \
    .slot_deadline    (bus[832:824])

module gj_way_miter (
    input          clk,
    input          rst,
    input  [2:0]   cycle,
    input          read_now,
    input          clear_now,
    input  [7:0]   access_set,
    input          read_next,
    input          capture,
    input          push,
    input  [7:0]   push_set,
    input  [112:0] push_row,
    input  [2:0]   push_deadline,
    input  [7:0]   lookup_set,
    input  [31:0]  lookup_key,
    input  [127:0] read_data
);

    localparam BITS = 833;

    wire [BITS-1:0] original;
    wire [BITS-1:0] mutant;

    // Copies
    // Both read one free SRAM word per cycle. Equal SRAM pins in every
    // cycle keep two real SRAMs equal, so the free word covers them.
    gj_part_way original_way (
        `WAY_PORTS(original)
    );

    gj_part_way_mutant mutant_way (
        `WAY_PORTS(mutant)
    );

    // Slot fields
    wire [2:0]   original_valid   = original[460:458];
    wire [15:0]  original_set_low = original[476:461];
    wire [7:0]   original_set_2   = original[484:477];
    wire [225:0] original_row_low = original[710:485];
    wire [112:0] original_row_2   = original[823:711];
    wire [5:0]   original_due_low = original[829:824];
    wire [2:0]   original_due_2   = original[832:830];
    wire [15:0]  mutant_set_low   = mutant[476:461];
    wire [7:0]   mutant_set_2     = mutant[484:477];
    wire [225:0] mutant_row_low   = mutant[710:485];
    wire [112:0] mutant_row_2     = mutant[823:711];
    wire [5:0]   mutant_due_low   = mutant[829:824];
    wire [2:0]   mutant_due_2     = mutant[832:830];

    wire original_write_now = original_valid[0] & ~read_now & ~clear_now;

    // Common start state with a reset in the first cycle
    initial begin
        assume (original == mutant);
        assume (rst);
    end

    reg after_reset = 1'b0;

    always @(posedge clk)
        after_reset <= 1'b1;

    // Write queue rule of gj_part
    // From the second cycle on, slot 2 is valid only in a cycle that writes
    // slot 0, as the task context_ways proves for every way of gj_part.
`ifndef NO_RULE
    always @*
        if (after_reset)
            assume (!(original_valid[2] && !original_write_now));
`endif

    // Outputs, SRAM pins and registers
    // Bits 0 to 335 are the outputs and SRAM pins. The registers are
    // compared too, for the induction, except in the bad-input runs, whose
    // traces must show a difference at the pins. Slots 0 and 1 must match
    // always, slot 2 only while it is valid.
`ifndef REACH
    always @* begin
        assert (mutant[335:0] == original[335:0]);
`ifndef PINS_ONLY
        assert (mutant[460:336] == original[460:336]);
        assert (mutant_set_low == original_set_low);
        assert (mutant_row_low == original_row_low);
        assert (mutant_due_low == original_due_low);
        if (original_valid[2]) begin
            assert (mutant_set_2 == original_set_2);
            assert (mutant_row_2 == original_row_2);
            assert (mutant_due_2 == original_due_2);
        end
`endif
    end
`endif

    // Slot 2 in use, and the mutated slot apart from the original's
`ifdef REACH
    always @*
        if (after_reset) begin
            cover (original_valid[2] && original_write_now && push);
            cover (!original_valid[2] && {mutant_set_2, mutant_row_2, mutant_due_2} !=
                                         {original_set_2, original_row_2, original_due_2});
        end
`endif

endmodule
