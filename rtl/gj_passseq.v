// ==========================================================================
// gj_passseq.v -- pass sequencer, status and counters
// ==========================================================================

`include "gj_config.vh"

module gj_passseq (
    input  wire        clk,
    input  wire        rst,
    input  wire        lite_rst,

    input  wire        write_toggle,
    input  wire        write_ctrl,
    input  wire        write_status,
    input  wire        write_beats,
    input  wire [31:0] write_data,
    input  wire [3:0]  write_strobe,
    input  wire        read_request,
    input  wire [3:0]  read_index,
    output wire [31:0] read_data,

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

    // ----------------------------------------------------------------------
    // lite_clk phase
    // ----------------------------------------------------------------------

    // gj_ctrl has no lite_phase input, so the phase is rebuilt here. The
    // divider restarts in a fixed phase when rst falls, and lite_high is
    // high in the cycles in which lite_clk is high. The clk edge that ends
    // such a cycle is not a lite_clk edge.
    reg lite_high;

    always @(posedge clk) begin
        if (rst)
            lite_high <= 1'b0;
        else
            lite_high <= ~lite_high;
    end

    // ----------------------------------------------------------------------
    // Register writes from lite_clk
    // ----------------------------------------------------------------------

    reg        write_seen;
    reg        start_write;
    reg        beats_write;
    reg        clear_done;
    reg        clear_over;
    reg        clear_reject;
    reg [31:0] data_copy;
    reg  [3:0] strobe_copy;

    // Transfers from lite_clk are phase-qualified. The AXI4-Lite registers
    // are sampled only at clk edges where lite_clk falls, a cycle after they
    // move, so every simulator sees what silicon sees.
    // A write issues by flipping write_toggle. The flip made by the lite
    // reset itself is dropped. lite_rst moves only where lite_clk falls, so
    // here it still holds the value that the flipping edge saw.
    wire write_event = lite_high && (write_toggle != write_seen) && !lite_rst;

    always @(posedge clk) begin
        if (lite_high)
            write_seen <= write_toggle;
    end

    // The decoded write is registered to keep the lite_clk to clk paths
    // short. The write registers hold for two lite_clk cycles at least.
    always @(posedge clk) begin
        if (rst) begin
            start_write  <= 1'b0;
            beats_write  <= 1'b0;
            clear_done   <= 1'b0;
            clear_over   <= 1'b0;
            clear_reject <= 1'b0;
        end else begin
            start_write  <= write_event && write_ctrl && write_data[0];
            beats_write  <= write_event && write_beats;
            clear_done   <= write_event && write_status && write_data[1];
            clear_over   <= write_event && write_status && write_data[2];
            clear_reject <= write_event && write_status && write_data[3];
        end
        if (lite_high) begin
            data_copy   <= write_data;
            strobe_copy <= write_strobe;
        end
    end

    wire [1:0] start_level = data_copy[5:4];

    // READ_BEATS
    reg [31:0] beats_reg;

    always @(posedge clk) begin
        if (rst)
            beats_reg <= 32'd0;
        else if (beats_write) begin
            if (strobe_copy[0])
                beats_reg[7:0] <= data_copy[7:0];
            if (strobe_copy[1])
                beats_reg[15:8] <= data_copy[15:8];
            if (strobe_copy[2])
                beats_reg[23:16] <= data_copy[23:16];
            if (strobe_copy[3])
                beats_reg[31:24] <= data_copy[31:24];
        end
    end

    // ----------------------------------------------------------------------
    // Pass sequencer
    // ----------------------------------------------------------------------

    localparam [2:0] IDLE   = 3'd0;
    localparam [2:0] INPUT  = 3'd1;
    localparam [2:0] SETTLE = 3'd2;
    localparam [2:0] FLUSH  = 3'd3;
    localparam [2:0] DRAIN  = 3'd4;

    reg  [2:0] state;
    reg  [2:0] state_next;
    reg  [1:0] idle_count;
    reg  [1:0] level;
    reg        active_reg;
    reg        tuple_en_reg;
    reg        spill_en_reg;
    reg        flush_reg;
    reg        drain_reg;

    wire       start_ok     = (state == IDLE) && (start_level != 2'd3) && powered && !off_req;
    wire       start_accept = start_write && start_ok;
    wire       start_reject = start_write && !start_ok;
    wire       settled      = (idle_count == 2'd3) && datapath_idle;
    wire       pass_done    = (state == DRAIN) && drain_done;
    wire [1:0] level_next   = start_accept ? start_level : level;

    // SETTLE waits for datapath_idle over four cycles in a row, so a tlast
    // beat that is still entering the ingress cannot look idle.
    always @(*) begin
        state_next = state;
        case (state)
            IDLE: begin
                if (start_accept)
                    state_next = INPUT;
            end
            INPUT: begin
                if (in_last)
                    state_next = SETTLE;
            end
            SETTLE: begin
                if (settled)
                    state_next = FLUSH;
            end
            FLUSH: begin
                if (flush_done)
                    state_next = DRAIN;
            end
            DRAIN: begin
                if (drain_done)
                    state_next = IDLE;
            end
            default: begin
                state_next = IDLE;
            end
        endcase
    end

    always @(posedge clk) begin
        if (rst) begin
            state        <= IDLE;
            idle_count   <= 2'd0;
            level        <= 2'd0;
            active_reg   <= 1'b0;
            tuple_en_reg <= 1'b0;
            spill_en_reg <= 1'b0;
            flush_reg    <= 1'b0;
            drain_reg    <= 1'b0;
        end else begin
            state        <= state_next;
            idle_count   <= (state == SETTLE) && datapath_idle && !settled ? idle_count + 2'd1 : 2'd0;
            active_reg   <= (state_next != IDLE);
            level        <= level_next;
            tuple_en_reg <= (state_next == INPUT) && (level_next == 2'd0);
            spill_en_reg <= (state_next == INPUT) && (level_next != 2'd0);
            flush_reg    <= (state == SETTLE) && settled;
            drain_reg    <= (state == FLUSH) && flush_done;
        end
    end

    assign pass_active = active_reg;
    assign in_tuple_en = tuple_en_reg;
    assign in_spill_en = spill_en_reg;
    assign pass_level  = level;
    assign pass_start  = start_accept;
    assign read_beats  = beats_reg;
    assign flush_start = flush_reg;
    assign drain_start = drain_reg;

    // ----------------------------------------------------------------------
    // Status flags
    // ----------------------------------------------------------------------

    reg done_flag;
    reg over_flag;
    reg reject_flag;

    // A flag set in the cycle of its clearing write stays set
    always @(posedge clk) begin
        if (rst) begin
            done_flag   <= 1'b0;
            over_flag   <= 1'b0;
            reject_flag <= 1'b0;
        end else begin
            done_flag   <= pass_done | (done_flag & ~clear_done);
            over_flag   <= overflow | (over_flag & ~clear_over);
            reject_flag <= start_reject | (reject_flag & ~clear_reject);
        end
    end

    // powered falls a cycle after off_req rises, so POWERED is masked here
    wire [5:0] status_bits = {off_req, powered & ~off_req, reject_flag, over_flag, done_flag, active_reg};

    // ----------------------------------------------------------------------
    // Counters
    // ----------------------------------------------------------------------

    localparam COUNTERS = 12;

    reg         clear_counts;
    wire [2:0]  amount [0:COUNTERS-1];
    wire [31:0] total  [0:COUNTERS-1];

    // The counters clear one cycle after START is accepted, which keeps the
    // clear off the START decode. Rows taken in that cycle already count,
    // and CYCLES restarts at 1 for the cycle of the START edge.
    always @(posedge clk) begin
        if (rst)
            clear_counts <= 1'b0;
        else
            clear_counts <= start_accept;
    end

    assign amount[0] = in_rows;
    assign amount[1] = {1'b0, spill_rows};
    assign amount[2] = {1'b0, result_rows};
    assign amount[3] = {2'b00, active_reg};
    assign amount[4] = (spill_sub == 2'd0) ? {1'b0, spill_rows} : 3'd0;
    assign amount[5] = (spill_sub == 2'd1) ? {1'b0, spill_rows} : 3'd0;
    assign amount[6] = (spill_sub == 2'd2) ? {1'b0, spill_rows} : 3'd0;
    assign amount[7] = (spill_sub == 2'd3) ? {1'b0, spill_rows} : 3'd0;

    // spill_rows is nonzero exactly in the cycle after an m_spill beat
    wire spill_beat = (spill_rows != 2'd0);

    assign amount[8]  = {2'b00, spill_beat & (spill_sub == 2'd0)};
    assign amount[9]  = {2'b00, spill_beat & (spill_sub == 2'd1)};
    assign amount[10] = {2'b00, spill_beat & (spill_sub == 2'd2)};
    assign amount[11] = {2'b00, spill_beat & (spill_sub == 2'd3)};

    // Each counter adds in its lower half only. The upper half takes
    // upper_next, a register holding upper + 1, when the lower half carries.
    // upper_next is one cycle late after each change of upper, which is
    // safe because the lower half needs thousands of cycles to carry again.
    genvar counter;

    generate
        for (counter = 0; counter < COUNTERS; counter = counter + 1) begin : gen_count
            reg  [15:0] lower;
            reg  [15:0] upper;
            reg  [15:0] upper_next;
            wire [16:0] lower_sum = {1'b0, lower} + {14'd0, amount[counter]};

            always @(posedge clk) begin
                upper_next <= upper + 16'd1;
                if (rst) begin
                    lower <= 16'd0;
                    upper <= 16'd0;
                end else if (clear_counts) begin
                    lower <= {13'd0, amount[counter]};
                    upper <= 16'd0;
                end else begin
                    lower <= lower_sum[15:0];
                    if (lower_sum[16])
                        upper <= upper_next;
                end
            end

            assign total[counter] = {upper, lower};
        end
    endgenerate

    // ----------------------------------------------------------------------
    // Register reads
    // ----------------------------------------------------------------------

    localparam [3:0]  REG_CTRL         = 4'h0;
    localparam [3:0]  REG_STATUS       = 4'h1;
    localparam [3:0]  REG_IN_COUNT     = 4'h2;
    localparam [3:0]  REG_SPILL_COUNT  = 4'h3;
    localparam [3:0]  REG_RESULT_COUNT = 4'h4;
    localparam [3:0]  REG_CYCLES       = 4'h5;
    localparam [3:0]  REG_SUB_COUNT0   = 4'h6;
    localparam [3:0]  REG_SUB_COUNT1   = 4'h7;
    localparam [3:0]  REG_SUB_COUNT2   = 4'h8;
    localparam [3:0]  REG_SUB_COUNT3   = 4'h9;
    localparam [3:0]  REG_CONFIG       = 4'hA;
    localparam [3:0]  REG_READ_BEATS   = 4'hB;
    localparam [3:0]  REG_SUB_BEATS0   = 4'hC;
    localparam [3:0]  REG_SUB_BEATS1   = 4'hD;
    localparam [3:0]  REG_SUB_BEATS2   = 4'hE;
    localparam [3:0]  REG_SUB_BEATS3   = 4'hF;

    localparam [3:0]  PARTITIONS       = 4'd4;
    localparam [15:0] CONFIG_ID        = 16'h474A;
    localparam [3:0]  WAYS             = `GJ_WAYS;

    reg  [31:0] read_value;
    reg  [31:0] read_reg;

    always @(*) begin
        case (read_index)
            REG_CTRL:         read_value = {26'd0, level, 4'd0};
            REG_STATUS:       read_value = {26'd0, status_bits};
            REG_IN_COUNT:     read_value = total[0];
            REG_SPILL_COUNT:  read_value = total[1];
            REG_RESULT_COUNT: read_value = total[2];
            REG_CYCLES:       read_value = total[3];
            REG_SUB_COUNT0:   read_value = total[4];
            REG_SUB_COUNT1:   read_value = total[5];
            REG_SUB_COUNT2:   read_value = total[6];
            REG_SUB_COUNT3:   read_value = total[7];
            REG_CONFIG:       read_value = {CONFIG_ID, 8'd0, PARTITIONS, WAYS};
            REG_READ_BEATS:   read_value = beats_reg;
            REG_SUB_BEATS0:   read_value = total[8];
            REG_SUB_BEATS1:   read_value = total[9];
            REG_SUB_BEATS2:   read_value = total[10];
            REG_SUB_BEATS3:   read_value = total[11];
            default:          read_value = 32'd0;
        endcase
    end

    // The counters move at every clk edge, so a read is phase-qualified
    // too. read_reg takes it at the edge after the address is held, where
    // lite_clk falls, and the AXI4-Lite side copies it a cycle later.
    always @(posedge clk) begin
        if (lite_high && read_request)
            read_reg <= read_value;
    end

    assign read_data = read_reg;

endmodule
