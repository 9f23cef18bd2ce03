// ==========================================================================
// icg_model.v : ASAP7 clock gate cell for RTL simulation
// ==========================================================================

module ICGx1_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  clock_gate_model gate (
    .GCLK (GCLK),
    .ENA  (ENA),
    .SE   (SE),
    .CLK  (CLK)
  );

endmodule
