-- ==========================================================================
-- credit.m : link credit protocol between link layer and tile
-- ==========================================================================

-- One firing of the rule is one clock cycle. The state holds the registers
-- at the start of the cycle, and the rule's parameters are that cycle's
-- inputs: the link layer's flit, the allocator's grant, rst_n of the next
-- cycle and whether the link layer stays in reset.

-- FAULT selects a faulty variant that the checks must catch:
--   0  none
--   1  owed-credit count takes at most one freed slot per cycle
--   2  link layer leaves reset after the first credit (last cycle R+20)

const
  VC_COUNT     : 2;
  SLOTS        : 4;                   -- per VC
  PIPE_DEPTH   : 4;                   -- lk_ pins to bank write
  RESET_MIN    : 4;                   -- cycles of rst_n low
  FIRST_CREDIT : 20;                  -- first lk_credit pulse in R+20
  RETURN_WAIT  : FIRST_CREDIT - 3;    -- counted from R+2
  LINK_LAST    : 16;                  -- link reset over by R+16
  FAULT        : 0;

type
  vc_t     : 0..VC_COUNT-1;
  count_t  : 0..SLOTS;
  stage_t  : 1..PIPE_DEPTH;
  kind_t   : enum { idle, stored_flit, consumed_flit };

  flit_t   : record
               valid    : boolean;
               vc       : vc_t;
               consumed : boolean;
             end;

var
  -- reset pin and its two register stages
  rst_n        : boolean;
  rst_low      : 1..RESET_MIN;
  rst_stage1   : boolean;
  rst_stage2   : boolean;

  -- link layer
  link_reset   : boolean;
  link_age     : 0..FIRST_CREDIT;
  link_credits : array [vc_t] of count_t;

  -- tile
  pipe         : array [stage_t] of flit_t;
  stored       : array [vc_t] of count_t;
  owed         : array [vc_t] of count_t;
  credit_q     : array [vc_t] of boolean;
  return_timer : 0..RETURN_WAIT;

-- ==========================================================================
-- Helpers
-- ==========================================================================

function in_flight(v : vc_t) : count_t;
var
  n : 0..PIPE_DEPTH;
begin
  n := 0;
  for k : stage_t do
    if pipe[k].valid then
      if pipe[k].vc = v then
        n := n + 1;
      end;
    end;
  end;
  if n > SLOTS then
    error "more flits in flight than slots";
  end;
  return n;
end;

function link_limit() : 0..FIRST_CREDIT;
begin
  if FAULT = 2 then
    return FIRST_CREDIT;
  end;
  return LINK_LAST;
end;

procedure clear_stage(k : stage_t);
begin
  undefine pipe[k];
  pipe[k].valid := false;
end;

-- ==========================================================================
-- Power-up: cycle A, registers at their reset values
-- ==========================================================================

startstate "cycle A of the first reset"
begin
  rst_n := false;
  rst_low := 1;
  rst_stage1 := true;
  rst_stage2 := true;

  link_reset := true;
  undefine link_age;
  for v : vc_t do
    link_credits[v] := 0;
  end;

  for k : stage_t do
    clear_stage(k);
  end;
  for v : vc_t do
    stored[v] := 0;
    owed[v] := SLOTS;
    credit_q[v] := false;
  end;
  return_timer := 0;
end;

-- ==========================================================================
-- One clock cycle
-- ==========================================================================

ruleset send : kind_t; send_vc : vc_t; grant : boolean; grant_vc : vc_t;
        next_rst_n : boolean; link_hold : boolean do
rule "cycle"
  -- no duplicate firings for unused parameters
  (send != idle | send_vc = 0) &
  (grant | grant_vc = 0) &
  (next_rst_n & link_reset | !link_hold) &

  -- link layer sends only out of reset and against a credit
  (send = idle | !link_reset & link_credits[send_vc] > 0) &

  -- allocator grants a stored flit, grants are ignored in internal reset
  (!grant | rst_stage2 & stored[grant_vc] > 0) &

  -- rst_n stays 0 for at least RESET_MIN cycles
  (rst_n | next_rst_n = false | rst_low = RESET_MIN) &

  -- link reset ends no later than its last allowed cycle
  (!link_hold | (rst_n ? link_age + 1 : 0) <= link_limit())
==>
var
  outputs_off : boolean;
  tile_reset  : boolean;
  credit_pin  : array [vc_t] of boolean;
  freed       : array [vc_t] of 0..2;
  total       : 0..SLOTS+2;
  credits     : 0..SLOTS+1;
  arriving    : flit_t;
