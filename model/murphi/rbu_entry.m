-- Entry protocol of Thurso-RBU: two ports, one bank with one row, the tracker and the LLC

const
  PORTS: 2;
  SLOTS: 2;
  REQUESTS: 2;
  WINDOW: 3;
  AHB_WRITES: 1;

  -- A parked request replays while its bank holds a reserved slot. Set false to
  -- replay on the pulse of a slot being freed instead, which loses the wakeup.
  PARK_WATCHES_RESERVATION: true;

type
  Port: 0..PORTS-1;
  Slot: 0..SLOTS-1;
  EntryIndex: 0..1;
  RequestCount: 0..REQUESTS;
  Pointer: 0..WINDOW;
  AhbCount: 0..AHB_WRITES;

  -- addresses 1..WINDOW come from the to-space window, then one CAS operand per
  -- port, then the one that an AHB write installs
  Allocation: 1..WINDOW;
  Address: 1..WINDOW+PORTS+1;

  Op: enum { CHECK, CAS };
  Status: enum { HEALED, WON, LOST, SLOW };
  EntryState: enum { EMPTY, FREE, COPYING, FORWARDED };
  NewEntry: enum { NEW_EMPTY, NEW_FREE, NEW_FREE_TOO_LARGE, NEW_COPYING, NEW_FORWARDED };

  Entry: record
    state: EntryState;
    size_ok: boolean;
    slot: Slot;
    address: Address;
    copy: Allocation;       -- destination of the running copy, for the checks only
  end;

  PortState: enum { IDLE, SENT, WAITING, PARKED };
  PortRecord: record
    state: PortState;
    op: Op;
    entry: EntryIndex;
    issued: RequestCount;
    slot: Slot;
    copy: Allocation;
    replay: boolean;
  end;

  SlotState: enum { SLOT_FREE, SLOT_RESERVED, SLOT_COPYING, SLOT_PUBLISHING, SLOT_DONE };
  SlotRecord: record
    state: SlotState;
    entry: EntryIndex;
    destination: Allocation;
    reading: boolean;
    failed: boolean;
  end;

  Outcome: enum { PENDING, PUBLISHED, REVERTED };

  -- messages
  RequestMessage: record
    valid: boolean;
    op: Op;
    entry: EntryIndex;
  end;

  ResultKind: enum { ANSWER, WAIT, PARK };
  ResultMessage: record
    valid: boolean;
    kind: ResultKind;
    status: Status;
    address: Address;
    slot: Slot;
    copy: Allocation;
  end;

  ClaimMessage: record
    valid: boolean;
    entry: EntryIndex;
    destination: Allocation;
  end;

  PublishMessage: record
    valid: boolean;
    revert: boolean;
    entry: EntryIndex;
    destination: Allocation;
  end;

  GrantMessage: record
    valid: boolean;
    slot: Slot;
  end;

  AhbMessage: record
    valid: boolean;
    entry: EntryIndex;
    expected: EntryState;
    new_entry: NewEntry;
  end;

  Reservation: record
    valid: boolean;
    slot: Slot;
  end;

  Answered: record
    valid: boolean;
    address: Address;
  end;

var
  table: array [EntryIndex] of Entry;
  pointer: Pointer;
  reserved: Reservation;
  port: array [Port] of PortRecord;
  tracker: array [Slot] of SlotRecord;
  ahb_count: AhbCount;

  request: array [Port] of RequestMessage;
  result: array [Port] of ResultMessage;
  claim: array [Slot] of ClaimMessage;
  publish: array [Slot] of PublishMessage;
  written: array [Slot] of boolean;
  grant: GrantMessage;
  ahb: AhbMessage;

  -- bookkeeping for the checks
  outcome: array [Allocation] of Outcome;
  answered: array [EntryIndex] of Answered;


function Operand(p: Port): Address;
begin
  return WINDOW + 1 + p;
end;

function AhbAddress(): Address;
begin
  return WINDOW + PORTS + 1;
end;

function PublishPending(): boolean;
begin
  return exists s: Slot do publish[s].valid endexists;
end;

