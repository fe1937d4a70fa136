-- ============================================================================
-- sge_messages.m
-- Hazard protocol messages between index unit, slices, emitter
-- ============================================================================

const
  VIDS       : 2;
  LANES      : 2;
  SLICES     : 1;
  ADDRS      : 2;
  WAYS       : 2;
  ARRIVAL    : 2;
  REFETCH    : 2;
  BANK_PIPE  : 2;
  CHANNEL    : 6;
  STORE_LIST : 2;
  STORE_BUDGET : 2;
  VECTOR_BUDGET : 3;

type
  vid_t     : 0..VIDS-1;
  lane_t    : 0..LANES-1;
  slice_t   : 0..SLICES-1;
  addr_t    : 0..ADDRS-1;
  way_t     : 0..WAYS-1;
  gen_t     : 0..1;
  count_t   : 0..VIDS;

  vid_state_t : enum { IDLE, ADMITTED, TRANSFERRED };
  msg_kind_t  : enum { RET, MK, HOLD_ON, HOLD_OFF, BOUND };

  arrival_t : record
    vid  : vid_t;
    gen  : gen_t;
    lane : lane_t;
    addr : addr_t;
  end;

  way_rec_t : record
    valid  : boolean;
    marked : boolean;
    queued : boolean;
    vid    : vid_t;
    gen    : gen_t;
    lane   : lane_t;
    addr   : addr_t;
  end;

  load_t : record
    way   : way_t;
    vid   : vid_t;
    gen   : gen_t;
    lane  : lane_t;
    addr  : addr_t;
    stale : boolean;
  end;

  msg_t : record
    kind  : msg_kind_t;
    vid   : vid_t;
    gen   : gen_t;
    lane  : lane_t;
    addr  : addr_t;
    stale : boolean;
  end;

  store_t : record
    addr    : addr_t;
    watched : boolean;
    ahead   : 0..BANK_PIPE;
    paired  : boolean;
    addr2   : addr_t;
  end;

  word_t : record
    stale : boolean;
    done  : boolean;
    gen   : gen_t;
  end;

  slice_rec_t : record
    arrival       : array [0..ARRIVAL-1] of arrival_t;
    arrival_count : 0..ARRIVAL;
    way           : array [way_t] of way_rec_t;
    pending       : boolean;
    refetch       : array [0..REFETCH-1] of load_t;
    refetch_count : 0..REFETCH;
    pipe          : array [0..BANK_PIPE-1] of load_t;
    pipe_count    : 0..BANK_PIPE;
    channel       : array [0..CHANNEL-1] of msg_t;
    channel_count : 0..CHANNEL;
    stores        : array [0..STORE_LIST-1] of store_t;
    store_count   : 0..STORE_LIST;
    live          : array [vid_t] of boolean;
    xfer_count    : count_t;
    free_ptr      : vid_t;
  end;

var
  slice      : array [slice_t] of slice_rec_t;

  vid_state  : array [vid_t] of vid_state_t;
  vid_gen    : array [vid_t] of gen_t;
  freed      : array [vid_t] of 0..SLICES;
  elem_addr  : array [vid_t] of array [lane_t] of 0..ADDRS;
  admit_ptr  : vid_t;

  landed     : array [vid_t] of array [lane_t] of boolean;
  rob        : array [vid_t] of array [lane_t] of word_t;
  presented  : array [vid_t] of array [lane_t] of word_t;
  hold       : array [slice_t] of boolean;
  xfer_ptr   : vid_t;
  admitted   : count_t;
  released   : count_t;

  watch_busy : boolean;
  stores_left : 0..STORE_BUDGET;
  vectors_left : 0..VECTOR_BUDGET;

-- ============================================================================
-- Functions
-- ============================================================================

function slice_of(a : addr_t) : slice_t;
begin
  return 0;
end;

function next_vid(v : vid_t) : vid_t;
begin
  if v = VIDS-1 then return 0; else return v + 1; endif;
end;

