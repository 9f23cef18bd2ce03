// ==========================================================================
// ipu_table_sram.v : route table SRAM wrapper
// ==========================================================================

module ipu_table_sram #(
  parameter DEPTH_BITS = 8,
  parameter WIDTH      = 32
) (
  input                   clk,
  input                   scan_en,
  input                   ce,
  input                   we,
  input  [DEPTH_BITS-1:0] addr,
  input  [WIDTH-1:0]      wdata,
  output [WIDTH-1:0]      rdata
);

  // Scan shift must not disturb the tables
  wire macro_ce = ce & ~scan_en;

  generate
    if (DEPTH_BITS == 8 && WIDTH == 32) begin : group_table
      fakeram7_256x32 u_macro (
        .clk     (clk),
        .ce_in   (macro_ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
      );
    end else begin : local_table
      fakeram7_64x28 u_macro (
        .clk     (clk),
        .ce_in   (macro_ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
      );
    end
  endgenerate

endmodule