-- slot s carries the copy into entry e (claim sent, copying, or publish not yet written)
function Holds(s: Slot; e: EntryIndex): boolean;
begin
  return (claim[s].valid & claim[s].entry = e)
       | (tracker[s].state = SLOT_COPYING & tracker[s].entry = e)
       | (tracker[s].state = SLOT_PUBLISHING & publish[s].valid & publish[s].entry = e);
end;

function CopyOf(s: Slot): Allocation;
begin
  if claim[s].valid then
    return claim[s].destination;
  end;
  return tracker[s].destination;
end;

function SlotWatched(s: Slot): boolean;
begin
  return exists p: Port do
           (port[p].state = WAITING & port[p].slot = s)
         | (result[p].valid & result[p].kind = WAIT & result[p].slot = s)
         endexists;
end;

function SuccessStatus(o: Op): Status;
begin
  if o = CHECK then
    return HEALED;
  end;
  return LOST;
end;


-- bank to port

procedure SendAnswer(p: Port; status: Status; address: Address);
begin
  assert !result[p].valid "two results for one port";
  undefine result[p];
  result[p].valid := true;
  result[p].kind := ANSWER;
  result[p].status := status;
  if status != SLOW then
    result[p].address := address;
  end;
end;

procedure SendSlow(p: Port);
begin
  assert !result[p].valid "two results for one port";
  undefine result[p];
  result[p].valid := true;
  result[p].kind := ANSWER;
  result[p].status := SLOW;
end;

procedure SendWait(p: Port; s: Slot; copy: Allocation);
begin
  assert !result[p].valid "two results for one port";
  undefine result[p];
  result[p].valid := true;
  result[p].kind := WAIT;
  result[p].slot := s;
  result[p].copy := copy;
end;

procedure SendPark(p: Port);
begin
  assert !result[p].valid "two results for one port";
  undefine result[p];
  result[p].valid := true;
  result[p].kind := PARK;
end;


-- response to the core, with the data and order checks

procedure Respond(p: Port; status: Status; address: Address);
var
  e: EntryIndex;
begin
  e := port[p].entry;

  if status != SLOW then
    if table[e].state != FORWARDED then
      error "an address was answered for an entry that is not forwarded";
    end;
    if table[e].address != address then
      error "answer differs from the published address";
    end;
    if answered[e].valid & answered[e].address != address then
      error "two answers for one object give different addresses";
    end;
    answered[e].valid := true;
    answered[e].address := address;
  end;

  if status = WON & address != Operand(p) then
    error "a won CAS answered another address than its operand";
  end;
  if status = WON & port[p].op != CAS then
    error "a check answered won";
  end;

  port[p].state := IDLE;
  undefine port[p].op;
  undefine port[p].entry;
  undefine port[p].slot;
  undefine port[p].copy;
  undefine port[p].replay;
end;

procedure RespondSlow(p: Port);
begin
  port[p].state := IDLE;
  undefine port[p].op;
  undefine port[p].entry;
  undefine port[p].slot;
  undefine port[p].copy;
  undefine port[p].replay;
end;


procedure Reset(entry1: EntryState);
begin
  for e: EntryIndex do
    undefine table[e];
    table[e].state := FREE;
    table[e].size_ok := true;
  end;
  if entry1 = EMPTY then
    undefine table[1];
    table[1].state := EMPTY;
  end;
  pointer := 0;
  for p: Port do
    undefine port[p];
    port[p].state := IDLE;
    port[p].issued := 0;
    undefine request[p];
    request[p].valid := false;
    undefine result[p];
    result[p].valid := false;
  end;
  for s: Slot do
    undefine tracker[s];
    tracker[s].state := SLOT_FREE;
    undefine claim[s];
    claim[s].valid := false;
    undefine publish[s];
    publish[s].valid := false;
    written[s] := false;
  end;
  undefine grant;
  grant.valid := false;
  undefine ahb;
  ahb.valid := false;
  ahb_count := 0;
  for a: Allocation do
    outcome[a] := PENDING;
  end;
  for e: EntryIndex do
    undefine answered[e];
    answered[e].valid := false;
  end;

  -- reset leaves slot 0 reserved for the bank
  tracker[0].state := SLOT_RESERVED;
  reserved.valid := true;
  reserved.slot := 0;
