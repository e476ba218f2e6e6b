-- Symi-TSS context pipeline, one rule per core cycle: picker registers, store, write queue, context update

const
  XIDS : 4;
  BANKS : 2;
  OPEN_MAX : 1;
  DESCRIPTORS : 5;
  LIMIT_DESCRIPTORS : true;
  START_LISTS : false;
  QUEUE : 4;
  READY_LIMIT : 1;
  WALKER : true;
  BOTH_PORTS : true;
  FRAME_BIT : true;
  CHECK_PROGRESS : true;

  -- Each fault, set true, restores a rule that the model rejected.
  FAULT_NO_PARK : false;
  FAULT_NO_WRITE_OP : false;
  FAULT_NO_COPY : false;
  FAULT_HELD_IGNORES_PENDING : false;

type
  xid_t : 0..XIDS-1;
  port_t : 0..1;
  open_t : 0..OPEN_MAX;
  slot_t : 0..QUEUE-1;

  state_t : enum { IDLE, ACTIVE, IN_VISIT, DRAINING };
  choice_t : enum { HOLD, SEND, SEND_LAST, SEND_FINAL, PASS };
  client_t : enum { WALKER_CLIENT, UPDATE_CLIENT, INTAKE_CLIENT };
  walker_state_t : enum { WALK_IDLE, WALK_FETCH, WALK_READ };
  intake_phase_t : enum { INTAKE_IDLE, INTAKE_READ, INTAKE_WAIT, INTAKE_INSERT };

  -- ro stands for every field that only the picker changes (RO, remaining,
  -- SEQ_ID, SEQ_CNT, deficit): it flips with each frame
  context_t : record
    state : state_t;
    port : port_t;
    open : open_t;
    link : xid_t;
    ro : boolean;
  end;

  picker_port_t : record
    head_valid : boolean;
    head_xid : xid_t;
    head : context_t;
    next_held : boolean;
    next_ready : boolean;
    next_xid : xid_t;
    next : context_t;
    tail_valid : boolean;
    tail_xid : xid_t;
    tail : context_t;
    read_waiting : boolean;
    park_close : open_t;
    write_valid : boolean;
    write_xid : xid_t;
    write_data : context_t;
  end;

  entry_t : record
    valid : boolean;
    xid : xid_t;
    data : context_t;
  end;

var
  slot : port_t;
  picker : array [port_t] of picker_port_t;

  -- store
  sram : array [xid_t] of context_t;
  queue : array [slot_t] of entry_t;
  drain_pick : slot_t;
  wr_ready : boolean;
  picker_data_valid : boolean;
  picker_data_xid : xid_t;
  picker_data_port : port_t;
  shared_data_valid : boolean;
  shared_data_client : client_t;
  shared_data_xid : xid_t;
  shared_wait : 0..2;
  client_after : array [client_t] of boolean;

  -- context update
  close_valid : boolean;
  close_xid : xid_t;
  request_valid : boolean;
  request_xid : xid_t;
  flight_valid : boolean;
  flight_xid : xid_t;
  op_valid : boolean;
  op_xid : xid_t;

  -- walker of port 0
  walk : walker_state_t;
  walk_xid : xid_t;
  walk_data_valid : boolean;
  walk_data : context_t;
  walk_disturbed : boolean;

  -- intake
  intake : intake_phase_t;
  intake_xid : xid_t;
  intake_port : port_t;
  descriptors_left : 0..DESCRIPTORS;

  -- checker: the newest value of each context and the sequences it may close
  golden : array [xid_t] of context_t;
  closable : array [xid_t] of open_t;

function bank(x : xid_t) : 0..BANKS-1;
begin
  return x % BANKS;
end;

function close_one(c : context_t) : context_t;
var r : context_t;
begin
  r := c;
  assert c.state != IDLE "sequence close for an idle context";
  assert c.open > 0 "sequence close with no open sequence";
  r.open := c.open - 1;
  return r;
end;

function idle_context() : context_t;
var r : context_t;
begin
  undefine r;
  r.state := IDLE;
  return r;
end;

function fresh(x : xid_t; p : port_t) : context_t;
var r : context_t;
begin
  r.state := ACTIVE;
  r.port := p;
  r.open := 0;
  r.link := x;
  r.ro := false;
  return r;
