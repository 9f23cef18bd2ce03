// ==========================================================================
// ipu_route.v : route lookup and adaptive output choice
// ==========================================================================

module ipu_route #(
  parameter NONMIN_CANDIDATES = 3
) (
  input          clk,
  input          reset,
  input          scan_en,

  input  [255:0] cg_data,
  input  [2:0]   cg_slot,
  input          cg_valid,

  input          s1_head_valid,
  input  [31:0]  s1_flit_header,
  input  [1:0]   s1_vc,
  input          s1_reply_valid,
  input  [7:0]   s1_reply_route,

  input  [7:0]   cfg_own_group,
  input  [5:0]   cfg_own_switch,
  input          cfg_terminal,
  input          cfg_ugal_enable,
  input  [7:0]   cfg_bias,
  input  [11:0]  cfg_threshold,
  input  [95:0]  cfg_glist,

  input          tbl_access,
  input          tbl_select,
  input          tbl_write,
  input  [7:0]   tbl_addr,
  input  [31:0]  tbl_wdata,
  output [31:0]  tbl_rdata,

  output         s3_route_valid,
  output [7:0]   s3_route,
  output reg     route_q_valid,
  output reg [7:0] route_q,

  input          dec_valid,
  input  [5:0]   dec_port
);

  localparam CANDIDATES = NONMIN_CANDIDATES;
  localparam VIEW_COPIES = 8;

  genvar candidate_index;

  // --------------------------------------------------------------------------
  // Random register
  // --------------------------------------------------------------------------

  reg [15:0] lfsr;

  always @(posedge clk) begin
    if (reset)
      lfsr <= 16'hACE1;
    else
      lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[14] ^ lfsr[12] ^ lfsr[3]};
  end

  // --------------------------------------------------------------------------
  // s1: header decode
  // --------------------------------------------------------------------------

  wire [7:0] dst_group    = s1_flit_header[7:0];
  wire [5:0] dst_switch   = s1_flit_header[13:8];
  wire [5:0] dst_terminal = s1_flit_header[19:14];

  wire own_group  = (dst_group == cfg_own_group);
  wire own_switch = (dst_switch == cfg_own_switch);

  wire s1_eject = own_group & own_switch;
  wire s1_local = own_group & ~own_switch;
  wire s1_ugal  = cfg_ugal_enable & cfg_terminal & ~own_group;

  wire [1:0] raised_vc = (s1_vc == 2'd3) ? 2'd3 : s1_vc + 2'd1;
  wire [1:0] hop_vc    = cfg_terminal ? 2'd0 : raised_vc;
  wire [1:0] s1_out_vc = s1_eject ? s1_vc : hop_vc;

  // --------------------------------------------------------------------------
  // s1: table access
  // --------------------------------------------------------------------------

  wire group_read = s1_head_valid & ~own_group;
  wire local_read = s1_head_valid & s1_local;

  wire       group_ce   = group_read | (tbl_access & ~tbl_select);
  wire       local_ce   = local_read | (tbl_access & tbl_select);
  wire       table_we   = tbl_access & tbl_write;
  wire [7:0] group_addr = tbl_access ? tbl_addr : dst_group;
  wire [5:0] local_addr = tbl_access ? tbl_addr[5:0] : dst_switch;

  wire [31:0] group_data;
  wire [27:0] local_data;

  ipu_table_sram #(
    .DEPTH_BITS (8),
    .WIDTH      (32)
  ) u_group_table (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (group_ce),
    .we      (table_we),
    .addr    (group_addr),
    .wdata   (tbl_wdata),
    .rdata   (group_data)
  );

  ipu_table_sram #(
    .DEPTH_BITS (6),
    .WIDTH      (28)
  ) u_local_table (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (local_ce),
    .we      (table_we),
    .addr    (local_addr),
    .wdata   (tbl_wdata[27:0]),
    .rdata   (local_data)
  );

  // --------------------------------------------------------------------------
  // s1: candidate ports
  // --------------------------------------------------------------------------

  wire [6*CANDIDATES-1:0] s1_candidate_port;

  generate
    for (candidate_index = 0; candidate_index < CANDIDATES; candidate_index = candidate_index + 1) begin : candidate
      wire [3:0] entry = lfsr[4*candidate_index +: 4];
      assign s1_candidate_port[6*candidate_index +: 6] = cfg_glist[6*entry +: 6];
    end
  endgenerate

  // --------------------------------------------------------------------------
  // s2 registers
  // --------------------------------------------------------------------------

  reg                    s2_head_valid;
  reg                    s2_reply_valid;
  reg [7:0]              s2_reply_route;
  reg                    s2_eject;
  reg                    s2_local;
  reg                    s2_ugal;
  reg [5:0]              s2_terminal_port;
  (* keep *)
  reg [1:0]              s2_vc;
  reg [6*CANDIDATES-1:0] s2_candidate_port;
  reg [7:0]              s2_bias;
  reg [11:0]             s2_threshold;
  reg                    s2_rdata_local;

  always @(posedge clk) begin
    if (reset) begin
      s2_head_valid  <= 1'b0;
      s2_reply_valid <= 1'b0;
    end else begin
      s2_head_valid  <= s1_head_valid;
      s2_reply_valid <= s1_reply_valid;
    end
  end

  // Copies of s2_vc, one for each slot of the congestion view. A single
  // register selected the VC in all 64 view columns, which span the congestion
  // strip: its fanout took ten buffers and about 320 ps at SS, and the final
  // layout missed setup by 76 ps on it. Each copy drives the eight columns of
  // one slot. They are declared keep, as is s2_vc, so that synthesis does not
  // merge equal registers.
  (* keep *)
  reg [2*VIEW_COPIES-1:0] s2_view_vc;

  always @(posedge clk) begin
    s2_view_vc <= {VIEW_COPIES{s1_out_vc}};
  end

  always @(posedge clk) begin
    s2_reply_route    <= s1_reply_route;
    s2_eject          <= s1_eject;
    s2_local          <= s1_local;
    s2_ugal           <= s1_ugal;
    s2_terminal_port  <= dst_terminal;
    s2_vc             <= s1_out_vc;
    s2_candidate_port <= s1_candidate_port;
    s2_bias           <= cfg_bias;
    s2_threshold      <= cfg_threshold;
    s2_rdata_local    <= tbl_select;
  end

  // --------------------------------------------------------------------------
  // s2: minimal port
  // --------------------------------------------------------------------------

  wire [5:0] table_port      = s2_local ? local_data[5:0] : group_data[5:0];
  wire [5:0] s2_minimal_port = s2_eject ? s2_terminal_port : table_port;

  assign tbl_rdata = s2_rdata_local ? {4'd0, local_data} : group_data;

  // --------------------------------------------------------------------------
  // s2: congestion view and pending counts
  // --------------------------------------------------------------------------

  wire [575:0] view_column;
  wire [639:0] pending_count;
  wire [63:0]  pending_increment;

  ipu_congestion u_congestion (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .cg_data     (cg_data),
    .cg_slot     (cg_slot),
    .cg_valid    (cg_valid),
    .view_vc     (s2_view_vc),
    .view_column (view_column)
  );

  ipu_pending u_pending (
    .clk             (clk),
    .reset           (reset),
    .increment_valid (route_q_valid),
    .increment_port  (route_q[5:0]),
    .decrement_valid (dec_valid),
    .decrement_port  (dec_port),
    .count           (pending_count),
    .increment       (pending_increment)
  );

  // --------------------------------------------------------------------------
  // s2: base costs
  // --------------------------------------------------------------------------

  wire [10:0]              s2_minimal_base;
  wire [11*CANDIDATES-1:0] s2_candidate_base;

  ipu_route_cost #(
    .NONMIN_CANDIDATES (CANDIDATES)
  ) u_cost (
    .view_column       (view_column),
    .pending_count     (pending_count),
    .pending_increment (pending_increment),
    .minimal_port      (s2_minimal_port),
    .candidate_port    (s2_candidate_port),
    .minimal_base      (s2_minimal_base),
    .candidate_base    (s2_candidate_base)
  );

  wire [35:0] s2_bias_offset;

  assign s2_bias_offset[8:0]   = {1'b0, s2_bias};
  assign s2_bias_offset[17:9]  = {1'b0, s2_bias} + 9'd1;
  assign s2_bias_offset[26:18] = {1'b0, s2_bias} + 9'd2;
  assign s2_bias_offset[35:27] = {1'b0, s2_bias} + 9'd3;

  // --------------------------------------------------------------------------
  // s3 registers
  // --------------------------------------------------------------------------

  reg                     s3_head_valid;
  reg                     s3_reply_valid;
  reg [7:0]               s3_reply_route;
  reg                     s3_ugal;
  reg [1:0]               s3_vc;
  reg [5:0]               s3_minimal_port;
  reg [10:0]              s3_minimal_base;
  reg [6*CANDIDATES-1:0]  s3_candidate_port;
  reg [11*CANDIDATES-1:0] s3_candidate_base;
  reg [11:0]              s3_threshold;
  reg [35:0]              s3_bias_offset;

  always @(posedge clk) begin
    if (reset) begin
      s3_head_valid  <= 1'b0;
      s3_reply_valid <= 1'b0;
    end else begin
      s3_head_valid  <= s2_head_valid;
      s3_reply_valid <= s2_reply_valid;
    end
  end

  always @(posedge clk) begin
    s3_reply_route    <= s2_reply_route;
    s3_ugal           <= s2_ugal;
    s3_vc             <= s2_vc;
    s3_minimal_port   <= s2_minimal_port;
    s3_minimal_base   <= s2_minimal_base;
    s3_candidate_port <= s2_candidate_port;
    s3_candidate_base <= s2_candidate_base;
    s3_threshold      <= s2_threshold;
    s3_bias_offset    <= s2_bias_offset;
  end

  // --------------------------------------------------------------------------
  // s3: choice
  // --------------------------------------------------------------------------

  wire [5:0] s3_route_port;

  ipu_route_choice #(
    .NONMIN_CANDIDATES (CANDIDATES)
  ) u_choice (
    .enable         (s3_ugal),
    .forward_valid  (route_q_valid),
    .forward_port   (route_q[5:0]),
    .minimal_port   (s3_minimal_port),
    .minimal_base   (s3_minimal_base),
    .threshold      (s3_threshold),
    .bias_offset    (s3_bias_offset),
    .candidate_port (s3_candidate_port),
    .candidate_base (s3_candidate_base),
    .route_port     (s3_route_port)
  );

  assign s3_route_valid = s3_head_valid | s3_reply_valid;
  assign s3_route       = s3_reply_valid ? s3_reply_route : {s3_vc, s3_route_port};

  // --------------------------------------------------------------------------
  // Route register
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (reset)
      route_q_valid <= 1'b0;
    else
      route_q_valid <= s3_route_valid;
  end

  always @(posedge clk) begin
    route_q <= s3_route;
  end

endmodule
