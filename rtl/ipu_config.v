// ==========================================================================
// ipu_config.v : in-band configuration commands, registers and replies
// ==========================================================================

module ipu_config (
  input            clk,
  input            reset,
  input            scan_en,

  input            s1_valid,
  input  [63:0]    s1_flit,
  input  [1:0]     s1_vc,
  input            s1_head,
  input            s1_tail,

  output           s1_data_head,
  output           s1_consume,
  output           s1_reply,
  output [7:0]     s1_reply_route,

  output [7:0]     cfg_own_group,
  output [5:0]     cfg_own_switch,
  output           cfg_terminal,
  output           cfg_ugal_enable,
  output [7:0]     cfg_bias,
  output [11:0]    cfg_threshold,
  output [95:0]    cfg_glist,

  output           tbl_access,
  output           tbl_select,
  output           tbl_write,
  output [7:0]     tbl_addr,
  output [31:0]    tbl_wdata,
  input  [31:0]    tbl_rdata,

  output [95:0]    s3_reply_data
);

  localparam [3:0]  TYPE_CONFIG = 4'd1;
  localparam [3:0]  TYPE_REPLY  = 4'd2;
  localparam [31:0] ID_VALUE    = 32'h4950_5501;

  localparam [1:0]  OP_NONE     = 2'd0;
  localparam [1:0]  OP_WRITE    = 2'd1;
  localparam [1:0]  OP_READ     = 2'd2;
  localparam [1:0]  OP_BAD      = 2'd3;

  localparam [1:0]  TARGET_REGISTER = 2'd0;
  localparam [1:0]  TARGET_GROUP    = 2'd1;
  localparam [1:0]  TARGET_LOCAL    = 2'd2;
  localparam [1:0]  TARGET_BAD      = 2'd3;

  // --------------------------------------------------------------------------
  // Flit classification at s1
  // --------------------------------------------------------------------------

  reg  [3:0] in_config;

  wire [3:0] flit_type   = s1_flit[23:20];
  wire       config_open = in_config[s1_vc];
  wire       config_head = s1_valid & s1_head & (flit_type == TYPE_CONFIG);
  wire       command     = s1_valid & ~s1_head & config_open;

  assign s1_data_head   = s1_valid & s1_head & (flit_type != TYPE_CONFIG);
  assign s1_consume     = (config_head | command) & ~s1_tail;
  assign s1_reply       = (config_head | command) & s1_tail;

  // --------------------------------------------------------------------------
  // Command decode at s1
  // --------------------------------------------------------------------------

  wire [1:0]  op      = s1_flit[1:0];
  wire [1:0]  target  = s1_flit[3:2];
  wire [7:0]  addr    = s1_flit[11:4];
  wire [31:0] wdata   = s1_flit[63:32];

  wire counted        = command & (op != OP_NONE);
  wire register_bad   = (addr > 8'd6) | ((op == OP_WRITE) & (addr == 8'd0));
  wire local_bad      = (addr > 8'd63);
  wire malformed      = (op == OP_BAD)
                      | (target == TARGET_BAD)
                      | ((target == TARGET_REGISTER) & register_bad)
                      | ((target == TARGET_LOCAL) & local_bad);
  wire executed       = counted & ~malformed;
  wire register_write = executed & (target == TARGET_REGISTER) & (op == OP_WRITE);
  wire register_read  = executed & (target == TARGET_REGISTER) & (op == OP_READ);
  wire read_command   = executed & (op == OP_READ);

  assign tbl_access = executed & ((target == TARGET_GROUP) | (target == TARGET_LOCAL));
  assign tbl_select = (target == TARGET_LOCAL);
  assign tbl_write  = (op == OP_WRITE);
  assign tbl_addr   = addr;
  assign tbl_wdata  = wdata;

  // --------------------------------------------------------------------------
  // Register file
  // --------------------------------------------------------------------------

  reg  [15:0]  place;
  reg  [19:0]  ugal;
  wire [127:0] glist_words;

  wire [31:0]  place_word = {14'd0, place[15:14], 2'd0, place[13:0]};
  wire [31:0]  ugal_word  = {12'd0, ugal};

  wire place_gclk;
  wire ugal_gclk;

  ipu_clock_gate u_place_gate (
    .clk         (clk),
    .enable      (reset | (register_write & (addr[2:0] == 3'd1))),
    .test_enable (scan_en),
    .gated_clk   (place_gclk)
  );

  ipu_clock_gate u_ugal_gate (
    .clk         (clk),
    .enable      (reset | (register_write & (addr[2:0] == 3'd2))),
    .test_enable (scan_en),
    .gated_clk   (ugal_gclk)
  );

  always @(posedge place_gclk) begin
    if (reset) begin
      place <= 16'd0;
    end else begin
      place <= {wdata[17:16], wdata[13:0]};
    end
  end

  always @(posedge ugal_gclk) begin
    if (reset) begin
      ugal <= 20'd0;
    end else begin
      ugal <= wdata[19:0];
    end
  end

  genvar m;
  generate
    for (m = 0; m < 4; m = m + 1) begin : glist_reg
      reg  [23:0] entries;
      wire        gclk;

      ipu_clock_gate u_gate (
        .clk         (clk),
        .enable      (reset | (register_write & (addr[2:0] == m + 3))),
        .test_enable (scan_en),
        .gated_clk   (gclk)
      );

      always @(posedge gclk) begin
        if (reset) begin
          entries <= 24'd0;
        end else begin
          entries <= {wdata[29:24], wdata[21:16], wdata[13:8], wdata[5:0]};
        end
      end

      assign glist_words[32*m+31:32*m] = {2'd0, entries[23:18], 2'd0, entries[17:12],
                                          2'd0, entries[11:6], 2'd0, entries[5:0]};
      assign cfg_glist[24*m+23:24*m]   = entries;
    end
  endgenerate

  assign cfg_own_group   = place[7:0];
  assign cfg_own_switch  = place[13:8];
  assign cfg_terminal    = place[14];
  assign cfg_ugal_enable = place[15];
  assign cfg_bias        = ugal[7:0];
  assign cfg_threshold   = ugal[19:8];

  reg  [31:0] register_rdata;

  always @(*) begin
    case (addr[2:0])
      3'd0:    register_rdata = ID_VALUE;
      3'd1:    register_rdata = place_word;
      3'd2:    register_rdata = ugal_word;
      3'd3:    register_rdata = glist_words[31:0];
      3'd4:    register_rdata = glist_words[63:32];
      3'd5:    register_rdata = glist_words[95:64];
      3'd6:    register_rdata = glist_words[127:96];
      default: register_rdata = 32'd0;
    endcase
  end

  // --------------------------------------------------------------------------
  // Packet context per VC
  // --------------------------------------------------------------------------

  wire [31:0]  context_tags;
  wire [31:0]  context_routes;
  wire [31:0]  context_counts;
  wire [3:0]   context_errors;
  wire [127:0] context_rdatas;

  reg         s2_read;
  reg         s2_read_table;
  reg         s2_reply;
  reg  [1:0]  s2_vc;
  reg  [31:0] s2_register_rdata;

  wire [31:0] s2_read_value = s2_read_table ? tbl_rdata : s2_register_rdata;

  assign s1_reply_route = s1_head ? s1_flit[39:32] : context_routes[8*s1_vc +: 8];

  genvar v;
  generate
    for (v = 0; v < 4; v = v + 1) begin : context_vc
      wire open_here    = s1_valid & (s1_vc == v);
      wire head_here    = config_head & (s1_vc == v);
      wire counted_here = counted & (s1_vc == v);
      wire read_here    = s2_read & (s2_vc == v);
      reg  [7:0]  tag;
      reg  [7:0]  route;
      reg  [7:0]  count;
      reg         error;
      reg  [31:0] rdata;
      wire        header_gclk;
      wire        rdata_gclk;

      always @(posedge clk) begin
        if (reset) begin
          in_config[v] <= 1'b0;
        end else if (open_here & s1_head) begin
          in_config[v] <= (flit_type == TYPE_CONFIG) & ~s1_tail;
        end else if (open_here & s1_tail) begin
          in_config[v] <= 1'b0;
        end
      end

      always @(posedge clk) begin
        if (head_here) begin
          count <= 8'd0;
          error <= 1'b0;
        end else if (counted_here) begin
          count <= count + 8'd1;
          error <= error | malformed;
        end
      end

      ipu_clock_gate u_header_gate (
        .clk         (clk),
        .enable      (head_here),
        .test_enable (scan_en),
        .gated_clk   (header_gclk)
      );

      always @(posedge header_gclk) begin
        tag   <= s1_flit[47:40];
        route <= s1_flit[39:32];
      end

      // A new packet's head clears the data at the edge on which the read of
      // the previous packet's tail lands, and wins
      ipu_clock_gate u_rdata_gate (
        .clk         (clk),
        .enable      (head_here | read_here),
        .test_enable (scan_en),
        .gated_clk   (rdata_gclk)
      );

      always @(posedge rdata_gclk) begin
        if (head_here) begin
          rdata <= 32'd0;
        end else begin
          rdata <= s2_read_value;
        end
      end

      assign context_tags[8*v+7:8*v]      = tag;
      assign context_routes[8*v+7:8*v]    = route;
      assign context_counts[8*v+7:8*v]    = count;
      assign context_errors[v]            = error;
      assign context_rdatas[32*v+31:32*v] = rdata;
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Read data at s2
  // --------------------------------------------------------------------------

  wire register_rdata_gclk;

  always @(posedge clk) begin
    if (reset) begin
      s2_read  <= 1'b0;
      s2_reply <= 1'b0;
    end else begin
      s2_read  <= read_command;
      s2_reply <= s1_reply;
    end
  end

  always @(posedge clk) begin
    s2_read_table <= (target != TARGET_REGISTER);
    s2_vc         <= s1_vc;
  end

  ipu_clock_gate u_register_rdata_gate (
    .clk         (clk),
    .enable      (register_read),
    .test_enable (scan_en),
    .gated_clk   (register_rdata_gclk)
  );

  always @(posedge register_rdata_gclk) begin
    s2_register_rdata <= register_rdata;
  end

  // --------------------------------------------------------------------------
  // Reply at s3
  // --------------------------------------------------------------------------

  // The tail's own read reaches the context one edge later, so it is taken
  // from the read data directly
  wire [31:0] reply_rdata = s2_read ? s2_read_value : context_rdatas[32*s2_vc +: 32];

  reg  [7:0]  reply_tag;
  reg  [7:0]  reply_route;
  reg  [7:0]  reply_count;
  reg         reply_error;
  reg  [31:0] reply_rdata_q;
  wire        reply_gclk;

  ipu_clock_gate u_reply_gate (
    .clk         (clk),
    .enable      (s2_reply),
    .test_enable (scan_en),
    .gated_clk   (reply_gclk)
  );

  always @(posedge reply_gclk) begin
    reply_tag     <= context_tags[8*s2_vc +: 8];
    reply_route   <= context_routes[8*s2_vc +: 8];
    reply_count   <= context_counts[8*s2_vc +: 8];
    reply_error   <= context_errors[s2_vc];
    reply_rdata_q <= reply_rdata;
  end

  assign s3_reply_data = {reply_rdata_q,
                          7'd0,
                          reply_error,
                          reply_count,
                          reply_tag,
                          8'd0,
                          reply_route,
                          TYPE_REPLY,
                          20'd0};

endmodule
