-- Symi-TSS messages: descriptors, frames, BB_Credit, R_RDY, sequences, completions and resets

const
  XIDS : 3;
  PORTS : 2;
  LENGTH_MAX : 2;
  WEIGHT_MIN : 2;
  WEIGHT_MAX : 2;
  HIS : 1;
  INITIAL_CREDIT : 2;
  OPEN_LIMIT_MAX : 2;
  FRAME_LIMIT_MAX : 2;
  CLOSE_DEPTH : 3;
  SYNC_DEPTH : 2;
  COMPLETION_DEPTH : 2;
  CORE_RESETS : 1;
  MAC_RESETS : 1;

  -- A frame is one unit of deficit, so the deficit field holds one quantum
  -- plus less than one maximum frame.
  DEFICIT_MAX : WEIGHT_MAX;

  -- Each fault, set true, restores a rule that the model rejected.
  FAULT_QUANTUM_EVERY_VISIT : false;
  FAULT_PICKER_CLOSES_SUSPENDED : false;
  FAULT_OLD_RRDY_DROPPED_BY_CORE : false;
  FAULT_NO_WAIT_FOR_OLD_FRAMES : false;
  FAULT_NO_CLOSE_ROOM : false;

type
  xid_t : scalarset(XIDS);
  port_t : scalarset(PORTS);
  hi_t : 0..HIS-1;
  frames_t : 0..LENGTH_MAX;
  weight_t : WEIGHT_MIN..WEIGHT_MAX;
  seq_id_t : 0..LENGTH_MAX;
  seq_cnt_t : 0..FRAME_LIMIT_MAX;
  open_t : 0..OPEN_LIMIT_MAX;
  deficit_t : 0..DEFICIT_MAX;
  credit_t : 0..INITIAL_CREDIT;

  context_state_t : enum { IDLE, ACTIVE, IN_VISIT, DRAINING };
  status_t : enum { DONE, REFUSED_LIVE, READ_ERROR, LINK_RESET };
  port_state_t : enum { RUNNING, IN_CORE_RESET, WAIT_OLD_FRAMES, LINK_FLUSH };

  context_t : record
    state : context_state_t;
    port : port_t;
    hi : hi_t;
    weight : weight_t;
    remaining : frames_t;
    ro : frames_t;
    seq_id : seq_id_t;
    seq_cnt : seq_cnt_t;
    open : open_t;
    deficit : deficit_t;
    failed : boolean;
    link_reset : boolean;
  end;

  -- generation is a checker-only tag that tells two uses of one xid apart
  frame_t : record
    xid : xid_t;
    generation : boolean;
    seq_id : seq_id_t;
    seq_cnt : seq_cnt_t;
    ro : frames_t;
    last : boolean;
  end;

  tag_t : record
    xid : xid_t;
    generation : boolean;
  end;

  close_t : record
    xid : xid_t;
    generation : boolean;
    last : boolean;
    marker : boolean;
    returned : boolean;
  end;

  completion_t : record
    xid : xid_t;
    hi : hi_t;
    status : status_t;
  end;

  port_record_t : record
    state : port_state_t;
    credit : credit_t;
    count : 0..XIDS;
    list : array [0..XIDS-1] of xid_t;
    fifo_count : 0..INITIAL_CREDIT;
    fifo : array [0..INITIAL_CREDIT-1] of frame_t;
    mac_count : 0..INITIAL_CREDIT;
    mac : array [0..INITIAL_CREDIT-1] of tag_t;
    old : 0..INITIAL_CREDIT;
    sync_count : 0..SYNC_DEPTH;
    sync : array [0..SYNC_DEPTH-1] of tag_t;
    close_count : 0..CLOSE_DEPTH;
    close : array [0..CLOSE_DEPTH-1] of close_t;
  end;

  command_t : record
    valid : boolean;
    xid : xid_t;
    hi : hi_t;
    port : port_t;
    length : 1..LENGTH_MAX;
    weight : weight_t;
  end;

  check_t : record
    generation : boolean;
    ro : frames_t;
    seq_id : seq_id_t;
    seq_cnt : seq_cnt_t;
    in_sequence : boolean;
  end;

