-- Bank pipeline of Thurso-RBU, cycle by cycle: one bank, the tracker and two ports' places

const
  PORTS: 2;
  SLOTS: 2;
  REQUESTS: 2;
  WINDOW: 3;
  AHB_WRITES: 1;

  -- cycles a slot stays done after its publish or revert decides
  SLOT_HOLD: 8;

  -- A result decided in cycle t is in its port's place, and the place compares
  -- its slot, in cycle t + PORT_LATENCY. Any register on the slot state on its
  -- way to the ports counts here too.
  PORT_LATENCY: 3;

  -- A parked request replays while its bank holds a reserved slot. Set false to
  -- replay on the pulse of a slot being freed instead.
  PARK_WATCHES_RESERVATION: true;

type
  Port: 0..PORTS-1;
  Slot: 0..SLOTS-1;
  RowIndex: 0..1;
  EntryIndex: 0..1;
  RequestCount: 0..REQUESTS;
  Pointer: 0..WINDOW;
  AhbCount: 0..AHB_WRITES;
  Hold: 0..SLOT_HOLD;
  Delay: 0..PORT_LATENCY;

  -- Objects 0 and 1 share row 0. Object 2 is alone in row 1 and forwarded from
  -- the start, so its hits read another row between the writes of row 0.
  ObjectIndex: 0..2;
  RowObject: 0..1;

  Allocation: 1..WINDOW;
  Address: 1..WINDOW+PORTS+2;

  -- nothing, a check of one object, or a CAS of object 0 or 1
  PortChoice: 0..5;
  -- nothing, or one slot's copy completes, OKAY or not
  CopyChoice: 0..2*SLOTS;
  -- nothing, or a write of object 0 or 1 from free to empty or to forwarded
  AhbChoice: 0..4;

  Op: enum { CHECK, CAS };
  Status: enum { HEALED, WON, LOST, SLOW };
  EntryState: enum { EMPTY, FREE, COPYING, FORWARDED };
  NewEntry: enum { NEW_EMPTY, NEW_FORWARDED };

  Entry: record
    state: EntryState;
    slot: Slot;
    address: Address;
    copy: Allocation;       -- destination of the running copy, for the checks only
  end;
  RowData: array [EntryIndex] of Entry;

  OperationKind: enum { PORT_REQUEST, PUBLISH, TABLE_WRITE };
  Operation: record
    kind: OperationKind;
    port: Port;
    op: Op;
    object: ObjectIndex;
    slot: Slot;
    new_entry: NewEntry;
  end;

  ReadStage: record
    valid: boolean;
    operation: Operation;
    data: RowData;
  end;

  WriteRegister: record
    valid: boolean;
    row: RowIndex;
    data: RowData;
  end;

  PortInput: record
    valid: boolean;
    op: Op;
    object: ObjectIndex;
  end;

  AhbInput: record
    valid: boolean;
    object: RowObject;
    new_entry: NewEntry;
  end;

  ResultKind: enum { ANSWER, WAIT, PARK };
  Result: record
    valid: boolean;
    delay: Delay;
    kind: ResultKind;
    status: Status;
    address: Address;
    slot: Slot;
    copy: Allocation;
  end;

  PlaceState: enum { IDLE, SENT, WAITING, PARKED };
  Place: record
    state: PlaceState;
    op: Op;
    object: ObjectIndex;
    issued: RequestCount;
    slot: Slot;
    copy: Allocation;
    replay: boolean;
  end;

  SlotState: enum { SLOT_FREE, SLOT_RESERVED, SLOT_COPYING, SLOT_PUBLISHING, SLOT_DONE };
  SlotRecord: record
    state: SlotState;
    object: ObjectIndex;
    destination: Allocation;
    failed: boolean;
    taken: boolean;         -- publishing: the publish has entered the pipeline
    hold: Hold;
  end;

  Reservation: record
    valid: boolean;
    slot: Slot;
  end;

var
  finished_tick: boolean;

  -- bank
  macro: array [RowIndex] of RowData;
  read_stage: ReadStage;
  write_register: WriteRegister;
  port_input: array [Port] of PortInput;
  ahb: AhbInput;
  ahb_count: AhbCount;
  round_robin: Port;
  pointer: Pointer;

  -- tracker
  tracker: array [Slot] of SlotRecord;
  reserved: Reservation;

  -- ports
  result: array [Port] of Result;
  place: array [Port] of Place;


function RowOf(o: ObjectIndex): RowIndex;
begin
  if o = 2 then
    return 1;
  end;
  return 0;
