// ==========================================================================
// ipu_vc_buffer.v : flit banks, staging and crossbar side of four VCs
// ==========================================================================

module ipu_vc_buffer (
  input          clk,
  input          reset,
  input          outputs_off,
  input          scan_en,
  input          s3_write_valid,
  input  [1:0]   s3_write_vc,
  input          s3_write_head,
  input          s3_write_tail,
  input  [7:0]   s3_route,
  input  [255:0] s4_write_data,
  input  [3:0]   xb_grant,
  output [3:0]   slot_freed,
  output         dec_valid,
  output [5:0]   dec_port,
  output [255:0] xb_flit,
  output [15:0]  xb_sb,
  output         xb_valid,
  output [3:0]   xb_req,
  output [31:0]  xb_req_route,
  output [3:0]   xb_req_tail
);

  // Bank k holds VC k/2, even slots for k even and odd slots for k odd.
  // Slot s of a VC is at address s/2 of its bank.

  // --------------------------------------------------------------------------
  // Write pointers and write steering
  // --------------------------------------------------------------------------

  // The write pointer counts flits that have passed s3, with a wrap bit.
  wire [31:0] write_pointer;
  wire [7:0]  bus_select;
  reg  [5:0]  bus_address_q;

  genvar vc;
  genvar side;
  generate
    for (vc = 0; vc < 4; vc = vc + 1) begin : gen_pointer
      reg [7:0] write_pointer_q;
      wire written = s3_write_valid & (s3_write_vc == vc);

      always @(posedge clk) begin
        if (reset) begin
          write_pointer_q <= 8'd0;
        end else if (written) begin
          write_pointer_q <= write_pointer_q + 8'd1;
        end
      end

      // bank written in s4
      reg [1:0] bus_select_q;

      always @(posedge clk) begin
        if (reset) begin
          bus_select_q <= 2'd0;
        end else begin
          bus_select_q <= {written & write_pointer_q[0], written & ~write_pointer_q[0]};
        end
      end

      assign write_pointer[8 * vc +: 8] = write_pointer_q;
      assign bus_select[2 * vc +: 2] = bus_select_q;
    end
  endgenerate

  always @(posedge clk) begin
    bus_address_q <= write_pointer[8 * s3_write_vc + 1 +: 6];
  end

  // --------------------------------------------------------------------------
  // Tail flags and route queue
  // --------------------------------------------------------------------------

  wire [27:0] next_slot;
  wire [27:0] next_index;
  wire [3:0]  next_tail;
  wire [31:0] next_route;

  generate
    for (vc = 0; vc < 4; vc = vc + 1) begin : gen_flags
      ipu_vc_tail_flags u_tail_flags (
        .clk         (clk),
        .scan_en     (scan_en),
        .write_valid (s3_write_valid & (s3_write_vc == vc)),
        .write_slot  (write_pointer[8 * vc +: 7]),
        .write_tail  (s3_write_tail),
        .read_slot   (next_slot[7 * vc +: 7]),
        .read_tail   (next_tail[vc])
      );
    end
  endgenerate

  ipu_route_queue u_route_queue (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .push_valid (s3_write_valid & s3_write_head),
    .push_vc    (s3_write_vc),
    .push_route (s3_route),
    .read_index (next_index),
    .read_route (next_route)
  );

  // --------------------------------------------------------------------------
  // Requests and output
  // --------------------------------------------------------------------------

  wire [3:0]    read_live;
  wire [27:0]   read_slot;
  wire [1023:0] pair_data;

  ipu_xbar_if u_xbar_if (
    .clk            (clk),
    .reset          (reset),
    .outputs_off    (outputs_off),
    .scan_en        (scan_en),
    .xb_grant       (xb_grant),
    .s3_write_valid (s3_write_valid),
    .s3_write_vc    (s3_write_vc),
    .s3_write_tail  (s3_write_tail),
    .s3_route       (s3_route),
    .write_pointer  (write_pointer),
    .next_tail      (next_tail),
    .next_route     (next_route),
    .pair_data      (pair_data),
    .next_slot      (next_slot),
    .next_index     (next_index),
    .read_live      (read_live),
    .read_slot      (read_slot),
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
  // Bank channels
  // --------------------------------------------------------------------------

  wire [7:0]    bank_ce;
  wire [7:0]    bank_we;
  wire [47:0]   bank_address;
  wire [2047:0] bank_wdata;
  wire [2047:0] bank_rdata;

  generate
    for (vc = 0; vc < 4; vc = vc + 1) begin : gen_channel

      // read arming from registers, so the late grant meets one gate
      wire [1:0] read_arm;
      wire [1:0] bank_read;
      wire [5:0] read_address = read_slot[7 * vc + 1 +: 6];

      assign read_arm[0] = read_live[vc] & ~read_slot[7 * vc];
      assign read_arm[1] = read_live[vc] & read_slot[7 * vc];
      assign bank_read = read_arm & {2{xb_grant[vc]}};

      // A bus write that meets a read of its bank goes to the staging
      // register and drains in the next cycle. The next read of that bank
      // on this VC is two grants later, so the drain never meets a read.
      // The register loads whenever a live request could be granted for
      // the bank being written, because the grant is too late for a gate
      // enable. Only drain_q depends on the grant itself.
      wire [1:0] bus_write = bus_select[2 * vc +: 2];
      wire       staging_load = |(bus_write & read_arm);
      wire       staging_clk;
      reg  [255:0] staging_data_q;
      reg  [5:0]   staging_address_q;

      ipu_clock_gate u_staging_gate (
        .clk         (clk),
        .enable      (staging_load),
        .test_enable (scan_en),
        .gated_clk   (staging_clk)
      );

      always @(posedge staging_clk) begin
        staging_data_q <= s4_write_data;
        staging_address_q <= bus_address_q;
      end

      reg [1:0] drain_q;

      always @(posedge clk) begin
        if (reset) begin
          drain_q <= 2'd0;
        end else begin
          drain_q <= bus_write & bank_read;
        end
      end

      // bank ports
      for (side = 0; side < 2; side = side + 1) begin : gen_side
        localparam integer BANK = 2 * vc + side;
        wire       draining = drain_q[side];
        wire [5:0] write_address = draining ? staging_address_q : bus_address_q;

        assign bank_ce[BANK] = bank_read[side] | bus_write[side] | draining;
        assign bank_we[BANK] = ~bank_read[side];
        assign bank_address[6 * BANK +: 6] = bank_read[side] ? read_address : write_address;
        assign bank_wdata[256 * BANK +: 256] = draining ? staging_data_q : s4_write_data;
      end

      // pair read mux, selected by the bank read in the previous cycle
      reg pair_select_q;

      always @(posedge clk) begin
        pair_select_q <= read_slot[7 * vc];
      end

      assign pair_data[256 * vc +: 256] = pair_select_q ? bank_rdata[256 * (2 * vc + 1) +: 256] : bank_rdata[256 * (2 * vc) +: 256];

    end
  endgenerate

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  ipu_sram_bank u_bank_v0_even (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[0]),
    .we      (bank_we[0]),
    .addr    (bank_address[0 +: 6]),
    .wdata   (bank_wdata[0 +: 256]),
    .rdata   (bank_rdata[0 +: 256])
  );

  ipu_sram_bank u_bank_v0_odd (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[1]),
    .we      (bank_we[1]),
    .addr    (bank_address[6 +: 6]),
    .wdata   (bank_wdata[256 +: 256]),
    .rdata   (bank_rdata[256 +: 256])
  );

  ipu_sram_bank u_bank_v1_even (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[2]),
    .we      (bank_we[2]),
    .addr    (bank_address[12 +: 6]),
    .wdata   (bank_wdata[512 +: 256]),
    .rdata   (bank_rdata[512 +: 256])
  );

  ipu_sram_bank u_bank_v1_odd (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[3]),
    .we      (bank_we[3]),
    .addr    (bank_address[18 +: 6]),
    .wdata   (bank_wdata[768 +: 256]),
    .rdata   (bank_rdata[768 +: 256])
  );

  ipu_sram_bank u_bank_v2_even (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[4]),
    .we      (bank_we[4]),
    .addr    (bank_address[24 +: 6]),
    .wdata   (bank_wdata[1024 +: 256]),
    .rdata   (bank_rdata[1024 +: 256])
  );

  ipu_sram_bank u_bank_v2_odd (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[5]),
    .we      (bank_we[5]),
    .addr    (bank_address[30 +: 6]),
    .wdata   (bank_wdata[1280 +: 256]),
    .rdata   (bank_rdata[1280 +: 256])
  );

  ipu_sram_bank u_bank_v3_even (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[6]),
    .we      (bank_we[6]),
    .addr    (bank_address[36 +: 6]),
    .wdata   (bank_wdata[1536 +: 256]),
    .rdata   (bank_rdata[1536 +: 256])
  );

  ipu_sram_bank u_bank_v3_odd (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[7]),
    .we      (bank_we[7]),
    .addr    (bank_address[42 +: 6]),
    .wdata   (bank_wdata[1792 +: 256]),
    .rdata   (bank_rdata[1792 +: 256])
  );

endmodule