function offset_of(v : vid_t) : count_t;
begin
  if v >= xfer_ptr then return v - xfer_ptr; else return v + VIDS - xfer_ptr; endif;
end;

procedure send(k : slice_t; m : msg_t);
begin
  assert slice[k].channel_count < CHANNEL "slice to top channel overflow";
  slice[k].channel[slice[k].channel_count] := m;
  slice[k].channel_count := slice[k].channel_count + 1;
end;

procedure send_mark(k : slice_t; w : way_t);
var m : msg_t;
begin
  undefine m;
  m.kind := MK;
  m.vid  := slice[k].way[w].vid;
  m.gen  := slice[k].way[w].gen;
  m.lane := slice[k].way[w].lane;
  send(k, m);
end;

procedure send_kind(k : slice_t; kind : msg_kind_t);
var m : msg_t;
begin
  undefine m;
  m.kind := kind;
  send(k, m);
end;

procedure push_refetch(k : slice_t; w : way_t);
var e : load_t;
begin
  assert slice[k].refetch_count < REFETCH "refetch queue overflow";
  e.way  := w;
  e.vid  := slice[k].way[w].vid;
  e.gen  := slice[k].way[w].gen;
  e.lane := slice[k].way[w].lane;
  e.addr := slice[k].way[w].addr;
  undefine e.stale;
  slice[k].refetch[slice[k].refetch_count] := e;
  slice[k].refetch_count := slice[k].refetch_count + 1;
end;

procedure pop_refetch(k : slice_t);
begin
  for j := 0 to REFETCH-2 do
    slice[k].refetch[j] := slice[k].refetch[j+1];
  endfor;
  undefine slice[k].refetch[REFETCH-1];
  slice[k].refetch_count := slice[k].refetch_count - 1;
end;

procedure push_pipe(k : slice_t; e : load_t);
begin
  assert slice[k].pipe_count < BANK_PIPE "bank pipe overflow";
  slice[k].pipe[slice[k].pipe_count] := e;
  slice[k].pipe[slice[k].pipe_count].stale := false;
  slice[k].pipe_count := slice[k].pipe_count + 1;
end;

function marked_count(k : slice_t) : 0..WAYS;
var n : 0..WAYS;
begin
  n := 0;
  for w : way_t do
    if slice[k].way[w].valid & slice[k].way[w].marked then n := n + 1; endif;
  endfor;
  return n;
end;

-- One pick per compare or re-read: the lowest marked way, only while the
-- refetch queue has room. A way left marked keeps the bucket pending.
procedure pick(k : slice_t);
var done : boolean;
begin
  done := false;
  if slice[k].refetch_count < REFETCH then
    for w : way_t do
      if !done & slice[k].way[w].valid & slice[k].way[w].marked then
        push_refetch(k, w);
        slice[k].way[w].marked := false;
        send_mark(k, w);
        done := true;
      endif;
    endfor;
  endif;
end;

procedure update_pending(k : slice_t);
begin
  if marked_count(k) > 0 then
    if !slice[k].pending then
      slice[k].pending := true;
      send_kind(k, HOLD_ON);
    endif;
  else
    if slice[k].pending then
      slice[k].pending := false;
      send_kind(k, HOLD_OFF);
    endif;
  endif;
end;

-- The store is taken by the bank in the cycle it is on the link, so every
-- word of that address already read from the bank becomes old. Only one
-- store at a time is watched, which is enough because an error always
-- involves one store.
procedure store_taken(a : addr_t; watched : boolean);
begin
  if watched then
    watch_busy := true;
    for k : slice_t do
      for p := 0 to BANK_PIPE-1 do
        if p < slice[k].pipe_count & slice[k].pipe[p].addr = a then
          slice[k].pipe[p].stale := true;
        endif;
      endfor;
      for p := 0 to CHANNEL-1 do
        if p < slice[k].channel_count & slice[k].channel[p].kind = RET
           & slice[k].channel[p].addr = a then
          slice[k].channel[p].stale := true;
        endif;
      endfor;
    endfor;
    for v : vid_t do
      for l : lane_t do
        if vid_state[v] = ADMITTED & elem_addr[v][l] = a then
          if landed[v][l] then rob[v][l].stale := true; endif;
          if offset_of(v) < released then presented[v][l].stale := true; endif;
        endif;
      endfor;
    endfor;
  endif;