end;

function EntryOf(o: ObjectIndex): EntryIndex;
begin
  if o = 1 then
    return 1;
  end;
  return 0;
end;

function Operand(p: Port): Address;
begin
  return WINDOW + 1 + p;
end;

function AhbAddress(): Address;
begin
  return WINDOW + PORTS + 1;
end;

function ChoiceOp(k: PortChoice): Op;
begin
  if k > 3 then
    return CAS;
  end;
  return CHECK;
end;

function ChoiceObject(k: PortChoice): ObjectIndex;
begin
  if k > 3 then
    return k - 4;
  end;
  return k - 1;
end;

function CopySlot(k: CopyChoice): Slot;
begin
  return (k - 1) / 2;
end;

function SuccessStatus(o: Op): Status;
begin
  if o = CHECK then
    return HEALED;
  end;
  return LOST;
end;

-- the row as the operations decided so far have left it
function CurrentRow(r: RowIndex): RowData;
begin
  if write_register.valid & write_register.row = r then
    return write_register.data;
  end;
  return macro[r];
end;

function CurrentEntry(o: ObjectIndex): Entry;
var
  row: RowData;
begin
  row := CurrentRow(RowOf(o));
  return row[EntryOf(o)];
end;

function CopyingWith(o: ObjectIndex; s: Slot): boolean;
var
  entry: Entry;
begin
  entry := CurrentEntry(o);
  return entry.state = COPYING & entry.slot = s;
end;

function CopyDestination(o: ObjectIndex): Allocation;
var
  entry: Entry;
begin
  entry := CurrentEntry(o);
  return entry.copy;
end;

function RowOfOperation(operation: Operation): RowIndex;
begin
  if operation.kind = PUBLISH then
    return RowOf(tracker[operation.slot].object);
  end;
  return RowOf(operation.object);
end;

function PublishReady(s: Slot): boolean;
begin
  return tracker[s].state = SLOT_PUBLISHING & !tracker[s].taken;
end;


procedure ClearPlace(p: Port);
begin
  place[p].state := IDLE;
  undefine place[p].op;
  undefine place[p].object;
  undefine place[p].slot;
  undefine place[p].copy;
  undefine place[p].replay;
end;

-- response to the core, with the data checks
procedure Respond(p: Port; status: Status; address: Address);
var
  entry: Entry;
begin
  if status != SLOW then
    entry := CurrentEntry(place[p].object);
    if entry.state != FORWARDED then
      error "an address was answered for an entry that is not forwarded";
    end;
    if entry.address != address then
      error "answer differs from the published address";
    end;
  end;
  if status = WON & address != Operand(p) then
    error "a won CAS answered another address than its operand";
  end;
  ClearPlace(p);
end;

procedure RespondSlow(p: Port);
begin
  ClearPlace(p);
end;

procedure Deliver(p: Port; r: Result);
begin
  if place[p].state != SENT then
    error "bank result for a place that sent no request";
  end;
  switch r.kind
  case ANSWER:
    if r.status = SLOW then
      RespondSlow(p);
    else
      Respond(p, r.status, r.address);
    end;
  case WAIT:
    place[p].state := WAITING;
    place[p].slot := r.slot;
    place[p].copy := r.copy;
  case PARK:
    place[p].state := PARKED;
    if !PARK_WATCHES_RESERVATION then
      place[p].replay := false;
    end;
  endswitch;
end;

procedure SendResult(p: Port; r: Result);
var
  message: Result;
begin
  assert !result[p].valid "two results on their way to one port";
  message := r;
  if PORT_LATENCY = 1 then
    Deliver(p, message);
  else
    message.valid := true;
    message.delay := PORT_LATENCY - 1;
    result[p] := message;
  end;
end;


startstate
begin
  finished_tick := false;

  for r: RowIndex do
    for e: EntryIndex do
      undefine macro[r][e];
      macro[r][e].state := FREE;
    end;
  end;
  macro[1][0].state := FORWARDED;
  macro[1][0].address := WINDOW + PORTS + 2;
  macro[1][1].state := EMPTY;

  undefine read_stage;
  read_stage.valid := false;
  undefine write_register;
  write_register.valid := false;
  for p: Port do
    undefine port_input[p];
    port_input[p].valid := false;
    undefine result[p];
    result[p].valid := false;
    undefine place[p];
    place[p].state := IDLE;
    place[p].issued := 0;
  end;
  undefine ahb;
  ahb.valid := false;
  ahb_count := 0;
  round_robin := 0;
  pointer := 0;

  -- reset leaves slot 0 reserved for the bank
  for s: Slot do
    undefine tracker[s];
    tracker[s].state := SLOT_FREE;
  end;
  tracker[0].state := SLOT_RESERVED;
  reserved.valid := true;
  reserved.slot := 0;
