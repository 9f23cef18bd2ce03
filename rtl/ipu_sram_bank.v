// ==========================================================================
// ipu_sram_bank.v : 64x256 flit bank wrapper
// ==========================================================================

module ipu_sram_bank (
  input          clk,
  input          scan_en,
  input          ce,
  input          we,
  input  [5:0]   addr,
  input  [255:0] wdata,
  output [255:0] rdata
);

  // Scan shift must not disturb the stored flits
  wire macro_ce = ce & ~scan_en;

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