end;

procedure queue_store(k : slice_t; s : store_t);
begin
  assert slice[k].store_count < STORE_LIST "store list overflow";
  slice[k].stores[slice[k].store_count] := s;
  slice[k].store_count := slice[k].store_count + 1;
end;

function pipe_holds_stale(k : slice_t) : boolean;
begin
  for p := 0 to BANK_PIPE-1 do
    if p < slice[k].pipe_count & slice[k].pipe[p].stale then return true; endif;
  endfor;
  return false;
end;

procedure compare(k : slice_t; a : addr_t);
begin
  for w : way_t do
    if slice[k].way[w].valid & slice[k].way[w].addr = a then
      slice[k].way[w].marked := true;
    endif;
  endfor;
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate "reset"
begin
  for k : slice_t do
    undefine slice[k];
    slice[k].arrival_count := 0;
    for w : way_t do
      slice[k].way[w].valid  := false;
      slice[k].way[w].marked := false;
      slice[k].way[w].queued := false;
    endfor;
    slice[k].pending       := false;
    slice[k].refetch_count := 0;
    slice[k].pipe_count    := 0;
    slice[k].channel_count := 0;
    slice[k].store_count   := 0;
    for v : vid_t do slice[k].live[v] := false; endfor;
    slice[k].xfer_count    := 0;
    slice[k].free_ptr      := 0;
    hold[k]                := false;
  endfor;

  for v : vid_t do
    vid_state[v] := IDLE;
    vid_gen[v]   := 0;
    freed[v]     := SLICES;
    for l : lane_t do
      undefine elem_addr[v][l];
      landed[v][l] := false;
      undefine rob[v][l];
      undefine presented[v][l];
    endfor;
  endfor;

  admit_ptr := 0;
  xfer_ptr  := 0;
  admitted  := 0;
  released  := 0;
  watch_busy := false;
  stores_left := STORE_BUDGET;
  vectors_left := VECTOR_BUDGET;
end;

-- ============================================================================
-- Index unit
-- ============================================================================

-- Lane 1 can be empty (address ADDRS), as in the last vector of a gather.
ruleset a0 : addr_t; a1 : 0..ADDRS do
  rule "admit vector"
    vectors_left > 0 & vid_state[admit_ptr] = IDLE
    & slice[0].arrival_count + (a1 = ADDRS ? 1 : 2) <= ARRIVAL
  ==>
  var v : vid_t;
      e : arrival_t;
      k : slice_t;
  begin
    v := admit_ptr;
    vectors_left := vectors_left - 1;
    vid_state[v] := ADMITTED;
    vid_gen[v]   := 1 - vid_gen[v];
    freed[v]     := 0;
    elem_addr[v][0] := a0;
    elem_addr[v][1] := a1;
    for l : lane_t do
      landed[v][l] := false;
      undefine rob[v][l];
    endfor;

    for l : lane_t do
      if elem_addr[v][l] = ADDRS then
        landed[v][l]    := true;
        rob[v][l].stale := false;
        rob[v][l].done  := false;
        rob[v][l].gen   := vid_gen[v];
      else
        e.vid  := v;
        e.gen  := vid_gen[v];
        e.lane := l;
        e.addr := elem_addr[v][l];
        k := slice_of(e.addr);
        slice[k].arrival[slice[k].arrival_count] := e;
        slice[k].arrival_count := slice[k].arrival_count + 1;
      endif;
    endfor;
    for j : slice_t do slice[j].live[v] := true; endfor;

    admit_ptr := next_vid(admit_ptr);
    admitted  := admitted + 1;
  end;