end;

startstate "both entries free"
begin
  Reset(FREE);
end;

startstate "entry 1 empty"
begin
  Reset(EMPTY);
end;


-- cores

ruleset p: Port; o: Op; e: EntryIndex do
  rule "core sends a request"
    port[p].state = IDLE & port[p].issued < REQUESTS
  ==>
  begin
    port[p].state := SENT;
    port[p].op := o;
    port[p].entry := e;
    port[p].issued := port[p].issued + 1;
    request[p].valid := true;
    request[p].op := o;
    request[p].entry := e;
  end;
end;


-- port receives a result from the bank

ruleset p: Port do
  rule "port takes a bank result"
    result[p].valid
  ==>
  var
    message: ResultMessage;
  begin
    message := result[p];
    undefine result[p];
    result[p].valid := false;

    if port[p].state != SENT then
      error "bank result for a port that sent no request";
    end;

    switch message.kind
    case ANSWER:
      if message.status = SLOW then
        RespondSlow(p);
      else
        Respond(p, message.status, message.address);
      end;
    case WAIT:
      port[p].state := WAITING;
      port[p].slot := message.slot;
      port[p].copy := message.copy;
    case PARK:
      port[p].state := PARKED;
      port[p].replay := false;
    endswitch;
  end;
end;


-- waiter released by its slot

ruleset p: Port do
  rule "waiter answered from its slot"
    port[p].state = WAITING & tracker[port[p].slot].state = SLOT_DONE
  ==>
  var
    s: Slot;
    copy: Allocation;
  begin
    s := port[p].slot;
    copy := port[p].copy;
    if tracker[s].entry != port[p].entry | tracker[s].destination != copy then
      error "waiter answered from a slot that holds another copy";
    end;
    if outcome[copy] = PENDING then
      error "waiter answered before its copy was published or reverted";
    end;

    if tracker[s].failed then
      if outcome[copy] != REVERTED then
        error "waiter of a published copy got slow path";
      end;
      RespondSlow(p);
    else
      if outcome[copy] != PUBLISHED then
        error "waiter of a reverted copy got an address";
      end;
      if table[port[p].entry].address != copy then
        error "waiter answered another address than its copy";
      end;
      Respond(p, SuccessStatus(port[p].op), copy);
    end;
  end;
end;


-- parked request replays

ruleset p: Port do
  rule "parked request replays"
    port[p].state = PARKED
    & (PARK_WATCHES_RESERVATION ? reserved.valid : port[p].replay)
  ==>
  begin
    port[p].state := SENT;
    undefine port[p].replay;
    request[p].valid := true;
    request[p].op := port[p].op;
    request[p].entry := port[p].entry;
  end;
end;


-- bank decides a port request

ruleset p: Port do
  rule "bank decides a port request"
    request[p].valid & !PublishPending() & !ahb.valid
  ==>
  var
    o: Op;
    e: EntryIndex;
    s: Slot;
    destination: Allocation;
  begin
    o := request[p].op;
    e := request[p].entry;
    undefine request[p];
    request[p].valid := false;

    switch table[e].state
    case EMPTY:
      SendSlow(p);

    case FORWARDED:
      SendAnswer(p, SuccessStatus(o), table[e].address);

    case COPYING:
      SendWait(p, table[e].slot, table[e].copy);

    case FREE:
      if o = CAS then
        undefine table[e];
        table[e].state := FORWARDED;
        table[e].address := Operand(p);
        SendAnswer(p, WON, Operand(p));
      elsif !table[e].size_ok | pointer = WINDOW then
        SendSlow(p);
      elsif !reserved.valid then
        SendPark(p);
      else
        s := reserved.slot;
        destination := pointer + 1;
        pointer := pointer + 1;
        undefine reserved;
        reserved.valid := false;

        undefine table[e];
        table[e].state := COPYING;
        table[e].slot := s;
        table[e].copy := destination;

        assert !claim[s].valid "two claims for one slot";
        claim[s].valid := true;
        claim[s].entry := e;
        claim[s].destination := destination;

        SendWait(p, s, destination);
      end;
    endswitch;
  end;
