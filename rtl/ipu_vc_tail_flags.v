// ==========================================================================
// ipu_vc_tail_flags.v : tail flag of every slot of one VC
// ==========================================================================

module ipu_vc_tail_flags (
  input        clk,
  input        scan_en,
  input        write_valid,
  input  [6:0] write_slot,
  input        write_tail,
  input  [6:0] read_slot,
  output       read_tail
);

  // Only tail flags are kept. A slot holds a head exactly when the flit
  // before it on the VC was a tail, which the request keeps track of.

  wire [127:0] flags;

  genvar row;
  genvar column;
  generate
    for (row = 0; row < 16; row = row + 1) begin : gen_row

      // row of eight slots behind one gate
      wire row_write = write_valid & (write_slot[6:3] == row);
      wire row_clk;

      ipu_clock_gate u_row_gate (
        .clk         (clk),
        .enable      (row_write),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
      );

      for (column = 0; column < 8; column = column + 1) begin : gen_slot
        reg flag_q;
        wire selected = write_slot[2:0] == column;

        always @(posedge row_clk) begin
          flag_q <= selected ? write_tail : flag_q;
        end

        assign flags[8 * row + column] = flag_q;
      end

    end
  endgenerate

  assign read_tail = flags[read_slot];

endmodule
