// ==========================================================================
// top_ports.vh -- signals for every port of gj_top
// ==========================================================================

// s_spill_tlast stands here for netlists that still have it. A port
// without a signal of its name stops the build.
reg          clk;
reg          rst_n;
reg  [255:0] s_tuple_tdata;
reg  [3:0]   s_tuple_tkeep;
reg          s_tuple_tlast;
reg          s_tuple_tvalid;
wire         s_tuple_tready;
reg  [255:0] s_spill_tdata;
reg          s_spill_tlast;
reg          s_spill_tvalid;
wire         s_spill_tready;
wire [255:0] m_spill_tdata;
wire [1:0]   m_spill_tdest;
wire [1:0]   m_spill_tuser;
wire         m_spill_tlast;
wire         m_spill_tvalid;
reg          m_spill_tready;
wire [255:0] m_result_tdata;
wire         m_result_tlast;
wire         m_result_tvalid;
reg          m_result_tready;
reg  [7:0]   s_axil_awaddr;
reg          s_axil_awvalid;
wire         s_axil_awready;
reg  [31:0]  s_axil_wdata;
reg  [3:0]   s_axil_wstrb;
reg          s_axil_wvalid;
wire         s_axil_wready;
wire [1:0]   s_axil_bresp;
wire         s_axil_bvalid;
reg          s_axil_bready;
reg  [7:0]   s_axil_araddr;
reg          s_axil_arvalid;
wire         s_axil_arready;
wire [31:0]  s_axil_rdata;
wire [1:0]   s_axil_rresp;
wire         s_axil_rvalid;
reg          s_axil_rready;
wire         axil_aclk;
reg          axil_rst_n;
reg          pm_off_req;
wire         pm_off_ack;
reg  [19:0]  scan_in;
wire [19:0]  scan_out;
reg          scan_en;
reg          test_mode;

gj_top dut (.*);

// Control outputs
// tdata, tdest, tuser and rdata are left out, because they are read only
// while their tvalid or rvalid is high.
wire [6:0] core_control = {
    s_tuple_tready, s_spill_tready, m_spill_tvalid, m_spill_tlast,
    m_result_tvalid, m_result_tlast, pm_off_ack
};

wire [9:0] lite_control = {
    s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp,
    s_axil_arready, s_axil_rvalid, s_axil_rresp, axil_aclk
};

function [127:0] core_control_name(input integer index);
    case (index)
        6: core_control_name = "s_tuple_tready";
        5: core_control_name = "s_spill_tready";
        4: core_control_name = "m_spill_tvalid";
        3: core_control_name = "m_spill_tlast";
        2: core_control_name = "m_result_tvalid";
        1: core_control_name = "m_result_tlast";
        0: core_control_name = "pm_off_ack";
        default: core_control_name = "?";
    endcase
endfunction

function [127:0] lite_control_name(input integer index);
    case (index)
        9: lite_control_name = "s_axil_awready";
        8: lite_control_name = "s_axil_wready";
        7: lite_control_name = "s_axil_bvalid";
        6: lite_control_name = "s_axil_bresp[1]";
        5: lite_control_name = "s_axil_bresp[0]";
        4: lite_control_name = "s_axil_arready";
        3: lite_control_name = "s_axil_rvalid";
        2: lite_control_name = "s_axil_rresp[1]";
        1: lite_control_name = "s_axil_rresp[0]";
        0: lite_control_name = "axil_aclk";
        default: lite_control_name = "?";
    endcase
endfunction
