// ==========================================================================
// ipu_link_rx.v : link input register and credit return
// ==========================================================================

module ipu_link_rx (
  input            clk,
  input            reset,
  input            outputs_off_next,

  input  [255:0]   lk_flit,
  input  [15:0]    lk_sb,
  input            lk_valid,
  output [3:0]     lk_credit,

  output           s1_valid,
  output [255:0]   s1_flit,
  output [1:0]     s1_vc,
  output           s1_head,
  output           s1_tail,

  input  [3:0]     slot_freed,
  input  [3:0]     cfg_consumed
);

  localparam [7:0] INITIAL_CREDITS = 8'd128;
  localparam [4:0] WARMUP_LAST     = 5'd16;

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  reg          ir_valid;
  reg  [255:0] ir_flit;
  reg  [1:0]   ir_vc;
  reg          ir_head;
  reg          ir_tail;

  always @(posedge clk) begin
    if (reset) begin
      ir_valid <= 1'b0;
    end else begin
      ir_valid <= lk_valid;
    end
  end

  // Sideband bits 15:4 are reserved and not stored
  always @(posedge clk) begin
    ir_flit <= lk_flit;
    ir_vc   <= lk_sb[1:0];
    ir_head <= lk_sb[2];
    ir_tail <= lk_sb[3];
  end

  assign s1_valid = ir_valid;
  assign s1_flit  = ir_flit;
  assign s1_vc    = ir_vc;
  assign s1_head  = ir_head;
  assign s1_tail  = ir_tail;

  // --------------------------------------------------------------------------
  // Credit return enable
  // --------------------------------------------------------------------------

  // The first cycle out of reset is R+2. Return starts in R+19, so the link
  // layer's own reset has ended before the first credit is on the pins.
  reg  [4:0] warmup;
  reg        credit_enable;

  always @(posedge clk) begin
    if (reset) begin
      warmup        <= 5'd0;
      credit_enable <= 1'b0;
    end else begin
      if (!credit_enable) begin
        warmup <= warmup + 5'd1;
      end
      if (warmup == WARMUP_LAST) begin
        credit_enable <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Owed-credit count per VC
  // --------------------------------------------------------------------------

  reg  [7:0] owed      [0:3];
  reg  [3:0] owed_late;
  reg  [3:0] credit_q;

  // A slot freed by a grant arrives late in the cycle. It is kept out of the
  // adder and held for one cycle in owed_late, which counts as part of the
  // owed count. When the early count is zero the freed slot goes straight
  // out as this cycle's pulse, because return is always enabled then.
  genvar v;
  generate
    for (v = 0; v < 4; v = v + 1) begin : credit_vc
      wire [7:0] owed_early   = owed[v] + {7'd0, owed_late[v]} + {7'd0, cfg_consumed[v]};
      wire       early_some   = (owed_early != 8'd0);
      wire       early_pulse  = credit_enable & early_some;
      wire       pulse        = credit_enable & (early_some | slot_freed[v]);

      always @(posedge clk) begin
        if (reset) begin
          owed[v]      <= INITIAL_CREDITS;
          owed_late[v] <= 1'b0;
        end else begin
          owed[v]      <= owed_early - {7'd0, early_pulse};
          owed_late[v] <= slot_freed[v] & early_some;
        end
      end

      always @(posedge clk) begin
        credit_q[v] <= pulse & ~outputs_off_next;
      end
    end
  endgenerate

  assign lk_credit = credit_q;

endmodule