begin
  -- pins in this cycle
  outputs_off := !rst_stage1 | !rst_stage2;
  tile_reset := !rst_stage2;
  for v : vc_t do
    credit_pin[v] := credit_q[v] & !outputs_off;
  end;

  -- link layer takes the credits
  for v : vc_t do
    if credit_pin[v] & link_reset & rst_n then
      error "credit reached the link layer in reset after rst_n rose";
    end;
    cover "credit dropped in cycle A" credit_pin[v] & !rst_n;
  end;
  if link_reset then
    for v : vc_t do
      link_credits[v] := 0;
    end;
  else
    for v : vc_t do
      credits := link_credits[v];
      if credit_pin[v] then
        credits := credits + 1;
      end;
      if send != idle & send_vc = v then
        credits := credits - 1;
      end;
      if credits > SLOTS then
        error "credit beyond the slots of the VC";
      end;
      link_credits[v] := credits;
    end;
  end;

  -- flit on the lk_ pins
  undefine arriving;
  arriving.valid := false;
  if send != idle then
    if tile_reset then
      error "flit sent while the tile ignores lk_valid";
    end;
    if stored[send_vc] + in_flight(send_vc) >= SLOTS then
      error "flit sent without a free slot";
    end;
    cover "last free slot taken" stored[send_vc] + in_flight(send_vc) = SLOTS - 1;
    arriving.valid := true;
    arriving.vc := send_vc;
    arriving.consumed := (send = consumed_flit);
  end;

  if tile_reset then
    -- internal reset clears every register
    cover "internal reset discards flits in flight and stored"
      exists k : stage_t do pipe[k].valid endexists &
      exists v : vc_t do stored[v] > 0 endexists;
    for k : stage_t do
      clear_stage(k);
    end;
    for v : vc_t do
      stored[v] := 0;
      owed[v] := SLOTS;
      credit_q[v] := false;
    end;
    return_timer := 0;
  else
    for v : vc_t do
      freed[v] := 0;
    end;

    -- read on grant
    if grant then
      stored[grant_vc] := stored[grant_vc] - 1;
      freed[grant_vc] := freed[grant_vc] + 1;
    end;

    -- bank write cycle, or a configuration flit consumed
    if pipe[PIPE_DEPTH].valid then
      alias flit : pipe[PIPE_DEPTH] do
        if flit.consumed then
          freed[flit.vc] := freed[flit.vc] + 1;
        else
          if stored[flit.vc] + (grant & grant_vc = flit.vc ? 1 : 0) >= SLOTS then
            error "bank write to a VC with every slot in use";
          end;
          stored[flit.vc] := stored[flit.vc] + 1;
        end;
      end;
    end;

    -- owed-credit count, one pulse per cycle
    for v : vc_t do
      cover "two slots freed on one VC" freed[v] = 2;
      if FAULT = 1 & freed[v] > 1 then
        freed[v] := 1;
      end;
      total := owed[v] + freed[v];
      if return_timer = RETURN_WAIT & total > 0 then
        total := total - 1;
        credit_q[v] := true;
      else
        credit_q[v] := false;
      end;
      if total > SLOTS then
        error "owed count beyond the slots of the VC";
      end;
      owed[v] := total;
    end;

    -- delay stages
    for k := PIPE_DEPTH to 2 by -1 do
      pipe[k] := pipe[k - 1];
    end;
    pipe[1] := arriving;

    if return_timer < RETURN_WAIT then
      return_timer := return_timer + 1;
    end;
  end;

  -- link reset follows rst_n and may outlast it
  if !next_rst_n then
    link_reset := true;
    undefine link_age;
  elsif link_hold then
    link_age := rst_n ? link_age + 1 : 0;
  else
    if link_reset & rst_n then
      cover "link reset ends in its last allowed cycle" link_age = link_limit();
    end;
    link_reset := false;
    undefine link_age;
  end;

  -- reset pin and stages
  rst_stage2 := rst_stage1;
  rst_stage1 := rst_n;
  if next_rst_n then
    undefine rst_low;
  elsif rst_n then
    cover "rst_n falls with a flit in every stage"
      forall k : stage_t do pipe[k].valid endforall;
    rst_low := 1;
  elsif rst_low < RESET_MIN then
    rst_low := rst_low + 1;
  end;
  rst_n := next_rst_n;
end;
end;

-- ==========================================================================
-- Properties
-- ==========================================================================

invariant "credit conservation"
  (rst_n & rst_stage1 & rst_stage2 & !link_reset) ->
  forall v : vc_t do
    link_credits[v] + (credit_q[v] ? 1 : 0) + owed[v] + stored[v] + in_flight(v) = SLOTS
  endforall;

liveness "every credit returns to the link layer"
  rst_n & !link_reset &
  forall v : vc_t do
    link_credits[v] = SLOTS
  endforall;
