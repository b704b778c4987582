// Directed sections with objects that the bench makes itself

localparam logic [35:0] DIRECTED_SOURCES = 36'h0_1800_0000;
localparam logic [35:0] DIRECTED_TO_SPACE = 36'hA_0000_0000;

logic [35:0] directed_cursor;
bit          directed_taken [logic [10:0]];

// Table index of a heap offset: bank in bits 1:0, row in bits 9:2
function automatic logic [9:0] table_index(input logic [35:0] offset);
  logic [32:0] key;
  logic [22:0] tag;
  key = offset[35:3];
  tag = key[32:10];
  return key[9:0] ^ tag[9:0] ^ tag[19:10] ^ {7'd0, tag[22:20]};
endfunction

// A free object of one bank in the relocation set, written into an empty entry
task automatic directed_object(input int bank, input int size, output int obj);
  logic [35:0] offset;
  logic [9:0]  index;
  logic [63:0] entry;
  bit          placed;
  placed = 1'b0;
  obj = objects_declared;
  while (!placed) begin
    offset = directed_cursor + 36'(8 * random_below(8));
    directed_cursor = directed_cursor + 36'h100;
    index = table_index(offset);
    if (int'(index[1:0]) != bank) begin
      continue;
    end
    entry = {STATE_FREE, offset[35:13], 39'(size)};

    // A row that no earlier section wrote still holds the macro's power-up
    // contents, so both of its entries are loaded empty first, as software
    // must load every row before enabling.
    for (int number = 0; number < 2; number++) begin
      if (!table_written.exists({1'(number), index})) begin
        table_write_entry({19'h0, STATE_EMPTY, 1'(number), index}, 64'h0, 2, 1'b1);
      end
    end

    for (int number = 0; number < 2 && !placed; number++) begin
      if (directed_taken.exists({1'(number), index})) begin
        continue;
      end
      table_write_entry({19'h0, STATE_EMPTY, 1'(number), index}, entry, 2, 1'b0);
      if (!last_table_refused) begin
        directed_taken[{1'(number), index}] = 1'b1;
        placed = 1'b1;
      end
    end
  end
  declare_object(obj, bank, {heap_base, offset}, size, '0, STATE_FREE);
endtask

// Park while every slot is held, swept across the first slot's release
// Five claims of one bank take its reserved slot and the four of the pool,
// while each other bank keeps its own, so a sixth check of that bank parks.
// The sixth check is offered one cycle later in each pass, counted from the
// last B response of the first finished copy, so that in some passes the
// slot frees while the park result is still on its way to the port.
task automatic call_park_on_release(input int offsets);
  int     fillers [5];
  int     parked;
  int     bank;
  int     finished;
  longint start;
  int     port;
  logic [7:0] tag;
  string  latencies;
  longint latency;
  longint first_latency;
  directed_cursor = DIRECTED_SOURCES;
  wait_quiet(50000);
  llc_settings(10, 40, 100, 0, 1'b0, 1'b0);
  for (int b = 0; b < 4; b++) begin
    window_load(b, 33'((DIRECTED_TO_SPACE + 36'(b) * 36'h10_0000) >> 3),
                33'((DIRECTED_TO_SPACE + 36'(b) * 36'h10_0000 + 36'h8_0000) >> 3));
  end
  for (int offset = 0; offset < offsets; offset++) begin
    bank = offset % 4;
    for (int i = 0; i < 5; i++) begin
      directed_object(bank, 1 + random_below(8), fillers[i]);
    end
    directed_object(bank, 1 + random_below(8), parked);
    timebase = cycle;
    for (int i = 0; i < 5; i++) begin
      send_object(i % PORTS, OP_CHECK, fillers[i], 2 * i);
    end
    start = cycle;
    do begin
      @(posedge clk);
      finished = 0;
      for (int i = 0; i < 5; i++) begin
        finished = finished + obj_ok[fillers[i]] + obj_failed[fillers[i]];
      end
    end while (finished == 0 && cycle - start < 2000);
    if (finished == 0) begin
      fail($sformatf("pass %0d: no copy of bank %0d finished", offset, bank));
    end
    timebase = cycle;
    port = (offset + 1) % PORTS;
    tag = next_tag[port];
    send_object(port, OP_CHECK, parked, offset);
    wait_quiet(20000);
    latency = answered_cycle[port][tag] - pending_cycle[port][tag];
    latencies = {latencies, $sformatf(" %0d", latency)};
    if (offset == 0) begin
      first_latency = latency;
    end
    check_objects();
    if (obj_ok[parked] != 1) begin
      fail($sformatf("pass %0d: the parked object %0d was copied %0d times", offset, parked, obj_ok[parked]));
    end
  end
  $display("Parked check answered after%s cycles", latencies);

  // The first pass must have parked and the last must have found its slot
  if (first_latency <= latency) begin
    fail($sformatf("the sixth check took %0d cycles in the first pass and %0d in the last, so none parked",
                   first_latency, latency));
  end
  windows_check();
endtask

// Replay after the page has left the relocation set

localparam logic [35:0] REPLAY_FILLERS = 36'h0_1A00_0000;
localparam logic [35:0] REPLAY_PAGES = 36'h0_1C00_0000;
localparam logic [35:0] REPLAY_TO_SPACE = 36'hA_0040_0000;
localparam logic [35:0] REPLAY_OPERANDS = 36'h9_8000_0000;

task automatic active_copies_reach(input int count, input string what);
  logic [31:0] status;
  for (int polls = 0; polls < 64; polls++) begin
    reg_read(REG_STATUS, status, 0);
    if (int'(status[12:8]) == count) begin
      return;
    end
  end
  fail($sformatf("STATUS.active_copies reads %0d %s, expected %0d", status[12:8], what, count));
endtask

// Wait for one request to be accepted and answered
task automatic wait_answered(input int port, input logic [7:0] tag, input int timeout, input string what);
  longint start;
  start = cycle;
  while ((offering[port] || port_queue[port].size() != 0 || pending_valid[port][tag]) &&
         cycle - start < longint'(timeout)) begin
    @(posedge clk);
  end
  if (offering[port] || port_queue[port].size() != 0 || pending_valid[port][tag]) begin
    fail($sformatf("port %0d tag %02x (%s) not answered within %0d cycles", port, tag, what, timeout));
  end
endtask

// A check parks for want of a slot, then a bitmap commit clears its page
// The LLC holds back every R beat while checks of other objects claim every
// slot, so no bank holds a reserved slot and the check of a free object parks.
// The check was accepted while its page was in the set, so its replay must
// still act on the old row. With cas set, another core's CAS wins the entry
// first and the replay must be healed to the CAS operand. Without it, the
// replay must claim the object and be healed to the copy's address.
task automatic call_replay_after_commit(input bit with_cas);
  int          fillers [TRACKER_ENTRIES];
  int          parked;
  int          witness;
  logic [35:0] filler_cursor;
  logic [35:0] page;
  logic [7:0]  row;
  logic [127:0] cleared;
  logic [63:0] operand;
  logic [63:0] ref_value;
  int          port;
  int          cas_port;
  int          witness_port;
  logic [7:0]  tag;
  logic [7:0]  other_tag;
  string       latencies;
  wait_quiet(50000);
  llc_settings(10, 20, 100, 0, 1'b0, 1'b0);
  for (int b = 0; b < 4; b++) begin
    page = REPLAY_TO_SPACE + 36'(b) * 36'h10_0000 + (with_cas ? 36'h8_0000 : 36'h0);
    window_load(b, 33'(page >> 3), 33'((page + 36'h8_0000) >> 3));
  end

  // Every page of the region's bitmap row in the set
  row = REPLAY_PAGES[35:28];
  bitmap_load(row, '1);
  filler_cursor = REPLAY_FILLERS + (with_cas ? 36'h10_0000 : 36'h0);

  for (int bank = 0; bank < 4; bank++) begin
    page = REPLAY_PAGES + (36'(4 * int'(with_cas) + bank) << 21);

    // Fillers on a page that stays in the set, the parked object and a witness on the page that leaves
    directed_cursor = filler_cursor;
    for (int i = 0; i < TRACKER_ENTRIES; i++) begin
      directed_object(i < TRACKER_ENTRIES - 3 ? bank : (bank + i - TRACKER_ENTRIES + 4) % 4,
                      1 + random_below(8), fillers[i]);
    end
    filler_cursor = directed_cursor;
    directed_cursor = page;
    directed_object(bank, 1 + random_below(8), parked);
    directed_object(bank, 1 + random_below(8), witness);

    // The bank takes its own reserved slot and the whole pool, then each other bank its own
    llc_reads_held = 1'b1;
    timebase = cycle;
    for (int i = 0; i < TRACKER_ENTRIES - 3; i++) begin
      send_object(i % PORTS, OP_CHECK, fillers[i], 3 * i);
    end
    active_copies_reach(TRACKER_ENTRIES - 3, "after the claims of one bank");
    timebase = cycle;
    for (int i = TRACKER_ENTRIES - 3; i < TRACKER_ENTRIES; i++) begin
      send_object(i % PORTS, OP_CHECK, fillers[i], 0);
    end
    active_copies_reach(TRACKER_ENTRIES, "with every slot claimed");

    // The check that parks
    port = bank;
    tag = next_tag[port];
    ref_value = object_ref(parked);
    operand = {16'h0, heap_base, REPLAY_OPERANDS + (36'(bank) << 12) + 36'(8 * random_below(64))};
    timebase = cycle;
    if (with_cas) begin
      send(port, OP_CHECK, ref_value, '0, CLS_EXACT, ST_HEALED, {ref_value[63:52], good_color, operand[47:0]},
           parked, 16'h0, 0);
    end else begin
      send(port, OP_CHECK, ref_value, '0, CLS_OBJECT, ST_SLOW, '0, parked, 16'h0, 0);
    end
    settle(100);
    if (offering[port]) begin
      fail($sformatf("bank %0d: port %0d did not accept the check of object %0d", bank, port, parked));
    end else if (!pending_valid[port][tag]) begin
      fail($sformatf("bank %0d: the check of object %0d was answered while every slot copies", bank, parked));
    end

    // Another core's CAS wins the free entry
    if (with_cas) begin
      cas_port = (bank + 1) % PORTS;
      other_tag = next_tag[cas_port];
      ref_value = object_ref(parked);
      send(cas_port, OP_CAS, ref_value, operand, CLS_EXACT, ST_WON, {ref_value[63:52], good_color, operand[47:0]},
           parked, 16'h0, 0);
      wait_answered(cas_port, other_tag, 500, "CAS of the parked object");
    end

    // The page leaves the set, which a new check of the witness must see
    cleared = '1;
    cleared[page[27:21]] = 1'b0;
    bitmap_load(row, cleared);
    witness_port = (bank + 2) % PORTS;
    other_tag = next_tag[witness_port];
    ref_value = object_ref(witness);
    timebase = cycle;
    send(witness_port, OP_CHECK, ref_value, '0, CLS_EXACT, ST_HEALED,
         {ref_value[63:52], good_color, obj_source[witness]}, witness, 16'h0, 0);
    wait_answered(witness_port, other_tag, 500, "check of the witness after the commit");
    if (!pending_valid[port][tag]) begin
      fail($sformatf("bank %0d: the parked check of object %0d was answered before any slot freed", bank, parked));
    end

    // Copies finish, a slot frees and the parked check replays
    llc_reads_held = 1'b0;
    wait_quiet(20000);
    check_objects();
    latencies = {latencies, $sformatf(" %0d", answered_cycle[port][tag] - pending_cycle[port][tag])};
    if (with_cas) begin
      if (obj_started[parked] != 0) begin
        fail($sformatf("bank %0d: object %0d was copied after a CAS won it", bank, parked));
      end
    end else if (obj_ok[parked] != 1) begin
      fail($sformatf("bank %0d: object %0d was copied %0d times, its replay must claim it once", bank, parked,
                     obj_ok[parked]));
    end else if (!obj_resolved[parked] || obj_address[parked] != obj_dest[parked]) begin
      fail($sformatf("bank %0d: object %0d was answered %h, not its copy's address %h", bank, parked,
                     obj_address[parked], obj_dest[parked]));
    end
    if (obj_started[witness] != 0) begin
      fail($sformatf("bank %0d: object %0d was claimed after its page left the set", bank, witness));
    end
    bitmap_load(row, '1);
  end
  $display("Parked checks answered after%s cycles", latencies);
endtask
