// Resets: the checks around them and the directed reset sections

int     clk_low_edges;
int     clk_high_edges;
bit     reset_acted;
int     hclk_low_edges;
int     reset_events;
bit     hreadyout_reported;
logic [31:0] ctrl_enabled;
bit     stuck_reported [int];

// What every port and the AXI master must show from the second edge after rst_n falls
// to the second edge after it rises
task automatic check_closed(input string when);
  for (int p = 0; p < PORTS; p++) begin
    if (req_ready[p] === 1'b1) begin
      fail($sformatf("port %0d: req_ready high %s", p, when));
    end
  end
  if (axi_arvalid === 1'b1 || axi_awvalid === 1'b1 || axi_wvalid === 1'b1) begin
    fail($sformatf("AXI valid high %s", when));
  end
  if (axi_rready === 1'b1 || axi_bready === 1'b1) begin
    fail($sformatf("AXI ready high %s", when));
  end
endtask

task automatic reset_clk_edge();
  if (!rst_n) begin
    clk_low_edges = clk_low_edges + 1;
    clk_high_edges = 0;
    if (clk_low_edges == 1) begin
      reset_events = reset_events + 1;
    end
    if (clk_low_edges >= (test_mode ? 1 : 3)) begin
      reset_acted = 1'b1;
      check_closed("while rst_n is asserted");
    end
    if (clk_low_edges == 4) begin
      flush_requests();
      responses_judged = 1'b1;
      enable_shadow = 1'b0;
      good_color = 4'h0;
      heap_base = 12'h0;
      tally_checks = 0;
      tally_healed = 0;
      tally_won = 0;
      tally_lost = 0;
      tally_slow = 0;
      tally_claims = 0;
      tally_copies = 0;
      tally_copy_errors = 0;
      err_valid = 1'b0;
      for (int bank = 0; bank < 4; bank++) begin
        windows[bank].delete();
        allocations[bank].delete();
      end
      for (int w = 0; w < 4; w++) begin
        window_stage[w] = '0;
      end
    end
  end else begin
    clk_low_edges = 0;
    clk_high_edges = clk_high_edges + 1;
    if (reset_acted && clk_high_edges <= 2 && !test_mode) begin
      check_closed("in the two cycles after rst_n rises");
    end
    if (clk_high_edges > 2) begin
      reset_acted = 1'b0;
    end
  end
endtask

task automatic reset_hclk_edge();
  if (!hresetn) begin
    hclk_low_edges = hclk_low_edges + 1;
    if (hclk_low_edges == 1) begin
      reset_events = reset_events + 1;
    end
    if (hclk_low_edges == 1) begin
      hreadyout_reported = 1'b0;
    end
    if (hclk_low_edges >= (test_mode ? 2 : 4) && ahb_hreadyout !== 1'b1 && !hreadyout_reported) begin
      hreadyout_reported = 1'b1;
      fail($sformatf("hreadyout low %0d hclk edges after hresetn fell", hclk_low_edges));
    end
  end else begin
    hclk_low_edges = 0;
  end
endtask

// Assertion and release between edges, away from the edge itself
task automatic between_clk_edges(input real low, input real high);
  @(posedge clk);
  #(clk_period * (low + (high - low) * real'(random_below(1000)) / 1000.0));
endtask

task automatic between_hclk_edges(input real low, input real high);
  @(posedge hclk);
  #(2.5 * (low + (high - low) * real'(random_below(1000)) / 1000.0));
endtask

task automatic clear_queues();
  for (int p = 0; p < PORTS; p++) begin
    port_queue[p].delete();
  end
endtask

task automatic hold_reset();
  #(RESET_NS + real'(random_below(300)) / 1000.0);
endtask

task automatic pulse_rst_n();
  between_clk_edges(0.1, 0.85);
  clear_queues();
  rst_n = 1'b0;
  hold_reset();
  rst_n = 1'b1;
endtask

task automatic pulse_hresetn();
  between_hclk_edges(0.1, 0.85);
  hresetn = 1'b0;
  hold_reset();
  hresetn = 1'b1;
endtask

task automatic pulse_both();
  between_clk_edges(0.1, 0.85);
  clear_queues();
  rst_n = 1'b0;
  hresetn = 1'b0;
  hold_reset();
  rst_n = 1'b1;
  hresetn = 1'b1;
endtask

task automatic settle(input int cycles);
  repeat (cycles) @(posedge clk);
endtask

task automatic wait_quiet(input longint timeout);
  longint start;
  start = cycle;
  while (!(ports_quiet() && llc_quiet() && !ahb_async_busy) && cycle - start < timeout) begin
    @(posedge clk);
  end
  if (!(ports_quiet() && llc_quiet() && !ahb_async_busy)) begin
    report_hang();
  end
  repeat (2) @(posedge clk);
endtask

task automatic report_hang();
  for (int p = 0; p < PORTS; p++) begin
    for (int t = 0; t < 256; t++) begin
      if (pending_valid[p][t]) begin
        fail($sformatf("port %0d tag %02x (op %0d ref %h, accepted at cycle %0d) never answered", p, t,
                       pending[p][t].op, pending[p][t].ref_value, pending_cycle[p][t]));
      end
    end
    if (port_queue[p].size() != 0 || offering[p]) begin
      fail($sformatf("port %0d: %0d requests never accepted", p, port_queue[p].size() + int'(offering[p])));
    end
  end
  for (int id = 0; id < SLOTS; id++) begin
    if (ep_active[id]) begin
      fail($sformatf("slot %0d: copy of object %0d unfinished (%0d of %0d B, %0d lines written)", id,
                     ep_obj[id], ep_b_received[id], ep_b_expected[id], ep_w_lines[id]));
    end
  end
  $display("BENCH FAIL hang in section %s", section_name);
  $finish;
endtask

// Requests built from declared objects
function automatic logic [63:0] object_ref(input int obj);
  logic [63:0] noise;
  noise = next_random();
  return {noise[63:52], noise[3:0] == 4'h5 ? 4'h3 : noise[3:0], obj_source[obj]};
endfunction

task automatic send_hit(input int port, input int obj, input int gap, input bit relative);
  logic [63:0] ref_value;
  ref_value = object_ref(obj);
  send(port, OP_CHECK, ref_value, '0, CLS_EXACT, ST_HEALED,
       {ref_value[63:52], good_color, obj_address[obj]}, obj, relative ? 16'(1 << F_RELATIVE) : 16'h0,
       gap);
endtask

task automatic send_slow(input int port, input int obj, input int gap);
  logic [63:0] ref_value;
  ref_value = object_ref(obj);
  send(port, OP_CHECK, ref_value, '0, CLS_EXACT, ST_SLOW, ref_value, obj, 16'h0, gap);
endtask

task automatic send_object(input int port, input logic [1:0] op, input int obj, input int gap);
  logic [63:0] operand;
  operand = {16'h0, heap_base, 4'h9, 29'(next_random()), 3'b000};
  send(port, op, object_ref(obj), operand, CLS_OBJECT, ST_SLOW, '0, obj, 16'h0, gap);
endtask

// The load block again, then the enable that the case used
task automatic reload();
  run_script(load_begin + 1, load_end);
  reg_write(REG_CTRL, ctrl_enabled, 0);
endtask

task automatic traffic_hits(input int first, input int count, input int per_port);
  timebase = cycle;
  for (int p = 0; p < PORTS; p++) begin
    for (int i = 0; i < per_port; i++) begin
      send_hit(p, first + random_below(count), random_below(3), 1'b1);
    end
  end
endtask

// Each reset alone and both together, in mid-traffic, with the first accesses after it
task automatic call_reset_traffic(input int first, input int count, input int free_first,
                                  input int free_count, input int mode);
  int response;
  logic [31:0] data;
  logic [7:0] tags [PORTS];
  bit ahb_done;
  llc_settings(30, 30, 90, 4, 1'b1, 1'b1);
  for (int iteration = 0; iteration < 3; iteration++) begin
    for (int p = 0; p < PORTS; p++) begin
      tags[p] = next_tag[p];
    end
    traffic_hits(first, count, 60);
    for (int i = 0; i < free_count; i++) begin
      send_object(i % PORTS, OP_CAS, free_first + i, 10 + 4 * i);
    end
    settle(20 + random_below(60));
    ahb_done = 1'b0;
    fork
      begin
        logic [31:0] value;
        int result;
        ahb_transfer(1'b0, REG_ID, 32'h0, 3'd2, 2'b10, 1'b0, value, result);
        if (result == 0 && value != ID_VALUE) begin
          fail($sformatf("ID read across a reset returned OKAY with %h", value));
        end
        if (mode == 2 && result == 1) begin
          fail("ID read across hresetn alone returned ERROR");
        end
        ahb_done = 1'b1;
      end
    join_none
    settle(random_below(6));
    case (mode)
      0: pulse_rst_n();
      1: pulse_both();
      default: pulse_hresetn();
    endcase

    // First accesses after the reset
    if (mode != 2) begin
      for (int p = 0; p < PORTS; p++) begin
        send_slow(p, first + p % count, 0);
      end
    end
    timebase = cycle;
    @(posedge hclk);
    #(DRIVE_DELAY);
    ahb_transfer(1'b0, mode == 0 ? REG_CTRL : REG_ID, 32'h0, 3'd2, 2'b10, 1'b1, data, response);
    if (mode == 2 && (response != 0 || data != ID_VALUE)) begin
      fail($sformatf("first AHB access after hresetn: response %0d data %h", response, data));
    end else if (mode == 1 && response == 0 && data != ID_VALUE) begin
      fail($sformatf("first AHB access after both resets returned OKAY with %h", data));
    end else if (mode == 0 && response == 0 && data != 32'h0) begin
      fail($sformatf("CTRL reads %h after rst_n", data));
    end
    wait (ahb_done);
    wait_quiet(20000);
    if (mode != 2) begin
      counters_check(1'b0);
      reload();
      for (int p = 0; p < PORTS; p++) begin
        next_tag[p] = tags[p];
      end
    end
    traffic_hits(first, count, 20);
    wait_quiet(20000);
    check_objects();
  end
  counters_check(1'b1);
endtask

// rst_n alone after each beat of an 8-beat W burst, then reload and a request at once
task automatic call_reset_w_burst(input int first, input int count, input int hit);
  longint start;
  int obj;
  llc_settings(20, 20, 100, 0, 1'b0, 1'b0);
  for (int beat = 0; beat < 8; beat++) begin
    obj = first + beat;
    start = total_w_beats;
    timebase = cycle;
    send_object(beat % PORTS, OP_CHECK, obj, 0);
    while (total_w_beats < start + longint'(beat + 1) && cycle - timebase < 5000) begin
      @(posedge clk);
    end
    if (total_w_beats < start + longint'(beat + 1)) begin
      fail($sformatf("copy of object %0d wrote only %0d lines", obj, total_w_beats - start));
    end
    #(clk_period * (0.1 + 0.7 * real'(random_below(1000)) / 1000.0));
    clear_queues();
    rst_n = 1'b0;
    hold_reset();
    rst_n = 1'b1;
    settle(10);
    reload();
    timebase = cycle;
    send_hit((beat + 1) % PORTS, hit, 0, 1'b0);
    send_object((beat + 2) % PORTS, OP_CHECK, first + count - 1 - beat, 0);
    wait_quiet(20000);
    check_objects();
  end
endtask

// Reset with every gate closed: an idle unit, then one with requests parked on a copy
task automatic call_reset_idle_gates(input int first, input int count, input int parked);
  logic [7:0] tags [PORTS];
  for (int p = 0; p < PORTS; p++) begin
    tags[p] = next_tag[p];
  end
  llc_settings(20, 20, 100, 0, 1'b0, 1'b0);
  traffic_hits(first, count, 12);
  wait_quiet(20000);
  settle(300);
  pulse_rst_n();
  settle(200);
  reload();
  for (int p = 0; p < PORTS; p++) begin
    next_tag[p] = tags[p];
  end
  traffic_hits(first, count, 12);
  wait_quiet(20000);

  for (int p = 0; p < PORTS; p++) begin
    tags[p] = next_tag[p];
  end
  llc_settings(2000, 20, 100, 0, 1'b0, 1'b0);
  timebase = cycle;
  send_object(0, OP_CHECK, parked, 0);
  for (int p = 1; p < PORTS; p++) begin
    send_object(p, OP_CHECK, parked, 12 + p);
  end
  settle(150);
  pulse_rst_n();
  settle(2500);
  llc_settings(20, 20, 100, 0, 1'b0, 1'b0);
  reload();
  for (int p = 0; p < PORTS; p++) begin
    next_tag[p] = tags[p];
  end
  traffic_hits(first, count, 12);
  wait_quiet(20000);
  check_objects();
endtask

// rst_n at a random time while every port is answering hits
task automatic call_reset_responses(input int first, input int count, input int iterations);
  for (int iteration = 0; iteration < iterations; iteration++) begin
    traffic_hits(first, count, 200);
    settle(10 + random_below(150));
    @(posedge clk);
    #(clk_period * real'(1 + random_below(998)) / 1000.0);
    clear_queues();
    rst_n = 1'b0;
    hold_reset();
    rst_n = 1'b1;
    settle(20);
    reload();
    traffic_hits(first, count, 10);
    wait_quiet(20000);
  end
endtask

// The first access after each reset ends, with an idle unit
task automatic call_reset_first_access(input int hit);
  longint released;
  logic [31:0] data;
  int response;
  logic [31:0] value;

  // hresetn alone: a read, then a write, in the first hclk cycle
  for (int kind = 0; kind < 2; kind++) begin
    value = 32'(next_random());
    between_hclk_edges(0.1, 0.85);
    hresetn = 1'b0;
    hold_reset();
    @(posedge hclk);
    #0.2;
    hresetn = 1'b1;
    if (kind == 0) begin
      ahb_transfer(1'b0, REG_ID, 32'h0, 3'd2, 2'b10, 1'b1, data, response);
      if (response != 0 || data != ID_VALUE) begin
        fail($sformatf("ID read in the first hclk cycle after hresetn: response %0d data %h", response,
                       data));
      end
    end else begin
      ahb_transfer(1'b1, REG_BITMAP_DATA0 + 32'h8, value, 3'd2, 2'b10, 1'b1, data, response);
      if (response != 0) begin
        fail("write in the first hclk cycle after hresetn was not OKAY");
      end
      reg_expect(REG_BITMAP_DATA0 + 32'h8, value, 32'hFFFF_FFFF, 0);
    end
    reg_expect(REG_CTRL, ctrl_enabled, 32'hF1, 0);
    timebase = cycle;
    send_hit(kind, hit, 0, 1'b0);
    wait_quiet(5000);
  end

  // rst_n alone and both together: a request in the first clk cycle, then AHB
  for (int kind = 0; kind < 2; kind++) begin
    between_clk_edges(0.1, 0.85);
    clear_queues();
    rst_n = 1'b0;
    if (kind == 1) begin
      hresetn = 1'b0;
    end
    hold_reset();
    @(posedge clk);
    #(clk_period * 0.2);
    rst_n = 1'b1;
    if (kind == 1) begin
      hresetn = 1'b1;
    end
    timebase = cycle;
    released = cycle;
    for (int p = 0; p < PORTS; p++) begin
      send_slow(p, hit, 0);
    end
    @(posedge hclk);
    #(DRIVE_DELAY);
    ahb_transfer(1'b0, REG_ID, 32'h0, 3'd2, 2'b10, 1'b1, data, response);
    if (response == 0 && data != ID_VALUE) begin
      fail($sformatf("ID read just after reset returned OKAY with %h", data));
    end
    wait_quiet(5000);
    for (int p = 0; p < PORTS; p++) begin
      if (last_accept[p] > released + 4) begin
        fail($sformatf("port %0d took the request offered as rst_n rose %0d cycles after the release", p,
                       last_accept[p] - released));
      end
    end
    reload();
    timebase = cycle;
    for (int p = 0; p < PORTS; p++) begin
      send_hit(p, hit, 0, 1'b0);
    end
    wait_quiet(5000);
    counters_check(1'b0);
  end
endtask

// Each reset alone in each hclk cycle of an AHB write and read of a register
task automatic call_ahb_reset_sweep(input int cycles);
  logic [31:0] old_value;
  logic [31:0] new_value;
  logic [31:0] seen;
  logic [31:0] data;
  int response;
  bit done;
  logic [31:0] transfer_data;
  int transfer_response;
  for (int kind = 0; kind < 2; kind++) begin
    for (int write = 1; write >= 0; write--) begin
      for (int k = 0; k < cycles; k++) begin
        old_value = 32'(next_random());
        new_value = 32'(next_random());
        reg_write(REG_BITMAP_DATA0 + 32'h4, old_value, 0);
        done = 1'b0;
        transfer_response = -1;
        fork
          begin
            ahb_transfer(write[0], REG_BITMAP_DATA0 + 32'h4, new_value, 3'd2, 2'b10, 1'b0, transfer_data,
                         transfer_response);
            done = 1'b1;
          end
        join_none
        @(posedge hclk);
        repeat (k) @(posedge hclk);
        #(2.5 * (0.1 + 0.75 * real'(random_below(1000)) / 1000.0));
        if (kind == 0) begin
          hresetn = 1'b0;
          hold_reset();
          wait (done);
          @(posedge hclk);
          #0.2;
          hresetn = 1'b1;
          ahb_transfer(1'b0, REG_BITMAP_DATA0 + 32'h4, 32'h0, 3'd2, 2'b10, 1'b1, seen, response);
          if (response != 0) begin
            fail("read in the first hclk cycle after hresetn was not OKAY");
          end
          if (write && !(seen == old_value || seen == new_value)) begin
            fail($sformatf("hresetn in cycle %0d of a write: register holds %h, neither old %h nor written %h",
                           k, seen, old_value, new_value));
          end
          if (write && transfer_response == 0 && seen != new_value) begin
            fail($sformatf("hresetn in cycle %0d: write completed OKAY but the register holds %h", k, seen));
          end
          if (!write && seen != old_value) begin
            fail($sformatf("hresetn in cycle %0d of a read: register changed to %h from %h", k, seen,
                           old_value));
          end
          if (!write && transfer_response == 0 && transfer_data != old_value) begin
            fail($sformatf("hresetn in cycle %0d: read returned OKAY with %h, register held %h", k,
                           transfer_data, old_value));
          end
        end else begin
          clear_queues();
          rst_n = 1'b0;
          hold_reset();
          rst_n = 1'b1;
          wait (done);
          response = 1;
          for (int tries = 0; tries < 100 && response != 0; tries++) begin
            ahb_transfer(1'b0, REG_ID, 32'h0, 3'd2, 2'b10, 1'b0, data, response);
          end
          if (response != 0 || data != ID_VALUE) begin
            fail("AHB accesses still refused 100 accesses after rst_n rose");
          end
          reg_read(REG_BITMAP_DATA0 + 32'h4, seen, 0);
          if (write && transfer_response == 1 && seen != 32'h0) begin
            fail($sformatf("rst_n in cycle %0d: write answered ERROR but the register holds %h", k, seen));
          end
          if (write && transfer_response == 0 && !(seen == 32'h0 || seen == new_value)) begin
            fail($sformatf("rst_n in cycle %0d of a write: register holds %h, neither reset nor written %h",
                           k, seen, new_value));
          end
          if (!write && transfer_response == 0 && !(transfer_data == old_value || transfer_data == 32'h0)) begin
            fail($sformatf("rst_n in cycle %0d of a read: OKAY with %h, register held %h", k,
                           transfer_data, old_value));
          end
        end
      end
    end
  end
  call_ahb_reset_ahead(8);
endtask

// rst_n a few hclk cycles ahead of a write, so that the reset is seen while the write waits
task automatic call_ahb_reset_ahead(input int cycles);
  logic [31:0] value;
  logic [31:0] seen;
  logic [31:0] data;
  int response;
  int write_response;
  for (int lead = 0; lead < cycles; lead++) begin
    value = 32'(next_random());
    reg_write(REG_BITMAP_DATA0 + 32'h4, ~value, 0);
    between_hclk_edges(0.1, 0.85);
    clear_queues();
    rst_n = 1'b0;
    fork
      begin
        hold_reset();
        rst_n = 1'b1;
      end
    join_none
    repeat (lead) @(posedge hclk);
    #(DRIVE_DELAY);
    ahb_transfer(1'b1, REG_BITMAP_DATA0 + 32'h4, value, 3'd2, 2'b10, 1'b1, data, write_response);
    if (write_response != 1) begin
      fail($sformatf("write %0d hclk cycles after rst_n fell: response %0d, expected ERROR", lead,
                     write_response));
    end
    wait (rst_n);
    response = 1;
    for (int tries = 0; tries < 100 && response != 0; tries++) begin
      ahb_transfer(1'b0, REG_ID, 32'h0, 3'd2, 2'b10, 1'b0, data, response);
    end
    reg_expect(REG_BITMAP_DATA0 + 32'h4, 32'h0, 32'hFFFF_FFFF, 0);
  end
endtask

// Scan capture mode: test_mode hands both resets to the logic without their synchronizers
task automatic call_reset_test_mode();
  int hit;
  longint released;
  logic [31:0] data;
  int response;
  bit done;
  logic [31:0] transfer_data;
  int transfer_response;
  hit = -1;
  for (int obj = 1; obj < objects_declared && hit < 0; obj++) begin
    if (obj_initial[obj]) begin
      hit = obj;
    end
  end
  if (hit < 0) begin
    fail("the case holds no forwarded object for the test mode section");
    return;
  end
  wait_quiet(20000);
  @(posedge clk);
  #(clk_period * 0.3);
  test_mode = 1'b1;
  settle(4);

  // rst_n alone: closed from the first edge, open from the first edge after the release
  for (int iteration = 0; iteration < 2; iteration++) begin
    if (iteration == 0) begin
      traffic_hits(hit, 1, 40);
    end else begin
      timebase = cycle;
      for (int p = 0; p < PORTS; p++) begin
        for (int i = 0; i < 40; i++) begin
          send_slow(p, hit, random_below(3));
        end
      end
    end
    settle(10 + random_below(30));
    between_clk_edges(0.1, 0.85);
    clear_queues();
    rst_n = 1'b0;
    hold_reset();
    rst_n = 1'b1;
    released = cycle;
    timebase = cycle;
    for (int p = 0; p < PORTS; p++) begin
      send_slow(p, hit, 0);
    end
    wait_quiet(5000);
    for (int p = 0; p < PORTS; p++) begin
      if (last_accept[p] > released + 2) begin
        fail($sformatf("test mode: port %0d took the request offered at the release %0d cycles after it",
                       p, last_accept[p] - released));
      end
    end
    settle(20);
    counters_check(1'b0);
  end

  // hresetn alone while a read waits for the clk domain
  for (int iteration = 0; iteration < 2; iteration++) begin
    done = 1'b0;
    fork
      begin
        ahb_transfer(1'b0, REG_ID, 32'h0, 3'd2, 2'b10, 1'b0, transfer_data, transfer_response);
        done = 1'b1;
      end
    join_none
    repeat (2 + iteration) @(posedge hclk);
    #(2.5 * (0.1 + 0.75 * real'(random_below(1000)) / 1000.0));
    hresetn = 1'b0;
    hold_reset();
    wait (done);
    @(posedge hclk);
    #0.2;
    hresetn = 1'b1;
    ahb_transfer(1'b0, REG_ID, 32'h0, 3'd2, 2'b10, 1'b1, data, response);
    if (response != 0 || data != ID_VALUE) begin
      fail($sformatf("test mode: ID read in the first hclk cycle after hresetn: response %0d data %h", response,
                     data));
    end
  end

  reload();
  traffic_hits(hit, 1, 10);
  wait_quiet(5000);
  @(posedge clk);
  #(clk_period * 0.3);
  test_mode = 1'b0;
  settle(4);
  traffic_hits(hit, 1, 10);
  wait_quiet(5000);
  check_objects();
endtask

// rst_n while every slot copies, then the same objects copied again
task automatic call_reset_all_slots(input int first, input int count);
  longint start;
  int active;
  llc_settings(1500, 20, 100, 0, 1'b0, 1'b0);
  timebase = cycle;
  for (int i = 0; i < count; i++) begin
    send_object(i % PORTS, OP_CHECK, first + i, i / PORTS);
  end
  start = cycle;
  do begin
    @(posedge clk);
    active = 0;
    for (int id = 0; id < SLOTS; id++) begin
      active = active + int'(ep_active[id]);
    end
  end while (active < 16 && cycle - start < 1000);
  settle(20);
  pulse_rst_n();
  settle(20);
  llc_settings(20, 20, 100, 0, 1'b0, 1'b0);
  reload();
  timebase = cycle;
  for (int i = 0; i < count; i++) begin
    send_object((i + 1) % PORTS, OP_CHECK, first + i, i / PORTS);
  end
  wait_quiet(50000);
  check_objects();
  windows_check();
endtask
