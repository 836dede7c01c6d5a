// ==========================================================================
// gj_reset.v -- core and AXI4-Lite reset synchronization
// ==========================================================================

module gj_reset (
    input  wire clk,
    input  wire rst_n,
    input  wire axil_rst_n,
    input  wire lite_phase,
    output wire rst,
    output wire lite_rst,
    output wire lite_clear
);

    wire core_sync_n;
    wire lite_sync_n;
    wire core_steady;

    reg  [3:0] core_hold;
    reg        lite_reset;
    reg        lite_seen;
    reg  [1:0] core_clear_n;
    reg  [1:0] lite_clear_n;

    // Port synchronizers
    gj_sync u_core_sync (
        .clk (clk),
        .d   (rst_n),
        .q   (core_sync_n)
    );

    gj_sync u_lite_sync (
        .clk (clk),
        .d   (axil_rst_n),
        .q   (lite_sync_n)
    );

    // Core reset
    // Held four cycles past the synchronizer, so a minimum-length pulse on
    // rst_n still gives every clk register at least four reset cycles.
    always @(posedge clk) begin
        if (!core_sync_n)
            core_hold <= 4'b1111;
        else
            core_hold <= {core_hold[2:0], 1'b0};
    end

    assign rst = core_hold[3];

    // AXI4-Lite reset
    // It rises within a cycle of rst and is held over two lite_clk edges
    // after both resets end, because the divider stops during a core reset.
    // It is phase-qualified: it moves only at clk edges where lite_clk falls
    // (lite_phase high), so no AXI4-Lite register samples it on the edge
    // that moves it, and zero-delay simulation agrees with silicon.
    // A core reset seen for two cycles also loads it. A qualified edge has
    // set it by then, so the load only matters in four-state simulation,
    // where lite_phase is unknown until the divider hold acts.
    assign core_steady = !core_sync_n && core_hold[0];

    always @(posedge clk) begin
        if (lite_phase || core_steady) begin
            if (!core_sync_n || core_hold[3] || !lite_sync_n) begin
                lite_reset <= 1'b1;
                lite_seen  <= 1'b0;
            end else if (lite_reset) begin
                lite_reset <= !lite_seen;
                lite_seen  <= 1'b1;
            end
        end
    end

    assign lite_rst = lite_reset;

    // AXI4-Lite clear
    // Each reset pin clears its own two-stage chain at once, and the chain
    // lets go at the second clk edge with the pin high. lite_clear therefore
    // rises as soon as either pin falls, whatever lite_clk is doing, and
    // falls two clk edges after both pins are high, while lite_rst still
    // holds the cleared registers' next state at 0.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            core_clear_n <= 2'b00;
        else
            core_clear_n <= {core_clear_n[0], 1'b1};
    end

    always @(posedge clk or negedge axil_rst_n) begin
        if (!axil_rst_n)
            lite_clear_n <= 2'b00;
        else
            lite_clear_n <= {lite_clear_n[0], 1'b1};
    end

    assign lite_clear = !(core_clear_n[1] && lite_clear_n[1]);

endmodule
