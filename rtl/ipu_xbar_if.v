// ==========================================================================
// ipu_xbar_if.v : crossbar requests, grant bookkeeping and flit output
// ==========================================================================

module ipu_xbar_if (
  input           clk,
  input           reset,
  input           outputs_off,
  input           scan_en,
  input  [3:0]    xb_grant,
  input           s3_write_valid,
  input  [1:0]    s3_write_vc,
  input           s3_write_tail,
  input  [7:0]    s3_route,
  input  [31:0]   write_pointer,
  input  [3:0]    next_tail,
  input  [31:0]   next_route,
  input  [1023:0] pair_data,
  output [27:0]   next_slot,
  output [27:0]   next_index,
  output [3:0]    read_live,
  output [27:0]   read_slot,
  output [3:0]    slot_freed,
  output          dec_valid,
  output [5:0]    dec_port,
  output [255:0]  xb_flit,
  output [15:0]   xb_sb,
  output          xb_valid,
  output [3:0]    xb_req,
  output [31:0]   xb_req_route,
  output [3:0]    xb_req_tail
);

  // --------------------------------------------------------------------------
  // Requests
  // --------------------------------------------------------------------------

  wire [3:0]  request_valid;
  wire [31:0] request_route;
  wire [3:0]  request_tail;
  wire [7:0]  read_vc;
  wire [3:0]  read_head;
  wire [3:0]  read_tail;

  genvar vc;
  generate
    for (vc = 0; vc < 4; vc = vc + 1) begin : gen_vc
      ipu_vc_request u_request (
        .clk           (clk),
        .reset         (reset),
        .grant         (xb_grant[vc]),
        .s3_here       (s3_write_valid & (s3_write_vc == vc)),
        .s3_tail       (s3_write_tail),
        .s3_route      (s3_route),
        .write_pointer (write_pointer[8 * vc +: 8]),
        .next_tail     (next_tail[vc]),
        .next_route    (next_route[8 * vc +: 8]),
        .next_slot     (next_slot[7 * vc +: 7]),
        .next_index    (next_index[7 * vc +: 7]),
        .request_valid (request_valid[vc]),
        .request_route (request_route[8 * vc +: 8]),
        .request_tail  (request_tail[vc]),
        .read_live     (read_live[vc]),
        .read_slot     (read_slot[7 * vc +: 7]),
        .read_vc       (read_vc[2 * vc +: 2]),
        .read_head     (read_head[vc]),
        .read_tail     (read_tail[vc])
      );

      // request pins are 0 from the first reset stage on
      assign xb_req[vc] = request_valid[vc] & ~outputs_off;
      assign xb_req_route[8 * vc +: 8] = request_route[8 * vc +: 8] & {8{~outputs_off}};
      assign xb_req_tail[vc] = request_tail[vc] & ~outputs_off;
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Grant bookkeeping
  // --------------------------------------------------------------------------

  // a grant counts only for a live request of the previous cycle
  wire [3:0] accepted = xb_grant & read_live;

  assign slot_freed = accepted;

  // read cycle: which VC's bank data arrives, and its sideband
  reg [3:0] read_vc_q;

  always @(posedge clk) begin
    if (reset) begin
      read_vc_q <= 4'd0;
    end else begin
      read_vc_q <= accepted;
    end
  end

  // --------------------------------------------------------------------------
  // Read mux and output register
  // --------------------------------------------------------------------------

  // one-hot AND-OR over the four pair outputs
  wire [1279:0] flit_chain;
  wire [19:0]   sideband_chain;

  assign flit_chain[255:0] = 256'd0;
  assign sideband_chain[3:0] = 4'd0;

  generate
    for (vc = 0; vc < 4; vc = vc + 1) begin : gen_read
      reg [3:0] read_sideband_q;

      always @(posedge clk) begin
        read_sideband_q <= {read_tail[vc], read_head[vc], read_vc[2 * vc +: 2]};
      end

      assign flit_chain[256 * (vc + 1) +: 256] = flit_chain[256 * vc +: 256] | (pair_data[256 * vc +: 256] & {256{read_vc_q[vc]}});
      assign sideband_chain[4 * (vc + 1) +: 4] = sideband_chain[4 * vc +: 4] | (read_sideband_q & {4{read_vc_q[vc]}});
    end
  endgenerate

  wire [255:0] flit_mux = flit_chain[1279:1024];
  wire [3:0]   sideband_mux = sideband_chain[19:16];

  wire flit_arrives = |read_vc_q;
  wire output_clk;
  reg [255:0] output_flit_q;
  reg [3:0]   output_sideband_q;
  reg         output_valid_q;

  ipu_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (flit_arrives & ~reset),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always @(posedge output_clk) begin
    output_flit_q <= flit_mux;
    output_sideband_q <= sideband_mux;
  end

  always @(posedge clk) begin
    if (reset) begin
      output_valid_q <= 1'b0;
    end else begin
      output_valid_q <= flit_arrives;
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  assign xb_flit = output_flit_q;
  assign xb_sb = {12'd0, output_sideband_q};
  assign xb_valid = output_valid_q & ~outputs_off;

  assign dec_valid = xb_valid & output_sideband_q[2];
  assign dec_port = output_flit_q[29:24];

endmodule
