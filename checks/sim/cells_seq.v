// ==========================================================================
// cells_seq.v -- ASAP7 flops and clock gates for gate-level checks
// ==========================================================================

`timescale 1ns/1ps

// Start state
// Every flop and clock gate latch draws its start value from one seed at
// 1 ps, or starts unknown with +x_start.
module sim_start;
    integer seed;
    reg     unknown;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        unknown = $test$plusargs("x_start");
    end
endmodule

// --------------------------------------------------------------------------
// Scan flop
// --------------------------------------------------------------------------

// QN moves 20 ps after the edge. The lite_clk divider has no such delay,
// so registers on lite_clk sample the same values as those on clk, as the
// balanced trees make them do in silicon. An edge to or from X loads X
// unless the flop already holds the new value. Clocks leave X at 1 ps as
// the start values are drawn, and those edges load nothing.
`define GJ_SCAN_FLOP(name)                                              \
module name (QN, D, SE, SI, CLK);                                       \
    output reg QN;                                                      \
    input      D, SE, SI, CLK;                                          \
    wire       next_qn = ~(SE ? SI : D);                                \
    reg        clk_last;                                                \
    reg [31:0] draw;                                                    \
    initial begin                                                       \
        #0.001;                                                         \
        draw = $random(sim_start.seed);                                 \
        QN = sim_start.unknown ? 1'bx : draw[16];                       \
    end                                                                 \
    always @(CLK) begin                                                 \
        if (CLK === 1'b1 && clk_last === 1'b0)                          \
            QN <= #0.02 next_qn;                                        \
        else if (CLK !== clk_last && CLK !== 1'b0 && clk_last !== 1'b1  \
                 && $realtime > 0.001)                                  \
            QN <= #0.02 (QN === next_qn) ? QN : 1'bx;                   \
        clk_last = CLK;                                                 \
    end                                                                 \
endmodule

// --------------------------------------------------------------------------
// Plain flop
// --------------------------------------------------------------------------

