-- ==========================================================================
-- vc_pipeline.m : VC buffer write, staging and request pipeline
-- ==========================================================================

-- ==========================================================================
-- Sizes
-- ==========================================================================

const
  VC_COUNT    : 2;
  SLOTS       : 4;    -- per VC, two per bank
  QUEUE_SIZE  : 4;    -- route queue entries per VC

  -- FAULT selects a faulty variant that the checks must catch:
  -- 1 collided write dropped instead of staged, 2 no route bypass from s4,
  -- 3 declines ignored, 4 void request taken as live, 5 route queue index
  -- not restored on a decline, 6 head flag restored from the declined flit
  FAULT       : 0;

type
  vc_t     : 0..VC_COUNT-1;
  pointer_t: 0..2*SLOTS-1;    -- slot pointer with its wrap bit
  slot_t   : 0..SLOTS-1;
  bank_t   : 0..1;
  address_t: 0..SLOTS/2-1;
  index_t  : 0..QUEUE_SIZE-1;

  -- A flit is known by its arrival count on its VC and its packet. The
  -- route of a packet is its packet count, so any mixed-up route shows.
  flit_t: record
    seq  : pointer_t;
    route: index_t;
    head : boolean;
    tail : boolean;
  end;

  request_t: record
    valid: boolean;
    slot : pointer_t;
    route: index_t;
    tail : boolean;
    head : boolean;
  end;

  -- request engine of one VC
  engine_t: record
    request   : request_t;    -- on xb_req this cycle
    next_slot : pointer_t;    -- next flit to show
    next_index: index_t;      -- route queue entry of the next head
    next_head : boolean;
    route     : index_t;      -- route of the packet being shown
    last      : request_t;    -- request of the previous cycle
    last_live : boolean;      -- valid and not void
    last_slot : pointer_t;    -- engine state after the last request
    last_index: index_t;
  end;

  staging_t: record
    valid  : boolean;
    bank   : bank_t;
    address: address_t;
    flit   : flit_t;
  end;

  -- write stage s4 and the route queue write behind it
  stage4_t: record
    valid: boolean;
    vc   : vc_t;
    slot : pointer_t;
    flit : flit_t;
    index: index_t;
  end;

var
  -- The link and delay stages are a source at s3 that may send while the
  -- VC holds fewer than SLOTS flits. This allows every credit timing and more.
  source_open   : array [vc_t] of boolean;

  -- write side
  write_pointer : array [vc_t] of pointer_t;
  queue_pointer : array [vc_t] of index_t;
  s4            : stage4_t;
  staging       : array [vc_t] of staging_t;

  -- storage, undefined while free
  bank          : array [vc_t] of array [bank_t] of array [address_t] of flit_t;
  tail_flag     : array [vc_t] of array [slot_t] of boolean;
  route_queue   : array [vc_t] of array [index_t] of index_t;

  -- read side
  engine        : array [vc_t] of engine_t;

  -- checker
  granted       : array [vc_t] of pointer_t;
  popped        : array [vc_t] of index_t;

-- ==========================================================================
-- Helpers
-- ==========================================================================

function slot_of (p: pointer_t): slot_t;
begin
  return p % SLOTS;
end;

function bank_of (p: pointer_t): bank_t;
begin
  return p % 2;
end;

function address_of (p: pointer_t): address_t;
begin
  return (p % SLOTS) / 2;
end;

function held (v: vc_t): 0..2*SLOTS-1;
begin
  return (write_pointer[v] + 2*SLOTS - granted[v]) % (2*SLOTS);
end;

procedure clear_request (var r: request_t);
begin
  undefine r;
  r.valid := false;
end;

-- ==========================================================================
-- Reset state
-- ==========================================================================

startstate "reset"
begin
  undefine bank;
  undefine tail_flag;
  undefine route_queue;
  undefine s4;
  s4.valid := false;
  for v: vc_t do
    source_open[v] := false;
    write_pointer[v] := 0;
    queue_pointer[v] := 0;
    granted[v] := 0;
    popped[v] := 0;
    undefine staging[v];
    staging[v].valid := false;
    undefine engine[v];
    clear_request(engine[v].request);
    engine[v].next_slot := 0;
    engine[v].next_index := 0;
    engine[v].next_head := true;
    clear_request(engine[v].last);
    engine[v].last_live := false;
  endfor;
