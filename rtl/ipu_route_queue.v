// ==========================================================================
// ipu_route_queue.v : routes of buffered packets, one queue per VC
// ==========================================================================

module ipu_route_queue (
  input         clk,
  input         reset,
  input         scan_en,
  input         push_valid,
  input  [1:0]  push_vc,
  input  [7:0]  push_route,
  input  [27:0] read_index,
  output [31:0] read_route
);

  // --------------------------------------------------------------------------
  // Push
  // --------------------------------------------------------------------------

  // The route is pushed at s3 but written into its row one cycle later from
  // a register, because push_route comes late from the route choice and the
  // rows would load it with 4,096 flip-flop inputs.
  wire [27:0] write_indexes;
  reg         pending_valid_q;
  reg [1:0]   pending_vc_q;
  reg [6:0]   pending_index_q;
  reg [7:0]   pending_route_q;

  always @(posedge clk) begin
    if (reset) begin
      pending_valid_q <= 1'b0;
    end else begin
      pending_valid_q <= push_valid;
    end
  end

  always @(posedge clk) begin
    pending_vc_q <= push_vc;
    pending_index_q <= write_indexes[7 * push_vc +: 7];
    pending_route_q <= push_route;
  end

  genvar vc;
  genvar entry;
  generate
    for (vc = 0; vc < 4; vc = vc + 1) begin : gen_vc

      // write index
      reg [6:0] write_index_q;

      always @(posedge clk) begin
        if (reset) begin
          write_index_q <= 7'd0;
        end else if (push_valid && push_vc == vc) begin
          write_index_q <= write_index_q + 7'd1;
        end
      end

      assign write_indexes[7 * vc +: 7] = write_index_q;

      // ----------------------------------------------------------------------
      // Rows
      // ----------------------------------------------------------------------

      wire [1023:0] rows;
      for (entry = 0; entry < 128; entry = entry + 1) begin : gen_entry
        wire row_write = pending_valid_q & (pending_vc_q == vc) & (pending_index_q == entry);
        wire row_clk;
        reg [7:0] route_q;

        ipu_clock_gate u_row_gate (
          .clk         (clk),
          .enable      (row_write),
          .test_enable (scan_en),
          .gated_clk   (row_clk)
        );

        always @(posedge row_clk) begin
          route_q <= pending_route_q;
        end

        assign rows[8 * entry +: 8] = route_q;
      end

      // ----------------------------------------------------------------------
      // Read
      // ----------------------------------------------------------------------

      // bypass of the row written this cycle
      wire [6:0] index = read_index[7 * vc +: 7];
      wire bypass = pending_valid_q & (pending_vc_q == vc) & (pending_index_q == index);

      assign read_route[8 * vc +: 8] = bypass ? pending_route_q : rows[8 * index +: 8];

    end
  endgenerate

endmodule
