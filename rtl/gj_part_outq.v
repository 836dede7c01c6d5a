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

  output reg [WIDTH-1:0] head,
  output reg             valid,
  output                 valid_next,
  output reg [3:0]       count,
  output     [3:0]       count_next
);

  localparam DEPTH = 8;
  localparam SLOTS = DEPTH - 1;
  localparam [2:0] LAST_SLOT = 3'd6;

  // The head register holds the oldest entry and the slots the rest, so
  // head and valid come straight from flops. count includes the head.
  reg [WIDTH-1:0] slot [0:SLOTS-1];
  reg [2:0]       write_index;
  reg [2:0]       read_index;

  wire take = pop & valid;
  wire put  = push & (count != DEPTH);

  wire head_free       = ~valid | take;
  wire slots_empty     = (count < 4'd2);
  wire load_from_slot  = head_free & ~slots_empty;
  wire load_from_input = head_free & slots_empty & put;

  assign count_next = count + {3'd0, put} - {3'd0, take};
  assign valid_next = (count_next != 4'd0);

  // Pointers and head
  always @(posedge clk) begin
    if (rst) begin
      count       <= 4'd0;
      valid       <= 1'b0;
      write_index <= 3'd0;
      read_index  <= 3'd0;
    end else begin
      count <= count_next;
      valid <= valid_next;
      if (put & ~load_from_input)
        write_index <= (write_index == LAST_SLOT) ? 3'd0 : write_index + 3'd1;
      if (load_from_slot)
        read_index <= (read_index == LAST_SLOT) ? 3'd0 : read_index + 3'd1;
    end
  end

  always @(posedge clk) begin
    if (load_from_slot)
      head <= slot[read_index];
    else if (load_from_input)
      head <= push_data;
  end

  // A push always writes the slot at the write index, which advances only
  // when the entry is kept there. This keeps the late pop out of the slot
  // enables, so out_ready reaches only the head and the pointers.
  always @(posedge clk) begin
    if (put)
      slot[write_index] <= push_data;
  end

`ifndef SYNTHESIS
  // The check judges the state only once a reset has been seen (see
  // gj_part_way.v).
  reg reset_seen = 1'b0;
  always @(posedge clk)
    if (rst)
      reset_seen <= 1'b1;

  always @(posedge clk) begin
    if (!rst && reset_seen) begin
      assert (!(push && !put));
      assert (valid == (count != 4'd0));
    end
  end
`endif

endmodule
