// ==========================================================================
// ipu_xcheck_tb.v : four-state check of the outputs after reset
// ==========================================================================

`timescale 1ns / 1ps

module ipu_xcheck_tb;

  // --------------------------------------------------------------------------
  // Schedule
  // --------------------------------------------------------------------------

  // cycle A is the first with rst_n low, cycle R the first after it
  localparam UNKNOWN_CYCLES = 3;
  localparam RESET_CYCLES   = 4;
  localparam CYCLE_A        = UNKNOWN_CYCLES;
  localparam CYCLE_R        = CYCLE_A + RESET_CYCLES;
  localparam PACKET_CYCLE   = CYCLE_R + 160;
  localparam LAST_CYCLE     = PACKET_CYCLE + 40;

  // --------------------------------------------------------------------------
  // Tile
  // --------------------------------------------------------------------------

  reg          clk = 1'b0;
  reg          rst_n;
  reg  [255:0] lk_flit;
  reg  [15:0]  lk_sb;
  reg          lk_valid;
  wire [3:0]   lk_credit;
  wire [255:0] xb_flit;
  wire [15:0]  xb_sb;
  wire         xb_valid;
  wire [3:0]   xb_req;
  wire [31:0]  xb_req_route;
  wire [3:0]   xb_req_tail;
  reg  [3:0]   xb_grant;
  reg  [255:0] cg_data;
  reg  [2:0]   cg_slot;
  reg          cg_valid;
  reg          scan_en;
  reg  [7:0]   scan_in;
  wire [7:0]   scan_out;

  ipu dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .lk_flit      (lk_flit),
    .lk_sb        (lk_sb),
    .lk_valid     (lk_valid),
    .lk_credit    (lk_credit),
    .xb_flit      (xb_flit),
    .xb_sb        (xb_sb),
    .xb_valid     (xb_valid),
    .xb_req       (xb_req),
    .xb_req_route (xb_req_route),
    .xb_req_tail  (xb_req_tail),
    .xb_grant     (xb_grant),
    .cg_data      (cg_data),
    .cg_slot      (cg_slot),
    .cg_valid     (cg_valid),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  always #0.5 clk = ~clk;

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  // Inputs change 100 ps after the rising edge that starts their cycle, so a
  // zero-delay netlist samples them without a race.
  integer cycle = -1;
  reg [3:0] request_seen = 4'd0;

  always @(posedge clk) begin
    cycle = cycle + 1;
    #0.1;

    if (cycle < CYCLE_A) begin
      rst_n    = 1'bx;
      lk_flit  = {256{1'bx}};
      lk_sb    = 16'hxxxx;
      lk_valid = 1'bx;
      xb_grant = 4'hx;
      cg_data  = {256{1'bx}};
      cg_slot  = 3'bxxx;
      cg_valid = 1'bx;
      scan_en  = 1'bx;
      scan_in  = 8'hxx;
    end else if (cycle < CYCLE_R) begin
      rst_n   = 1'b0;
      scan_en = 1'b0;
    end else begin
      rst_n    = 1'b1;
      lk_flit  = 256'd0;
      lk_sb    = 16'd0;
      lk_valid = 1'b0;
      cg_data  = 256'd0;
      cg_slot  = 3'd0;
      cg_valid = 1'b0;
      scan_in  = 8'd0;

      // Every request is granted in the next cycle. An unknown request is
      // not granted, so the grant stays known and the first unknown value
      // is the one reported.
      xb_grant = request_seen;

      // configuration packet on VC 0: head with reply port 9 and tag 8'h5a,
      // then a tail that reads register 0
      if (cycle == PACKET_CYCLE) begin
        lk_flit[23:20] = 4'd1;
        lk_flit[37:32] = 6'd9;
        lk_flit[39:38] = 2'd0;
        lk_flit[47:40] = 8'h5a;
        lk_sb          = 16'b0100;
        lk_valid       = 1'b1;
      end
      if (cycle == PACKET_CYCLE + 1) begin
        lk_flit[1:0]  = 2'd2;
        lk_flit[3:2]  = 2'd0;
        lk_flit[11:4] = 8'd0;
        lk_sb         = 16'b1000;
        lk_valid      = 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  integer failures = 0;
  integer flits = 0;
  integer vc;

  `define CHECK_KNOWN(signal, radix) \
    if (^(signal) === 1'bx) begin \
      failures = failures + 1; \
      if (failures <= 20) begin \
        $write("ipu_xcheck_tb: FAIL cycle R+%0d: %0s = ", cycle - CYCLE_R, `"signal`"); \
        $display(radix, signal); \
      end \
    end

  // outputs are read in the middle of their cycle
  always @(negedge clk) begin
    request_seen = 4'd0;
    if (cycle >= CYCLE_R + 1) begin
      `CHECK_KNOWN(lk_credit, "%b")
    end
    if (cycle >= CYCLE_R + 2) begin
      `CHECK_KNOWN(xb_req, "%b")
      `CHECK_KNOWN(xb_req_tail, "%b")
      `CHECK_KNOWN(xb_req_route, "%h")
      `CHECK_KNOWN(xb_valid, "%b")
      if (xb_valid === 1'b1) begin
        flits = flits + 1;
        `CHECK_KNOWN(xb_sb, "%h")
        `CHECK_KNOWN(xb_flit, "%h")
      end
      for (vc = 0; vc < 4; vc = vc + 1) begin
        request_seen[vc] = xb_req[vc] === 1'b1;
      end
    end

    if (cycle == LAST_CYCLE) begin
      if (flits == 0) begin
        $display("ipu_xcheck_tb: FAIL, no flit reached xb_flit, so its check did not run");
        failures = failures + 1;
      end
      if (failures == 0) begin
        $display("ipu_xcheck_tb: PASS, no unknown output in cycles R+1 to R+%0d, %0d flits checked", LAST_CYCLE - CYCLE_R, flits);
      end else begin
        $display("ipu_xcheck_tb: FAIL, %0d unknown output values", failures);
      end
      $finish;
    end
  end

endmodule