end;

-- newest store value: the queued write, else the SRAM row
function stored(x : xid_t) : context_t;
begin
  for i : slot_t do
    if queue[i].valid & queue[i].xid = x then
      return queue[i].data;
    end;
  end;
  return sram[x];
end;

function stored_open(x : xid_t) : open_t;
var c : context_t;
begin
  c := stored(x);
  return c.open;
end;

function store_is_newest(x : xid_t) : boolean;
var c : context_t;
begin
  c := stored(x);
  return c = golden[x];
end;

function held_by(p : port_t; x : xid_t) : boolean;
begin
  return (picker[p].head_valid & picker[p].head_xid = x)
       | (picker[p].next_held & picker[p].next_xid = x
          & !(FAULT_HELD_IGNORES_PENDING & !picker[p].next_ready))
       | (picker[p].tail_valid & picker[p].tail_xid = x);
end;

function held(x : xid_t) : boolean;
begin
  return held_by(0, x) | held_by(1, x);
end;

function owned(x : xid_t) : boolean;
begin
  for p : port_t do
    if (picker[p].head_valid & picker[p].head_xid = x)
       | (picker[p].next_held & picker[p].next_ready & picker[p].next_xid = x)
       | (picker[p].tail_valid & picker[p].tail_xid = x)
       | (picker[p].write_valid & picker[p].write_xid = x) then
      return true;
    end;
  end;
  return false;
end;

function in_write(x : xid_t) : boolean;
begin
  return (picker[0].write_valid & picker[0].write_xid = x)
       | (picker[1].write_valid & picker[1].write_xid = x);
end;

function walker_view_equal(a : context_t; b : context_t) : boolean;
begin
  if (a.state = ACTIVE | a.state = IN_VISIT) & a.port = 0 then
    return (b.state = ACTIVE | b.state = IN_VISIT) & b.port = 0 & a.link = b.link & a.ro = b.ro;
  else
    return !((b.state = ACTIVE | b.state = IN_VISIT) & b.port = 0);
  end;
end;

-- the list as the specification sees it: predecessor of x on its ring
function predecessor(x : xid_t) : xid_t;
begin
  for y : xid_t do
    if y != x & golden[y].state != IDLE & golden[y].state != DRAINING
       & golden[y].port = golden[x].port & golden[y].link = x then
      return y;
    end;
  end;
  return x;
end;

function on_ring(p : port_t; x : xid_t) : boolean;
var y : xid_t;
begin
  if !picker[p].head_valid then
    return false;
  end;
  y := picker[p].head_xid;
  for i := 1 to XIDS do
    if y = x then
      return true;
    end;
    y := golden[y].link;
  end;
  return false;
end;

startstate "reset sweep done"
begin
  slot := 0;
  for p : port_t do
    undefine picker[p];
    picker[p].head_valid := false;
    picker[p].next_held := false;
    picker[p].next_ready := false;
    picker[p].tail_valid := false;
    picker[p].read_waiting := false;
    picker[p].park_close := 0;
    picker[p].write_valid := false;
  end;
  for x : xid_t do
    sram[x] := idle_context();
    golden[x] := idle_context();
    closable[x] := 0;
  end;
  for i : slot_t do
    undefine queue[i];
    queue[i].valid := false;
  end;
  drain_pick := 0;
  wr_ready := true;
  picker_data_valid := false;
  undefine picker_data_xid;
  undefine picker_data_port;
  shared_data_valid := false;
  undefine shared_data_client;
  undefine shared_data_xid;
  shared_wait := 0;
  for c : client_t do client_after[c] := true; end;
  close_valid := false;
  undefine close_xid;
  request_valid := false;
  undefine request_xid;
  flight_valid := false;
  undefine flight_xid;
  op_valid := false;
  undefine op_xid;
  walk := WALK_IDLE;
  undefine walk_xid;
  walk_data_valid := false;
  undefine walk_data;
  intake := INTAKE_IDLE;
  undefine intake_xid;
  undefine intake_port;
  descriptors_left := DESCRIPTORS;

  -- Optional start with a list of four on port 0 and one on port 1, each
  -- exchange with a sequence waiting for its close. Parked updates need picker
  -- reads on one bank in consecutive cycles, which is too deep to reach from an
  -- empty store.
  if START_LISTS then
    assert XIDS = 5 "the list start needs five xids";
    for x : xid_t do
      golden[x].state := ACTIVE;
      golden[x].open := 1;
      golden[x].ro := false;
      closable[x] := 1;
      if x = 4 then
        golden[x].port := 1;
        golden[x].link := 4;
      else
        golden[x].port := 0;
        golden[x].link := (x + 1) % 4;
      end;
      sram[x].state := ACTIVE;
      sram[x].port := golden[x].port;
    end;
    sram[2] := golden[2];
    picker[0].head_valid := true;
    picker[0].head_xid := 0;
    picker[0].head := golden[0];
    picker[0].next_held := true;
    picker[0].next_ready := true;
    picker[0].next_xid := 1;
    picker[0].next := golden[1];
    picker[0].tail_valid := true;
    picker[0].tail_xid := 3;
    picker[0].tail := golden[3];
    picker[1].head_valid := true;
    picker[1].head_xid := 4;
    picker[1].head := golden[4];
    picker[1].next_held := true;
    picker[1].next_ready := true;
    picker[1].next_xid := 4;
    picker[1].next := golden[4];
    picker[1].tail_valid := true;
    picker[1].tail_xid := 4;
    picker[1].tail := golden[4];
  end;
