// ==========================================================================
// ipu_pending.v : pending-allocation counters per output
// ==========================================================================

module ipu_pending (
  input          clk,
  input          reset,

  input          increment_valid,
  input  [5:0]   increment_port,
  input          decrement_valid,
  input  [5:0]   decrement_port,

  output [639:0] count,
  output [63:0]  increment
);

  genvar port_index;

  generate
    for (port_index = 0; port_index < 64; port_index = port_index + 1) begin : counter
      wire      up   = increment_valid & (increment_port == port_index);
      wire      down = decrement_valid & (decrement_port == port_index);
      reg [9:0] value;

      // A route set and a departure for one port in one cycle cancel
      always @(posedge clk) begin
        if (reset)
          value <= 10'd0;
        else if (up & ~down)
          value <= value + 10'd1;
        else if (down & ~up)
          value <= value - 10'd1;
      end

      assign count[10*port_index +: 10] = value;
      assign increment[port_index]      = up;
    end
  endgenerate

endmodule
