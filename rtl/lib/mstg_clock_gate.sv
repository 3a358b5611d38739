// ----------------------------------------------------------------------------
// mstg_clock_gate.sv: integrated clock gate with scan test enable
// ----------------------------------------------------------------------------

module mstg_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  sky130_fd_sc_hd__sdlclkp_2 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (gated_clk)
  );

endmodule
