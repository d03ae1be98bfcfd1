// Open stand-ins for the units around the merge control. Their outputs are left undriven,
// and the run script turns them into free values, so the check holds whatever data the
// partial-sum macros and the adders give and whatever the clock gate does.
module wge_sram_64x256 (
    input  logic         clk,
    input  logic         ce,
    input  logic         we,
    input  logic [5:0]   addr,
    input  logic [255:0] wdata,
    output logic [255:0] rdata
);
endmodule

module wge_fp32_add (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        in_valid,
    input  logic [31:0] in_a,
    input  logic [31:0] in_b,
    output logic        out_valid,
    output logic [31:0] out_sum
);
endmodule

module wge_clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,
    output logic gated_clk
);
endmodule
