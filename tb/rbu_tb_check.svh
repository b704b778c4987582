// Failures, tallies and the object scoreboard

string  section_name;
int     errors;
logic [63:0] random_state;

// Shadows of what software has set
logic        enable_shadow;
logic [3:0]  good_color;
logic [11:0] heap_base;

// Tallies that the counters must match
longint tally_checks;
longint tally_healed;
longint tally_won;
longint tally_lost;
longint tally_slow;
longint tally_claims;
longint tally_copies;
longint tally_copy_errors;

// Objects, as the cases declare them
logic [1:0]  obj_kind     [MAX_OBJECTS];
logic [47:0] obj_source   [MAX_OBJECTS];
int          obj_size     [MAX_OBJECTS];
int          obj_bank     [MAX_OBJECTS];
bit          obj_resolved [MAX_OBJECTS];
logic [47:0] obj_address  [MAX_OBJECTS];
bit          obj_initial  [MAX_OBJECTS];
int          obj_won      [MAX_OBJECTS];
int          obj_ok       [MAX_OBJECTS];
int          obj_failed   [MAX_OBJECTS];
int          obj_epoch    [MAX_OBJECTS];
int          obj_started  [MAX_OBJECTS];
bit          obj_stuck    [MAX_OBJECTS];
logic [47:0] obj_dest     [MAX_OBJECTS];
bit          obj_touched  [MAX_OBJECTS];
int          touched_list [$];
int          objects_declared;
bit          cas_operand  [logic [63:0]];
bit          ahb_address  [logic [63:0]];
int          line_owner   [longint];

// Either-outcome groups: acceptance cycles of each outcome
longint group_first_max;
longint group_second_min;

task automatic fail(input string message);
  errors = errors + 1;
  $display("BENCH FAIL [%s] cycle %0d: %s", section_name, cycle, message);
  if (errors >= 40) begin
    $display("BENCH FAIL too many errors, run stopped");
    $finish;
  end
endtask

function automatic logic [63:0] next_random();
  random_state = random_state ^ (random_state << 13);
  random_state = random_state ^ (random_state >> 7);
  random_state = random_state ^ (random_state << 17);
  return random_state;
endfunction

function automatic int random_below(input int bound);
  if (bound <= 1) begin
    return 0;
  end
  return int'(next_random() % 64'(bound));
endfunction

function automatic logic [63:0] object_key(input int obj, input logic [47:0] address);
  return {obj[15:0], address};
endfunction

task automatic touch(input int obj);
  if (!obj_touched[obj]) begin
    obj_touched[obj] = 1'b1;
    touched_list.push_back(obj);
  end
endtask

task automatic declare_object(input int obj, input int bank, input logic [47:0] source,
                              input int size, input logic [47:0] forward, input logic [1:0] kind);
  longint first;
  longint last;
  if (obj >= objects_declared) begin
    objects_declared = obj + 1;
  end
  obj_kind[obj] = kind;
  obj_source[obj] = source;
  obj_size[obj] = size;
  obj_bank[obj] = bank;
  obj_resolved[obj] = (kind == STATE_FORWARDED);
  obj_initial[obj] = (kind == STATE_FORWARDED);
  obj_address[obj] = forward;
  obj_won[obj] = 0;
  obj_ok[obj] = 0;
  obj_failed[obj] = 0;
  obj_epoch[obj] = -1;
  obj_started[obj] = 0;
  obj_stuck[obj] = 1'b0;
  obj_dest[obj] = '0;
  if (kind == STATE_FREE) begin
    first = longint'(source >> 6);
    last = longint'((source + 48'(8 * (size > 0 ? size : 1)) - 48'd1) >> 6);
    for (longint line = first; line <= last; line++) begin
      line_owner[line] = obj;
    end
  end
endtask

// An address that answers for an object: it must agree with every earlier answer
task automatic resolve(input int obj, input logic [47:0] address, input string what);
  touch(obj);
  if (obj_resolved[obj]) begin
    if (address != obj_address[obj]) begin
      fail($sformatf("object %0d: %s gives address %h, earlier answers gave %h", obj, what,
                     address, obj_address[obj]));
    end
    return;
  end
  if (obj_ok[obj] > 0 && address == obj_dest[obj]) begin
    // published copy
  end else if (cas_operand.exists(object_key(obj, address)) ||
               ahb_address.exists(object_key(obj, address))) begin
    // a CAS operand or an entry that software wrote
  end else begin
    fail($sformatf("object %0d: %s gives address %h, which no finished copy, CAS or table write produced",
                   obj, what, address));
  end
  obj_resolved[obj] = 1'b1;
  obj_address[obj] = address;
