// ==========================================================================
// miter.sv -- original and mutated result queue side by side
// ==========================================================================

// Register outputs of one gj_fifo copy, as the miter script exposes them
`define FIFO_STATE(bus) \
    .write_pointer                    (bus[0]), \
    .read_pointer                     (bus[1]), \
    .stored                           (bus[3:2]), \
    .head_valid                       (bus[4]), \
    .ready                            (bus[5]), \
    .\g_slot[0].g_gate[0].part_data   (bus[37:6]), \
    .\g_slot[0].g_gate[1].part_data   (bus[69:38]), \
    .\g_slot[0].g_gate[2].part_data   (bus[101:70]), \
    .\g_slot[0].g_gate[3].part_data   (bus[133:102]), \
    .\g_slot[0].g_gate[4].part_data   (bus[165:134]), \
    .\g_slot[0].g_gate[5].part_data   (bus[197:166]), \
    .\g_slot[0].g_gate[6].part_data   (bus[229:198]), \
    .\g_slot[0].g_gate[7].part_data   (bus[232:230]), \
    .\g_head[0].part_data             (bus[264:233]), \
    .\g_head[1].part_data             (bus[296:265]), \
    .\g_head[2].part_data             (bus[328:297]), \
    .\g_head[3].part_data             (bus[360:329]), \
    .\g_head[4].part_data             (bus[392:361]), \
    .\g_head[5].part_data             (bus[424:393]), \
    .\g_head[6].part_data             (bus[456:425]), \
    .\g_head[7].part_data             (bus[459:457])

module gj_mutant13_miter (
    input         clk,
    input         rst,
    input         scan_en,
    input         in_enable,
    input         in_valid,
    input [226:0] in_data,
    input         out_ready
);

    localparam STATE_BITS = 460;

    wire [STATE_BITS-1:0] original_state;
    wire [STATE_BITS-1:0] mutant_state;
    wire                  original_in_ready;
    wire                  original_out_valid;
    wire [226:0]          original_out_data;
    wire                  mutant_in_ready;
    wire                  mutant_out_valid;
    wire [226:0]          mutant_out_data;

    // Copies
    gj_fifo original (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .in_enable (in_enable),
        .in_valid  (in_valid),
        .in_ready  (original_in_ready),
        .in_data   (in_data),
        .out_valid (original_out_valid),
        .out_ready (out_ready),
        .out_data  (original_out_data),
        `FIFO_STATE(original_state)
    );

    gj_fifo_mutant mutant (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .in_enable (in_enable),
        .in_valid  (in_valid),
        .in_ready  (mutant_in_ready),
        .in_data   (in_data),
        .out_valid (mutant_out_valid),
        .out_ready (out_ready),
        .out_data  (mutant_out_data),
        `FIFO_STATE(mutant_state)
    );

    // Clock and input timing
    wire [231:0] inputs = {rst, scan_en, in_enable, in_valid, in_data, out_ready};

    reg         clk_last;
    reg [231:0] inputs_last;
    reg         rst_last;
    reg         scan_en_last;

    wire rise = clk & !clk_last;

    always @($global_clock) begin
        clk_last <= clk;
        inputs_last <= inputs;
        rst_last <= rst;
        scan_en_last <= scan_en;
    end

    // Inputs move only together with a rising edge of clk, as if launched
    // from rising-edge registers with no delay.
    always @*
        if (!rise)
            assume (inputs == inputs_last);

    initial begin
        assume (!clk);
        assume (!clk_last);
    end

    // Common start state
    // Both copies start in one state, as a reset edge leaves it: every
    // control register at zero, data arbitrary. A start from any register
    // state would let the head load an undefined slot word (read_pointer 1
    // of a single slot), which the solver chooses apart in the two copies.
`ifndef AFTER_TEST
    initial begin
        assume (original_state == mutant_state);
        assume (original_state[5:0] == 6'd0);
    end
`endif

    // Scan enable
`ifdef SCAN_EN_LOW
    always @*
        assume (!scan_en);
`endif
`ifdef SCAN_SHIFT
    always @* begin
        assume (scan_en);
        assume (in_enable);
    end
`endif

    // Outputs at every step, so also just before every rising edge. The
    // scan shift trace must show its difference on a valid word.
`ifdef SCAN_SHIFT
    wire compare_data = original_out_valid;
`else
    wire compare_data = 1'b1;
`endif

`ifndef AFTER_TEST
    always @* begin
        assert (mutant_in_ready == original_in_ready);
        assert (mutant_out_valid == original_out_valid);
        if (compare_data)
            assert (mutant_out_data == original_out_data);
    end
`endif

    // Slot read with scan_en low, as a reachability check of the start
    // state and the input rules
`ifdef REACH
    always @*
        cover (original_state[3:2] == 2'd1 && original_out_valid && out_ready && !scan_en && !rst);
`endif

    // Outputs after scan shift
    // The copies start apart and may shift, after which the streams hold no
    // defined value. Outputs are compared once a reset edge with scan_en low
    // has passed, for as long as scan_en stays low, and out_data only with
    // out_valid.
`ifdef AFTER_TEST
    reg defined;

    initial
        assume (!defined);

    always @($global_clock)
        if (scan_en)
            defined <= 1'b0;
        else if (rise && rst_last && !scan_en_last)
            defined <= 1'b1;

    always @*
        if (defined) begin
            assert (mutant_in_ready == original_in_ready);
            assert (mutant_out_valid == original_out_valid);
            if (original_out_valid)
                assert (mutant_out_data == original_out_data);
        end
`endif

endmodule
