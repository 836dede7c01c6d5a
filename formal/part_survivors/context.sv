// ==========================================================================
// context.sv -- write queue and output queue rules inside gj_part
// ==========================================================================

module gj_part_context (
    input          clk,
    input          rst,
    input          in_valid,
    input  [31:0]  in_key,
    input  [31:0]  in_count,
    input  [47:0]  in_sum,
    input  [7:0]   in_set,
    input  [2:0]   in_way,
    input  [1:0]   in_sub,
    input  [1:0]   in_level,
    input          out_ready,
    input          ctl_drain,
    input  [3:0]   scan_in,
    input          scan_en,
    input          test_mode,
    input  [511:0] read_data
);

    wire [11:0] slot_valid;
    wire [3:0]  write_now;
    wire        queue_push;

    // Partition with its SRAMs cut out
    // The read data of every way is free in every cycle, which covers any
    // table contents and any read timing.
    gj_part dut (
        .clk                             (clk),
        .rst                             (rst),
        .in_valid                        (in_valid),
        .in_key                          (in_key),
        .in_count                        (in_count),
        .in_sum                          (in_sum),
        .in_set                          (in_set),
        .in_way                          (in_way),
        .in_sub                          (in_sub),
        .in_level                        (in_level),
        .out_ready                       (out_ready),
        .ctl_drain                       (ctl_drain),
        .scan_in                         (scan_in),
        .scan_en                         (scan_en),
        .test_mode                       (test_mode),
        .\gen_way[0].u_way.u_sram.rdata  (read_data[127:0]),
        .\gen_way[1].u_way.u_sram.rdata  (read_data[255:128]),
        .\gen_way[2].u_way.u_sram.rdata  (read_data[383:256]),
        .\gen_way[3].u_way.u_sram.rdata  (read_data[511:384]),
        .\gen_way[0].u_way.slot_valid    (slot_valid[2:0]),
        .\gen_way[1].u_way.slot_valid    (slot_valid[5:3]),
        .\gen_way[2].u_way.slot_valid    (slot_valid[8:6]),
        .\gen_way[3].u_way.slot_valid    (slot_valid[11:9]),
        .\gen_way[0].u_way.write_now     (write_now[0]),
        .\gen_way[1].u_way.write_now     (write_now[1]),
        .\gen_way[2].u_way.write_now     (write_now[2]),
        .\gen_way[3].u_way.write_now     (write_now[3]),
        .queue_push                      (queue_push)
    );

    // Reset in the first cycle
    // The rules are checked from the second cycle on, after that reset
    // edge. reset_edge marks a cycle that follows a reset edge.
    initial
        assume (rst);

    reg after_reset = 1'b0;
    reg reset_edge  = 1'b0;

    always @(posedge clk) begin
        after_reset <= 1'b1;
        reset_edge  <= rst;
    end

    // Write queue rule
    // A third queued row is never held over a cycle. Whenever slot 2 is
    // valid, slot 0 is written in the same cycle.
`ifdef WAYS
    always @*
        if (after_reset) begin
            assert (!(slot_valid[2] && !write_now[0]));
            assert (!(slot_valid[5] && !write_now[1]));
            assert (!(slot_valid[8] && !write_now[2]));
            assert (!(slot_valid[11] && !write_now[3]));
        end
`endif

    // Output queue rule
    // Nothing is pushed into the output queue in a cycle that follows a
    // reset edge.
`ifdef PUSH_RULE
    always @*
        if (reset_edge)
            assert (!queue_push);
`endif

    // Slot 2 of every way in use
    // Checked by a bounded search that must find this assertion violated,
    // which gives a trace with slot 2 valid in all four ways at once.
`ifdef REACH
    always @*
        if (after_reset)
            assert (!(slot_valid[2] && slot_valid[5] && slot_valid[8] && slot_valid[11]));
`endif

endmodule
