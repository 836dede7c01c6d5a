// ==========================================================================
// queue_miter.sv -- original and mutated output queue side by side
// ==========================================================================

// Outputs and registers of one gj_part_outq copy, as the miter script
// exposes them
`define QUEUE_PORTS(bus) \
    .clk          (clk), \
    .rst          (rst), \
    .push         (push), \
    .push_data    (push_data), \
    .pop          (pop), \
    .head         (bus[116:0]), \
    .valid        (bus[117]), \
    .valid_next   (bus[118]), \
    .count        (bus[122:119]), \
    .count_next   (bus[126:123]), \
    .write_index  (bus[129:127]), \
    .read_index   (bus[132:130]), \
    .\slot[0]     (bus[249:133]), \
    .\slot[1]     (bus[366:250]), \
    .\slot[2]     (bus[483:367]), \
    .\slot[3]     (bus[600:484]), \
    .\slot[4]     (bus[717:601]), \
    .\slot[5]     (bus[834:718]), \
    .\slot[6]     (bus[951:835])

module gj_queue_miter (
    input          clk,
    input          rst,
    input          push,
    input  [116:0] push_data,
    input          pop
);

    localparam BITS = 952;

    wire [BITS-1:0] original;
    wire [BITS-1:0] mutant;

    // Copies
    gj_part_outq original_queue (
        `QUEUE_PORTS(original)
    );

    gj_part_outq_mutant mutant_queue (
        `QUEUE_PORTS(mutant)
    );

    // Reset history
    reg reset_edge = 1'b0;
    reg reset_run  = 1'b0;

    always @(posedge clk) begin
        reset_edge <= rst;
        reset_run  <= reset_edge & rst;
    end

    // Common start state with a reset in the first cycle, as gj_part is
    // proved from. The indices start below 7 as they wrap at LAST_SLOT,
    // because a read past the seven slots gives each copy its own free word
    // in the model, where the netlist's mux gives both the same.
    initial begin
        assume (original == mutant);
        assume (rst);
        assume (original[129:127] != 3'd7);
        assume (original[132:130] != 3'd7);
    end

    // out_ready during a partition reset
    // In functional mode gj_clamp parks out_ready with park, which comes
    // from the same register value as part_rst (gj_power), so pop is low
    // in every cycle with rst high.
`ifndef OUT_READY_FREE
    always @*
        if (rst)
            assume (!pop);
`endif

    // Partition reset length
    // part_rst stays high for at least the four POWER_DOWN cycles or the
    // 16 POWER_UP cycles of gj_power with the partition clock running. Two
    // cycles are assumed here.
`ifndef SHORT_RESET
    always @*
        if (reset_edge && !reset_run)
            assume (rst);
`endif

    // Push after a reset edge
    // gj_part resets p4_spill and loads S_CLEAR, so neither source of the
    // queue's push is high in the next cycle (task context_push).
    always @*
        if (reset_edge)
            assume (!push);

    // Outputs and registers
    // valid drives only the partition port out_valid, which the top clamps
    // while rst is high, so it is compared while rst is low. The other
    // outputs feed gj_part's own logic and are compared in every cycle. The
    // registers are compared too, for the induction, except in the
    // bad-input runs. The indices never reach 7, as they wrap at LAST_SLOT.
`ifndef REACH
    always @* begin
        assert (mutant[116:0] == original[116:0]);
        assert (mutant[126:118] == original[126:118]);
        if (!rst)
            assert (mutant[117] == original[117]);
`ifndef PINS_ONLY
        assert (mutant[BITS-1:127] == original[BITS-1:127]);
        assert (original[129:127] != 3'd7);
        assert (original[132:130] != 3'd7);
`endif
    end
`endif

    // valid apart in a reset, as the mutant keeps a row over a reset edge
`ifdef REACH
    always @*
        cover (mutant[117] != original[117]);
`endif

endmodule
