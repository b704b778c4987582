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