var
  open_limit : 1..OPEN_LIMIT_MAX;
  frame_limit : 1..FRAME_LIMIT_MAX;
  context : array [xid_t] of context_t;
  ports : array [port_t] of port_record_t;
  command : command_t;
  completion_count : 0..COMPLETION_DEPTH;
  completions : array [0..COMPLETION_DEPTH-1] of completion_t;
  core_in_reset : boolean;
  mac_seen_core_reset : boolean;
  core_resets_left : 0..CORE_RESETS;
  mac_resets_left : 0..MAC_RESETS;

  -- checker state: front-end bookkeeping, MAC-side frame order, xid generations
  posted : array [xid_t] of array [hi_t] of boolean;
  check : array [xid_t] of check_t;
  generation : array [xid_t] of boolean;

-- queue helpers

procedure pop_fifo(p : port_t);
begin
  for i := 0 to INITIAL_CREDIT-2 do
    ports[p].fifo[i] := ports[p].fifo[i+1];
  end;
  undefine ports[p].fifo[INITIAL_CREDIT-1];
  ports[p].fifo_count := ports[p].fifo_count - 1;
end;

procedure pop_mac(p : port_t);
begin
  for i := 0 to INITIAL_CREDIT-2 do
    ports[p].mac[i] := ports[p].mac[i+1];
  end;
  undefine ports[p].mac[INITIAL_CREDIT-1];
  ports[p].mac_count := ports[p].mac_count - 1;
end;

procedure pop_sync(p : port_t);
begin
  for i := 0 to SYNC_DEPTH-2 do
    ports[p].sync[i] := ports[p].sync[i+1];
  end;
  undefine ports[p].sync[SYNC_DEPTH-1];
  ports[p].sync_count := ports[p].sync_count - 1;
end;

procedure pop_close(p : port_t);
begin
  for i := 0 to CLOSE_DEPTH-2 do
    ports[p].close[i] := ports[p].close[i+1];
  end;
  undefine ports[p].close[CLOSE_DEPTH-1];
  ports[p].close_count := ports[p].close_count - 1;
end;

procedure push_close(p : port_t; x : xid_t; last : boolean; marker : boolean);
begin
  assert ports[p].close_count < CLOSE_DEPTH "close queue overflow";
  alias e : ports[p].close[ports[p].close_count] do
    e.xid := x;
    e.generation := generation[x];
    e.last := last;
    e.marker := marker;
    e.returned := false;
  end;
  ports[p].close_count := ports[p].close_count + 1;
end;

procedure clear_fifo(p : port_t);
begin
  undefine ports[p].fifo;
  ports[p].fifo_count := 0;
end;

procedure clear_mac(p : port_t);
begin
  undefine ports[p].mac;
  ports[p].mac_count := 0;
end;

procedure clear_sync(p : port_t);
begin
  undefine ports[p].sync;
  ports[p].sync_count := 0;
end;

procedure clear_close(p : port_t);
begin
  undefine ports[p].close;
  ports[p].close_count := 0;
end;

-- active list

procedure rotate(p : port_t);
var head : xid_t;
begin
  head := ports[p].list[0];
  for i := 0 to XIDS-2 do
    if i + 1 < ports[p].count then
      ports[p].list[i] := ports[p].list[i+1];
    end;
  end;
  ports[p].list[ports[p].count-1] := head;
end;

procedure remove_head(p : port_t);
begin
  for i := 0 to XIDS-2 do
    if i + 1 < ports[p].count then
      ports[p].list[i] := ports[p].list[i+1];
    end;
  end;
  undefine ports[p].list[ports[p].count-1];
  ports[p].count := ports[p].count - 1;
end;

-- frames and sequences still owed to the link for one use of an xid; frames
-- from before a core reset are left out, because their R_RDYs never reach the core