end;

-- requests from outside the pipeline, taken between clock edges

ruleset x : xid_t do
  rule "credit return offers a sequence close"
    !close_valid & closable[x] > 0
  ==>
  begin
    close_valid := true;
    close_xid := x;
    closable[x] := closable[x] - 1;
  end;

  rule "walker asks for a context"
    WALKER & walk = WALK_IDLE
  ==>
  begin
    walk := WALK_FETCH;
    walk_xid := x;
  end;
end;

ruleset x : xid_t; p : port_t do
  rule "front end posts a descriptor"
    intake = INTAKE_IDLE & golden[x].state = IDLE & (!LIMIT_DESCRIPTORS | descriptors_left > 0) & (BOTH_PORTS | p = 0)
    & !(close_valid & close_xid = x) & !(request_valid & request_xid = x)
  ==>
  begin
    intake := INTAKE_READ;
    if LIMIT_DESCRIPTORS then
      descriptors_left := descriptors_left - 1;
    end;
    intake_xid := x;
    intake_port := p;
  end;
end;

-- one core cycle; the choice is the slot port's decision

ruleset choice : choice_t do
  rule "clock"
    choice = HOLD
    | (picker[slot].head_valid & picker[slot].next_ready
       & (choice = PASS
          | picker[slot].head.state = IN_VISIT
          | (picker[slot].head.state = ACTIVE & picker[slot].head.open < OPEN_MAX))
       & (choice = SEND | wr_ready))
  ==>
  var
    -- per port combinational values
    op_head, op_next, op_tail, op_write : array [port_t] of boolean;
    head_op, next_op, tail_op, write_op : array [port_t] of context_t;
    next_is_head, tail_is_head, tail_is_next, pending : array [port_t] of boolean;
    copy_tail, copy_write, copy_any, capture_store, capture : array [port_t] of boolean;
    spec_read, rd_valid, rd_grant : array [port_t] of boolean;
    rd_xid : array [port_t] of xid_t;
    send, last, final, advance, remove, move, list_empties : boolean;
    head_decided : context_t;
    pending_xid_new : xid_t;
    fetched, next_captured, inserted : context_t;
    insert : array [port_t] of boolean;
    hx : xid_t;
    new_picker : array [port_t] of picker_port_t;

    -- store
    read_port : port_t;
    pk_rd_valid, picker_grant, shared_grant, shared_valid, picker_eligible, shared_eligible : boolean;
    pk_rd_xid : xid_t;
    client_valid : array [client_t] of boolean;
    client_xid : array [client_t] of xid_t;
    pick : client_t;
    any_masked, found : boolean;
    drain_any, drained : boolean;
    drain_xid : xid_t;
    picker_data, shared_data : context_t;
    write_valid : array [0..2] of boolean;
    write_xid : array [0..2] of xid_t;
    write_data : array [0..2] of context_t;
    new_queue : array [slot_t] of entry_t;
    target : slot_t;
    projected : 0..QUEUE+3;
    next_pick : slot_t;

    -- context update and intake
    request_held, update_write, intake_write : boolean;
    updated : context_t;
    ins_valid, ins_ready : array [port_t] of boolean;
    walker_hit, walker_pending, walker_request : boolean;
  begin
    -- ops, copies and the decision of each port
    for p : port_t do
      alias k : picker[p] do
        op_head[p] := op_valid & k.head_valid & k.head_xid = op_xid;
        op_next[p] := op_valid & k.next_held & k.next_xid = op_xid;
        op_tail[p] := op_valid & k.tail_valid & k.tail_xid = op_xid;
        op_write[p] := op_valid & k.write_valid & k.write_xid = op_xid & !FAULT_NO_WRITE_OP;
        head_op[p] := k.head;
        if op_head[p] then head_op[p] := close_one(k.head); end;
        next_op[p] := k.next;
        if op_next[p] & k.next_ready then next_op[p] := close_one(k.next); end;
        tail_op[p] := k.tail;
        if op_tail[p] then tail_op[p] := close_one(k.tail); end;
        write_op[p] := k.write_data;
        if op_write[p] then
          write_op[p] := close_one(k.write_data);
          assert !(write_op[p].state = DRAINING & write_op[p].open = 0)
            "a draining exchange closed by an op is never completed";
        end;
        next_is_head[p] := k.next_held & k.head_valid & k.next_xid = k.head_xid;
        tail_is_head[p] := k.tail_valid & k.head_valid & k.tail_xid = k.head_xid;
        tail_is_next[p] := k.next_held & k.tail_valid & k.tail_xid = k.next_xid;
        pending[p] := k.next_held & !k.next_ready;
        copy_tail[p] := pending[p] & k.tail_valid & k.next_xid = k.tail_xid & !FAULT_NO_COPY;
        copy_write[p] := pending[p] & k.write_valid & k.next_xid = k.write_xid & !FAULT_NO_COPY;
        copy_any[p] := copy_tail[p] | copy_write[p];
        capture_store[p] := pending[p] & k.read_waiting & !copy_any[p];
        capture[p] := copy_any[p] | capture_store[p];
        spec_read[p] := slot = p & k.head_valid & k.next_ready;
        rd_valid[p] := spec_read[p] | (pending[p] & !k.read_waiting & !copy_any[p]);
        if pending[p] then
          rd_xid[p] := k.next_xid;
        elsif rd_valid[p] then
          rd_xid[p] := k.next.link;
        else
          undefine rd_xid[p];
        end;
      end;
    end;

    -- picker lane: the slot port first, then a retry of the other port
    if rd_valid[slot] then read_port := slot; else read_port := 1 - slot; end;
    pk_rd_valid := rd_valid[0] | rd_valid[1];
    if pk_rd_valid then pk_rd_xid := rd_xid[read_port]; else undefine pk_rd_xid; end;

    -- shared lane clients take turns
    walker_hit := false;
    walker_pending := false;
    walker_request := false;
    if walk = WALK_FETCH | walk = WALK_READ then
      alias k : picker[0] do
        walker_hit := (k.head_valid & k.head_xid = walk_xid)
                    | (k.next_held & k.next_ready & k.next_xid = walk_xid)
                    | (k.tail_valid & k.tail_xid = walk_xid);
        walker_pending := pending[0] & k.next_xid = walk_xid;
      end;
      walker_request := walk = WALK_FETCH & !walker_hit & !walker_pending;
    end;
    client_valid[WALKER_CLIENT] := walker_request;
    client_valid[UPDATE_CLIENT] := request_valid & wr_ready;
    client_valid[INTAKE_CLIENT] := intake = INTAKE_READ & wr_ready;
    undefine client_xid;
    if walker_request then client_xid[WALKER_CLIENT] := walk_xid; end;
    if request_valid then client_xid[UPDATE_CLIENT] := request_xid; end;
    if intake = INTAKE_READ then client_xid[INTAKE_CLIENT] := intake_xid; end;
    shared_valid := false;
    any_masked := false;
    for c : client_t do
      if client_valid[c] & client_after[c] then any_masked := true; end;
      if client_valid[c] then shared_valid := true; end;
    end;
    found := false;
    undefine pick;
    for c : client_t do
      if !found & client_valid[c] & (client_after[c] | !any_masked) then
        pick := c;
        found := true;
      end;
    end;

    -- queued write offered this cycle
    drain_any := queue[drain_pick].valid;
    if drain_any then drain_xid := queue[drain_pick].xid; else undefine drain_xid; end;

    -- grants: a nearly full queue drains first, the shared lane wins after two refusals
    picker_eligible := pk_rd_valid
      & (wr_ready | !drain_any | bank(pk_rd_xid) != bank(drain_xid));
    shared_eligible := shared_valid
      & (wr_ready | !drain_any | bank(client_xid[pick]) != bank(drain_xid));
    if picker_eligible & shared_eligible & bank(pk_rd_xid) = bank(client_xid[pick]) then
      picker_grant := shared_wait < 2;
      shared_grant := shared_wait = 2;
    else
      picker_grant := picker_eligible;
      shared_grant := shared_eligible;
    end;
    for p : port_t do
      rd_grant[p] := picker_grant & read_port = p;
    end;
    drained := drain_any
      & (!wr_ready
         | ((!pk_rd_valid | bank(pk_rd_xid) != bank(drain_xid))
            & (!shared_valid | bank(client_xid[pick]) != bank(drain_xid))));

    -- read data of the accesses granted last cycle, with forwarding
    undefine picker_data;
    if picker_data_valid then
      picker_data := stored(picker_data_xid);
    end;
    undefine shared_data;
    if shared_data_valid then
      shared_data := stored(shared_data_xid);
      for p : port_t do
        if picker[p].write_valid & picker[p].write_xid = shared_data_xid then
          shared_data := write_op[p];
        end;
      end;
    end;

    -- context update: an op for a held exchange, else a read-modify-write
    request_held := request_valid & held(request_xid);
    update_write := false;
    undefine updated;
    if flight_valid then
      assert shared_data_valid & shared_data_client = UPDATE_CLIENT & shared_data_xid = flight_xid
        "context update read data missing";
      assert shared_data.state != IDLE "sequence close for an idle context";
      updated := close_one(shared_data);
      if updated.state = DRAINING & updated.open = 0 then
        updated := idle_context();
      end;
      update_write := true;
    end;

    -- intake: read, then write the fresh context, then insert it
    intake_write := false;
    if intake = INTAKE_WAIT & shared_data_valid & shared_data_client = INTAKE_CLIENT then
      assert shared_data.state = IDLE "intake found a live context";
      intake_write := true;
    end;
    for p : port_t do
      ins_valid[p] := intake = INTAKE_INSERT & intake_port = p;
      ins_ready[p] := slot != p & !pending[p] & wr_ready;
      insert[p] := ins_valid[p] & ins_ready[p];
    end;

    -- next state of each port
    for p : port_t do
      alias k : picker[p] do
      alias n : new_picker[p] do
        n := k;
        n.head := head_op[p];
        n.next := next_op[p];
        n.tail := tail_op[p];
        n.read_waiting := false;
        n.write_valid := false;
        n.write_data := tail_op[p];
        if k.tail_valid then n.write_xid := k.tail_xid; else undefine n.write_xid; end;

        send := false;
        last := false;
        final := false;
        advance := false;
        remove := false;
        if p = slot & choice != HOLD then
          send := choice = SEND | choice = SEND_LAST | choice = SEND_FINAL;
          last := choice = SEND_LAST | choice = SEND_FINAL;
          final := choice = SEND_FINAL;
          advance := choice = PASS | choice = SEND_LAST;
          remove := choice = SEND_FINAL;
        end;
        move := advance | remove;
        list_empties := remove & next_is_head[p];

        head_decided := k.head;
        if send then
          hx := k.head_xid;
          if k.head.state = ACTIVE then
            head_decided.open := k.head.open + 1;
            golden[hx].open := golden[hx].open + 1;
          end;
          if FRAME_BIT then
            head_decided.ro := !k.head.ro;
            golden[hx].ro := !golden[hx].ro;
          end;
          head_decided.state := IN_VISIT;
          golden[hx].state := IN_VISIT;
          if last then
            closable[hx] := closable[hx] + 1;
            if final then
              head_decided.state := DRAINING;
              golden[predecessor(hx)].link := golden[hx].link;
              golden[hx].state := DRAINING;
            else
              head_decided.state := ACTIVE;
              golden[hx].state := ACTIVE;
            end;
          end;
        end;
        if op_head[p] then head_decided := close_one(head_decided); end;

        if send & !last then
          n.head := head_decided;
          if next_is_head[p] then n.next := head_decided; end;
          if tail_is_head[p] then n.tail := head_decided; end;
        end;

        if remove & tail_is_next[p] then
          pending_xid_new := k.next_xid;
        elsif move then
          pending_xid_new := k.next.link;
        end;

        if move then
          if list_empties then
            n.head_valid := false;
            n.next_held := false;
            n.next_ready := false;
            n.tail_valid := false;
            undefine n.head_xid; undefine n.head;
            undefine n.next_xid; undefine n.next;
            undefine n.tail_xid; undefine n.tail;
          else
            n.head_xid := k.next_xid;
            if next_is_head[p] then n.head := head_decided; else n.head := next_op[p]; end;
            n.next_xid := pending_xid_new;
            n.next_ready := false;
            undefine n.next;
            n.read_waiting := spec_read[p] & rd_grant[p] & pending_xid_new = k.next.link;
          end;
          if advance then
            n.tail_xid := k.head_xid;
            n.tail := head_decided;
            n.write_valid := !tail_is_head[p] & !tail_is_next[p];
          end;
          if remove then
            if !list_empties then
              n.tail.link := k.next_xid;
              if tail_is_next[p] then n.head.link := k.next_xid; end;
            end;
            n.write_valid := true;
            n.write_xid := k.head_xid;
            n.write_data := head_decided;
          end;
        end;

        -- next captured from a register copy or from the store
        if pending[p] & !k.read_waiting & !copy_any[p] & rd_grant[p] then
          n.read_waiting := true;
        end;
        if capture[p] then
          if copy_tail[p] then
            next_captured := tail_op[p];
          elsif copy_write[p] then
            next_captured := write_op[p];
          else
            assert picker_data_valid & picker_data_port = p & picker_data_xid = k.next_xid
              "next read data missing";
            fetched := picker_data;
            if !FAULT_NO_PARK then
              fetched.open := picker_data.open - k.park_close;
            end;
            if op_next[p] then fetched := close_one(fetched); end;
            next_captured := fetched;
          end;
          n.next := next_captured;
          n.next_ready := true;
          n.read_waiting := false;
        end;

        -- parked updates of a pending next
        if move | capture[p] then
          n.park_close := 0;
        elsif pending[p] & op_next[p] then
          assert k.park_close < OPEN_MAX "parked close overflow";
          n.park_close := k.park_close + 1;
        end;

        -- insertion between tail and head
        if insert[p] then
          inserted := fresh(intake_xid, p);
          if k.head_valid then inserted.link := k.head_xid; else inserted.link := intake_xid; end;
          if !k.head_valid then
            n.head_valid := true;
            n.next_held := true;
            n.next_ready := true;
            n.tail_valid := true;
            n.head_xid := intake_xid;
            n.next_xid := intake_xid;
            n.tail_xid := intake_xid;
            n.head := inserted;
            n.next := inserted;
            n.tail := inserted;
            golden[intake_xid].link := intake_xid;
          else
            golden[predecessor(k.head_xid)].link := intake_xid;
            golden[intake_xid].link := k.head_xid;
            if tail_is_head[p] then n.head.link := intake_xid; end;
            if tail_is_next[p] then n.next.link := intake_xid; end;
            if next_is_head[p] then
              n.next_xid := intake_xid;
              n.next := inserted;
            end;
            n.tail_xid := intake_xid;
            n.tail := inserted;
            n.write_valid := !tail_is_head[p] & !tail_is_next[p];
            n.write_data.link := intake_xid;
          end;
        end;

        if !n.write_valid then
          undefine n.write_xid;
          undefine n.write_data;
        end;
      end;
      end;
    end;

    -- ops commit to the newest value
    if op_valid then
      golden[op_xid] := close_one(golden[op_xid]);
    end;

    -- writes into the queue: the picker ports and the update lane
    for p : port_t do
      write_valid[p] := picker[p].write_valid;
      if write_valid[p] then
        write_xid[p] := picker[p].write_xid;
        write_data[p] := write_op[p];
      else
        undefine write_xid[p];
        undefine write_data[p];
      end;
    end;
    write_valid[2] := update_write | intake_write;
    assert !(update_write & intake_write) "update lane wrote twice";
    if update_write then
      write_xid[2] := flight_xid;
      write_data[2] := updated;
      golden[flight_xid] := updated;
    elsif intake_write then
      write_xid[2] := intake_xid;
      write_data[2] := fresh(intake_xid, intake_port);
      golden[intake_xid] := write_data[2];
    else
      undefine write_xid[2];
      undefine write_data[2];
    end;
    for w := 0 to 2 do
      for v := 0 to 2 do
        assert !(w < v & write_valid[w] & write_valid[v] & write_xid[w] = write_xid[v])
          "two writes of one xid in one cycle";
      end;
    end;

    new_queue := queue;
    if drained then
      sram[drain_xid] := queue[drain_pick].data;
      undefine new_queue[drain_pick];
      new_queue[drain_pick].valid := false;
    end;
    for w := 0 to 2 do
      if write_valid[w] then
        found := false;
        for i : slot_t do
          if !found & queue[i].valid & queue[i].xid = write_xid[w] then
            target := i;
            found := true;
          end;
        end;
        if !found then
          for i : slot_t do
            if !found & !queue[i].valid & !new_queue[i].valid then
              target := i;
              found := true;
            end;
          end;
        end;
        assert found "write queue overflow";
        new_queue[target].valid := true;
        new_queue[target].xid := write_xid[w];
        new_queue[target].data := write_data[w];
      end;
    end;

    -- the next offer is the next valid entry after the current one
    next_pick := drain_pick;
    found := false;
    for k := 1 to QUEUE - 1 do
      if !found & queue[(drain_pick + k) % QUEUE].valid then
        next_pick := (drain_pick + k) % QUEUE;
        found := true;
      end;
    end;

    projected := 0;
    for p : port_t do
      if picker[p].write_valid then projected := projected + 1; end;
    end;
    if shared_data_valid & (shared_data_client = UPDATE_CLIENT | shared_data_client = INTAKE_CLIENT) then
      projected := projected + 1;
    end;
    for i : slot_t do
      if queue[i].valid then projected := projected + 1; end;
    end;

    -- walker: its data comes two cycles after the grant and is dropped when the
    -- exchange became held or pending meanwhile
    if walk = WALK_FETCH then
      if walker_pending then
        walk := WALK_FETCH;
      elsif walker_hit then
        walk := WALK_IDLE;
        undefine walk_xid;
      elsif shared_grant & pick = WALKER_CLIENT then
        walk := WALK_READ;
        walk_disturbed := false;
      end;
    elsif walk = WALK_READ & !walk_data_valid then
      walk_disturbed := walk_disturbed | walker_hit | walker_pending;
    elsif walk = WALK_READ & walk_data_valid then
      if walk_disturbed | walker_hit | walker_pending then
        walk := WALK_FETCH;
        walk_disturbed := false;
      else
        -- an exchange that intake has not linked yet cannot be reached by the walker
        if !(intake != INTAKE_IDLE & intake_xid = walk_xid) then
          assert walker_view_equal(walk_data, golden[walk_xid]) "walker read an old context";
        end;
        walk := WALK_IDLE;
        undefine walk_xid;
      end;
    end;
    walk_data_valid := shared_data_valid & shared_data_client = WALKER_CLIENT;
    if walk_data_valid then walk_data := shared_data; else undefine walk_data; end;

    -- context update registers
    flight_valid := request_valid & !request_held & shared_grant & pick = UPDATE_CLIENT;
    op_valid := request_valid & request_held;
    if flight_valid then flight_xid := request_xid; else undefine flight_xid; end;
    if op_valid then op_xid := request_xid; else undefine op_xid; end;
    if !request_valid | request_held | (shared_grant & pick = UPDATE_CLIENT) then
      request_valid := close_valid;
      if close_valid then request_xid := close_xid; else undefine request_xid; end;
      close_valid := false;
      undefine close_xid;
    end;
    -- intake
    if intake = INTAKE_READ & shared_grant & pick = INTAKE_CLIENT then
      intake := INTAKE_WAIT;
    elsif intake_write then
      intake := INTAKE_INSERT;
    elsif intake = INTAKE_INSERT & insert[intake_port] then
      intake := INTAKE_IDLE;
      undefine intake_xid;
      undefine intake_port;
    end;

    -- registers
    queue := new_queue;
    drain_pick := next_pick;
    wr_ready := projected <= READY_LIMIT;

    picker_data_valid := picker_grant;
    if picker_grant then
      picker_data_xid := pk_rd_xid;
      picker_data_port := read_port;
    else
      undefine picker_data_xid;
      undefine picker_data_port;
    end;
    shared_data_valid := shared_grant;
    if shared_grant then
      shared_data_client := pick;
      shared_data_xid := client_xid[pick];
    else
      undefine shared_data_client;
      undefine shared_data_xid;
    end;
    if shared_valid & !shared_grant then
      if shared_wait < 2 then shared_wait := shared_wait + 1; end;
    else
      shared_wait := 0;
    end;
    if shared_grant then
      found := false;
      for c : client_t do
        client_after[c] := found;
        if c = pick then found := true; end;
      end;
    end;

    picker := new_picker;
    slot := 1 - slot;

    -- The store copy of an exchange that a register owns is stale, so its fields
    -- that change while owned are dropped: any later use of them stops the model
    -- with a read of an undefined value. State and port are kept for the walker of
    -- the other port, which only learns that the exchange is not on its list.
    for x : xid_t do
      if owned(x) then
        if sram[x].state != IDLE then
          undefine sram[x].open;
          undefine sram[x].link;
          undefine sram[x].ro;
        end;
        for i : slot_t do
          if queue[i].valid & queue[i].xid = x then
            undefine queue[i].data.open;
            undefine queue[i].data.link;
            undefine queue[i].data.ro;
          end;
        end;
      end;
    end;
  end;