end;


-- inputs of this cycle

procedure ApplyPortChoice(p: Port; k: PortChoice);
begin
  if k != 0 then
    place[p].state := SENT;
    place[p].op := ChoiceOp(k);
    place[p].object := ChoiceObject(k);
    place[p].issued := place[p].issued + 1;
    port_input[p].valid := true;
    port_input[p].op := ChoiceOp(k);
    port_input[p].object := ChoiceObject(k);
  end;
end;

-- the LLC's last R and B of a copy arrive, OKAY or not
procedure ApplyCopyChoice(k: CopyChoice);
var
  s: Slot;
begin
  if k != 0 then
    s := CopySlot(k);
    tracker[s].state := SLOT_PUBLISHING;
    tracker[s].failed := (k - 1) % 2 = 1;
    tracker[s].taken := false;
  end;
end;

procedure ApplyAhbChoice(k: AhbChoice);
begin
  if k != 0 then
    ahb_count := ahb_count + 1;
    ahb.valid := true;
    ahb.object := (k - 1) / 2;
    if (k - 1) % 2 = 0 then
      ahb.new_entry := NEW_EMPTY;
    else
      ahb.new_entry := NEW_FORWARDED;
    end;
  end;
end;

function CanSend(p: Port): boolean;
begin
  return place[p].state = IDLE & place[p].issued < REQUESTS;
end;

function Finished(): boolean;
begin
  return forall p: Port do place[p].state = IDLE & place[p].issued = REQUESTS endforall
       & forall s: Slot do tracker[s].state = SLOT_FREE | tracker[s].state = SLOT_RESERVED endforall
       & !read_stage.valid & !write_register.valid & !ahb.valid;
end;


-- One rule is one clock edge, so a state in which no choice of inputs changes
-- anything is reported as a deadlock.

ruleset port0: PortChoice; port1: PortChoice; copy: CopyChoice; table_write: AhbChoice do
rule "clock"
  (port0 = 0 | CanSend(0))
  & (port1 = 0 | CanSend(1))
  & (copy = 0 | tracker[CopySlot(copy)].state = SLOT_COPYING)
  & (table_write = 0 | ahb_count < AHB_WRITES)
==>
var
  tracker_seen: array [Slot] of SlotRecord;
  reserved_seen: Reservation;
  writing: boolean;
  replay: array [Port] of boolean;

  operation: Operation;
  row_index: RowIndex;
  row_in: RowData;
  row_out: RowData;
  e: EntryIndex;
  writes: boolean;
  message: Result;
  claimed: boolean;
  claim_slot: Slot;
  claim_object: ObjectIndex;
  claim_destination: Allocation;
  decided_publish: boolean;
  publish_slot: Slot;

  next_read: ReadStage;
  selected: boolean;
  p: Port;
  found: boolean;
  freed: boolean;
