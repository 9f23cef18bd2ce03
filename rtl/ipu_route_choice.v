// ==========================================================================
// ipu_route_choice.v : cost compare and adaptive port choice
// ==========================================================================

module ipu_route_choice #(
  parameter NONMIN_CANDIDATES = 3
) (
  input                               enable,

  input                               forward_valid,
  input  [5:0]                        forward_port,

  input  [5:0]                        minimal_port,
  input  [10:0]                       minimal_base,
  input  [11:0]                       threshold,
  input  [35:0]                       bias_offset,
  input  [6*NONMIN_CANDIDATES-1:0]    candidate_port,
  input  [11*NONMIN_CANDIDATES-1:0]   candidate_base,

  output [5:0]                        route_port
);

  localparam CANDIDATES = NONMIN_CANDIDATES;

  genvar first;
  genvar second;
  integer index;

  // Each base cost lacks only the route set of the previous cycle. That set
  // adds 1 to the minimal cost and 2 to a candidate cost on its port, so
  // every compare is formed for each case from registered values, and the
  // forwarded port only selects among the results.

  // --------------------------------------------------------------------------
  // Forwarded route set
  // --------------------------------------------------------------------------

  wire                  minimal_hit = forward_valid & (forward_port == minimal_port);
  wire [CANDIDATES-1:0] candidate_hit;

  // --------------------------------------------------------------------------
  // Minimal cost against threshold
  // --------------------------------------------------------------------------

  wire [11:0] minimal_wide  = {1'b0, minimal_base};
  wire        above_plain   = minimal_wide > threshold;
  wire        above_forward = minimal_wide >= threshold;
  wire        above         = minimal_hit ? above_forward : above_plain;

  // --------------------------------------------------------------------------
  // Candidates against minimal
  // --------------------------------------------------------------------------

  // A candidate is cheaper than the minimal route when
  // 2*base + bias + 1 + 2*candidate_hit - minimal_hit <= minimal_base
  wire [8:0] bias_plus0 = bias_offset[8:0];
  wire [8:0] bias_plus1 = bias_offset[17:9];
  wire [8:0] bias_plus2 = bias_offset[26:18];
  wire [8:0] bias_plus3 = bias_offset[35:27];

  wire [12:0] minimal_long = {2'b00, minimal_base};

  wire [CANDIDATES-1:0] beats_minimal;

  generate
    for (first = 0; first < CANDIDATES; first = first + 1) begin : candidate
      wire [5:0]  port  = candidate_port[6*first +: 6];
      wire [10:0] base  = candidate_base[11*first +: 11];
      wire [12:0] twice = {1'b0, base, 1'b0};

      assign candidate_hit[first] = forward_valid & (forward_port == port);

      wire beat_neither   = (twice + {4'd0, bias_plus1}) <= minimal_long;
      wire beat_minimal   = (twice + {4'd0, bias_plus0}) <= minimal_long;
      wire beat_candidate = (twice + {4'd0, bias_plus3}) <= minimal_long;
      wire beat_both      = (twice + {4'd0, bias_plus2}) <= minimal_long;

      wire beat_free      = minimal_hit ? beat_minimal : beat_neither;
      wire beat_forwarded = minimal_hit ? beat_both : beat_candidate;

      assign beats_minimal[first] = candidate_hit[first] ? beat_forwarded : beat_free;
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Candidates against each other
  // --------------------------------------------------------------------------

  // no_worse[CANDIDATES*i+j], i < j: cost of candidate i is at most that of j
  wire [CANDIDATES*CANDIDATES-1:0] no_worse;

  generate
    for (first = 0; first < CANDIDATES; first = first + 1) begin : row
      for (second = 0; second < CANDIDATES; second = second + 1) begin : pair
        if (second > first) begin : compare
          wire [11:0] base_first  = {1'b0, candidate_base[11*first +: 11]};
          wire [11:0] base_second = {1'b0, candidate_base[11*second +: 11]};

          wire equal_step  = base_first <= base_second;
          wire first_step  = base_first < base_second;
          wire second_step = base_first <= base_second + 12'd1;

          wire hit_first  = candidate_hit[first];
          wire hit_second = candidate_hit[second];
          wire one_step   = hit_first ? first_step : second_step;

          assign no_worse[CANDIDATES*first+second] = (hit_first == hit_second) ? equal_step : one_step;
        end else begin : unused
          assign no_worse[CANDIDATES*first+second] = 1'b0;
        end
      end
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Least candidate cost, lowest index among equals
  // --------------------------------------------------------------------------

  wire [CANDIDATES-1:0] winner;

  generate
    for (first = 0; first < CANDIDATES; first = first + 1) begin : least
      wire [CANDIDATES-1:0] keeps;

      for (second = 0; second < CANDIDATES; second = second + 1) begin : other
        if (second > first) begin : later
          assign keeps[second] = no_worse[CANDIDATES*first+second];
        end else if (second < first) begin : earlier
          assign keeps[second] = ~no_worse[CANDIDATES*second+first];
        end else begin : self
          assign keeps[second] = 1'b1;
        end
      end

      assign winner[first] = &keeps;
    end
  endgenerate

  reg [5:0] winner_port;

  always @(*) begin
    winner_port = 6'd0;
    for (index = 0; index < CANDIDATES; index = index + 1) begin
      winner_port = winner_port | (candidate_port[6*index +: 6] & {6{winner[index]}});
    end
  end

  // --------------------------------------------------------------------------
  // Choice
  // --------------------------------------------------------------------------

  wire take_candidate = enable & above & (|beats_minimal);

  assign route_port = take_candidate ? winner_port : minimal_port;

endmodule