function in_flight(x : xid_t; g : boolean) : boolean;
begin
  for p : port_t do
    for i := 0 to INITIAL_CREDIT-1 do
      if i < ports[p].fifo_count then
        if ports[p].fifo[i].xid = x & ports[p].fifo[i].generation = g then return true; end;
      end;
      if ports[p].old <= i & i < ports[p].mac_count then
        if ports[p].mac[i].xid = x & ports[p].mac[i].generation = g then return true; end;
      end;
    end;
    for i := 0 to SYNC_DEPTH-1 do
      if i < ports[p].sync_count then
        if ports[p].sync[i].xid = x & ports[p].sync[i].generation = g then return true; end;
      end;
    end;
    for i := 0 to CLOSE_DEPTH-1 do
      if i < ports[p].close_count then
        if ports[p].close[i].xid = x & ports[p].close[i].generation = g then return true; end;
      end;
    end;
  end;
  return false;
end;

procedure push_completion(x : xid_t; h : hi_t; s : status_t);
begin
  assert completion_count < COMPLETION_DEPTH "completion queue overflow";
  completions[completion_count].xid := x;
  completions[completion_count].hi := h;
  completions[completion_count].status := s;
  completion_count := completion_count + 1;
end;

-- The exchange's last sequence has closed: post the completion and free the context.
procedure complete(x : xid_t);
var s : status_t;
begin
  alias c : context[x] do
    assert c.state = DRAINING & c.open = 0 "completion of an exchange that is not drained";
    assert !in_flight(x, generation[x]) "completion while frames of the exchange are still in flight";
    if c.failed then
      if c.link_reset then s := LINK_RESET; else s := READ_ERROR; end;
    else
      assert c.remaining = 0 "done completion with bytes left";
      s := DONE;
    end;
    push_completion(x, c.hi, s);
    undefine c;
    c.state := IDLE;
  end;
  undefine check[x];
end;

procedure close_sequence(x : xid_t);
begin
  alias c : context[x] do
    assert c.state != IDLE "sequence close for an idle context";
    assert c.open > 0 "close of a sequence that is not open";
    c.open := c.open - 1;
    if c.state = DRAINING & c.open = 0 then
      complete(x);
    end;
  end;
end;

-- front end

-- Register values are chosen at reset.
ruleset o : 1..OPEN_LIMIT_MAX; f : 1..FRAME_LIMIT_MAX do
startstate "reset"
begin
  open_limit := o;
  frame_limit := f;
  for x : xid_t do
    undefine context[x];
    context[x].state := IDLE;
    for h : hi_t do
      posted[x][h] := false;
    end;
    undefine check[x];
    generation[x] := false;
  end;
  for p : port_t do
    undefine ports[p];
    ports[p].state := RUNNING;
    ports[p].credit := INITIAL_CREDIT;
    ports[p].count := 0;
    ports[p].fifo_count := 0;
    ports[p].mac_count := 0;
    ports[p].old := 0;
    ports[p].sync_count := 0;
    ports[p].close_count := 0;
  end;
  undefine command;
  command.valid := false;
  completion_count := 0;
  undefine completions;
  core_in_reset := false;
  mac_seen_core_reset := false;
  core_resets_left := CORE_RESETS;
  mac_resets_left := MAC_RESETS;
end;
end;

ruleset x : xid_t; h : hi_t; p : port_t; n : 1..LENGTH_MAX; w : weight_t do
  rule "front end posts a descriptor"
    !command.valid & !posted[x][h]
  ==>
  begin
    command.valid := true;
    command.xid := x;
    command.hi := h;
    command.port := p;
    command.length := n;
    command.weight := w;
    posted[x][h] := true;
  end;
end;

rule "front end takes a completion"
  completion_count > 0
==>
var c : completion_t;
begin
  c := completions[0];
  for i := 0 to COMPLETION_DEPTH-2 do
    completions[i] := completions[i+1];
  end;
  undefine completions[COMPLETION_DEPTH-1];
  completion_count := completion_count - 1;
  assert posted[c.xid][c.hi] "completion for an exchange that is not posted, or a second completion";
  posted[c.xid][c.hi] := false;
end;

-- intake

rule "intake accepts a descriptor"
  command.valid & !core_in_reset & completion_count < COMPLETION_DEPTH