end;

-- ==========================================================================
-- Rotation to the oldest flit
-- ==========================================================================

-- The logic uses pointers only modulo their range, and the two banks of a
-- VC are alike, so rotating a VC's slot and queue pointers to its oldest
-- flit and oldest route gives an equivalent state. It keeps the state count
-- within the run time limit.

function slot_back (p: pointer_t; k: pointer_t): pointer_t;
begin
  return (p + 2*SLOTS - k) % (2*SLOTS);
end;

function index_back (i: index_t; j: index_t): index_t;
begin
  return (i + QUEUE_SIZE - j) % QUEUE_SIZE;
end;

procedure flit_back (var f: flit_t; k: pointer_t; j: index_t);
begin
  if !isundefined(f.seq) then
    f.seq := slot_back(f.seq, k);
    f.route := index_back(f.route, j);
  endif;
end;

procedure request_back (var r: request_t; k: pointer_t; j: index_t);
begin
  if r.valid then
    r.slot := slot_back(r.slot, k);
    r.route := index_back(r.route, j);
  endif;
end;

procedure rotate (v: vc_t);
var
  k      : pointer_t;
  j      : index_t;
  p      : pointer_t;
  f      : flit_t;
  banks  : array [bank_t] of array [address_t] of flit_t;
  flags  : array [slot_t] of boolean;
  queue  : array [index_t] of index_t;
begin
  k := granted[v];
  j := popped[v];
  if k != 0 | j != 0 then
    undefine banks;
    undefine flags;
    undefine queue;
    for s: slot_t do
      p := slot_back(s, k);
      f := bank[v][bank_of(s)][address_of(s)];
      flit_back(f, k, j);
      banks[bank_of(p)][address_of(p)] := f;
      if !isundefined(tail_flag[v][s]) then
        flags[slot_of(p)] := tail_flag[v][s];
      endif;
    endfor;
    for i: index_t do
      if !isundefined(route_queue[v][i]) then
        queue[index_back(i, j)] := index_back(route_queue[v][i], j);
      endif;
    endfor;
    bank[v] := banks;
    tail_flag[v] := flags;
    route_queue[v] := queue;

    write_pointer[v] := slot_back(write_pointer[v], k);
    queue_pointer[v] := index_back(queue_pointer[v], j);
    granted[v] := 0;
    popped[v] := 0;

    if s4.valid & s4.vc = v then
      s4.slot := slot_back(s4.slot, k);
      flit_back(s4.flit, k, j);
      if s4.flit.head then
        s4.index := index_back(s4.index, j);
      endif;
    endif;

    if staging[v].valid then
      flit_back(staging[v].flit, k, j);
      staging[v].bank := bank_of(staging[v].flit.seq);
      staging[v].address := address_of(staging[v].flit.seq);
    endif;

    request_back(engine[v].request, k, j);
    request_back(engine[v].last, k, j);
    engine[v].next_slot := slot_back(engine[v].next_slot, k);
    engine[v].next_index := index_back(engine[v].next_index, j);
    if !engine[v].next_head then
      engine[v].route := index_back(engine[v].route, j);
    endif;
    if engine[v].last_live then
      engine[v].last_slot := slot_back(engine[v].last_slot, k);
      engine[v].last_index := index_back(engine[v].last_index, j);
    endif;
  endif;
end;

-- ==========================================================================
-- One clock cycle
-- ==========================================================================

-- kind 0: no flit at s3, 1: single flit or tail, 2: head of two flits
-- grant 0: none, 1 + v: xb_grant[v], whatever the request was
ruleset kind: 0..2; in_vc: vc_t; grant: 0..VC_COUNT do
rule "cycle"
  (kind = 0 -> in_vc = 0) &
  (kind = 2 -> !source_open[in_vc]) &
  (kind != 0 -> held(in_vc) < SLOTS)
==>
var
  in_valid  : boolean;
  in_flit   : flit_t;
  s3_here   : boolean;
  is_granted: boolean;
  declined  : boolean;
  read      : boolean;
  bus_write : boolean;
  drain     : boolean;
  avail     : boolean;
  at_s3     : boolean;
  shown     : request_t;
  pop_index : index_t;
  new_engine: array [vc_t] of engine_t;
  new_stage : array [vc_t] of staging_t;
  new_s4    : stage4_t;
