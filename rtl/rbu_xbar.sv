// Crossbar between the four ports and the four banks. Each bank grants one
// port request per cycle in round-robin order, and only while its input
// queue has room, which the bank states in a flop. Bank results go back to
// every port on their own channel, marked valid for the requesting port. The
// crossbar also holds the one AHB table access until its bank takes it.
module rbu_xbar (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Port requests
  input  logic [3:0]       port_request_valid,
  output logic [3:0]       port_request_grant,
  input  logic [3:0][1:0]  port_request_bank,
  input  logic [3:0][3:0]  port_request_place,
  input  logic [3:0]       port_request_cas,
  input  logic [3:0][7:0]  port_request_row,
  input  logic [3:0][22:0] port_request_tag,
  input  logic [3:0][32:0] port_request_operand,

  // Bank requests
  output logic [3:0]       bank_request_valid,
  input  logic [3:0]       bank_request_space,
  output logic [3:0][1:0]  bank_request_port,
  output logic [3:0][3:0]  bank_request_place,
  output logic [3:0]       bank_request_cas,
  output logic [3:0][7:0]  bank_request_row,
  output logic [3:0][22:0] bank_request_tag,
  output logic [3:0][32:0] bank_request_operand,

  // Bank results
  input  logic [3:0]       bank_result_valid,
  input  logic [3:0][1:0]  bank_result_port,

  // Result channel valids, [port][bank]
  output logic [3:0][3:0]  port_result_valid,

  // AHB table access
  input  logic             table_request_valid,
  output logic             table_request_ready,
  input  logic [1:0]       table_request_bank,
  input  logic [7:0]       table_request_row,
  input  logic             table_request_entry,
  input  logic             table_request_read,
  input  logic [1:0]       table_request_expected,
  input  logic [63:0]      table_request_data,
  output logic [3:0]       table_valid,
  input  logic [3:0]       table_taken,
  output logic [7:0]       table_row,
  output logic             table_entry,
  output logic             table_read,
  output logic [1:0]       table_expected,
  output logic [63:0]      table_data
);

  // Round robin per bank

  logic [3:0][1:0] last_port;
  logic [3:0][3:0] wants;
  logic [3:0][3:0] grant;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int p = 0; p < 4; p++) begin
        wants[b][p] = port_request_valid[p] && (port_request_bank[p] == 2'(b)) && bank_request_space[b];
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      grant[b] = '0;
      for (int k = 4; k >= 1; k--) begin
        if (wants[b][2'(last_port[b] + 2'(k))]) begin
          grant[b] = '0;
          grant[b][2'(last_port[b] + 2'(k))] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_port <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        for (int p = 0; p < 4; p++) begin
          if (grant[b][p]) begin
            last_port[b] <= 2'(p);
          end
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      port_request_grant[p] = grant[0][p] || grant[1][p] || grant[2][p] || grant[3][p];
    end
  end

  // Granted request to each bank

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_request_valid[b] = (grant[b] != '0);
      bank_request_port[b] = '0;
      bank_request_place[b] = '0;
      bank_request_cas[b] = 1'b0;
      bank_request_row[b] = '0;
      bank_request_tag[b] = '0;
      bank_request_operand[b] = '0;
      for (int p = 0; p < 4; p++) begin
        if (grant[b][p]) begin
          bank_request_port[b] = 2'(p);
          bank_request_place[b] = port_request_place[p];
          bank_request_cas[b] = port_request_cas[p];
          bank_request_row[b] = port_request_row[p];
          bank_request_tag[b] = port_request_tag[p];
          bank_request_operand[b] = port_request_operand[p];
        end
      end
    end
  end

  // Results back to the requesting port

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int b = 0; b < 4; b++) begin
        port_result_valid[p][b] = bank_result_valid[b] && (bank_result_port[b] == 2'(p));
      end
    end
  end

  // AHB table access, held until its bank takes it

  logic       table_held;
  logic [1:0] table_bank;
  logic       table_clk;
  logic       table_load;

  assign table_request_ready = !table_held;
  assign table_load = table_request_valid && !table_held;

  rbu_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (table_load),
    .reset       (!rst_n),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk) begin
    table_bank <= table_request_bank;
    table_row <= table_request_row;
    table_entry <= table_request_entry;
    table_read <= table_request_read;
    table_expected <= table_request_expected;
    table_data <= table_request_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_held <= 1'b0;
    end else if (table_load) begin
      table_held <= 1'b1;
    end else if (table_taken[table_bank]) begin
      table_held <= 1'b0;
    end
  end

  always_comb begin
    table_valid = '0;
    table_valid[table_bank] = table_held;
  end

  // Assertions
  // The checks start at the first reset, because until then the flops and
  // the reset synchronizer still hold their power-up values.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // A bank takes the access only while it is offered
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) (table_taken & ~table_valid) == '0);

endmodule
