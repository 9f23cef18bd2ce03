// ==========================================================================
// ipu_vc_request.v : speculative request of one VC
// ==========================================================================

module ipu_vc_request (
  input        clk,
  input        reset,
  input        grant,
  input        s3_here,
  input        s3_tail,
  input  [7:0] s3_route,
  input  [7:0] write_pointer,
  input        next_tail,
  input  [7:0] next_route,
  output [6:0] next_slot,
  output [6:0] next_index,
  output       request_valid,
  output [7:0] request_route,
  output       request_tail,
  output       read_live,
  output [6:0] read_slot,
  output [1:0] read_vc,
  output       read_head,
  output       read_tail
);

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  // request on the pins
  reg       request_valid_q;
  reg [6:0] request_slot_q;
  reg [7:0] request_route_q;
  reg       request_tail_q;
  reg       request_head_q;

  // next flit to show
  reg [7:0] next_slot_q;
  reg [6:0] next_index_q;
  reg       next_head_q;
  reg [7:0] packet_route_q;

  // request of the previous cycle and the state after it
  reg       last_live_q;
  reg [6:0] last_slot_q;
  reg [7:0] last_route_q;
  reg       last_tail_q;
  reg       last_head_q;
  reg [7:0] last_next_slot_q;
  reg [6:0] last_next_index_q;

  // --------------------------------------------------------------------------
  // Next request
  // --------------------------------------------------------------------------

  // A request that was live in the previous cycle and gets no grant now is
  // declined. The request on the pins is then void, and the declined one
  // is shown again in the next cycle together with the state after it.
  wire declined = last_live_q & ~grant;

  // flit in s3 may be shown at the end of s3
  wire at_s3 = next_slot_q == write_pointer;
  wire available = ~at_s3 | s3_here;
  wire shown_tail = at_s3 ? s3_tail : next_tail;

  // route of the next flit
  wire       s3_route_used = at_s3 & next_head_q;
  wire [7:0] held_route = next_head_q ? next_route : packet_route_q;
  wire       held_route_used = available & ~s3_route_used;

  // s3_route comes late from the route choice, so it meets only the last mux
  wire take_s3_route = ~declined & s3_route_used & s3_here;

  wire [7:0] early_request_route = declined ? last_route_q : (held_route_used ? held_route : 8'd0);
  wire [7:0] early_packet_route = declined ? last_route_q : (held_route_used ? held_route : packet_route_q);

  wire       request_valid_next = declined | available;
  wire [6:0] request_slot_next = declined ? last_slot_q : next_slot_q[6:0];
  wire [7:0] request_route_next = take_s3_route ? s3_route : early_request_route;
  wire       request_tail_next = declined ? last_tail_q : (available & shown_tail);
  wire       request_head_next = declined ? last_head_q : (available & next_head_q);

  wire [7:0] next_slot_next = declined ? last_next_slot_q : next_slot_q + {7'd0, available};
  wire [6:0] next_index_next = declined ? last_next_index_q : next_index_q + {6'd0, available & next_head_q};
  wire       next_head_next = declined ? last_tail_q : (available ? shown_tail : next_head_q);
  wire [7:0] packet_route_next = take_s3_route ? s3_route : early_packet_route;

  // --------------------------------------------------------------------------
  // Update
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (reset) begin
      request_valid_q <= 1'b0;
      request_route_q <= 8'd0;
      request_tail_q <= 1'b0;
      request_head_q <= 1'b0;
      next_slot_q <= 8'd0;
      next_index_q <= 7'd0;
      next_head_q <= 1'b1;
      last_live_q <= 1'b0;
    end else begin
      request_valid_q <= request_valid_next;
      request_route_q <= request_route_next;
      request_tail_q <= request_tail_next;
      request_head_q <= request_head_next;
      next_slot_q <= next_slot_next;
      next_index_q <= next_index_next;
      next_head_q <= next_head_next;
      last_live_q <= request_valid_q & ~declined;
    end
  end

  // data registers
  always @(posedge clk) begin
    request_slot_q <= request_slot_next;
    packet_route_q <= packet_route_next;
    last_slot_q <= request_slot_q;
    last_route_q <= request_route_q;
    last_tail_q <= request_tail_q;
    last_head_q <= request_head_q;
    last_next_slot_q <= next_slot_q;
    last_next_index_q <= next_index_q;
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  assign next_slot = next_slot_q[6:0];
  assign next_index = next_index_q;
  assign request_valid = request_valid_q;
  assign request_route = request_route_q;
  assign request_tail = request_tail_q;

  // grants are ignored while the internal reset is active
  assign read_live = last_live_q & ~reset;
  assign read_slot = last_slot_q;
  assign read_vc = last_route_q[7:6];
  assign read_head = last_head_q;
  assign read_tail = last_tail_q;

endmodule
