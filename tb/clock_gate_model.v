// ==========================================================================
// clock_gate_model.v : latch model of the ASAP7 ICG cells
// ==========================================================================

module clock_gate_model (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latch;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch <= ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
