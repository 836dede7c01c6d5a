// ==========================================================================
// gj_xbar.v -- lane queues, arbiters and partition queues
// ==========================================================================

module gj_xbar #(
    parameter LANE_DEPTH = 8,
    parameter QUEUE_DEPTH = 8
) (
    input              clk,
    input              rst,
    input              scan_en,

    input  [3:0]       lane_valid,
    output [3:0]       lane_room,
    input  [4*32-1:0]  lane_key,
    input  [4*32-1:0]  lane_count,
    input  [4*48-1:0]  lane_sum,
    input  [1:0]       level,

    output [3:0]       part_valid,
    input  [3:0]       part_ready,
    output [4*32-1:0]  part_key,
    output [4*32-1:0]  part_count,
    output [4*48-1:0]  part_sum,
    output [4*8-1:0]   part_set,
    output [4*3-1:0]   part_way,
    output [4*2-1:0]   part_sub,

    output             idle
);

    // Fields of a lane entry, and of a partition entry with its hash fields
    localparam LANE_BITS = 112;
    localparam ROW_BITS = 125;

    // Oldest requester first, counting up from the pointer
    function [3:0] round_robin;
        input [3:0] request;
        input [1:0] first;
        integer step;
        reg [1:0] index;
        reg found;
        begin
            round_robin = 4'd0;
            found = 1'b0;
            for (step = 0; step < 4; step = step + 1) begin
                index = first + step[1:0];
                if (request[index] && !found) begin
                    round_robin[index] = 1'b1;
                    found = 1'b1;
                end
            end
        end
    endfunction

    // ----------------------------------------------------------------------
    // Lane queues
    // ----------------------------------------------------------------------

    // Each lane hashes the key at its queue head, between the head register
    // and the partition queue, so the lane queues hold bare rows.
    wire [3:0]          head_valid;
    wire [3:0]          head_pop;
    wire [3:0]          target [0:3];
    wire [ROW_BITS-1:0] head [0:3];

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            wire [LANE_BITS-1:0] row;
            wire [1:0]           partition;
            wire [7:0]           set;
            wire [2:0]           way;
            wire [1:0]           sub;

            gj_fifo #(
                .WIDTH (LANE_BITS),
                .DEPTH (LANE_DEPTH)
            ) u_queue (
                .clk       (clk),
                .rst       (rst),
                .scan_en   (scan_en),
                .in_enable (1'b1),
                .in_valid  (lane_valid[lane]),
                .in_ready  (lane_room[lane]),
                .in_data   ({lane_sum[48*lane +: 48],
                             lane_count[32*lane +: 32],
                             lane_key[32*lane +: 32]}),
                .out_valid (head_valid[lane]),
                .out_ready (head_pop[lane]),
                .out_data  (row)
            );

            gj_hash u_hash (
                .key       (row[31:0]),
                .level     (level),
                .partition (partition),
                .set       (set),
                .sub       (sub),
                .way       (way)
            );

            assign target[lane] = 4'd1 << partition;
            assign head[lane] = {sub, way, set, row};
        end
    endgenerate

    // ----------------------------------------------------------------------
    // Arbiters and partition queues
    // ----------------------------------------------------------------------

    wire [3:0] grant [0:3];
    wire [3:0] queue_room;
    wire [3:0] queue_empty;

    genvar part;
    generate
        for (part = 0; part < 4; part = part + 1) begin : g_part
            wire [3:0] request = {head_valid[3] & target[3][part],
                                  head_valid[2] & target[2][part],
                                  head_valid[1] & target[1][part],
                                  head_valid[0] & target[0][part]};
            reg  [1:0] pointer;

            assign grant[part] = queue_room[part] ? round_robin(request, pointer) : 4'd0;

            always @(posedge clk) begin
                if (rst)
                    pointer <= 2'd0;
                else if (grant[part][0])
                    pointer <= 2'd1;
                else if (grant[part][1])
                    pointer <= 2'd2;
                else if (grant[part][2])
                    pointer <= 2'd3;
                else if (grant[part][3])
                    pointer <= 2'd0;
            end

            // Winning lane's row
            wire [ROW_BITS-1:0] row = ({ROW_BITS{grant[part][0]}} & head[0])
                                    | ({ROW_BITS{grant[part][1]}} & head[1])
                                    | ({ROW_BITS{grant[part][2]}} & head[2])
                                    | ({ROW_BITS{grant[part][3]}} & head[3]);

            wire [ROW_BITS-1:0] queue_head;

            gj_fifo #(
                .WIDTH (ROW_BITS),
                .DEPTH (QUEUE_DEPTH)
            ) u_queue (
                .clk       (clk),
                .rst       (rst),
                .scan_en   (scan_en),
                .in_enable (1'b1),
                .in_valid  (|grant[part]),
                .in_ready  (queue_room[part]),
                .in_data   (row),
                .out_valid (part_valid[part]),
                .out_ready (part_ready[part]),
                .out_data  (queue_head)
            );

            assign queue_empty[part] = !part_valid[part];
            assign part_key[32*part +: 32] = queue_head[31:0];
            assign part_count[32*part +: 32] = queue_head[63:32];
            assign part_sum[48*part +: 48] = queue_head[111:64];
            assign part_set[8*part +: 8] = queue_head[119:112];
            assign part_way[3*part +: 3] = queue_head[122:120];
            assign part_sub[2*part +: 2] = queue_head[124:123];
        end
    endgenerate

    assign head_pop = grant[0] | grant[1] | grant[2] | grant[3];
    assign idle = !(|head_valid) & (&queue_empty);

endmodule
