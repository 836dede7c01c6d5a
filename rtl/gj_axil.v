// ==========================================================================
// gj_axil.v -- AXI4-Lite slave and register map
// ==========================================================================

module gj_axil (
    input  wire        lite_clk,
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

    output wire        write_toggle,
    output wire        write_ctrl,
    output wire        write_status,
    output wire        write_beats,
    output wire [31:0] write_data,
    output wire [3:0]  write_strobe,
    output wire        read_request,
    output wire [3:0]  read_index,
    input  wire [31:0] read_data
);

    // ----------------------------------------------------------------------
    // Register map
    // ----------------------------------------------------------------------

    // Every word from 0x00 to 0x3C is mapped
    localparam [3:0] REG_CTRL       = 4'h0;
    localparam [3:0] REG_STATUS     = 4'h1;
    localparam [3:0] REG_READ_BEATS = 4'hB;

    localparam [1:0] RESP_OKAY   = 2'b00;
    localparam [1:0] RESP_SLVERR = 2'b10;

    // ----------------------------------------------------------------------
    // Write channels
    // ----------------------------------------------------------------------

    reg        awready_reg;
    reg        wready_reg;
    reg        bvalid_reg;
    reg  [1:0] bresp_reg;
    reg        aw_held;
    reg        w_held;
    reg  [7:0]  aw_addr;
    reg  [31:0] w_data;
    reg  [3:0]  w_strobe;

    reg         toggle_reg;
    reg         ctrl_reg;
    reg         status_reg;
    reg         beats_reg;
    reg  [31:0] data_reg;
    reg  [3:0]  strobe_reg;

    wire       aw_take      = s_axil_awvalid & awready_reg;
    wire       w_take       = s_axil_wvalid & wready_reg;
    wire       write_issue  = aw_held & w_held;
    wire       aw_held_next = (aw_held | aw_take) & ~write_issue;
    wire       w_held_next  = (w_held | w_take) & ~write_issue;
    wire       bvalid_next  = write_issue | (bvalid_reg & ~s_axil_bready);
    wire       aw_mapped    = (aw_addr[1:0] == 2'b00) && (aw_addr[7:6] == 2'b00);

    // AW and W are held separately and the write issues the cycle after both
    // are in. Neither is taken again until the response has been accepted.
    // The registers that drive a handshake or response output are cleared
    // by lite_clear as soon as either reset pin falls, so none of them shows
    // a value from before a reset at the master's first edge after it, even
    // where lite_clk has no edge during the reset. They feed only each
    // other and terms gated by the master's valids, which are low in its
    // reset. lite_rst then holds them cleared over the release, and clears
    // the rest at the lite_clk edges after the reset.
    always @(posedge lite_clk or posedge lite_clear) begin
        if (lite_clear) begin
            awready_reg <= 1'b0;
            wready_reg  <= 1'b0;
            bvalid_reg  <= 1'b0;
            bresp_reg   <= RESP_OKAY;
        end else if (lite_rst) begin
            awready_reg <= 1'b0;
            wready_reg  <= 1'b0;
            bvalid_reg  <= 1'b0;
            bresp_reg   <= RESP_OKAY;
        end else begin
            awready_reg <= ~aw_held_next & ~bvalid_next;
            wready_reg  <= ~w_held_next & ~bvalid_next;
            bvalid_reg  <= bvalid_next;
            if (write_issue)
                bresp_reg <= aw_mapped ? RESP_OKAY : RESP_SLVERR;
        end
    end

    always @(posedge lite_clk) begin
        if (lite_rst) begin
            aw_held     <= 1'b0;
            w_held      <= 1'b0;
            toggle_reg  <= 1'b0;
            ctrl_reg    <= 1'b0;
            status_reg  <= 1'b0;
            beats_reg   <= 1'b0;
        end else begin
            aw_held     <= aw_held_next;
            w_held      <= w_held_next;
            if (write_issue) begin
                toggle_reg <= ~toggle_reg;
                ctrl_reg   <= (aw_addr == {2'b00, REG_CTRL, 2'b00}) && w_strobe[0];
                status_reg <= (aw_addr == {2'b00, REG_STATUS, 2'b00}) && w_strobe[0];
                beats_reg  <= (aw_addr == {2'b00, REG_READ_BEATS, 2'b00});
            end
        end
    end

    // Channel data
    always @(posedge lite_clk) begin
        if (aw_take)
            aw_addr <= s_axil_awaddr;
        if (w_take) begin
            w_data   <= s_axil_wdata;
            w_strobe <= s_axil_wstrb;
        end
        if (write_issue) begin
            data_reg   <= w_data;
            strobe_reg <= w_strobe;
        end
    end

    assign s_axil_awready = awready_reg;
    assign s_axil_wready  = wready_reg;
    assign s_axil_bvalid  = bvalid_reg;
    assign s_axil_bresp   = bresp_reg;

    assign write_toggle   = toggle_reg;
    assign write_ctrl     = ctrl_reg;
    assign write_status   = status_reg;
    assign write_beats    = beats_reg;
    assign write_data     = data_reg;
    assign write_strobe   = strobe_reg;

    // ----------------------------------------------------------------------
    // Read channels
    // ----------------------------------------------------------------------

    reg         arready_reg;
    reg         rvalid_reg;
    reg  [1:0]  rresp_reg;
    reg  [31:0] rdata_reg;
    reg         ar_held;
    reg  [7:0]  ar_addr;

    wire        ar_take     = s_axil_arvalid & arready_reg;
    wire        rvalid_next = ar_held | (rvalid_reg & ~s_axil_rready);
    wire        ar_mapped   = (ar_addr[1:0] == 2'b00) && (ar_addr[7:6] == 2'b00);

    // read_data is taken on clk at the edge between the address and this
    // read, where lite_clk falls, so it is steady here. The handshake and
    // response registers are cleared as on the write side.
    always @(posedge lite_clk or posedge lite_clear) begin
        if (lite_clear) begin
            arready_reg <= 1'b0;
            rvalid_reg  <= 1'b0;
            rresp_reg   <= RESP_OKAY;
        end else if (lite_rst) begin
            arready_reg <= 1'b0;
            rvalid_reg  <= 1'b0;
            rresp_reg   <= RESP_OKAY;
        end else begin
            arready_reg <= ~ar_take & ~rvalid_next;
            rvalid_reg  <= rvalid_next;
            if (ar_held)
                rresp_reg <= ar_mapped ? RESP_OKAY : RESP_SLVERR;
        end
    end

    always @(posedge lite_clk) begin
        if (lite_rst) begin
            rdata_reg <= 32'd0;
            ar_held   <= 1'b0;
        end else begin
            ar_held <= ar_take;
            if (ar_held)
                rdata_reg <= ar_mapped ? read_data : 32'd0;
        end
    end

    always @(posedge lite_clk) begin
        if (ar_take)
            ar_addr <= s_axil_araddr;
    end

    assign read_request   = ar_held;
    assign read_index     = ar_addr[5:2];

    assign s_axil_arready = arready_reg;
    assign s_axil_rvalid  = rvalid_reg;
    assign s_axil_rresp   = rresp_reg;
    assign s_axil_rdata   = rdata_reg;

endmodule