begin
  ApplyPortChoice(0, port0);
  ApplyPortChoice(1, port1);
  ApplyCopyChoice(copy);
  ApplyAhbChoice(table_write);
  finished_tick := Finished() & !finished_tick;

  tracker_seen := tracker;
  reserved_seen := reserved;
  writing := write_register.valid;
  claimed := false;
  decided_publish := false;
  freed := false;

  -- places watch their slots
  for q: Port do
    replay[q] := false;
    if place[q].state = WAITING then
      if tracker_seen[place[q].slot].state = SLOT_DONE then
        if tracker_seen[place[q].slot].object != place[q].object
           | tracker_seen[place[q].slot].destination != place[q].copy then
          error "waiter answered from a slot that holds another copy";
        end;
        if tracker_seen[place[q].slot].failed then
          RespondSlow(q);
        else
          Respond(q, SuccessStatus(place[q].op), place[q].copy);
        end;
      end;
    elsif place[q].state = PARKED then
      if PARK_WATCHES_RESERVATION ? reserved_seen.valid : place[q].replay then
        replay[q] := true;
      end;
    end;
  end;

  -- results on their way to the ports
  for q: Port do
    if result[q].valid then
      if result[q].delay = 1 then
        message := result[q];
        undefine result[q];
        result[q].valid := false;
        Deliver(q, message);
      else
        result[q].delay := result[q].delay - 1;
      end;
    end;
  end;

  -- decide, with the row bypass from the write register
  undefine row_out;
  writes := false;
  if read_stage.valid then
    operation := read_stage.operation;
    row_index := RowOfOperation(operation);
    if write_register.valid & write_register.row = row_index then
      row_in := write_register.data;
    else
      row_in := read_stage.data;
    end;
    if row_in != CurrentRow(row_index) then
      error "decide saw a row that misses an earlier update";
    end;
    row_out := row_in;

    switch operation.kind
    case PORT_REQUEST:
      e := EntryOf(operation.object);
      p := operation.port;
      undefine message;
      switch row_in[e].state
      case EMPTY:
        message.kind := ANSWER;
        message.status := SLOW;
      case FORWARDED:
        message.kind := ANSWER;
        message.status := SuccessStatus(operation.op);
        message.address := row_in[e].address;
      case COPYING:
        message.kind := WAIT;
        message.slot := row_in[e].slot;
        message.copy := row_in[e].copy;
      case FREE:
        if operation.op = CAS then
          undefine row_out[e];
          row_out[e].state := FORWARDED;
          row_out[e].address := Operand(p);
          writes := true;
          message.kind := ANSWER;
          message.status := WON;
          message.address := Operand(p);
        elsif pointer = WINDOW then
          message.kind := ANSWER;
          message.status := SLOW;
        elsif !reserved_seen.valid then
          message.kind := PARK;
        else
          claimed := true;
          claim_slot := reserved_seen.slot;
          claim_object := operation.object;
          claim_destination := pointer + 1;
          pointer := pointer + 1;
          undefine row_out[e];
          row_out[e].state := COPYING;
          row_out[e].slot := claim_slot;
          row_out[e].copy := claim_destination;
          writes := true;
          message.kind := WAIT;
          message.slot := claim_slot;
          message.copy := claim_destination;
        end;
      endswitch;
      SendResult(p, message);

    case PUBLISH:
      publish_slot := operation.slot;
      e := EntryOf(tracker_seen[publish_slot].object);
      if row_in[e].state != COPYING then
        error "publish for an entry that is not copying";
      end;
      if row_in[e].slot != publish_slot then
        error "publish for an entry that another slot holds";
      end;
      undefine row_out[e];
      if tracker_seen[publish_slot].failed then
        row_out[e].state := FREE;
      else
        row_out[e].state := FORWARDED;
        row_out[e].address := tracker_seen[publish_slot].destination;
      end;
      writes := true;
      decided_publish := true;

    case TABLE_WRITE:
      e := EntryOf(operation.object);
      if row_in[e].state = FREE then
        undefine row_out[e];
        if operation.new_entry = NEW_EMPTY then
          row_out[e].state := EMPTY;
        else
          row_out[e].state := FORWARDED;
          row_out[e].address := AhbAddress();
        end;
        writes := true;
      end;
    endswitch;

    for f: EntryIndex do
      if row_in[f].state = FORWARDED & row_out[f] != row_in[f] then
        error "a forwarded entry was rewritten";
      end;
    end;
  end;

  -- the macro writes the row decided last cycle, or reads for the next operation
  if writing then
    macro[write_register.row] := write_register.data;
  end;

  undefine next_read;
  next_read.valid := false;
  if !writing then
    selected := false;
    undefine operation;

    for t: Slot do
      if !selected & PublishReady(t) then
        selected := true;
        operation.kind := PUBLISH;
        operation.slot := t;
        tracker[t].taken := true;
      end;
    end;

    if !selected & ahb.valid then
      selected := true;
      operation.kind := TABLE_WRITE;
      operation.object := ahb.object;
      operation.new_entry := ahb.new_entry;
      undefine ahb;
      ahb.valid := false;
    end;

    if !selected then
      found := false;
      for k: 0..PORTS-1 do
        p := (round_robin + k) % PORTS;
        if !found & port_input[p].valid then
          found := true;
          selected := true;
          operation.kind := PORT_REQUEST;
          operation.port := p;
          operation.op := port_input[p].op;
          operation.object := port_input[p].object;
          undefine port_input[p];
          port_input[p].valid := false;
          round_robin := (p + 1) % PORTS;
        end;
      end;
    end;

    if selected then
      next_read.valid := true;
      next_read.operation := operation;
      next_read.data := macro[RowOfOperation(operation)];
    end;
  end;

  -- tracker
  for t: Slot do
    if tracker_seen[t].state = SLOT_DONE then
      if tracker[t].hold = 1 then
        undefine tracker[t];
        tracker[t].state := SLOT_FREE;
        freed := true;
      else
        tracker[t].hold := tracker[t].hold - 1;
      end;
    end;
  end;

  if decided_publish then
    tracker[publish_slot].state := SLOT_DONE;
    tracker[publish_slot].hold := SLOT_HOLD;
    undefine tracker[publish_slot].taken;
  end;

  if claimed then
    if tracker[claim_slot].state != SLOT_RESERVED then
      error "claim for a slot that is not reserved";
    end;
    tracker[claim_slot].state := SLOT_COPYING;
    tracker[claim_slot].object := claim_object;
    tracker[claim_slot].destination := claim_destination;
    undefine reserved;
    reserved.valid := false;
  elsif !reserved_seen.valid then
    found := false;
    for t: Slot do
      if !found & tracker_seen[t].state = SLOT_FREE then
        found := true;
        tracker[t].state := SLOT_RESERVED;
        reserved.valid := true;
        reserved.slot := t;
      end;
    end;
  end;

  -- parked places replay
  for q: Port do
    if !PARK_WATCHES_RESERVATION & freed & place[q].state = PARKED then
      place[q].replay := true;
    end;
    if replay[q] then
      place[q].state := SENT;
      undefine place[q].replay;
      port_input[q].valid := true;
      port_input[q].op := place[q].op;
      port_input[q].object := place[q].object;
    end;
  end;

  -- pipeline registers
  if writes then
    write_register.valid := true;
    write_register.row := row_index;
    write_register.data := row_out;
  else
    undefine write_register;
    write_register.valid := false;
  end;
  read_stage := next_read;
