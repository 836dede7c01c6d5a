// ==========================================================================
// gj_part_domain.v -- partition netlist inside a switchable VDDGJ
// ==========================================================================

`timescale 1ns/1ps

module vddgj_supply;
    reg on;

    initial on = 1'b1;
endmodule

// The partition's own netlist is renamed gj_part_netlist in the build
// folder, and this module takes its place under the top.
module gj_part (
    input          clk,
    input          rst,
    input          in_valid,
    output         in_ready,
    input  [31:0]  in_key,
    input  [31:0]  in_count,
    input  [47:0]  in_sum,
    input  [7:0]   in_set,
    input  [2:0]   in_way,
    input  [1:0]   in_sub,
    input  [1:0]   in_level,
    output         out_valid,
    input          out_ready,
    output         out_kind,
    output [31:0]  out_key,
    output [31:0]  out_count,
    output [47:0]  out_sum,
    output [1:0]   out_sub,
    output [1:0]   out_level,
    input          ctl_drain,
    output         sts_busy,
    input  [3:0]   scan_in,
    output [3:0]   scan_out,
    input          scan_en,
    input          test_mode
);

    wire on = vddgj_supply.on;

    wire         core_in_ready;
    wire         core_out_valid;
    wire         core_out_kind;
    wire [31:0]  core_out_key;
    wire [31:0]  core_out_count;
    wire [47:0]  core_out_sum;
    wire [1:0]   core_out_sub;
    wire [1:0]   core_out_level;
    wire         core_sts_busy;
    wire [3:0]   core_scan_out;

    // Inputs
    // With VDDGJ off every input reads X inside the domain, so the clock
    // pin goes to X and every flop loses its state.
    gj_part_netlist u_core (
        .clk       (on ? clk       : 1'bx),
        .rst       (on ? rst       : 1'bx),
        .in_valid  (on ? in_valid  : 1'bx),
        .in_ready  (core_in_ready),
        .in_key    (on ? in_key    : 32'bx),
        .in_count  (on ? in_count  : 32'bx),
        .in_sum    (on ? in_sum    : 48'bx),
        .in_set    (on ? in_set    : 8'bx),
        .in_way    (on ? in_way    : 3'bx),
        .in_sub    (on ? in_sub    : 2'bx),
        .in_level  (on ? in_level  : 2'bx),
        .out_valid (core_out_valid),
        .out_ready (on ? out_ready : 1'bx),
        .out_kind  (core_out_kind),
        .out_key   (core_out_key),
        .out_count (core_out_count),
        .out_sum   (core_out_sum),
        .out_sub   (core_out_sub),
        .out_level (core_out_level),
        .ctl_drain (on ? ctl_drain : 1'bx),
        .sts_busy  (core_sts_busy),
        .scan_in   (on ? scan_in   : 4'bx),
        .scan_out  (core_scan_out),
        .scan_en   (on ? scan_en   : 1'bx),
        .test_mode (on ? test_mode : 1'bx)
    );

    // Outputs
    assign in_ready  = on ? core_in_ready  : 1'bx;
    assign out_valid = on ? core_out_valid : 1'bx;
    assign out_kind  = on ? core_out_kind  : 1'bx;
    assign out_key   = on ? core_out_key   : 32'bx;
    assign out_count = on ? core_out_count : 32'bx;
    assign out_sum   = on ? core_out_sum   : 48'bx;
    assign out_sub   = on ? core_out_sub   : 2'bx;
    assign out_level = on ? core_out_level : 2'bx;
    assign sts_busy  = on ? core_sts_busy  : 1'bx;
    assign scan_out  = on ? core_scan_out  : 4'bx;

    // SRAM contents
    // The way SRAMs come back with unknown words, which the clear after
    // power-up must overwrite.
    integer word;

    always @(negedge on) begin
        for (word = 0; word < 256; word = word + 1) begin
            u_core.\gen_way[0].u_way/u_sram/u_ram .mem[word] = 128'bx;
            u_core.\gen_way[1].u_way/u_sram/u_ram .mem[word] = 128'bx;
            u_core.\gen_way[2].u_way/u_sram/u_ram .mem[word] = 128'bx;
            u_core.\gen_way[3].u_way/u_sram/u_ram .mem[word] = 128'bx;
        end
    end

endmodule