end;


-- bank writes a publish or revert; these go ahead of every other input

ruleset s: Slot do
  rule "bank publishes or reverts"
    publish[s].valid
  ==>
  var
    message: PublishMessage;
    e: EntryIndex;
  begin
    message := publish[s];
    undefine publish[s];
    publish[s].valid := false;
    e := message.entry;

    if table[e].state != COPYING then
      error "publish for an entry that is not copying";
    end;
    if table[e].slot != s then
      error "publish for an entry that another slot holds";
    end;

    undefine table[e];
    if message.revert then
      table[e].state := FREE;
      table[e].size_ok := true;
      outcome[message.destination] := REVERTED;
    else
      table[e].state := FORWARDED;
      table[e].address := message.destination;
      outcome[message.destination] := PUBLISHED;
    end;

    assert !written[s] "two publish acknowledges for one slot";
    written[s] := true;
  end;
end;


-- AHB table write

ruleset e: EntryIndex; expected: EntryState; new_entry: NewEntry do
  rule "AHB table write issued"
    ahb_count < AHB_WRITES & !ahb.valid
    & ((expected = EMPTY & new_entry = NEW_FREE)
       | (expected = FREE & new_entry != NEW_FREE)
       | (expected = COPYING & new_entry = NEW_FREE))
  ==>
  begin
    ahb_count := ahb_count + 1;
    ahb.valid := true;
    ahb.entry := e;
    ahb.expected := expected;
    ahb.new_entry := new_entry;
  end;
end;

rule "bank performs the AHB table write"
  ahb.valid & !PublishPending()
==>
var
  message: AhbMessage;
  e: EntryIndex;
  refused: boolean;
begin
  message := ahb;
  undefine ahb;
  ahb.valid := false;
  e := message.entry;

  refused := table[e].state != message.expected
           | table[e].state = COPYING
           | message.new_entry = NEW_COPYING;

  if !refused then
    undefine table[e];
    switch message.new_entry
    case NEW_EMPTY:
      table[e].state := EMPTY;
    case NEW_FREE:
      table[e].state := FREE;
      table[e].size_ok := true;
    case NEW_FREE_TOO_LARGE:
      table[e].state := FREE;
      table[e].size_ok := false;
    case NEW_FORWARDED:
      table[e].state := FORWARDED;
      table[e].address := AhbAddress();
    else
      error "AHB wrote a copying entry";
    endswitch;
  end;
end;


-- tracker

ruleset s: Slot do
  rule "tracker reserves a slot for the bank"
    tracker[s].state = SLOT_FREE & !reserved.valid & !grant.valid
  ==>
  begin
    tracker[s].state := SLOT_RESERVED;
    grant.valid := true;
    grant.slot := s;
  end;
end;

rule "bank takes its reserved slot"
  grant.valid
==>
begin
  if reserved.valid then
    error "bank given a second reserved slot";
  end;
  reserved.valid := true;
  reserved.slot := grant.slot;
  undefine grant;
  grant.valid := false;
end;

ruleset s: Slot do
  rule "tracker takes a claim"
    claim[s].valid
  ==>
  begin
    if tracker[s].state != SLOT_RESERVED then
      error "claim for a slot that was not reserved";
    end;
    tracker[s].state := SLOT_COPYING;
    tracker[s].entry := claim[s].entry;
    tracker[s].destination := claim[s].destination;
    tracker[s].reading := true;
    tracker[s].failed := false;
    undefine claim[s];
    claim[s].valid := false;
  end;
end;

-- LLC answers the read burst, then the write burst, each OKAY or not
ruleset s: Slot; not_okay: boolean do
  rule "R response"
    tracker[s].state = SLOT_COPYING & tracker[s].reading
  ==>
  begin
    tracker[s].reading := false;
    tracker[s].failed := not_okay;
  end;

  rule "B response, copy complete"
    tracker[s].state = SLOT_COPYING & !tracker[s].reading
  ==>
  begin
    tracker[s].state := SLOT_PUBLISHING;
    tracker[s].failed := tracker[s].failed | not_okay;
    undefine tracker[s].reading;
    assert !publish[s].valid "two publishes for one slot";
    publish[s].valid := true;
    publish[s].revert := tracker[s].failed;
    publish[s].entry := tracker[s].entry;
    publish[s].destination := tracker[s].destination;
  end;
