// ==========================================================================
// ipu_congestion.v : congestion broadcast register and view
// ==========================================================================

module ipu_congestion (
  input          clk,
  input          reset,
  input          scan_en,

  input  [255:0] cg_data,
  input  [2:0]   cg_slot,
  input          cg_valid,

  input  [15:0]  view_vc,
  output [575:0] view_column
);

  genvar slot_index;
  genvar output_index;
  genvar vc_index;
  genvar port_index;

  // --------------------------------------------------------------------------
  // Broadcast register
  // --------------------------------------------------------------------------

  reg [255:0] broadcast_data;
  reg [2:0]   broadcast_slot;
  reg         broadcast_valid;

  always @(posedge clk) begin
    broadcast_data <= cg_data;
    broadcast_slot <= cg_slot;
  end

  always @(posedge clk) begin
    if (reset)
      broadcast_valid <= 1'b0;
    else
      broadcast_valid <= cg_valid;
  end

  // --------------------------------------------------------------------------
  // Credits plus occupancy
  // --------------------------------------------------------------------------

  // Entry (output j, VC v) of a slot sits at bits 9*(4j+v)
  wire [287:0] slot_sum;

  generate
    for (output_index = 0; output_index < 8; output_index = output_index + 1) begin : output_sum
      wire [7:0] occupancy = broadcast_data[32*output_index+24 +: 8];

      for (vc_index = 0; vc_index < 4; vc_index = vc_index + 1) begin : vc_sum
        wire [5:0] credits = broadcast_data[32*output_index+6*vc_index +: 6];
        assign slot_sum[9*(4*output_index+vc_index) +: 9] = {3'b000, credits} + {1'b0, occupancy};
      end
    end
  endgenerate

  // --------------------------------------------------------------------------
  // View slots
  // --------------------------------------------------------------------------

  // Port p, VC v at bits 9*(4p+v)
  wire [2303:0] view;

  generate
    for (slot_index = 0; slot_index < 8; slot_index = slot_index + 1) begin : slot
      wire        write = broadcast_valid & (broadcast_slot == slot_index);
      wire        slot_clk;
      reg [287:0] entries;

      ipu_clock_gate u_gate (
        .clk         (clk),
        .enable      (write | reset),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always @(posedge slot_clk) begin
        if (reset)
          entries <= 288'd0;
        else
          entries <= slot_sum;
      end

      assign view[288*slot_index +: 288] = entries;
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Column of one VC
  // --------------------------------------------------------------------------

  // view_vc holds eight equal copies of the VC, one for each slot: the
  // columns of slot s, ports 8s to 8s+7, read copy s.

  generate
    for (port_index = 0; port_index < 64; port_index = port_index + 1) begin : column
      wire [35:0] port_entries = view[36*port_index +: 36];
      wire [1:0]  slot_vc      = view_vc[2*(port_index/8) +: 2];
      assign view_column[9*port_index +: 9] = port_entries[9*slot_vc +: 9];
    end
  endgenerate

endmodule