endruleset;

-- ============================================================================
-- Stores
-- ============================================================================

ruleset a : addr_t; watched : boolean do
  rule "store"
    stores_left >= 1 & slice[slice_of(a)].store_count < STORE_LIST
    & !(watched & watch_busy)
  ==>
  var s : store_t;
  begin
    stores_left := stores_left - 1;
    cover "store meets arriving element"
      exists k : slice_t do exists j : 0..ARRIVAL-1 do
        j < slice[k].arrival_count & slice[k].arrival[j].addr = a endexists endexists;
    cover "store meets queued element"
      exists w : way_t do slice[slice_of(a)].way[w].valid & slice[slice_of(a)].way[w].queued
        & slice[slice_of(a)].way[w].addr = a endexists;
    cover "store meets refetching element"
      exists j : 0..REFETCH-1 do j < slice[slice_of(a)].refetch_count
        & slice[slice_of(a)].refetch[j].addr = a endexists;
    cover "store meets issued element"
      exists j : 0..BANK_PIPE-1 do j < slice[slice_of(a)].pipe_count
        & slice[slice_of(a)].pipe[j].addr = a endexists;
    cover "store meets returned element"
      exists j : 0..CHANNEL-1 do j < slice[slice_of(a)].channel_count
        & slice[slice_of(a)].channel[j].kind = RET & slice[slice_of(a)].channel[j].addr = a endexists;
    cover "store meets landed element"
      exists v : vid_t do exists l : lane_t do vid_state[v] = ADMITTED & landed[v][l]
        & offset_of(v) >= released & elem_addr[v][l] = a endexists endexists;
    cover "store meets released element"
      exists v : vid_t do exists l : lane_t do vid_state[v] = ADMITTED
        & offset_of(v) < released & offset_of(v) > 0 & elem_addr[v][l] = a endexists endexists;
    cover "store meets presented element"
      released > 0 & exists l : lane_t do elem_addr[xfer_ptr][l] = a endexists;
    cover "store meets transferred element"
      exists w : way_t do slice[slice_of(a)].way[w].valid & slice[slice_of(a)].way[w].addr = a
        & vid_state[slice[slice_of(a)].way[w].vid] = TRANSFERRED endexists;
    cover "store meets full bucket"
      forall w : way_t do slice[slice_of(a)].way[w].valid endforall;

    store_taken(a, watched);
    s.addr    := a;
    s.watched := watched;
    s.ahead   := slice[slice_of(a)].pipe_count;
    s.paired  := false;
    undefine s.addr2;
    queue_store(slice_of(a), s);
  end;
endruleset;

-- Both stores of one cycle in one slice. The second store marks the whole
-- bucket without a compare.
ruleset a : addr_t; b : addr_t; watch : 0..2 do
  rule "store pair to one slice"
    stores_left >= 2 & slice_of(a) = slice_of(b)
    & slice[slice_of(a)].store_count < STORE_LIST
    & !(watch > 0 & watch_busy)
  ==>
  var s : store_t;
  begin
    stores_left := stores_left - 2;
    cover "store pair meets a full bucket"
      forall w : way_t do slice[0].way[w].valid endforall;
    store_taken(a, watch = 1);
    store_taken(b, watch = 2);
    s.addr    := a;
    s.watched := watch > 0;
    s.ahead   := slice[slice_of(a)].pipe_count;
    s.paired  := true;
    s.addr2   := b;
    queue_store(slice_of(a), s);
  end;
endruleset;

-- ============================================================================
-- Slices
-- ============================================================================