end;
end;



-- ownership

invariant "an entry is copying exactly when a slot holds it"
  forall o: ObjectIndex do
    forall s: Slot do
      CopyingWith(o, s)
      = ((tracker[s].state = SLOT_COPYING | tracker[s].state = SLOT_PUBLISHING)
         & tracker[s].object = o)
    endforall
  endforall;

invariant "a copying entry names the copy of its slot"
  forall o: ObjectIndex do
    forall s: Slot do
      CopyingWith(o, s) -> CopyDestination(o) = tracker[s].destination
    endforall
  endforall;

-- the hold covers the way from the decide to the place

invariant "a waiting place's slot still carries its copy"
  forall p: Port do
    place[p].state = WAITING ->
      ((tracker[place[p].slot].state = SLOT_COPYING
        | tracker[place[p].slot].state = SLOT_PUBLISHING
        | tracker[place[p].slot].state = SLOT_DONE)
       & tracker[place[p].slot].object = place[p].object
       & tracker[place[p].slot].destination = place[p].copy)
  endforall;

-- no write can be pending at a read

invariant "the read stage holds the row as the macro has it"
  read_stage.valid -> read_stage.data = macro[RowOfOperation(read_stage.operation)];


-- cases that must be reached

cover "a decide takes its row from the write register"
  read_stage.valid & write_register.valid
  & write_register.row = RowOfOperation(read_stage.operation)
  & write_register.data != read_stage.data;

cover "a read of the other row behind a write"
  read_stage.valid & write_register.valid
  & write_register.row != RowOfOperation(read_stage.operation);

cover "a request that read copying takes the publish from the write register"
  read_stage.valid & read_stage.operation.kind = PORT_REQUEST
  & read_stage.data[EntryOf(read_stage.operation.object)].state = COPYING
  & tracker[read_stage.data[EntryOf(read_stage.operation.object)].slot].state = SLOT_DONE;

cover "a wait on its way to the port while its slot is done"
  exists p: Port do
    result[p].valid & result[p].kind = WAIT & tracker[result[p].slot].state = SLOT_DONE
  endexists;

cover "a waiting place sees its slot done"
  exists p: Port do
    place[p].state = WAITING & tracker[place[p].slot].state = SLOT_DONE
  endexists;

cover "a request parks"
  exists p: Port do place[p].state = PARKED endexists;

cover "both slots busy"
  forall s: Slot do
    tracker[s].state != SLOT_FREE & tracker[s].state != SLOT_RESERVED
  endforall;

cover "a publish and a port request wait together at the input"
  exists s: Slot do
    exists p: Port do
      tracker[s].state = SLOT_PUBLISHING & !tracker[s].taken & port_input[p].valid
    endexists
  endexists;