==>
begin
  alias x : command.xid do
  alias c : context[x] do
    if c.state != IDLE then
      push_completion(x, command.hi, REFUSED_LIVE);
    else
      assert ports[command.port].count < XIDS "active list overflow";
      generation[x] := !generation[x];
      c.state := ACTIVE;
      c.port := command.port;
      c.hi := command.hi;
      c.weight := command.weight;
      c.remaining := command.length;
      c.ro := 0;
      c.seq_id := 0;
      c.seq_cnt := 0;
      c.open := 0;
      c.deficit := 0;
      c.failed := false;
      c.link_reset := false;
      ports[c.port].list[ports[c.port].count] := x;
      ports[c.port].count := ports[c.port].count + 1;
      check[x].generation := generation[x];
      check[x].ro := 0;
      check[x].seq_id := 0;
      check[x].seq_cnt := 0;
      check[x].in_sequence := false;
    end;
  end;
  end;
  undefine command;
  command.valid := false;
end;

-- picker: one decision per rule, taken only with credit, room in frame issue
-- and a free close-queue entry

ruleset p : port_t do
  rule "picker sends a frame"
    ports[p].state = RUNNING & ports[p].credit > 0 & ports[p].count > 0
    & ports[p].fifo_count < INITIAL_CREDIT & (FAULT_NO_CLOSE_ROOM | ports[p].close_count < CLOSE_DEPTH)
    & !context[ports[p].list[0]].failed
    & (context[ports[p].list[0]].state = IN_VISIT
       | (context[ports[p].list[0]].state = ACTIVE & context[ports[p].list[0]].open < open_limit))
  ==>
  var x : xid_t; f : frame_t; last : boolean;
  begin
    x := ports[p].list[0];
    alias c : context[x] do
      assert c.state = ACTIVE | c.state = IN_VISIT "picker head is not active";

      -- visit start
      if c.state = ACTIVE then
        if c.deficit = 0 | FAULT_QUANTUM_EVERY_VISIT then
          assert c.deficit + c.weight <= DEFICIT_MAX "deficit field overflow";
          c.deficit := c.deficit + c.weight;
        end;
        assert c.open < open_limit "open-sequence limit exceeded";
        c.open := c.open + 1;
        c.seq_id := c.seq_id + 1;
        c.seq_cnt := 0;
        c.state := IN_VISIT;
      end;

      -- frame
      assert c.deficit > 0 "frame not covered by the deficit";
      f.xid := x;
      f.generation := generation[x];
      f.seq_id := c.seq_id;
      f.seq_cnt := c.seq_cnt;
      f.ro := c.ro;
      c.deficit := c.deficit - 1;
      c.remaining := c.remaining - 1;
      c.ro := c.ro + 1;
      c.seq_cnt := c.seq_cnt + 1;
      last := c.remaining = 0 | c.deficit = 0 | c.seq_cnt = frame_limit;
      f.last := last;
      ports[p].fifo[ports[p].fifo_count] := f;
      ports[p].fifo_count := ports[p].fifo_count + 1;
      push_close(p, x, last, false);
      ports[p].credit := ports[p].credit - 1;

      -- visit end
      if last then
        if c.remaining = 0 then
          c.state := DRAINING;
          remove_head(p);
        else
          c.state := ACTIVE;
          rotate(p);
        end;
      end;
    end;
  end;

  -- Covers a head whose payload is not staged or which is at its open-sequence limit.
  rule "picker passes"
    ports[p].state = RUNNING & ports[p].credit > 0 & ports[p].count > 0
    & ports[p].fifo_count < INITIAL_CREDIT & (FAULT_NO_CLOSE_ROOM | ports[p].close_count < CLOSE_DEPTH)
    & !context[ports[p].list[0]].failed
  ==>
  begin
    rotate(p);
  end;

  -- A suspended visit of an errored exchange has a sequence without a last frame.
  -- A marker behind its frames in the close queue closes that sequence once
  -- their R_RDYs are back.
  rule "picker removes an errored head"
    ports[p].state = RUNNING & ports[p].credit > 0 & ports[p].count > 0
    & ports[p].fifo_count < INITIAL_CREDIT & (FAULT_NO_CLOSE_ROOM | ports[p].close_count < CLOSE_DEPTH)
    & context[ports[p].list[0]].failed & completion_count < COMPLETION_DEPTH
  ==>
  var x : xid_t;
  begin
    x := ports[p].list[0];
    remove_head(p);
    alias c : context[x] do
      if c.state = IN_VISIT then
        if FAULT_PICKER_CLOSES_SUSPENDED then
          c.open := c.open - 1;
        else
          push_close(p, x, false, true);
        end;
      end;
      c.state := DRAINING;
      if c.open = 0 then
        complete(x);
      end;
    end;
  end;

  -- link side

  rule "MAC takes a frame"
    ports[p].fifo_count > 0
  ==>
  var f : frame_t;
  begin
    f := ports[p].fifo[0];
    pop_fifo(p);
    assert ports[p].mac_count < INITIAL_CREDIT "frame sent without BB_Credit";
    alias k : check[f.xid] do
      assert !isundefined(k.generation) & k.generation = f.generation "frame of an exchange that is not live";
      assert f.ro = k.ro "frame out of order or repeated";
      if f.seq_cnt = 0 then
        assert !k.in_sequence "new sequence before the last frame of the previous one";
        assert f.seq_id = k.seq_id + 1 "SEQ_ID does not advance by one";
      else
        assert k.in_sequence & f.seq_id = k.seq_id & f.seq_cnt = k.seq_cnt + 1 "SEQ_CNT out of order";
      end;
      k.ro := k.ro + 1;
      k.seq_id := f.seq_id;
      k.in_sequence := !f.last;
      if f.last then k.seq_cnt := 0; else k.seq_cnt := f.seq_cnt; end;
    end;
    ports[p].mac[ports[p].mac_count].xid := f.xid;
    ports[p].mac[ports[p].mac_count].generation := f.generation;
    ports[p].mac_count := ports[p].mac_count + 1;
  end;

  -- R_RDYs of frames sent before a core reset are dropped at the MAC side, so
  -- the Gray count that crosses to the core carries only R_RDYs it expects.
  rule "link returns R_RDY"
    ports[p].mac_count > 0
  ==>
  var t : tag_t;
  begin
    t := ports[p].mac[0];
    pop_mac(p);
    if ports[p].old > 0 then
      ports[p].old := ports[p].old - 1;
      if !FAULT_OLD_RRDY_DROPPED_BY_CORE then
        return;
      end;
    end;
    assert ports[p].sync_count < SYNC_DEPTH "R_RDY count crossing overflow";
    ports[p].sync[ports[p].sync_count] := t;
    ports[p].sync_count := ports[p].sync_count + 1;
  end;

  rule "core counts R_RDY"
    ports[p].sync_count > 0 & !core_in_reset
  ==>
  var t : tag_t; found : boolean;
  begin
    t := ports[p].sync[0];
    pop_sync(p);
    if ports[p].state = WAIT_OLD_FRAMES then
      return;
    end;
    found := false;
    for i := 0 to CLOSE_DEPTH-1 do
      if !found & i < ports[p].close_count then
        if !ports[p].close[i].marker & !ports[p].close[i].returned then
          found := true;
          assert ports[p].close[i].xid = t.xid & ports[p].close[i].generation = t.generation
            "R_RDY does not match the oldest frame";
          ports[p].close[i].returned := true;
        end;
      end;
    end;
    assert found "R_RDY with no frame outstanding";
    assert ports[p].credit < INITIAL_CREDIT "credit above initial credit";
    ports[p].credit := ports[p].credit + 1;
  end;

  -- context update: sequence closes in frame order; during a link flush every
  -- entry retires at once and marks its exchange with the link-reset error
  rule "context update retires a close entry"
    ports[p].close_count > 0 & !core_in_reset
    & completion_count < COMPLETION_DEPTH
    & (ports[p].close[0].returned | ports[p].close[0].marker | ports[p].state = LINK_FLUSH)
  ==>
  var e : close_t;
  begin
    e := ports[p].close[0];
    pop_close(p);
    alias c : context[e.xid] do
      assert c.state != IDLE & generation[e.xid] = e.generation "close entry for an exchange that is not live";
      if ports[p].state = LINK_FLUSH & !e.returned & !e.marker & !c.failed then
        c.failed := true;
        c.link_reset := true;
      end;
      if e.last | e.marker then
        close_sequence(e.xid);
      end;
    end;
  end;

  rule "port reloads credit after the old frames"
    ports[p].state = WAIT_OLD_FRAMES & ports[p].old = 0
  ==>
  begin
    ports[p].credit := INITIAL_CREDIT;
    ports[p].state := RUNNING;
  end;

  rule "link flush ends"
    ports[p].state = LINK_FLUSH & ports[p].close_count = 0
  ==>
  begin
    ports[p].credit := INITIAL_CREDIT;
    ports[p].state := RUNNING;
  end;
