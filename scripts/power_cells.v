// ============================================================================
// power_cells.v    behavioural ASAP7 sequential cells for Verilator
// ============================================================================

// The kit's sequential models are UDP tables, which Verilator cannot read, so
// the gate-level power runs use these instead. Names carry the R flavour and
// are renamed to L and SL when a run copies them into its build folder.

// ----------------------------------------------------------------------------
// Cell shapes
// ----------------------------------------------------------------------------

`define POWER_FLOP_QN(cell, edge_kind) \
module cell (output reg QN, input D, input CLK); \
  always @(edge_kind CLK) QN <= ~D; \
endmodule

`define POWER_FLOP_Q(cell, edge_kind) \
module cell (output reg Q, input D, input CLK); \
  always @(edge_kind CLK) Q <= D; \
endmodule

`define POWER_SCAN_FLOP(cell, edge_kind) \
module cell (output reg QN, input D, input SE, input SI, input CLK); \
  always @(edge_kind CLK) QN <= ~(SE ? SI : D); \
endmodule

`define POWER_LATCH(cell, level) \
module cell (output reg Q, input D, input CLK); \
  always_latch if (CLK == level) Q = D; \
endmodule

// The enable latch is transparent while CLK is low
`define POWER_CLOCK_GATE(cell) \
module cell (output GCLK, input ENA, input SE, input CLK); \
  reg open; \
  always_latch if (!CLK) open = ENA | SE; \
  assign GCLK = CLK & open; \
endmodule

// ----------------------------------------------------------------------------
// Flops
// ----------------------------------------------------------------------------

`POWER_FLOP_QN(DFFHQNx1_ASAP7_75t_R, posedge)
`POWER_FLOP_QN(DFFHQNx2_ASAP7_75t_R, posedge)
`POWER_FLOP_QN(DFFHQNx3_ASAP7_75t_R, posedge)
`POWER_FLOP_Q (DFFHQx4_ASAP7_75t_R,  posedge)
`POWER_FLOP_QN(DFFLQNx1_ASAP7_75t_R, negedge)
`POWER_FLOP_QN(DFFLQNx2_ASAP7_75t_R, negedge)
`POWER_FLOP_QN(DFFLQNx3_ASAP7_75t_R, negedge)
`POWER_FLOP_Q (DFFLQx4_ASAP7_75t_R,  negedge)

// RESETN low gives QN high, SETN low gives QN low, both low give QN low
module DFFASRHQNx1_ASAP7_75t_R (output reg QN, input D, input RESETN, input SETN, input CLK);
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!SETN)        QN <= 1'b0;
    else if (!RESETN) QN <= 1'b1;
    else              QN <= ~D;
endmodule

// ----------------------------------------------------------------------------
// Scan flops
// ----------------------------------------------------------------------------

`POWER_SCAN_FLOP(SDFHx1_ASAP7_75t_R, posedge)
`POWER_SCAN_FLOP(SDFHx2_ASAP7_75t_R, posedge)
`POWER_SCAN_FLOP(SDFHx3_ASAP7_75t_R, posedge)
`POWER_SCAN_FLOP(SDFHx4_ASAP7_75t_R, posedge)
`POWER_SCAN_FLOP(SDFLx1_ASAP7_75t_R, negedge)
`POWER_SCAN_FLOP(SDFLx2_ASAP7_75t_R, negedge)
`POWER_SCAN_FLOP(SDFLx3_ASAP7_75t_R, negedge)
`POWER_SCAN_FLOP(SDFLx4_ASAP7_75t_R, negedge)

// ----------------------------------------------------------------------------
// Latches
// ----------------------------------------------------------------------------

`POWER_LATCH(DHLx1_ASAP7_75t_R, 1'b1)
`POWER_LATCH(DHLx2_ASAP7_75t_R, 1'b1)
`POWER_LATCH(DHLx3_ASAP7_75t_R, 1'b1)
`POWER_LATCH(DLLx1_ASAP7_75t_R, 1'b0)
`POWER_LATCH(DLLx2_ASAP7_75t_R, 1'b0)
`POWER_LATCH(DLLx3_ASAP7_75t_R, 1'b0)

// ----------------------------------------------------------------------------
// Clock gates
// ----------------------------------------------------------------------------

`POWER_CLOCK_GATE(ICGx1_ASAP7_75t_R)
`POWER_CLOCK_GATE(ICGx2_ASAP7_75t_R)
`POWER_CLOCK_GATE(ICGx2p67DC_ASAP7_75t_R)
`POWER_CLOCK_GATE(ICGx3_ASAP7_75t_R)
`POWER_CLOCK_GATE(ICGx4DC_ASAP7_75t_R)
`POWER_CLOCK_GATE(ICGx4_ASAP7_75t_R)
`POWER_CLOCK_GATE(ICGx5_ASAP7_75t_R)
`POWER_CLOCK_GATE(ICGx5p33DC_ASAP7_75t_R)
`POWER_CLOCK_GATE(ICGx6p67DC_ASAP7_75t_R)
`POWER_CLOCK_GATE(ICGx8DC_ASAP7_75t_R)

// ----------------------------------------------------------------------------
// Physical-only cells
// ----------------------------------------------------------------------------

module TAPCELL_ASAP7_75t_R; endmodule
module TAPCELL_WITH_FILLER_ASAP7_75t_R; endmodule
module FILLERxp5_ASAP7_75t_R; endmodule
module FILLER_ASAP7_75t_R; endmodule
module DECAPx1_ASAP7_75t_R; endmodule
module DECAPx2_ASAP7_75t_R; endmodule
module DECAPx4_ASAP7_75t_R; endmodule
module DECAPx6_ASAP7_75t_R; endmodule
module DECAPx10_ASAP7_75t_R; endmodule
