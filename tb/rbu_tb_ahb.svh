// AHB-Lite master on hclk and the register helpers

bit          ahb_async_busy;
logic [31:0] window_stage [4];
bit          last_table_refused;
bit          table_written [logic [10:0]];
int          ahb_waits_max;

task automatic ahb_drive_idle();
  ahb_hsel = 1'b0;
  ahb_htrans = 2'b00;
  ahb_hwrite = 1'b0;
  ahb_hsize = 3'd2;
  ahb_hburst = 3'd0;
  ahb_hprot = 4'b0011;
endtask

// One transfer. Response 0 OKAY, 1 ERROR, 2 cut short by hresetn, 3 no answer.
// Inputs change a little after the hclk edge, because Verilator lets a process
// resumed at an edge update a signal before the design samples it at that edge.
// With aligned set the caller is already just past an edge and the address
// phase is driven at once.
task automatic ahb_transfer(input bit write, input logic [31:0] address, input logic [31:0] data,
                            input logic [2:0] size, input logic [1:0] trans, input bit aligned,
                            output logic [31:0] rdata, output int response);
  int  waits;
  bit  error_first;
  int  events;
  events = reset_events;
  response = 2;
  rdata = '0;
  if (!aligned) begin
    @(posedge hclk);
    #(DRIVE_DELAY);
  end
  if (!hresetn) begin
    ahb_drive_idle();
    return;
  end
  ahb_hsel = 1'b1;
  ahb_haddr = address;
  ahb_htrans = trans;
  ahb_hwrite = write;
  ahb_hsize = size;
  ahb_hburst = 3'd0;
  ahb_hprot = 4'b0011;

  // Address phase, held while hready is low
  waits = 0;
  do begin
    @(posedge hclk);
    waits = waits + 1;
    if (!hresetn) begin
      #(DRIVE_DELAY);
      ahb_drive_idle();
      return;
    end
    if (waits > 2000) begin
      fail($sformatf("AHB address phase at %h never saw hready", address));
      #(DRIVE_DELAY);
      ahb_drive_idle();
      response = 3;
      return;
    end
  end while (ahb_hreadyout !== 1'b1);

  // Data phase
  #(DRIVE_DELAY);
  ahb_drive_idle();
  ahb_hwdata = write ? data : 32'h0BAD_F00D;
  waits = 0;
  error_first = 1'b0;
  forever begin
    @(posedge hclk);
    if (!hresetn) begin
      #(DRIVE_DELAY);
      ahb_drive_idle();
      return;
    end
    if (ahb_hreadyout === 1'b1) begin
      break;
    end
    if (ahb_hresp === 1'b1) begin
      error_first = 1'b1;
    end else if (error_first) begin
      fail($sformatf("AHB access at %h: hresp fell in the middle of an ERROR response", address));
    end
    waits = waits + 1;
    if (waits > 2000) begin
      fail($sformatf("AHB access at %h: hready low for 2000 cycles", address));
      response = 3;
      return;
    end
  end
  if (waits > ahb_waits_max) begin
    ahb_waits_max = waits;
  end
  if (waits > 8 && events == reset_events && clk_low_edges == 0 && hclk_low_edges == 0) begin
    fail($sformatf("AHB access at %h waited %0d hclk cycles in its data phase, more than 8", address, waits));
  end
  if (ahb_hresp === 1'b1) begin
    if (!error_first) begin
      fail($sformatf("AHB access at %h: ERROR without its first cycle", address));
    end
    response = 1;
  end else begin
    if (error_first) begin
      fail($sformatf("AHB access at %h: first ERROR cycle followed by OKAY", address));
    end
    response = 0;
  end
  if (trans[1] == 1'b0 && waits != 0) begin
    fail($sformatf("AHB %s transfer at %h waited %0d cycles", trans == 2'b00 ? "IDLE" : "BUSY", address,
                   waits));
  end
  rdata = ahb_hrdata;
endtask

// Shadows of the registers that the checks use
task automatic shadow_write(input logic [31:0] address, input logic [31:0] data);
  window_t window;
  case (address[11:0])
    REG_CTRL[11:0]: begin
      enable_shadow = data[0];
      good_color = data[7:4];
    end
    REG_HEAP_BASE[11:0]: heap_base = data[11:0];
    REG_WINDOW_BASE_LO[11:0]: window_stage[0] = data;
    REG_WINDOW_BASE_HI[11:0]: window_stage[1] = data;
    REG_WINDOW_LIMIT_LO[11:0]: window_stage[2] = data;
    REG_WINDOW_LIMIT_HI[11:0]: window_stage[3] = data;
    REG_WINDOW_COMMIT[11:0]: begin
      window.base = {window_stage[1][0], window_stage[0]};
      window.limit = {window_stage[3][0], window_stage[2]};
      windows[data[1:0]].push_back(window);
    end
    REG_ERROR_INFO[11:0]: if (data[31]) err_valid = 1'b0;
    12'h0A0: tally_checks = 0;
    12'h0A4: tally_healed = 0;
    12'h0A8: tally_won = 0;
    12'h0AC: tally_lost = 0;
    12'h0B0: tally_slow = 0;
    12'h0B4: tally_claims = 0;
    12'h0B8: tally_copies = 0;
    12'h0BC: tally_copy_errors = 0;
    default: ;
  endcase
endtask

task automatic reg_write(input logic [31:0] address, input logic [31:0] data, input int expect_response);
  logic [31:0] unused;
  int response;
  ahb_transfer(1'b1, address, data, 3'd2, 2'b10, 1'b0, unused, response);
  if (response == 2) begin
    fail($sformatf("AHB write %h at %h cut short by hresetn", data, address));
  end else if (response == 3) begin
  end else if (expect_response != 2 && response != expect_response) begin
    fail($sformatf("AHB write %h at %h: response %s, expected %s", data, address,
                   response == 0 ? "OKAY" : "ERROR", expect_response == 0 ? "OKAY" : "ERROR"));
  end
  if (response == 0) begin
    shadow_write(address, data);
  end
endtask

task automatic reg_read(input logic [31:0] address, output logic [31:0] data, input int expect_response);
  int response;
  ahb_transfer(1'b0, address, 32'h0, 3'd2, 2'b10, 1'b0, data, response);
  if (response == 2) begin
    fail($sformatf("AHB read at %h cut short by hresetn", address));
  end else if (response == 3) begin
  end else if (expect_response != 2 && response != expect_response) begin
    fail($sformatf("AHB read at %h: response %s, expected %s", address, response == 0 ? "OKAY" : "ERROR",
                   expect_response == 0 ? "OKAY" : "ERROR"));
  end
endtask

task automatic reg_expect(input logic [31:0] address, input logic [31:0] expected, input logic [31:0] mask,
                          input int expect_response);
  logic [31:0] data;
  reg_read(address, data, expect_response);
  if (expect_response == 0 && ((data ^ expected) & mask) != 0) begin
    fail($sformatf("register %03x reads %h, expected %h (mask %h)", address[11:0], data, expected, mask));
  end
endtask

task automatic bitmap_load(input logic [7:0] row, input logic [127:0] value);
  for (int w = 0; w < 4; w++) begin
    reg_write(REG_BITMAP_DATA0 + 32'(4 * w), value[32 * w +: 32], 0);
  end
  reg_write(REG_BITMAP_COMMIT, {24'h0, row}, 0);
endtask

task automatic table_wait(output logic [31:0] command);
  int polls;
  polls = 0;
  do begin
    reg_read(REG_TABLE_CMD, command, 0);
    polls = polls + 1;
  end while (command[31] && polls < 64);
  if (command[31]) begin
    fail("TABLE_CMD stays busy");
  end
endtask

task automatic table_read_entry(input logic [10:0] location, output logic [63:0] value);
  logic [31:0] command;
  logic [31:0] low;
  logic [31:0] high;
  reg_write(REG_TABLE_CMD, {15'h0, 1'b1, 5'h0, location}, 0);
  table_wait(command);
  if (command[16:0] != {1'b1, 5'h0, location}) begin
    fail($sformatf("TABLE_CMD reads %h after a read of entry %03x", command, location));
  end
  reg_read(REG_TABLE_READ_LO, low, 0);
  reg_read(REG_TABLE_READ_HI, high, 0);
  value = {high, low};
endtask

// A table write; with load set, a refused write is retried with the state found in the entry
task automatic table_write_entry(input logic [31:0] command_word, input logic [63:0] value,
                                 input int expect_refused, input bit load);
  logic [31:0] command;
  logic [63:0] found;
  reg_write(REG_TABLE_DATA_LO, value[31:0], 0);
  reg_write(REG_TABLE_DATA_HI, value[63:32], 0);
  reg_write(REG_TABLE_CMD, {15'h0, 1'b0, 3'h0, command_word[12:0]}, 0);
  table_wait(command);
  if (command[16:0] != {1'b0, 3'h0, command_word[12:0]}) begin
    fail($sformatf("TABLE_CMD reads %h after a write command %h", command, command_word[12:0]));
  end
  last_table_refused = command[30];
  if (load && command[30]) begin
    table_read_entry(command_word[10:0], found);
    if (found[63:62] == STATE_COPYING) begin
      if (!stuck_reported.exists(int'(command_word[10:0]))) begin
        stuck_reported[int'(command_word[10:0])] = 1'b1;
        fail($sformatf("entry %03x.%0d holds copying (%h) and refuses every write, so software cannot load it",
                       command_word[9:0], command_word[10], found));
      end
      return;
    end
    reg_write(REG_TABLE_CMD, {15'h0, 1'b0, 3'h0, found[63:62], command_word[10:0]}, 0);
    table_wait(command);
    last_table_refused = command[30];
    if (command[30]) begin
      fail($sformatf("entry %03x.%0d: write expecting state %0d refused", command_word[9:0],
                     command_word[10], found[63:62]));
    end
  end else if (expect_refused != 2 && command[30] != expect_refused[0]) begin
    fail($sformatf("table write %h of entry %03x.%0d expecting state %0d: refused %0d, expected %0d", value,
                   command_word[9:0], command_word[10], command_word[12:11], command[30], expect_refused));
  end
  if (!last_table_refused) begin
    table_written[command_word[10:0]] = 1'b1;
  end
endtask

task automatic window_load(input int bank, input logic [32:0] base, input logic [32:0] limit);
  reg_write(REG_WINDOW_BASE_LO, base[31:0], 0);
  reg_write(REG_WINDOW_BASE_HI, {31'h0, base[32]}, 0);
  reg_write(REG_WINDOW_LIMIT_LO, limit[31:0], 0);
  reg_write(REG_WINDOW_LIMIT_HI, {31'h0, limit[32]}, 0);
  reg_write(REG_WINDOW_COMMIT, 32'(bank), 0);
endtask

task automatic counters_check(input bit clear);
  logic [31:0] value;
  longint tallies [8];
  string names [8];
  tallies = '{tally_checks, tally_healed, tally_won, tally_lost, tally_slow, tally_claims, tally_copies,
              tally_copy_errors};
  names = '{"COUNT_CHECKS", "COUNT_HEALED", "COUNT_WON", "COUNT_LOST", "COUNT_SLOW", "COUNT_CLAIMS",
            "COUNT_COPIES", "COUNT_COPY_ERRORS"};
  for (int c = 0; c < 8; c++) begin
    reg_read(REG_COUNT_CHECKS + 32'(4 * c), value, 0);
    if (value != tallies[c][31:0]) begin
      fail($sformatf("%s reads %0d, the bench counted %0d", names[c], value, tallies[c]));
    end
  end
  if (clear) begin
    for (int c = 0; c < 8; c++) begin
      reg_write(REG_COUNT_CHECKS + 32'(4 * c), 32'hFFFF_FFFF, 0);
      reg_expect(REG_COUNT_CHECKS + 32'(4 * c), 32'h0, 32'hFFFF_FFFF, 0);
    end
  end
endtask

// Allocations of each window must tile it from its base, and the pointer must follow the last
task automatic windows_check();
  logic [31:0] low;
  logic [31:0] high;
  logic [32:0] pointer;
  logic [33:0] expected;
  bit progress;
  int last;
  for (int bank = 0; bank < 4; bank++) begin
    if (windows[bank].size() == 0) begin
      continue;
    end
    reg_read(REG_WINDOW_POINTER + 32'(8 * bank), low, 0);
    reg_read(REG_WINDOW_POINTER + 32'(8 * bank + 4), high, 0);
    pointer = {high[0], low};
    last = windows[bank].size() - 1;
    for (int w = 0; w <= last; w++) begin
      expected = 34'(windows[bank][w].base);
      do begin
        progress = 1'b0;
        foreach (allocations[bank][i]) begin
          if (int'(allocations[bank][i].window) == w && 34'(allocations[bank][i].start) == expected) begin
            expected = expected + 34'(allocations[bank][i].size);
            progress = 1'b1;
          end
        end
      end while (progress);
      foreach (allocations[bank][i]) begin
        if (int'(allocations[bank][i].window) == w && 34'(allocations[bank][i].start) >= expected) begin
          fail($sformatf("bank %0d window %0d: allocation at word %h leaves a gap after %h", bank, w,
                         allocations[bank][i].start, expected));
        end
      end
      if (w == last && 34'(pointer) != expected) begin
        fail($sformatf("bank %0d: WINDOW_POINTER reads %h, the copies seen end at %h", bank, pointer,
                       expected));
      end
    end
  end
endtask
