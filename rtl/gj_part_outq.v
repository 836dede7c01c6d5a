// ==========================================================================
// gj_part_outq.v -- output queue of spilled and drained rows
// ==========================================================================

module gj_part_outq #(
  parameter WIDTH = 117
) (
  input                  clk,
  input                  rst,

  input                  push,
  input      [WIDTH-1:0] push_data,
  input                  pop,

  output     [WIDTH-1:0] head,
  output                 valid,
  output reg [3:0]       count,
  output     [3:0]       count_next
);

  localparam DEPTH = 8;

  // Entries stay in place and only the pointers move, so out_ready reaches
  // a few flops rather than every entry.
  reg [WIDTH-1:0] entry [0:DEPTH-1];
  reg [2:0]       write_index;
  reg [2:0]       read_index;

  wire take = pop & (count != 4'd0);
  wire put  = push & (count != DEPTH);

  assign count_next = count + {3'd0, put} - {3'd0, take};
  assign head       = entry[read_index];
  assign valid      = (count != 4'd0);

  always @(posedge clk) begin
    if (rst) begin
      count       <= 4'd0;
      write_index <= 3'd0;
      read_index  <= 3'd0;
    end else begin
      count       <= count_next;
      write_index <= write_index + {2'd0, put};
      read_index  <= read_index + {2'd0, take};
    end
  end

  always @(posedge clk) begin
    if (put)
      entry[write_index] <= push_data;
  end

`ifndef SYNTHESIS
  // The check judges the state only once a reset has been seen (see
  // gj_part_way.v).
  reg reset_seen = 1'b0;
  always @(posedge clk)
    if (rst)
      reset_seen <= 1'b1;

  always @(posedge clk) begin
    if (!rst && reset_seen)
      assert (!(push && !put));
  end
`endif

endmodule