end;

ruleset s: Slot do
  rule "tracker takes the publish acknowledge"
    written[s]
  ==>
  begin
    if tracker[s].state != SLOT_PUBLISHING then
      error "publish acknowledge for a slot that is not publishing";
    end;
    written[s] := false;
    tracker[s].state := SLOT_DONE;
  end;
end;

-- The hold covers every request that read "copying" before the publish, so the
-- slot is freed only when no such request is on its way or waiting. The bank
-- pipeline model checks that SLOT_HOLD cycles are enough for this.
ruleset s: Slot do
  rule "slot freed after its hold"
    tracker[s].state = SLOT_DONE & !SlotWatched(s)
  ==>
  begin
    undefine tracker[s];
    tracker[s].state := SLOT_FREE;
    for p: Port do
      if port[p].state = PARKED then
        port[p].replay := true;
      end;
    end;
  end;
end;


-- every request answered and nothing left in flight

rule "idle"
  forall p: Port do
    port[p].state = IDLE & port[p].issued = REQUESTS & !result[p].valid
  endforall
  & forall s: Slot do
      tracker[s].state = SLOT_FREE | tracker[s].state = SLOT_RESERVED
    endforall
  & !ahb.valid & !grant.valid
==>
begin
end;


-- ownership

invariant "at most one copy per object"
  forall e: EntryIndex do
    forall s: Slot do
      forall t: Slot do
        (s != t & Holds(s, e)) -> !Holds(t, e)
      endforall
    endforall
  endforall;

invariant "an entry is copying exactly when a slot holds it"
  forall e: EntryIndex do
    forall s: Slot do
      (table[e].state = COPYING & table[e].slot = s) = Holds(s, e)
    endforall
  endforall;

invariant "a copying entry names the copy of its slot"
  forall e: EntryIndex do
    table[e].state = COPYING -> table[e].copy = CopyOf(table[e].slot)
  endforall;

invariant "a waiter's slot still carries its copy"
  forall p: Port do
    port[p].state = WAITING ->
      ((claim[port[p].slot].valid & claim[port[p].slot].destination = port[p].copy)
       | ((tracker[port[p].slot].state = SLOT_COPYING
           | tracker[port[p].slot].state = SLOT_PUBLISHING
           | tracker[port[p].slot].state = SLOT_DONE)
          & tracker[port[p].slot].destination = port[p].copy))
  endforall;

-- data

invariant "a forwarded entry keeps the address that was answered"
  forall e: EntryIndex do
    answered[e].valid -> (table[e].state = FORWARDED & table[e].address = answered[e].address)
  endforall;

-- deadlock freedom

liveness "port 0 is answered"
  port[0].state = IDLE;

liveness "port 1 is answered"
  port[1].state = IDLE;


-- cases that must be reached

cover "both entries copying"
  table[0].state = COPYING & table[1].state = COPYING;

cover "a slot carries its second copy"
  exists s: Slot do
    tracker[s].state = SLOT_COPYING & tracker[s].destination = WINDOW
  endexists;

cover "two waiters on one slot"
  port[0].state = WAITING & port[1].state = WAITING & port[0].slot = port[1].slot;

cover "a waiter of a failed copy"
  exists p: Port do
    port[p].state = WAITING & tracker[port[p].slot].state = SLOT_DONE
    & tracker[port[p].slot].failed
  endexists;

cover "a request parks"
  exists p: Port do port[p].state = PARKED endexists;

cover "a publish and a request at the bank input"
  exists s: Slot do
    exists p: Port do publish[s].valid & request[p].valid endexists
  endexists;

cover "an AHB write meets a copying entry"
  ahb.valid & table[ahb.entry].state = COPYING;

cover "an AHB write meets a free entry"
  ahb.valid & table[ahb.entry].state = FREE;