end;

-- prefetch

ruleset x : xid_t do
  rule "AXI read error"
    !core_in_reset & (context[x].state = ACTIVE | context[x].state = IN_VISIT) & !context[x].failed
  ==>
  begin
    context[x].failed := true;
    context[x].link_reset := false;
  end;
end;

-- resets

rule "core reset asserted"
  !core_in_reset & core_resets_left > 0
==>
begin
  core_resets_left := core_resets_left - 1;
  core_in_reset := true;
  mac_seen_core_reset := false;
  for x : xid_t do
    undefine context[x];
    context[x].state := IDLE;
    for h : hi_t do
      if !(command.valid & command.xid = x & command.hi = h) then
        posted[x][h] := false;
      end;
    end;
  end;
  for p : port_t do
    ports[p].state := IN_CORE_RESET;
    undefine ports[p].credit;
    ports[p].count := 0;
    undefine ports[p].list;
    clear_close(p);
  end;
  completion_count := 0;
  undefine completions;
end;

rule "MAC side sees the core reset"
  core_in_reset & !mac_seen_core_reset
==>
begin
  for p : port_t do
    clear_fifo(p);
    ports[p].old := ports[p].mac_count;
  end;
  mac_seen_core_reset := true;
end;

-- The minimum reset length covers the crossing, so the MAC side has seen the
-- reset before the core leaves it.
rule "core reset released"
  core_in_reset & mac_seen_core_reset