ruleset k : slice_t do

  rule "insert"
    slice[k].arrival_count > 0
    & exists w : way_t do !slice[k].way[w].valid endexists
  ==>
  var e : arrival_t;
      placed : boolean;
  begin
    e := slice[k].arrival[0];
    placed := false;
    for w : way_t do
      if !placed & !slice[k].way[w].valid then
        slice[k].way[w].valid  := true;
        slice[k].way[w].marked := false;
        slice[k].way[w].queued := true;
        slice[k].way[w].vid    := e.vid;
        slice[k].way[w].gen    := e.gen;
        slice[k].way[w].lane   := e.lane;
        slice[k].way[w].addr   := e.addr;
        placed := true;
      endif;
    endfor;
    for j := 0 to ARRIVAL-2 do
      slice[k].arrival[j] := slice[k].arrival[j+1];
    endfor;
    undefine slice[k].arrival[ARRIVAL-1];
    slice[k].arrival_count := slice[k].arrival_count - 1;
  end;

  -- A lane FIFO request is made only while the refetch queue is empty, so a
  -- refused request always has a place to go.
  ruleset w : way_t; accept : boolean do
    rule "issue from lane FIFO"
      slice[k].way[w].valid & slice[k].way[w].queued
      & slice[k].refetch_count = 0
      & slice[k].pipe_count < BANK_PIPE
    ==>
    var e : load_t;
    begin
      slice[k].way[w].queued := false;
      if slice[k].live[slice[k].way[w].vid] then
        e.way  := w;
        e.vid  := slice[k].way[w].vid;
        e.gen  := slice[k].way[w].gen;
        e.lane := slice[k].way[w].lane;
        e.addr := slice[k].way[w].addr;
        if accept then
          push_pipe(k, e);
        else
          cover "lane FIFO request refused" true;
          push_refetch(k, w);
        endif;
      endif;
    end;
  endruleset;

  ruleset accept : boolean do
    rule "issue refetch"
      slice[k].refetch_count > 0 & slice[k].pipe_count < BANK_PIPE
    ==>
    var e : load_t;
    begin
      e := slice[k].refetch[0];
      if !slice[k].live[e.vid] then
        pop_refetch(k);
      elsif !accept then
        cover "refetch request refused" true;
      else
        assert slice[k].way[e.way].valid & slice[k].way[e.way].gen = e.gen
          "refetch entry outlived its way";
        pop_refetch(k);
        push_pipe(k, e);
      endif;
    end;
  endruleset;

  rule "bank return"
    slice[k].pipe_count > 0 & slice[k].channel_count < CHANNEL
  ==>
  var e : load_t;
      m : msg_t;
  begin
    e := slice[k].pipe[0];
    for j := 0 to BANK_PIPE-2 do
      slice[k].pipe[j] := slice[k].pipe[j+1];
    endfor;
    undefine slice[k].pipe[BANK_PIPE-1];
    slice[k].pipe_count := slice[k].pipe_count - 1;
    for j := 0 to STORE_LIST-1 do
      if j < slice[k].store_count & slice[k].stores[j].ahead > 0 then
        slice[k].stores[j].ahead := slice[k].stores[j].ahead - 1;
      endif;
    endfor;

    assert slice[k].way[e.way].valid & slice[k].way[e.way].gen = e.gen
      & slice[k].way[e.way].vid = e.vid "return for a freed way";
    if !slice[k].way[e.way].marked then
      undefine m;
      m.kind  := RET;
      m.vid   := e.vid;
      m.gen   := e.gen;
      m.lane  := e.lane;
      m.addr  := e.addr;
      m.stale := e.stale;
      send(k, m);
    endif;
  end;

  -- A store is compared only after every load that its bank accepted before
  -- it has passed the discard check (two-cycle bank return against a
  -- four-cycle store path).
  rule "store compare"
    slice[k].store_count > 0
    & slice[k].stores[0].ahead = 0
    & slice[k].channel_count + 3 <= CHANNEL
  ==>
  var s : store_t;
  begin
    s := slice[k].stores[0];
    for j := 0 to STORE_LIST-2 do
      slice[k].stores[j] := slice[k].stores[j+1];
    endfor;
    undefine slice[k].stores[STORE_LIST-1];
    slice[k].store_count := slice[k].store_count - 1;

    compare(k, s.addr);
    pick(k);
    if s.paired then
      for w : way_t do
        if slice[k].way[w].valid then slice[k].way[w].marked := true; endif;
      endfor;
    endif;
    update_pending(k);
    if s.watched then send_kind(k, BOUND); endif;
  end;

  rule "pending re-read"
    slice[k].pending & slice[k].store_count = 0
    & slice[k].refetch_count < REFETCH
    & slice[k].channel_count + 2 <= CHANNEL
  ==>
  begin
    pick(k);
    update_pending(k);
  end;

  -- The free delay outlasts every load and report of the vector still in
  -- flight, so the free waits until the bank pipe and the channel hold
  -- nothing of that vid.
  rule "free"
    slice[k].xfer_count > 0 & !slice[k].live[slice[k].free_ptr]
    & !(exists p : 0..BANK_PIPE-1 do p < slice[k].pipe_count
          & slice[k].pipe[p].vid = slice[k].free_ptr endexists)
    & !(exists p : 0..CHANNEL-1 do p < slice[k].channel_count
          & (slice[k].channel[p].kind = RET | slice[k].channel[p].kind = MK)
          & slice[k].channel[p].vid = slice[k].free_ptr endexists)
  ==>
  var v : vid_t;
      j : 0..REFETCH;
  begin
    v := slice[k].free_ptr;
    for j2 := 0 to ARRIVAL-1 do
      assert !(j2 < slice[k].arrival_count & slice[k].arrival[j2].vid = v)
        "transferred vid still arriving";
    endfor;
    for w : way_t do
      if slice[k].way[w].valid & slice[k].way[w].vid = v then
        slice[k].way[w].valid  := false;
        slice[k].way[w].marked := false;
        slice[k].way[w].queued := false;
        undefine slice[k].way[w].vid;
        undefine slice[k].way[w].gen;
        undefine slice[k].way[w].lane;
        undefine slice[k].way[w].addr;
        j := 0;
        while j < slice[k].refetch_count do
          if slice[k].refetch[j].way = w then
            for m := 0 to REFETCH-2 do
              if m >= j then slice[k].refetch[m] := slice[k].refetch[m+1]; endif;
            endfor;
            undefine slice[k].refetch[REFETCH-1];
            slice[k].refetch_count := slice[k].refetch_count - 1;
          else
            j := j + 1;
          endif;
        endwhile;
      endif;
    endfor;
    slice[k].xfer_count := slice[k].xfer_count - 1;
    slice[k].free_ptr   := next_vid(v);
    freed[v] := freed[v] + 1;
    if freed[v] = SLICES then
      assert vid_state[v] = TRANSFERRED "vid freed before transfer";
      vid_state[v] := IDLE;
      for l : lane_t do
        undefine elem_addr[v][l];
        landed[v][l] := false;
        undefine rob[v][l];
      endfor;
    endif;
  end;

