// ==========================================================================
// gj_clkdiv.v -- lite_clk divider, scan gate and test mux
// ==========================================================================

module gj_clkdiv (
    input  wire clk,
    input  wire rst,
    input  wire scan_en,
    input  wire test_mode,
    output wire lite_clk,
    output wire lite_phase
);

    wire       divider_qn;
    wire       divider_next;
    wire       divider_gated;
    wire       divider_hold;
    reg  [2:0] rst_history;
    reg        phase_copy;

    // Instances named in the constraints
    //   u_lite_div   DFFHQNx1  CLK clk, QN to u_lite_gate/A          divider register, out of scan
    //   u_lite_gate  NOR2x1    B scan_en, Y                          lite_clk, clk divided by 2
    //   u_lite_mux   AO31x2    A1 clk, A2 test_mode, A3 scan_en, B   root of the lite_clk tree (Y)

    // Divider hold
    // In functional mode lite_clk stops at the first clk edge of a core
    // reset: the AXI4-Lite handshake registers are cleared by the reset pins
    // themselves (gj_reset, lite_clear), and the rest take lite_rst at the
    // lite_clk edges after the reset. lite_clk is thus known from the end of
    // a reset of the minimum length, from any start. The hold ends with rst,
    // so the restart phase is fixed.
    // In test mode the hold waits three cycles of rst. The history is kept
    // out of the scan chains and cleared while scan_en is high, so the hold
    // cannot act in the first three capture pulses whatever pattern was
    // loaded.
    always @(posedge clk) begin
        if (scan_en)
            rst_history <= 3'b000;
        else
            rst_history <= {rst_history[1:0], rst};
    end

    assign divider_hold = rst & (rst_history[2] | ~test_mode);

    // Divider register
    // The divider holds 0 during the hold and while scan_en is high, so both
    // mux inputs are low when scan_en falls.
    assign divider_next = divider_qn & ~divider_hold & ~scan_en;

    DFFHQNx1_ASAP7_75t_R u_lite_div (
        .CLK (clk),
        .D   (divider_next),
        .QN  (divider_qn)
    );

    // Phase register
    // lite_phase comes from an RTL twin of the divider, with the same next
    // state and the same holds, so both restart at 0 and toggle together.
    // Some simulators move the cell model's output before other clk
    // processes read it, so nothing on clk may read the cell itself.
    always @(posedge clk) begin
        phase_copy <= ~phase_copy & ~divider_hold & ~scan_en;
    end

    assign lite_phase = phase_copy;

    // Scan gate
    NOR2x1_ASAP7_75t_R u_lite_gate (
        .A (divider_qn),
        .B (scan_en),
        .Y (divider_gated)
    );

    // Test mux
    // The kit has no mux cell. An AO31 passes clk when test_mode and scan_en
    // are both high and the gate output otherwise, which is 0 in that case.
    AO31x2_ASAP7_75t_R u_lite_mux (
        .A1 (clk),
        .A2 (test_mode),
        .A3 (scan_en),
        .B  (divider_gated),
        .Y  (lite_clk)
    );

endmodule
