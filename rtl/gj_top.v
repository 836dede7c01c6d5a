// ==========================================================================
// gj_top.v -- groupjoin unit top level
// ==========================================================================

module gj_top (
    input          clk,
    input          rst_n,

    input  [255:0] s_tuple_tdata,
    input  [3:0]   s_tuple_tkeep,
    input          s_tuple_tlast,
    input          s_tuple_tvalid,
    output         s_tuple_tready,

    input  [255:0] s_spill_tdata,
    input          s_spill_tvalid,
    output         s_spill_tready,

    output [255:0] m_spill_tdata,
    output [1:0]   m_spill_tdest,
    output [1:0]   m_spill_tuser,
    output         m_spill_tlast,
    output         m_spill_tvalid,
    input          m_spill_tready,

    output [255:0] m_result_tdata,
    output         m_result_tlast,
    output         m_result_tvalid,
    input          m_result_tready,

    input  [7:0]   s_axil_awaddr,
    input          s_axil_awvalid,
    output         s_axil_awready,
    input  [31:0]  s_axil_wdata,
    input  [3:0]   s_axil_wstrb,
    input          s_axil_wvalid,
    output         s_axil_wready,
    output [1:0]   s_axil_bresp,
    output         s_axil_bvalid,
    input          s_axil_bready,
    input  [7:0]   s_axil_araddr,
    input          s_axil_arvalid,
    output         s_axil_arready,
    output [31:0]  s_axil_rdata,
    output [1:0]   s_axil_rresp,
    output         s_axil_rvalid,
    input          s_axil_rready,

    output         axil_aclk,
    input          axil_rst_n,

    input          pm_off_req,
    output         pm_off_ack,

    // Chains 16 to 19 are stitched after synthesis
    // verilator lint_off UNUSEDSIGNAL
    input  [19:0]  scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output [19:0]  scan_out,
    input          scan_en,
    input          test_mode
);

    // ----------------------------------------------------------------------
    // Clocks and resets
    // ----------------------------------------------------------------------

    wire rst;
    wire lite_rst;
    wire lite_clear;
    wire lite_clk;
    wire lite_phase;

    gj_reset u_reset (
        .clk        (clk),
        .rst_n      (rst_n),
        .axil_rst_n (axil_rst_n),
        .lite_phase (lite_phase),
        .rst        (rst),
        .lite_rst   (lite_rst),
        .lite_clear (lite_clear)
    );

    gj_clkdiv u_clkdiv (
        .clk        (clk),
        .rst        (rst),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .lite_clk   (lite_clk),
        .lite_phase (lite_phase)
    );

    assign axil_aclk = lite_clk;

    // ----------------------------------------------------------------------
    // Control and power
    // ----------------------------------------------------------------------

    wire        powered;
    wire        off_req;
    wire        pass_active;
    wire        in_tuple_en;
    wire        in_spill_en;
    wire [1:0]  pass_level;
    wire        pass_start;
    wire [31:0] read_beats;
    wire        in_last;
    wire [2:0]  in_rows;
    wire        datapath_idle;
    wire        flush_start;
    wire        flush_done;
    wire        drain_start;
    wire        drain_done;
    wire [1:0]  spill_rows;
    wire [1:0]  spill_sub;
    wire        overflow;
    wire [1:0]  result_rows;

    gj_ctrl u_ctrl (
        .clk            (clk),
        .lite_clk       (lite_clk),
        .rst            (rst),
        .lite_rst       (lite_rst),
        .lite_clear     (lite_clear),
        .s_axil_awaddr  (s_axil_awaddr),
        .s_axil_awvalid (s_axil_awvalid),
        .s_axil_awready (s_axil_awready),
        .s_axil_wdata   (s_axil_wdata),
        .s_axil_wstrb   (s_axil_wstrb),
        .s_axil_wvalid  (s_axil_wvalid),
        .s_axil_wready  (s_axil_wready),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (s_axil_bready),
        .s_axil_araddr  (s_axil_araddr),
        .s_axil_arvalid (s_axil_arvalid),
        .s_axil_arready (s_axil_arready),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (s_axil_rready),
        .powered        (powered),
        .off_req        (off_req),
        .pass_active    (pass_active),
        .in_tuple_en    (in_tuple_en),
        .in_spill_en    (in_spill_en),
        .pass_level     (pass_level),
        .pass_start     (pass_start),
        .read_beats     (read_beats),
        .in_last        (in_last),
        .in_rows        (in_rows),
        .datapath_idle  (datapath_idle),
        .flush_start    (flush_start),
        .flush_done     (flush_done),
        .drain_start    (drain_start),
        .drain_done     (drain_done),
        .spill_rows     (spill_rows),
        .spill_sub      (spill_sub),
        .overflow       (overflow),
        .result_rows    (result_rows)
    );

    wire       clamp_en;
    wire       park;
    wire       part_clk_en;
    wire       part_rst;
    wire [3:0] part_in_ready;

    gj_power u_power (
        .clk           (clk),
        .rst           (rst),
        .pm_off_req    (pm_off_req),
        .test_mode     (test_mode),
        .pass_active   (pass_active),
        .part_in_ready (part_in_ready),
        .pm_off_ack    (pm_off_ack),
        .off_req       (off_req),
        .powered       (powered),
        .clamp_en      (clamp_en),
        .park          (park),
        .part_clk_en   (part_clk_en),
        .part_rst      (part_rst)
    );

    // ----------------------------------------------------------------------
    // Ingress
    // ----------------------------------------------------------------------

    wire [3:0]      lane_valid;
    wire [3:0]      lane_room;
    wire [4*32-1:0] lane_key;
    wire [4*32-1:0] lane_count;
    wire [4*48-1:0] lane_sum;
    wire            ingress_idle;

    gj_ingress u_ingress (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .s_tuple_tdata  (s_tuple_tdata),
        .s_tuple_tkeep  (s_tuple_tkeep),
        .s_tuple_tlast  (s_tuple_tlast),
        .s_tuple_tvalid (s_tuple_tvalid),
        .s_tuple_tready (s_tuple_tready),
        .s_spill_tdata  (s_spill_tdata),
        .s_spill_tvalid (s_spill_tvalid),
        .s_spill_tready (s_spill_tready),
        .in_tuple_en    (in_tuple_en),
        .in_spill_en    (in_spill_en),
        .pass_start     (pass_start),
        .read_beats     (read_beats),
        .in_last        (in_last),
        .in_rows        (in_rows),
        .idle           (ingress_idle),
        .lane_valid     (lane_valid),
        .lane_room      (lane_room),
        .lane_key       (lane_key),
        .lane_count     (lane_count),
        .lane_sum       (lane_sum)
    );

    // ----------------------------------------------------------------------
    // Crossbar
    // ----------------------------------------------------------------------

    wire [3:0]      part_in_valid;
    wire [3:0]      part_in_take;
    wire [4*32-1:0] part_in_key;
    wire [4*32-1:0] part_in_count;
    wire [4*48-1:0] part_in_sum;
    wire [4*8-1:0]  part_in_set;
    wire [4*3-1:0]  part_in_way;
    wire [4*2-1:0]  part_in_sub;
    wire            xbar_idle;

    gj_xbar u_xbar (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .lane_valid     (lane_valid),
        .lane_room      (lane_room),
        .lane_key       (lane_key),
        .lane_count     (lane_count),
        .lane_sum       (lane_sum),
        .level          (pass_level),
        .part_valid     (part_in_valid),
        .part_ready     (part_in_take),
        .part_key       (part_in_key),
        .part_count     (part_in_count),
        .part_sum       (part_in_sum),
        .part_set       (part_in_set),
        .part_way       (part_in_way),
        .part_sub       (part_in_sub),
        .idle           (xbar_idle)
    );

    // A parked partition sees no valid, so the queue must not pop either
    assign part_in_take = part_in_ready & {4{~park}};

    // ----------------------------------------------------------------------
    // Partitions, clock gates, clamps and parking
    // ----------------------------------------------------------------------

    // pin_ signals are at the partition pins, part_ signals on the top side
    // of the clamps and parking.
    wire [3:0]      part_clk;
    wire [3:0]      part_out_valid;
    wire [3:0]      part_out_ready;
    wire [3:0]      part_out_kind;
    wire [4*32-1:0] part_out_key;
    wire [4*32-1:0] part_out_count;
    wire [4*48-1:0] part_out_sum;
    wire [4*2-1:0]  part_out_sub;
    wire [4*2-1:0]  part_out_level;
    wire [3:0]      part_busy;

    wire [3:0]      pin_in_valid;
    wire [3:0]      pin_in_ready;
    wire [4*32-1:0] pin_in_key;
    wire [4*32-1:0] pin_in_count;
    wire [4*48-1:0] pin_in_sum;
    wire [4*8-1:0]  pin_in_set;
    wire [4*3-1:0]  pin_in_way;
    wire [4*2-1:0]  pin_in_sub;
    wire [4*2-1:0]  pin_in_level;
    wire [3:0]      pin_out_valid;
    wire [3:0]      pin_out_ready;
    wire [3:0]      pin_out_kind;
    wire [4*32-1:0] pin_out_key;
    wire [4*32-1:0] pin_out_count;
    wire [4*48-1:0] pin_out_sum;
    wire [4*2-1:0]  pin_out_sub;
    wire [4*2-1:0]  pin_out_level;
    wire [3:0]      pin_ctl_drain;
    wire [3:0]      pin_sts_busy;
    wire [4*4-1:0]  pin_scan_in;
    wire [4*4-1:0]  pin_scan_out;
    wire [3:0]      pin_scan_en;
    wire [3:0]      pin_test_mode;

    genvar part;
    generate
        for (part = 0; part < 4; part = part + 1) begin : g_part
            gj_clkgate u_part_cg (
                .clk         (clk),
                .enable      (part_clk_en),
                .test_enable (test_mode),
                .gclk        (part_clk[part])
            );

            gj_clamp u_clamp (
                .clamp_en       (clamp_en),
                .park           (park),
                .part_in_ready  (pin_in_ready[part]),
                .part_out_valid (pin_out_valid[part]),
                .part_out_kind  (pin_out_kind[part]),
                .part_out_key   (pin_out_key[32*part +: 32]),
                .part_out_count (pin_out_count[32*part +: 32]),
                .part_out_sum   (pin_out_sum[48*part +: 48]),
                .part_out_sub   (pin_out_sub[2*part +: 2]),
                .part_out_level (pin_out_level[2*part +: 2]),
                .part_sts_busy  (pin_sts_busy[part]),
                .part_scan_out  (pin_scan_out[4*part +: 4]),
                .in_ready       (part_in_ready[part]),
                .out_valid      (part_out_valid[part]),
                .out_kind       (part_out_kind[part]),
                .out_key        (part_out_key[32*part +: 32]),
                .out_count      (part_out_count[32*part +: 32]),
                .out_sum        (part_out_sum[48*part +: 48]),
                .out_sub        (part_out_sub[2*part +: 2]),
                .out_level      (part_out_level[2*part +: 2]),
                .sts_busy       (part_busy[part]),
                .scan_out       (scan_out[4*part +: 4]),
                .in_valid       (part_in_valid[part]),
                .in_key         (part_in_key[32*part +: 32]),
                .in_count       (part_in_count[32*part +: 32]),
                .in_sum         (part_in_sum[48*part +: 48]),
                .in_set         (part_in_set[8*part +: 8]),
                .in_way         (part_in_way[3*part +: 3]),
                .in_sub         (part_in_sub[2*part +: 2]),
                .in_level       (pass_level),
                .out_ready      (part_out_ready[part]),
                .ctl_drain      (drain_start),
                .scan_in        (scan_in[4*part +: 4]),
                .scan_en        (scan_en),
                .test_mode      (test_mode),
                .part_in_valid  (pin_in_valid[part]),
                .part_in_key    (pin_in_key[32*part +: 32]),
                .part_in_count  (pin_in_count[32*part +: 32]),
                .part_in_sum    (pin_in_sum[48*part +: 48]),
                .part_in_set    (pin_in_set[8*part +: 8]),
                .part_in_way    (pin_in_way[3*part +: 3]),
                .part_in_sub    (pin_in_sub[2*part +: 2]),
                .part_in_level  (pin_in_level[2*part +: 2]),
                .part_out_ready (pin_out_ready[part]),
                .part_ctl_drain (pin_ctl_drain[part]),
                .part_scan_in   (pin_scan_in[4*part +: 4]),
                .part_scan_en   (pin_scan_en[part]),
                .part_test_mode (pin_test_mode[part])
            );
        end
    endgenerate

    // Top chains
    assign scan_out[19:16] = 4'd0;

    // Partitions
    gj_part u_part0 (
        .clk       (part_clk[0]),
        .rst       (part_rst),
        .in_valid  (pin_in_valid[0]),
        .in_ready  (pin_in_ready[0]),
        .in_key    (pin_in_key[32*0 +: 32]),
        .in_count  (pin_in_count[32*0 +: 32]),
        .in_sum    (pin_in_sum[48*0 +: 48]),
        .in_set    (pin_in_set[8*0 +: 8]),
        .in_way    (pin_in_way[3*0 +: 3]),
        .in_sub    (pin_in_sub[2*0 +: 2]),
        .in_level  (pin_in_level[2*0 +: 2]),
        .out_valid (pin_out_valid[0]),
        .out_ready (pin_out_ready[0]),
        .out_kind  (pin_out_kind[0]),
        .out_key   (pin_out_key[32*0 +: 32]),
        .out_count (pin_out_count[32*0 +: 32]),
        .out_sum   (pin_out_sum[48*0 +: 48]),
        .out_sub   (pin_out_sub[2*0 +: 2]),
        .out_level (pin_out_level[2*0 +: 2]),
        .ctl_drain (pin_ctl_drain[0]),
        .sts_busy  (pin_sts_busy[0]),
        .scan_in   (pin_scan_in[4*0 +: 4]),
        .scan_out  (pin_scan_out[4*0 +: 4]),
        .scan_en   (pin_scan_en[0]),
        .test_mode (pin_test_mode[0])
    );

    gj_part u_part1 (
        .clk       (part_clk[1]),
        .rst       (part_rst),
        .in_valid  (pin_in_valid[1]),
        .in_ready  (pin_in_ready[1]),
        .in_key    (pin_in_key[32*1 +: 32]),
        .in_count  (pin_in_count[32*1 +: 32]),
        .in_sum    (pin_in_sum[48*1 +: 48]),
        .in_set    (pin_in_set[8*1 +: 8]),
        .in_way    (pin_in_way[3*1 +: 3]),
        .in_sub    (pin_in_sub[2*1 +: 2]),
        .in_level  (pin_in_level[2*1 +: 2]),
        .out_valid (pin_out_valid[1]),
        .out_ready (pin_out_ready[1]),
        .out_kind  (pin_out_kind[1]),
        .out_key   (pin_out_key[32*1 +: 32]),
        .out_count (pin_out_count[32*1 +: 32]),
        .out_sum   (pin_out_sum[48*1 +: 48]),
        .out_sub   (pin_out_sub[2*1 +: 2]),
        .out_level (pin_out_level[2*1 +: 2]),
        .ctl_drain (pin_ctl_drain[1]),
        .sts_busy  (pin_sts_busy[1]),
        .scan_in   (pin_scan_in[4*1 +: 4]),
        .scan_out  (pin_scan_out[4*1 +: 4]),
        .scan_en   (pin_scan_en[1]),
        .test_mode (pin_test_mode[1])
    );

    gj_part u_part2 (
        .clk       (part_clk[2]),
        .rst       (part_rst),
        .in_valid  (pin_in_valid[2]),
        .in_ready  (pin_in_ready[2]),
        .in_key    (pin_in_key[32*2 +: 32]),
        .in_count  (pin_in_count[32*2 +: 32]),
        .in_sum    (pin_in_sum[48*2 +: 48]),
        .in_set    (pin_in_set[8*2 +: 8]),
        .in_way    (pin_in_way[3*2 +: 3]),
        .in_sub    (pin_in_sub[2*2 +: 2]),
        .in_level  (pin_in_level[2*2 +: 2]),
        .out_valid (pin_out_valid[2]),
        .out_ready (pin_out_ready[2]),
        .out_kind  (pin_out_kind[2]),
        .out_key   (pin_out_key[32*2 +: 32]),
        .out_count (pin_out_count[32*2 +: 32]),
        .out_sum   (pin_out_sum[48*2 +: 48]),
        .out_sub   (pin_out_sub[2*2 +: 2]),
        .out_level (pin_out_level[2*2 +: 2]),
        .ctl_drain (pin_ctl_drain[2]),
        .sts_busy  (pin_sts_busy[2]),
        .scan_in   (pin_scan_in[4*2 +: 4]),
        .scan_out  (pin_scan_out[4*2 +: 4]),
        .scan_en   (pin_scan_en[2]),
        .test_mode (pin_test_mode[2])
    );

    gj_part u_part3 (
        .clk       (part_clk[3]),
        .rst       (part_rst),
        .in_valid  (pin_in_valid[3]),
        .in_ready  (pin_in_ready[3]),
        .in_key    (pin_in_key[32*3 +: 32]),
        .in_count  (pin_in_count[32*3 +: 32]),
        .in_sum    (pin_in_sum[48*3 +: 48]),
        .in_set    (pin_in_set[8*3 +: 8]),
        .in_way    (pin_in_way[3*3 +: 3]),
        .in_sub    (pin_in_sub[2*3 +: 2]),
        .in_level  (pin_in_level[2*3 +: 2]),
        .out_valid (pin_out_valid[3]),
        .out_ready (pin_out_ready[3]),
        .out_kind  (pin_out_kind[3]),
        .out_key   (pin_out_key[32*3 +: 32]),
        .out_count (pin_out_count[32*3 +: 32]),
        .out_sum   (pin_out_sum[48*3 +: 48]),
        .out_sub   (pin_out_sub[2*3 +: 2]),
        .out_level (pin_out_level[2*3 +: 2]),
        .ctl_drain (pin_ctl_drain[3]),
        .sts_busy  (pin_sts_busy[3]),
        .scan_in   (pin_scan_in[4*3 +: 4]),
        .scan_out  (pin_scan_out[4*3 +: 4]),
        .scan_en   (pin_scan_en[3]),
        .test_mode (pin_test_mode[3])
    );

    // ----------------------------------------------------------------------
    // Partition output registers
    // ----------------------------------------------------------------------

    // Every row leaving a partition is registered on this side of the
    // boundary, so that out_ready is a flop and no path crosses the
    // boundary twice in one cycle.
    wire [3:0]      row_valid;
    wire [3:0]      row_kind;
    wire [4*32-1:0] row_key;
    wire [4*32-1:0] row_count;
    wire [4*48-1:0] row_sum;
    wire [4*2-1:0]  row_sub;
    wire [4*2-1:0]  row_level;
    wire [3:0]      spill_take;
    wire [3:0]      result_take;

    generate
        for (part = 0; part < 4; part = part + 1) begin : g_out
            gj_fifo #(
                .WIDTH (117),
                .DEPTH (2)
            ) u_queue (
                .clk       (clk),
                .rst       (rst),
                .scan_en   (scan_en),
                .in_enable (1'b1),
                .in_valid  (part_out_valid[part]),
                .in_ready  (part_out_ready[part]),
                .in_data   ({part_out_kind[part],
                             part_out_level[2*part +: 2],
                             part_out_sub[2*part +: 2],
                             part_out_sum[48*part +: 48],
                             part_out_count[32*part +: 32],
                             part_out_key[32*part +: 32]}),
                .out_valid (row_valid[part]),
                .out_ready (spill_take[part] | result_take[part]),
                .out_data  ({row_kind[part],
                             row_level[2*part +: 2],
                             row_sub[2*part +: 2],
                             row_sum[48*part +: 48],
                             row_count[32*part +: 32],
                             row_key[32*part +: 32]})
            );
        end
    endgenerate

    // ----------------------------------------------------------------------
    // Spill sequencer and result emitter
    // ----------------------------------------------------------------------

    wire [4*32-1:0] row_sum_low;

    generate
        for (part = 0; part < 4; part = part + 1) begin : g_low
            assign row_sum_low[32*part +: 32] = row_sum[48*part +: 32];
        end
    endgenerate

    gj_spill u_spill (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .row_valid      (row_valid & ~row_kind),
        .row_take       (spill_take),
        .row_key        (row_key),
        .row_sum        (row_sum_low),
        .row_sub        (row_sub),
        .row_level      (row_level),
        .flush_start    (flush_start),
        .flush_done     (flush_done),
        .spill_rows     (spill_rows),
        .spill_sub      (spill_sub),
        .overflow       (overflow),
        .m_spill_tdata  (m_spill_tdata),
        .m_spill_tdest  (m_spill_tdest),
        .m_spill_tuser  (m_spill_tuser),
        .m_spill_tlast  (m_spill_tlast),
        .m_spill_tvalid (m_spill_tvalid),
        .m_spill_tready (m_spill_tready)
    );

    gj_result u_result (
        .clk             (clk),
        .rst             (rst),
        .scan_en         (scan_en),
        .row_valid       (row_valid & row_kind),
        .row_take        (result_take),
        .row_key         (row_key),
        .row_count       (row_count),
        .row_sum         (row_sum),
        .drain_start     (drain_start),
        .part_busy       (part_busy),
        .part_empty      (~row_valid),
        .drain_done      (drain_done),
        .result_rows     (result_rows),
        .m_result_tdata  (m_result_tdata),
        .m_result_tlast  (m_result_tlast),
        .m_result_tvalid (m_result_tvalid),
        .m_result_tready (m_result_tready)
    );

    // ----------------------------------------------------------------------
    // Idle detection
    // ----------------------------------------------------------------------

    // A partition raises sts_busy a cycle or two after it takes a row, so
    // idle waits two cycles after the last row handed over.
    wire handoff = |(part_in_valid & part_in_take);
    reg  handoff_delay1;
    reg  handoff_delay2;
    reg  idle;

    always @(posedge clk) begin
        if (rst) begin
            handoff_delay1 <= 1'b0;
            handoff_delay2 <= 1'b0;
            idle <= 1'b0;
        end else begin
            handoff_delay1 <= handoff;
            handoff_delay2 <= handoff_delay1;
            idle <= ingress_idle & xbar_idle & !handoff & !handoff_delay1 & !handoff_delay2
                  & !(|part_busy) & !(|row_valid);
        end
    end

    assign datapath_idle = idle;

endmodule
