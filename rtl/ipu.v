// ==========================================================================
// ipu.v : input port tile of the dragonfly switch
// ==========================================================================

module ipu #(
  parameter NONMIN_CANDIDATES = 2
) (
  input          clk,
  input          rst_n,

  input  [255:0] lk_flit,
  input  [15:0]  lk_sb,
  input          lk_valid,
  output [3:0]   lk_credit,

  output [255:0] xb_flit,
  output [15:0]  xb_sb,
  output         xb_valid,
  output [3:0]   xb_req,
  output [31:0]  xb_req_route,
  output [3:0]   xb_req_tail,
  input  [3:0]   xb_grant,

  input  [255:0] cg_data,
  input  [2:0]   cg_slot,
  input          cg_valid,

  input          scan_en,
  input  [7:0]   scan_in,
  output [7:0]   scan_out
);

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------

  wire reset;
  wire outputs_off;
  wire outputs_off_next;

  ipu_reset u_reset (
    .clk              (clk),
    .rst_n            (rst_n),
    .reset            (reset),
    .outputs_off      (outputs_off),
    .outputs_off_next (outputs_off_next)
  );

  // --------------------------------------------------------------------------
  // Link input
  // --------------------------------------------------------------------------

  wire         s1_valid;
  wire [255:0] s1_flit;
  wire [1:0]   s1_vc;
  wire         s1_head;
  wire         s1_tail;
  wire [3:0]   slot_freed;
  wire [3:0]   cfg_consumed;

  ipu_link_rx u_link_rx (
    .clk              (clk),
    .reset            (reset),
    .outputs_off_next (outputs_off_next),
    .lk_flit          (lk_flit),
    .lk_sb            (lk_sb),
    .lk_valid         (lk_valid),
    .lk_credit        (lk_credit),
    .s1_valid         (s1_valid),
    .s1_flit          (s1_flit),
    .s1_vc            (s1_vc),
    .s1_head          (s1_head),
    .s1_tail          (s1_tail),
    .slot_freed       (slot_freed),
    .cfg_consumed     (cfg_consumed)
  );

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------

  wire         s1_data_head;
  wire         s1_consume;
  wire         s1_reply;
  wire [7:0]   s1_reply_route;
  wire [7:0]   cfg_own_group;
  wire [5:0]   cfg_own_switch;
  wire         cfg_terminal;
  wire         cfg_ugal_enable;
  wire [7:0]   cfg_bias;
  wire [11:0]  cfg_threshold;
  wire [95:0]  cfg_glist;
  wire         tbl_access;
  wire         tbl_select;
  wire         tbl_write;
  wire [7:0]   tbl_addr;
  wire [31:0]  tbl_wdata;
  wire [31:0]  tbl_rdata;
  wire [95:0]  s3_reply_data;

  ipu_config u_config (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .s1_valid        (s1_valid),
    .s1_flit         (s1_flit[63:0]),
    .s1_vc           (s1_vc),
    .s1_head         (s1_head),
    .s1_tail         (s1_tail),
    .s1_data_head    (s1_data_head),
    .s1_consume      (s1_consume),
    .s1_reply        (s1_reply),
    .s1_reply_route  (s1_reply_route),
    .cfg_own_group   (cfg_own_group),
    .cfg_own_switch  (cfg_own_switch),
    .cfg_terminal    (cfg_terminal),
    .cfg_ugal_enable (cfg_ugal_enable),
    .cfg_bias        (cfg_bias),
    .cfg_threshold   (cfg_threshold),
    .cfg_glist       (cfg_glist),
    .tbl_access      (tbl_access),
    .tbl_select      (tbl_select),
    .tbl_write       (tbl_write),
    .tbl_addr        (tbl_addr),
    .tbl_wdata       (tbl_wdata),
    .tbl_rdata       (tbl_rdata),
    .s3_reply_data   (s3_reply_data)
  );

  // --------------------------------------------------------------------------
  // Route unit
  // --------------------------------------------------------------------------

  wire [7:0]   s3_route;
  wire [7:0]   route_q;
  wire         dec_valid;
  wire [5:0]   dec_port;

  ipu_route #(
    .NONMIN_CANDIDATES (NONMIN_CANDIDATES)
  ) u_route (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .cg_data         (cg_data),
    .cg_slot         (cg_slot),
    .cg_valid        (cg_valid),
    .s1_head_valid   (s1_data_head),
    .s1_flit_header  (s1_flit[31:0]),
    .s1_vc           (s1_vc),
    .s1_reply_valid  (s1_reply),
    .s1_reply_route  (s1_reply_route),
    .cfg_own_group   (cfg_own_group),
    .cfg_own_switch  (cfg_own_switch),
    .cfg_terminal    (cfg_terminal),
    .cfg_ugal_enable (cfg_ugal_enable),
    .cfg_bias        (cfg_bias),
    .cfg_threshold   (cfg_threshold),
    .cfg_glist       (cfg_glist),
    .tbl_access      (tbl_access),
    .tbl_select      (tbl_select),
    .tbl_write       (tbl_write),
    .tbl_addr        (tbl_addr),
    .tbl_wdata       (tbl_wdata),
    .tbl_rdata       (tbl_rdata),
    .s3_route_valid  (),
    .s3_route        (s3_route),
    .route_q_valid   (),
    .route_q         (route_q),
    .dec_valid       (dec_valid),
    .dec_port        (dec_port)
  );

  // --------------------------------------------------------------------------
  // Write path
  // --------------------------------------------------------------------------

  wire         s3_write_valid;
  wire [1:0]   s3_write_vc;
  wire         s3_write_head;
  wire         s3_write_tail;
  wire [255:0] s4_write_data;

  ipu_write_path u_write_path (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .s1_valid       (s1_valid),
    .s1_flit        (s1_flit),
    .s1_vc          (s1_vc),
    .s1_head        (s1_head),
    .s1_tail        (s1_tail),
    .s1_data_head   (s1_data_head),
    .s1_consume     (s1_consume),
    .s1_reply       (s1_reply),
    .s3_reply_data  (s3_reply_data),
    .route_q        (route_q),
    .s3_write_valid (s3_write_valid),
    .s3_write_vc    (s3_write_vc),
    .s3_write_head  (s3_write_head),
    .s3_write_tail  (s3_write_tail),
    .s4_write_data  (s4_write_data),
    .cfg_consumed   (cfg_consumed)
  );

  // --------------------------------------------------------------------------
  // VC buffer and crossbar side
  // --------------------------------------------------------------------------

  ipu_vc_buffer u_vc_buffer (
    .clk            (clk),
    .reset          (reset),
    .outputs_off    (outputs_off),
    .scan_en        (scan_en),
    .s3_write_valid (s3_write_valid),
    .s3_write_vc    (s3_write_vc),
    .s3_write_head  (s3_write_head),
    .s3_write_tail  (s3_write_tail),
    .s3_route       (s3_route),
    .s4_write_data  (s4_write_data),
    .xb_grant       (xb_grant),
    .slot_freed     (slot_freed),
    .dec_valid      (dec_valid),
    .dec_port       (dec_port),
    .xb_flit        (xb_flit),
    .xb_sb          (xb_sb),
    .xb_valid       (xb_valid),
    .xb_req         (xb_req),
    .xb_req_route   (xb_req_route),
    .xb_req_tail    (xb_req_tail)
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // Chains are stitched after placement, which connects scan_in and drives
  // scan_out from the last flop of each chain
  assign scan_out = 8'd0;

endmodule