`define GJ_PLAIN_FLOP(name)                                             \
module name (QN, D, CLK);                                               \
    output reg QN;                                                      \
    input      D, CLK;                                                  \
    wire       next_qn = ~D;                                            \
    reg        clk_last;                                                \
    reg [31:0] draw;                                                    \
    initial begin                                                       \
        #0.001;                                                         \
        draw = $random(sim_start.seed);                                 \
        QN = sim_start.unknown ? 1'bx : draw[16];                       \
    end                                                                 \
    always @(CLK) begin                                                 \
        if (CLK === 1'b1 && clk_last === 1'b0)                          \
            QN <= next_qn;                                              \
        else if (CLK !== clk_last && CLK !== 1'b0 && clk_last !== 1'b1  \
                 && $realtime > 0.001)                                  \
            QN <= (QN === next_qn) ? QN : 1'bx;                         \
        clk_last = CLK;                                                 \
    end                                                                 \
endmodule

// --------------------------------------------------------------------------
// Flop with asynchronous set and reset
// --------------------------------------------------------------------------

// RESETN low gives QN 1 and SETN low gives QN 0, both low QN 0, as the
// Liberty function says. Clocked updates move QN 20 ps after the edge, as
// in the scan flop.
`define GJ_CLEAR_FLOP(name)                                             \
module name (QN, D, CLK, RESETN, SETN);                                 \
    output reg QN;                                                      \
    input      D, CLK, RESETN, SETN;                                    \
    wire       next_qn = ~D;                                            \
    reg        clk_last;                                                \
    reg [31:0] draw;                                                    \
    task force_state;                                                   \
        begin                                                           \
            if (SETN === 1'b0)                                          \
                QN = 1'b0;                                              \
            else if (RESETN === 1'b0)                                   \
                QN = 1'b1;                                              \
            else if (SETN !== 1'b1 && QN !== 1'b0)                      \
                QN = 1'bx;                                              \
            else if (RESETN !== 1'b1 && QN !== 1'b1)                    \
                QN = 1'bx;                                              \
        end                                                             \
    endtask                                                             \
    initial begin                                                       \
        #0.001;                                                         \
        draw = $random(sim_start.seed);                                 \
        QN = sim_start.unknown ? 1'bx : draw[16];                       \
        force_state;                                                    \
    end                                                                 \
    always @(RESETN or SETN)                                            \
        if ($realtime > 0.001)                                          \
            force_state;                                                \
    always @(CLK) begin                                                 \
        if (RESETN === 1'b1 && SETN === 1'b1) begin                     \
            if (CLK === 1'b1 && clk_last === 1'b0)                      \
                QN <= #0.02 next_qn;                                    \
            else if (CLK !== clk_last && CLK !== 1'b0                   \
                     && clk_last !== 1'b1 && $realtime > 0.001)         \
                QN <= #0.02 (QN === next_qn) ? QN : 1'bx;               \
        end                                                             \
        clk_last = CLK;                                                 \
    end                                                                 \
endmodule

// --------------------------------------------------------------------------
// Clock gate
// --------------------------------------------------------------------------

// The kit's model of ICG latches the delayed copies of its inputs that
// its timing checks would give, and in Icarus its GCLK stays low.
`define GJ_CLOCK_GATE(name)                                             \
module name (GCLK, ENA, SE, CLK);                                       \
    output GCLK;                                                        \
    input  ENA, SE, CLK;                                                \
    reg    enable;                                                      \
    reg [31:0] draw;                                                    \
    initial begin                                                       \
        #0.001;                                                         \
        draw = $random(sim_start.seed);                                 \
        if (CLK !== 1'b0)                                               \
            enable = sim_start.unknown ? 1'bx : draw[16];               \
    end                                                                 \
    always @(CLK or ENA or SE) begin                                    \
        if (CLK === 1'b0)                                               \
            enable = ENA | SE;                                          \
        else if (CLK !== 1'b1 && enable !== (ENA | SE))                 \
            enable = 1'bx;                                              \
    end                                                                 \
    assign GCLK = CLK & enable;                                         \
endmodule

// ==========================================================================
// Cells
// ==========================================================================

`GJ_SCAN_FLOP(SDFHx1_ASAP7_75t_R)
`GJ_SCAN_FLOP(SDFHx2_ASAP7_75t_R)
`GJ_SCAN_FLOP(SDFHx3_ASAP7_75t_R)
`GJ_SCAN_FLOP(SDFHx4_ASAP7_75t_R)
`GJ_SCAN_FLOP(SDFHx1_ASAP7_75t_L)
`GJ_SCAN_FLOP(SDFHx2_ASAP7_75t_L)
`GJ_SCAN_FLOP(SDFHx3_ASAP7_75t_L)
`GJ_SCAN_FLOP(SDFHx4_ASAP7_75t_L)
`GJ_SCAN_FLOP(SDFHx1_ASAP7_75t_SL)
`GJ_SCAN_FLOP(SDFHx2_ASAP7_75t_SL)
`GJ_SCAN_FLOP(SDFHx3_ASAP7_75t_SL)
`GJ_SCAN_FLOP(SDFHx4_ASAP7_75t_SL)

`GJ_PLAIN_FLOP(DFFHQNx1_ASAP7_75t_R)
`GJ_PLAIN_FLOP(DFFHQNx2_ASAP7_75t_R)
`GJ_PLAIN_FLOP(DFFHQNx3_ASAP7_75t_R)
`GJ_PLAIN_FLOP(DFFHQNx1_ASAP7_75t_L)
`GJ_PLAIN_FLOP(DFFHQNx2_ASAP7_75t_L)
`GJ_PLAIN_FLOP(DFFHQNx3_ASAP7_75t_L)
`GJ_PLAIN_FLOP(DFFHQNx1_ASAP7_75t_SL)
`GJ_PLAIN_FLOP(DFFHQNx2_ASAP7_75t_SL)
`GJ_PLAIN_FLOP(DFFHQNx3_ASAP7_75t_SL)

`GJ_CLEAR_FLOP(DFFASRHQNx1_ASAP7_75t_R)
`GJ_CLEAR_FLOP(DFFASRHQNx1_ASAP7_75t_L)
`GJ_CLEAR_FLOP(DFFASRHQNx1_ASAP7_75t_SL)

`GJ_CLOCK_GATE(ICGx1_ASAP7_75t_R)
`GJ_CLOCK_GATE(ICGx2_ASAP7_75t_R)
`GJ_CLOCK_GATE(ICGx3_ASAP7_75t_R)
`GJ_CLOCK_GATE(ICGx4_ASAP7_75t_R)
`GJ_CLOCK_GATE(ICGx1_ASAP7_75t_L)
`GJ_CLOCK_GATE(ICGx2_ASAP7_75t_L)
`GJ_CLOCK_GATE(ICGx3_ASAP7_75t_L)
`GJ_CLOCK_GATE(ICGx4_ASAP7_75t_L)
`GJ_CLOCK_GATE(ICGx1_ASAP7_75t_SL)
`GJ_CLOCK_GATE(ICGx2_ASAP7_75t_SL)
`GJ_CLOCK_GATE(ICGx3_ASAP7_75t_SL)
`GJ_CLOCK_GATE(ICGx4_ASAP7_75t_SL)