begin
  -- s3 input
  in_valid := kind != 0;
  undefine in_flit;
  if in_valid then
    in_flit.seq := write_pointer[in_vc];
    in_flit.head := !source_open[in_vc];
    in_flit.tail := kind = 1;
    if in_flit.head then
      in_flit.route := queue_pointer[in_vc];
    else
      in_flit.route := (queue_pointer[in_vc] + QUEUE_SIZE - 1) % QUEUE_SIZE;
    endif;
  endif;

  new_engine := engine;
  new_stage := staging;

  for v: vc_t do
    is_granted := grant = v + 1;
    declined := engine[v].last_live & !is_granted & FAULT != 3;

    -- a staged flit always drains in the next cycle
    undefine new_stage[v];
    new_stage[v].valid := false;

    -- bank ports
    for b: bank_t do
      read := is_granted & engine[v].last_live & bank_of(engine[v].last.slot) = b;
      bus_write := s4.valid & s4.vc = v & bank_of(s4.slot) = b;
      drain := staging[v].valid & staging[v].bank = b;
      assert !(read & drain) "grant meets staging drain";
      assert !(bus_write & drain) "write bus meets staging drain";

      if read then
        -- data check: the oldest flit, once, with its packet's route
        assert engine[v].last.slot = granted[v] "grant out of order";
        assert !isundefined(bank[v][b][address_of(engine[v].last.slot)].seq) "read of a free slot";
        assert bank[v][b][address_of(engine[v].last.slot)].seq = granted[v] "wrong flit read";
        assert bank[v][b][address_of(engine[v].last.slot)].route = engine[v].last.route "wrong route";
        assert bank[v][b][address_of(engine[v].last.slot)].head = engine[v].last.head "wrong head flag";
        assert bank[v][b][address_of(engine[v].last.slot)].tail = engine[v].last.tail "wrong tail flag";
        undefine bank[v][b][address_of(engine[v].last.slot)];
        undefine tail_flag[v][slot_of(engine[v].last.slot)];
        granted[v] := (granted[v] + 1) % (2*SLOTS);
        if engine[v].last.tail then
          pop_index := (engine[v].last_index + QUEUE_SIZE - 1) % QUEUE_SIZE;
          assert pop_index = popped[v] "pop out of order";
          undefine route_queue[v][pop_index];
          popped[v] := (popped[v] + 1) % QUEUE_SIZE;
        endif;
      elsif drain then
        assert isundefined(bank[v][b][staging[v].address].seq) "drain over an unread flit";
        bank[v][b][staging[v].address] := staging[v].flit;
      elsif bus_write then
        assert isundefined(bank[v][b][address_of(s4.slot)].seq) "write over an unread flit";
        bank[v][b][address_of(s4.slot)] := s4.flit;
      endif;

      -- staging load
      if read & bus_write then
        new_stage[v].valid := FAULT != 1;
        new_stage[v].bank := b;
        new_stage[v].address := address_of(s4.slot);
        new_stage[v].flit := s4.flit;
      endif;
    endfor;

    -- next request
    s3_here := in_valid & in_vc = v;
    avail := engine[v].next_slot != write_pointer[v] | s3_here;
    at_s3 := engine[v].next_slot = write_pointer[v];
    if declined then
      new_engine[v].request := engine[v].last;
      new_engine[v].next_slot := engine[v].last_slot;
      if FAULT != 5 then
        new_engine[v].next_index := engine[v].last_index;
      endif;
      if FAULT = 6 then
        new_engine[v].next_head := engine[v].last.head;
      else
        new_engine[v].next_head := engine[v].last.tail;
      endif;
      new_engine[v].route := engine[v].last.route;
    elsif avail then
      undefine shown;
      shown.valid := true;
      shown.slot := engine[v].next_slot;
      shown.head := engine[v].next_head;
      if at_s3 then
        assert in_flit.head = engine[v].next_head "head flag derivation";
        shown.tail := in_flit.tail;
      else
        assert !isundefined(tail_flag[v][slot_of(engine[v].next_slot)]) "tail flag of a free slot";
        shown.tail := tail_flag[v][slot_of(engine[v].next_slot)];
      endif;
      if !engine[v].next_head then
        shown.route := engine[v].route;
      elsif at_s3 then
        shown.route := in_flit.route;
      elsif s4.valid & s4.vc = v & s4.flit.head & s4.index = engine[v].next_index & FAULT != 2 then
        shown.route := s4.flit.route;
      else
        assert !isundefined(route_queue[v][engine[v].next_index]) "route of a free queue entry";
        shown.route := route_queue[v][engine[v].next_index];
      endif;
      new_engine[v].request := shown;
      new_engine[v].next_slot := (engine[v].next_slot + 1) % (2*SLOTS);
      if engine[v].next_head then
        new_engine[v].next_index := (engine[v].next_index + 1) % QUEUE_SIZE;
      endif;
      new_engine[v].next_head := shown.tail;
      new_engine[v].route := shown.route;
    else
      clear_request(new_engine[v].request);
    endif;

    -- last request and the state after it
    new_engine[v].last_live := engine[v].request.valid & (!declined | FAULT = 4);
    if new_engine[v].last_live then
      new_engine[v].last := engine[v].request;
      new_engine[v].last_slot := engine[v].next_slot;
      new_engine[v].last_index := engine[v].next_index;
    else
      clear_request(new_engine[v].last);
      undefine new_engine[v].last_slot;
      undefine new_engine[v].last_index;
    endif;

    -- idle fields
    if new_engine[v].next_head then
      undefine new_engine[v].route;
    endif;
  endfor;

  -- route queue write, one cycle behind the push
  if s4.valid & s4.flit.head then
    assert isundefined(route_queue[s4.vc][s4.index]) "queue write over a live route";
    route_queue[s4.vc][s4.index] := s4.flit.route;
  endif;

  -- s3 write: flag, pointers, s4 register
  undefine new_s4;
  new_s4.valid := in_valid;
  if in_valid then
    assert isundefined(tail_flag[in_vc][slot_of(write_pointer[in_vc])]) "flag write over an unread flit";
    tail_flag[in_vc][slot_of(write_pointer[in_vc])] := in_flit.tail;
    new_s4.vc := in_vc;
    new_s4.slot := write_pointer[in_vc];
    new_s4.flit := in_flit;
    new_s4.index := queue_pointer[in_vc];
    write_pointer[in_vc] := (write_pointer[in_vc] + 1) % (2*SLOTS);
    if in_flit.head then
      queue_pointer[in_vc] := (queue_pointer[in_vc] + 1) % QUEUE_SIZE;
    endif;
    source_open[in_vc] := kind = 2;
  endif;

  if new_s4.valid then
    if !new_s4.flit.head then
      undefine new_s4.index;
    endif;
  endif;
  s4 := new_s4;
  staging := new_stage;
  engine := new_engine;

  for v: vc_t do
    rotate(v);
  endfor;
