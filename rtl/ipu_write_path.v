// ==========================================================================
// ipu_write_path.v : write-behind delay stages and header insertion
// ==========================================================================

module ipu_write_path (
  input            clk,
  input            reset,
  input            scan_en,

  input            s1_valid,
  input  [255:0]   s1_flit,
  input  [1:0]     s1_vc,
  input            s1_head,
  input            s1_tail,
  input            s1_data_head,
  input            s1_consume,
  input            s1_reply,

  input  [95:0]    s3_reply_data,
  input  [7:0]     route_q,

  output           s3_write_valid,
  output [1:0]     s3_write_vc,
  output           s3_write_head,
  output           s3_write_tail,
  output [255:0]   s4_write_data,

  output [3:0]     cfg_consumed
);

  // --------------------------------------------------------------------------
  // Stage flags
  // --------------------------------------------------------------------------

  reg        s2_keep;
  reg        s3_keep;
  reg        s2_consume;
  reg        s3_consume;
  reg  [1:0] s2_vc;
  reg  [1:0] s3_vc;
  reg        s2_head;
  reg        s3_head;
  reg        s2_tail;
  reg        s3_tail;
  reg        s2_data_head;
  reg        s3_data_head;
  reg        s2_reply;
  reg        s3_reply;
  reg        s4_data_head;
  reg  [3:0] s4_consumed;

  wire s1_keep = s1_valid & ~s1_consume;

  always @(posedge clk) begin
    if (reset) begin
      s2_keep     <= 1'b0;
      s3_keep     <= 1'b0;
      s2_consume  <= 1'b0;
      s3_consume  <= 1'b0;
      s4_consumed <= 4'd0;
    end else begin
      s2_keep     <= s1_keep;
      s3_keep     <= s2_keep;
      s2_consume  <= s1_valid & s1_consume;
      s3_consume  <= s2_consume;
      s4_consumed <= {4{s3_consume}} & (4'd1 << s3_vc);
    end
  end

  always @(posedge clk) begin
    s2_vc        <= s1_vc;
    s3_vc        <= s2_vc;
    s2_head      <= s1_head;
    s3_head      <= s2_head;
    s2_tail      <= s1_tail;
    s3_tail      <= s2_tail;
    s2_data_head <= s1_data_head;
    s3_data_head <= s2_data_head;
    s4_data_head <= s3_data_head;
    s2_reply     <= s1_reply;
    s3_reply     <= s2_reply;
  end

  // --------------------------------------------------------------------------
  // Delay stages
  // --------------------------------------------------------------------------

  reg  [255:0] s2_flit;
  reg  [255:0] s3_flit;
  reg  [255:0] s4_flit;
  wire         s2_gclk;
  wire         s3_gclk;
  wire         s4_gclk;

  ipu_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_keep),
    .test_enable (scan_en),
    .gated_clk   (s2_gclk)
  );

  ipu_clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (s2_keep),
    .test_enable (scan_en),
    .gated_clk   (s3_gclk)
  );

  ipu_clock_gate u_s4_gate (
    .clk         (clk),
    .enable      (s3_keep),
    .test_enable (scan_en),
    .gated_clk   (s4_gclk)
  );

  always @(posedge s2_gclk) begin
    s2_flit <= s1_flit;
  end

  always @(posedge s3_gclk) begin
    s3_flit <= s2_flit;
  end

  // Reply in place of a configuration tail
  always @(posedge s4_gclk) begin
    if (s3_reply) begin
      s4_flit <= {160'd0, s3_reply_data};
    end else begin
      s4_flit <= s3_flit;
    end
  end

  // --------------------------------------------------------------------------
  // Bank write at s4
  // --------------------------------------------------------------------------

  assign s3_write_valid = s3_keep;
  assign s3_write_vc    = s3_vc;
  assign s3_write_head  = s3_head | s3_reply;
  assign s3_write_tail  = s3_tail;

  assign s4_write_data  = {s4_flit[255:32],
                           s4_data_head ? route_q : s4_flit[31:24],
                           s4_flit[23:0]};

  assign cfg_consumed   = s4_consumed;

endmodule