==>
begin
  core_in_reset := false;
  for p : port_t do
    clear_sync(p);
    if FAULT_NO_WAIT_FOR_OLD_FRAMES then
      ports[p].credit := INITIAL_CREDIT;
      ports[p].state := RUNNING;
    else
      ports[p].state := WAIT_OLD_FRAMES;
    end;
  end;
end;

rule "mac reset"
  mac_resets_left > 0
==>
begin
  mac_resets_left := mac_resets_left - 1;
  for p : port_t do
    clear_fifo(p);
    clear_mac(p);
    clear_sync(p);
    ports[p].old := 0;
    if ports[p].state != IN_CORE_RESET then
      ports[p].state := LINK_FLUSH;
      undefine ports[p].credit;
    end;
  end;
  if core_in_reset then
    mac_seen_core_reset := true;
  end;
end;

-- properties

invariant "credit and frames in flight add up to the initial credit"
  forall p : port_t do
    ports[p].state = RUNNING ->
      ports[p].credit + ports[p].fifo_count + ports[p].mac_count - ports[p].old + ports[p].sync_count
        = INITIAL_CREDIT
  endforall;

invariant "open sequences within the limit"
  forall x : xid_t do
    context[x].state != IDLE -> context[x].open <= open_limit
  endforall;

invariant "active list holds exactly the active exchanges of its port"
  forall x : xid_t do
    forall p : port_t do
      ((context[x].state = ACTIVE | context[x].state = IN_VISIT) & context[x].port = p)
        = exists i : 0..XIDS-1 do i < ports[p].count & ports[p].list[i] = x endexists
    endforall
  endforall;

liveness "every posted exchange completes"
  forall x : xid_t do forall h : hi_t do !posted[x][h] endforall endforall;
