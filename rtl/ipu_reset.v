// ==========================================================================
// ipu_reset.v : two-stage synchronous reset pipeline
// ==========================================================================

module ipu_reset (
  input      clk,
  input      rst_n,
  output     reset,
  output reg outputs_off,
  output     outputs_off_next
);

  reg  stage1_n;
  reg  stage2_n;

  // Stage 1 sits beside the pin, stage 2 drives the fanout tree
  always @(posedge clk) begin
    stage1_n <= rst_n;
    stage2_n <= stage1_n;
  end

  assign reset = ~stage2_n;

  // Output gating is high while either stage is low. Logic behind an output
  // register uses outputs_off, logic at its D input uses outputs_off_next.
  assign outputs_off_next = ~(rst_n & stage1_n);

  always @(posedge clk) begin
    outputs_off <= outputs_off_next;
  end

endmodule