end;
endruleset;

-- ==========================================================================
-- Properties
-- ==========================================================================

invariant "request never runs past the written flits"
  forall v: vc_t do
    (engine[v].next_slot + 2*SLOTS - granted[v]) % (2*SLOTS) <= held(v)
  endforall;

invariant "one staged flit at a time"
  !(staging[0].valid & staging[1].valid);

invariant "a live request is valid"
  forall v: vc_t do
    engine[v].last_live -> engine[v].last.valid
  endforall;

invariant "a held flit is requested within one cycle"
  forall v: vc_t do
    held(v) > 0 -> engine[v].request.valid | engine[v].last_live
  endforall;

-- from every state the allocator can empty the buffer
liveness "buffer can drain"
  forall v: vc_t do
    granted[v] = write_pointer[v]
  endforall;

-- ==========================================================================
-- Coverage
-- ==========================================================================

cover "staged write" exists v: vc_t do staging[v].valid endexists;
cover "drain beside a write of the same VC" exists v: vc_t do staging[v].valid & s4.valid & s4.vc = v endexists;
cover "drain beside a write of another VC" exists v: vc_t do staging[v].valid & s4.valid & s4.vc != v endexists;
cover "full VC requested" exists v: vc_t do held(v) = SLOTS & engine[v].last_live endexists;
cover "queue full" exists v: vc_t do forall i: index_t do !isundefined(route_queue[v][i]) endforall endexists;
