// ==========================================================================
// ipu_route_cost.v : base costs of the minimal and candidate ports
// ==========================================================================

module ipu_route_cost #(
  parameter NONMIN_CANDIDATES = 3
) (
  input  [575:0]                      view_column,
  input  [639:0]                      pending_count,
  input  [63:0]                       pending_increment,

  input  [5:0]                        minimal_port,
  input  [6*NONMIN_CANDIDATES-1:0]    candidate_port,

  output [10:0]                       minimal_base,
  output [11*NONMIN_CANDIDATES-1:0]   candidate_base
);

  genvar port_index;
  genvar candidate_index;

  // --------------------------------------------------------------------------
  // Base cost of every port
  // --------------------------------------------------------------------------

  // The sums are formed for all 64 ports before the minimal port is known,
  // so the late table data only passes a 64-to-1 read on its way to the
  // stage register. The route set of the previous cycle, which the counters
  // take at this clock edge, enters as the carry.
  wire [10:0] port_base [0:63];

  generate
    for (port_index = 0; port_index < 64; port_index = port_index + 1) begin : sum
      wire [8:0] view    = view_column[9*port_index +: 9];
      wire [9:0] pending = pending_count[10*port_index +: 10];
      assign port_base[port_index] = {2'b00, view} + {1'b0, pending} + {10'd0, pending_increment[port_index]};
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Reads
  // --------------------------------------------------------------------------

  assign minimal_base = port_base[minimal_port];

  generate
    for (candidate_index = 0; candidate_index < NONMIN_CANDIDATES; candidate_index = candidate_index + 1) begin : candidate
      wire [5:0] port = candidate_port[6*candidate_index +: 6];
      assign candidate_base[11*candidate_index +: 11] = port_base[port];
    end
  endgenerate

endmodule