end;

-- properties

invariant "every register copy is the newest value"
  forall p : port_t do
    (picker[p].head_valid -> picker[p].head = golden[picker[p].head_xid])
    & (picker[p].next_held & picker[p].next_ready -> picker[p].next = golden[picker[p].next_xid])
    & (picker[p].tail_valid -> picker[p].tail = golden[picker[p].tail_xid])
    & (picker[p].write_valid -> picker[p].write_data = golden[picker[p].write_xid])
  endforall;

invariant "the store holds the newest value of every exchange no register holds"
  forall x : xid_t do
    (!held(x) & !in_write(x) & !(intake = INTAKE_WAIT & intake_xid = x)) -> store_is_newest(x)
  endforall;

invariant "a pending next plus its parked closes is the newest value"
  forall p : port_t do
    (picker[p].next_held & !picker[p].next_ready & !picker[p].read_waiting
     & !(picker[p].tail_valid & picker[p].tail_xid = picker[p].next_xid)
     & !in_write(picker[p].next_xid)
     & !(flight_valid & flight_xid = picker[p].next_xid))
    -> stored_open(picker[p].next_xid) - picker[p].park_close = golden[picker[p].next_xid].open
  endforall;

invariant "each port's list is a ring of exactly its active exchanges"
  forall p : port_t do
    forall x : xid_t do
      ((golden[x].state = ACTIVE | golden[x].state = IN_VISIT) & golden[x].port = p
       & !(intake = INTAKE_INSERT & intake_xid = x))
      ->
      on_ring(p, x)
    endforall
    & (picker[p].head_valid ->
        (golden[picker[p].head_xid].state = ACTIVE | golden[picker[p].head_xid].state = IN_VISIT)
        & golden[picker[p].head_xid].port = p
        & picker[p].tail_valid & golden[picker[p].tail_xid].link = picker[p].head_xid
        & picker[p].next_held & picker[p].next_xid = golden[picker[p].head_xid].link)
  endforall;

liveness "every close and descriptor is served and the queue drains"
  !CHECK_PROGRESS
  | !close_valid & !request_valid & !flight_valid & !op_valid & intake = INTAKE_IDLE
  & walk = WALK_IDLE
  & forall i : slot_t do !queue[i].valid endforall;