endruleset;

-- ============================================================================
-- Emitter
-- ============================================================================

ruleset k : slice_t do
  rule "emitter takes message"
    slice[k].channel_count > 0
  ==>
  var m : msg_t;
  begin
    m := slice[k].channel[0];
    for j := 0 to CHANNEL-2 do
      slice[k].channel[j] := slice[k].channel[j+1];
    endfor;
    undefine slice[k].channel[CHANNEL-1];
    slice[k].channel_count := slice[k].channel_count - 1;

    switch m.kind
    case RET:
      if vid_state[m.vid] = ADMITTED then
        assert vid_gen[m.vid] = m.gen "landing of an old vector reaches a new one";
        landed[m.vid][m.lane] := true;
        rob[m.vid][m.lane].stale := m.stale;
        rob[m.vid][m.lane].done  := false;
        rob[m.vid][m.lane].gen   := m.gen;
      else
        assert vid_state[m.vid] = TRANSFERRED "landing for a vid never admitted";
      endif;
    case MK:
      if vid_state[m.vid] = ADMITTED then
        assert vid_gen[m.vid] = m.gen "report of an old vector reaches a new one";
        landed[m.vid][m.lane] := false;
        undefine rob[m.vid][m.lane];
        cover "presented vector dropped by a report" offset_of(m.vid) = 0 & released > 0;
        cover "released vector dropped by a report" offset_of(m.vid) = 1 & released > 1;
        if offset_of(m.vid) < released then
          for j : vid_t do
            if offset_of(j) >= offset_of(m.vid) & offset_of(j) < released then
              undefine presented[j];
            endif;
          endfor;
          released := offset_of(m.vid);
        endif;
      else
        assert vid_state[m.vid] = TRANSFERRED "report for a vid never admitted";
      endif;
    case HOLD_ON:
      assert !hold[k] "hold raised twice";
      hold[k] := true;
      cover "presented vector dropped by hold" released > 0;
      for j : vid_t do
        if offset_of(j) < released then undefine presented[j]; endif;
      endfor;
      released := 0;
    case HOLD_OFF:
      assert hold[k] "hold dropped twice";
      hold[k] := false;
    case BOUND:
      assert watch_busy "bound of a store not watched";
      for j : slice_t do
        assert !pipe_holds_stale(j) "old load behind its store's bound";
        for p := 0 to CHANNEL-1 do
          assert !(p < slice[j].channel_count & slice[j].channel[p].kind = RET
                   & slice[j].channel[p].stale) "old return behind its store's bound";
        endfor;
      endfor;
      for v : vid_t do
        for l : lane_t do
          if vid_state[v] = ADMITTED & landed[v][l] & rob[v][l].stale then
            rob[v][l].stale := false;
            rob[v][l].done  := true;
          endif;
          if vid_state[v] = ADMITTED & offset_of(v) < released & presented[v][l].stale then
            presented[v][l].stale := false;
            presented[v][l].done  := true;
          endif;
        endfor;
      endfor;
      watch_busy := false;
    endswitch;
  end;
