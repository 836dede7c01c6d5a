// ==========================================================================
// gj_ctrl.v -- AXI4-Lite registers and pass control
// ==========================================================================

module gj_ctrl (
    input  wire        clk,
    input  wire        lite_clk,
    input  wire        rst,
    input  wire        lite_rst,
    input  wire        lite_clear,

    input  wire [7:0]  s_axil_awaddr,
    input  wire        s_axil_awvalid,
    output wire        s_axil_awready,
    input  wire [31:0] s_axil_wdata,
    input  wire [3:0]  s_axil_wstrb,
    input  wire        s_axil_wvalid,
    output wire        s_axil_wready,
    output wire [1:0]  s_axil_bresp,
    output wire        s_axil_bvalid,
    input  wire        s_axil_bready,
    input  wire [7:0]  s_axil_araddr,
    input  wire        s_axil_arvalid,
    output wire        s_axil_arready,
    output wire [31:0] s_axil_rdata,
    output wire [1:0]  s_axil_rresp,
    output wire        s_axil_rvalid,
    input  wire        s_axil_rready,

    input  wire        powered,
    input  wire        off_req,
    output wire        pass_active,
    output wire        in_tuple_en,
    output wire        in_spill_en,
    output wire [1:0]  pass_level,
    output wire        pass_start,
    output wire [31:0] read_beats,
    input  wire        in_last,
    input  wire [2:0]  in_rows,
    input  wire        datapath_idle,
    output wire        flush_start,
    input  wire        flush_done,
    output wire        drain_start,
    input  wire        drain_done,
    input  wire [1:0]  spill_rows,
    input  wire [1:0]  spill_sub,
    input  wire        overflow,
    input  wire [1:0]  result_rows
);

    wire        write_toggle;
    wire        write_ctrl;
    wire        write_status;
    wire        write_beats;
    wire [31:0] write_data;
    wire [3:0]  write_strobe;
    wire        read_request;
    wire [3:0]  read_index;
    wire [31:0] read_data;

    // AXI4-Lite slave on lite_clk
    gj_axil u_axil (
        .lite_clk       (lite_clk),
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
        .write_toggle   (write_toggle),
        .write_ctrl     (write_ctrl),
        .write_status   (write_status),
        .write_beats    (write_beats),
        .write_data     (write_data),
        .write_strobe   (write_strobe),
        .read_request   (read_request),
        .read_index     (read_index),
        .read_data      (read_data)
    );

    // Pass sequencer and counters on clk
    gj_passseq u_passseq (
        .clk           (clk),
        .rst           (rst),
        .lite_rst      (lite_rst),
        .write_toggle  (write_toggle),
        .write_ctrl    (write_ctrl),
        .write_status  (write_status),
        .write_beats   (write_beats),
        .write_data    (write_data),
        .write_strobe  (write_strobe),
        .read_request  (read_request),
        .read_index    (read_index),
        .read_data     (read_data),
        .powered       (powered),
        .off_req       (off_req),
        .pass_active   (pass_active),
        .in_tuple_en   (in_tuple_en),
        .in_spill_en   (in_spill_en),
        .pass_level    (pass_level),
        .pass_start    (pass_start),
        .read_beats    (read_beats),
        .in_last       (in_last),
        .in_rows       (in_rows),
        .datapath_idle (datapath_idle),
        .flush_start   (flush_start),
        .flush_done    (flush_done),
        .drain_start   (drain_start),
        .drain_done    (drain_done),
        .spill_rows    (spill_rows),
        .spill_sub     (spill_sub),
        .overflow      (overflow),
        .result_rows   (result_rows)
    );

endmodule
