// ==========================================================================
// gj_fifo.v -- queue with registered head and ready
// ==========================================================================

module gj_fifo #(
    parameter WIDTH = 8,
    parameter DEPTH = 2
) (
    input              clk,
    input              rst,
    input              scan_en,
    input              in_enable,
    input              in_valid,
    output             in_ready,
    input  [WIDTH-1:0] in_data,
    output             out_valid,
    input              out_ready,
    output [WIDTH-1:0] out_data
);

    // The head register holds the oldest entry and the slots hold the rest,
    // so out_data, out_valid and in_ready all come straight from flops.
    // in_enable is folded into the in_ready register and so acts one cycle
    // late. Every entry is loaded through its own clock gate, which saves
    // an enable mux on each of its flops. The gate enables leave out the
    // pop, which comes late in the cycle: a push always writes the slot at
    // the write pointer, which only advances when the slot is kept, and the
    // head loads whenever it is free.
    //
    // Each entry has one gate for every GATE_BITS bits. One gate for a whole
    // entry of 112 to 260 flops put a subtree of about 210 ps behind it, so
    // the gate was clocked that much ahead of its flops and its enable path
    // lost that time (-64.7 ps at SS in the top's tree stage). A gate of 32
    // flops needs about one buffer level.
    //
    // scan_en is the gates' test enable: it opens them during scan shift,
    // and in capture, as in functional mode, they follow their enables, so
    // at-speed patterns launch and observe through the enable logic.
    localparam SLOTS = DEPTH - 1;
    localparam POINTER_BITS = bits_for(SLOTS - 1);
    localparam COUNT_BITS = bits_for(DEPTH);
    localparam [31:0] LAST_SLOT_WORD = SLOTS - 1;
    localparam [31:0] DEPTH_WORD = DEPTH;
    localparam [POINTER_BITS-1:0] LAST_SLOT = LAST_SLOT_WORD[POINTER_BITS-1:0];
    localparam [COUNT_BITS-1:0] FULL = DEPTH_WORD[COUNT_BITS-1:0];
    localparam GATE_BITS = 32;
    localparam GATES = (WIDTH + GATE_BITS - 1) / GATE_BITS;

    function integer bits_for;
        input integer value;
        integer remaining;
        begin
            bits_for = 1;
            remaining = value >> 1;
            while (remaining > 0) begin
                bits_for = bits_for + 1;
                remaining = remaining >> 1;
            end
        end
    endfunction

    wire [WIDTH-1:0]       slot [0:SLOTS-1];
    reg [POINTER_BITS-1:0] write_pointer;
    reg [POINTER_BITS-1:0] read_pointer;
    reg [COUNT_BITS-1:0]   stored;
    reg                    head_valid;
    wire [WIDTH-1:0]       head_data;
    reg                    ready;

    wire push = in_valid & ready;
    wire pop = head_valid & out_ready;
    wire head_free = !head_valid | pop;
    wire slots_empty = (stored == {COUNT_BITS{1'b0}});
    wire load_from_slot = head_free & !slots_empty;
    wire load_from_input = head_free & slots_empty & push;
    wire slot_write = push & !load_from_input;

    wire [COUNT_BITS-1:0] stored_next = stored + {{(COUNT_BITS-1){1'b0}}, slot_write}
                                               - {{(COUNT_BITS-1){1'b0}}, load_from_slot};
    wire head_valid_next = load_from_slot | load_from_input | (head_valid & !pop);
    wire [COUNT_BITS-1:0] total_next = stored_next + {{(COUNT_BITS-1){1'b0}}, head_valid_next};

    // Pointers
    always @(posedge clk) begin
        if (rst) begin
            write_pointer <= {POINTER_BITS{1'b0}};
            read_pointer <= {POINTER_BITS{1'b0}};
            stored <= {COUNT_BITS{1'b0}};
            head_valid <= 1'b0;
            ready <= 1'b0;
        end else begin
            if (slot_write)
                write_pointer <= (write_pointer == LAST_SLOT) ? {POINTER_BITS{1'b0}} : write_pointer + 1'b1;
            if (load_from_slot)
                read_pointer <= (read_pointer == LAST_SLOT) ? {POINTER_BITS{1'b0}} : read_pointer + 1'b1;
            stored <= stored_next;
            head_valid <= head_valid_next;
            ready <= in_enable & (total_next < FULL);
        end
    end

    // Storage
    genvar index;
    generate
        for (index = 0; index < SLOTS; index = index + 1) begin : g_slot
            localparam [31:0] INDEX_WORD = index;

            wire             slot_write_here = push & (write_pointer == INDEX_WORD[POINTER_BITS-1:0]);
            wire [WIDTH-1:0] data;

            genvar part;
            for (part = 0; part < GATES; part = part + 1) begin : g_gate
                localparam LOW = part * GATE_BITS;
                localparam BITS = (WIDTH - LOW < GATE_BITS) ? WIDTH - LOW : GATE_BITS;

                wire            part_clk;
                reg  [BITS-1:0] part_data;

                gj_clkgate u_gate (
                    .clk         (clk),
                    .enable      (slot_write_here),
                    .test_enable (scan_en),
                    .gclk        (part_clk)
                );

                always @(posedge part_clk)
                    part_data <= in_data[LOW +: BITS];

                assign data[LOW +: BITS] = part_data;
            end

            assign slot[index] = data;
        end
    endgenerate

    // The head's clock runs only when the head is free, so its data select
    // leaves out the pop and the late out_ready drives no data mux.
    wire [WIDTH-1:0] head_next = slots_empty ? in_data : slot[read_pointer];

    generate
        for (index = 0; index < GATES; index = index + 1) begin : g_head
            localparam LOW = index * GATE_BITS;
            localparam BITS = (WIDTH - LOW < GATE_BITS) ? WIDTH - LOW : GATE_BITS;

            wire            head_clk;
            reg  [BITS-1:0] part_data;

            gj_clkgate u_head_gate (
                .clk         (clk),
                .enable      (head_free),
                .test_enable (scan_en),
                .gclk        (head_clk)
            );

            always @(posedge head_clk)
                part_data <= head_next[LOW +: BITS];

            assign head_data[LOW +: BITS] = part_data;
        end
    endgenerate

    assign in_ready = ready;
    assign out_valid = head_valid;
    assign out_data = head_data;

endmodule