endruleset;

rule "release"
  released < admitted
  & !(exists k : slice_t do hold[k] endexists)
  & (forall l : lane_t do
       landed[(xfer_ptr + released) % VIDS][l] endforall)
==>
var v : vid_t;
begin
  v := (xfer_ptr + released) % VIDS;
  for l : lane_t do
    presented[v][l] := rob[v][l];
  endfor;
  released := released + 1;
end;

rule "transfer on gv"
  released > 0
==>
var v : vid_t;
begin
  v := xfer_ptr;
  assert vid_state[v] = ADMITTED "transfer of a vid not in flight";
  for l : lane_t do
    assert !presented[v][l].done "transferred word older than a bound store";
    assert presented[v][l].gen = vid_gen[v] "transferred word from an old vector";
  endfor;
  vid_state[v] := TRANSFERRED;
  for l : lane_t do
    undefine presented[v][l];
    landed[v][l] := false;
    undefine rob[v][l];
  endfor;
  xfer_ptr := next_vid(xfer_ptr);
  released := released - 1;
  admitted := admitted - 1;
  for k : slice_t do
    slice[k].xfer_count := slice[k].xfer_count + 1;
    slice[k].live[v] := false;
  endfor;
end;

-- Budgets bound the length of a burst between two idle points, and refill
-- once the block is idle, so traffic still runs forever.
rule "idle, budgets refilled"
  vectors_left = 0 & admitted = 0 & !watch_busy
  & (forall v : vid_t do vid_state[v] = IDLE endforall)
  & (forall k : slice_t do
       slice[k].arrival_count = 0 & slice[k].refetch_count = 0
       & slice[k].pipe_count = 0 & slice[k].channel_count = 0
       & slice[k].store_count = 0 & !slice[k].pending & !hold[k]
     endforall)
==>
begin
  vectors_left := VECTOR_BUDGET;
  stores_left  := STORE_BUDGET;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "presented vectors are admitted"
  released <= admitted;

invariant "transferred vids are never released"
  forall v : vid_t do vid_state[v] != ADMITTED -> offset_of(v) >= released endforall;