endtask

task automatic object_response(input int port, input request_t request, input logic [63:0] value,
                               input logic [1:0] status);
  int obj;
  logic [15:0] top;
  obj = int'(request.obj);
  top = {request.ref_value[63:52], good_color};
  touch(obj);
  case (status)
    ST_HEALED: begin
      if (request.op != OP_CHECK) begin
        fail($sformatf("port %0d tag %02x: CAS answered healed", port, request.tag));
      end else if (value[63:48] != top) begin
        fail($sformatf("port %0d tag %02x: healed reference %h has wrong upper bits (ref %h)", port,
                       request.tag, value, request.ref_value));
      end else begin
        resolve(obj, value[47:0], $sformatf("healed check on port %0d tag %02x", port, request.tag));
      end
    end
    ST_WON: begin
      if (request.op != OP_CAS) begin
        fail($sformatf("port %0d tag %02x: check answered won", port, request.tag));
      end else if (value != {top, request.operand[47:0]}) begin
        fail($sformatf("port %0d tag %02x: won CAS returned %h, expected the healed operand %h", port,
                       request.tag, value, {top, request.operand[47:0]}));
      end else if (obj_won[obj] > 0) begin
        fail($sformatf("object %0d: a second CAS won (port %0d tag %02x)", obj, port, request.tag));
      end else if (obj_ok[obj] > 0) begin
        fail($sformatf("object %0d: CAS won after a copy was published", obj));
      end else begin
        obj_won[obj] = obj_won[obj] + 1;
        resolve(obj, request.operand[47:0], $sformatf("won CAS on port %0d tag %02x", port, request.tag));
      end
    end
    ST_LOST: begin
      if (request.op != OP_CAS) begin
        fail($sformatf("port %0d tag %02x: check answered lost", port, request.tag));
      end else if (value[63:48] != top) begin
        fail($sformatf("port %0d tag %02x: lost reference %h has wrong upper bits", port, request.tag,
                       value));
      end else begin
        resolve(obj, value[47:0], $sformatf("lost CAS on port %0d tag %02x", port, request.tag));
      end
    end
    default: begin
      if (value != request.ref_value) begin
        fail($sformatf("port %0d tag %02x: slow path returned %h, not the request's reference %h", port,
                       request.tag, value, request.ref_value));
      end else if (!request.flags[F_MAY_SLOW] && obj_failed[obj] == 0) begin
        fail($sformatf("port %0d tag %02x: object %0d answered slow path with no failed copy (op %0d)",
                       port, request.tag, obj, request.op));
      end
    end
  endcase
endtask

// Every answered object must have exactly one source for its address
task automatic check_objects();
  int obj;
  while (touched_list.size() > 0) begin
    obj = touched_list.pop_front();
    obj_touched[obj] = 1'b0;
    if (obj_ok[obj] > 1) begin
      fail($sformatf("object %0d published %0d copies", obj, obj_ok[obj]));
    end
    if (obj_won[obj] > 0 && obj_ok[obj] > 0) begin
      fail($sformatf("object %0d: a CAS won and a copy was published", obj));
    end
    if (obj_resolved[obj] && !obj_initial[obj]) begin
      if (obj_ok[obj] > 0 && obj_address[obj] == obj_dest[obj]) begin
      end else if (cas_operand.exists(object_key(obj, obj_address[obj])) && obj_won[obj] == 0 &&
                   !ahb_address.exists(object_key(obj, obj_address[obj]))) begin
        fail($sformatf("object %0d: answered with CAS operand %h but no CAS won", obj,
                       obj_address[obj]));
      end
    end
  end
  if (group_first_max >= group_second_min) begin
    fail($sformatf("an outcome of the old state was accepted at cycle %0d, after one of the new state at cycle %0d",
                   group_first_max, group_second_min));
  end
  group_first_max = -1;
  group_second_min = 64'h7FFF_FFFF_FFFF_FFFF;
endtask
