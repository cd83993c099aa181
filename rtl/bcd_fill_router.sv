// Fill port acceptance, slice credits and fill delivery to the slices.
module bcd_fill_router (
  input  logic              clk_tex,
  input  logic              rst_n,
  input  logic              domain_ready,
  input  logic [1:0]        fill_valid,
  input  logic [1:0][127:0] fill_data,
  output logic [1:0]        fill_ready,
  input  logic [1:0]        order_valid,
  input  logic [1:0][2:0]   order_slice,
  input  logic [1:0][1:0]   order_entry,
  output logic [1:0]        order_pop,
  input  logic [7:0]        slice_fill_credit,
  output logic [7:0]        slice_fill_valid,
  output logic [7:0][1:0]   slice_fill_entry,
  output logic [7:0][127:0] slice_fill_data
);

  // CREDITS
  logic [7:0]      credit_return;
  logic [7:0][1:0] credit;
  logic [7:0]      credit_spend;
  logic [1:0]      credit_ok;
  logic            tie;
  logic            prefer_one;
  logic [1:0]      accept;
  logic [7:0]      credit_free;      // registered credit != 0
  logic [7:0][1:0] credit_next;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      credit_ok[m] = credit_free[order_slice[m]];
    end
  end

  // Two heads naming one slice take turns, one per cycle, whether or not a fill is offered,
  // because fillM_ready must not wait on the other port's valid.
  assign tie = order_valid[0] && order_valid[1] && (order_slice[0] == order_slice[1]);
  assign fill_ready[0] = domain_ready && order_valid[0] && credit_ok[0] && !(tie && prefer_one);
  assign fill_ready[1] = domain_ready && order_valid[1] && credit_ok[1] && !(tie && !prefer_one);
  assign accept = fill_valid & fill_ready;
  assign order_pop = accept;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      credit_spend[s] = (accept[0] && (order_slice[0] == 3'(s))) || (accept[1] && (order_slice[1] == 3'(s)));
    end
  end

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      credit_next[s] = credit[s] - 2'(credit_spend[s]) + 2'(credit_return[s]);
    end
  end

  always_ff @(posedge clk_tex) begin
    if (!rst_n) begin
      credit_return <= '0;
      prefer_one <= 1'b0;
      credit_free <= '1;
      for (int s = 0; s < 8; s++) begin
        credit[s] <= 2'd2;
      end
    end else begin
      credit_return <= slice_fill_credit;
      if (tie) begin
        prefer_one <= !prefer_one;
      end
      for (int s = 0; s < 8; s++) begin
        credit[s] <= credit_next[s];
        credit_free[s] <= credit_next[s] != 2'd0;
      end
    end
  end

  // FILL REGISTERS AT THE WEST EDGE
  // Each slice has a match flop a port, set when that port accepts a fill for the slice, so that
  // a slice's fill_valid and its bus select leave a flop through one gate and can stand at the
  // slice's pins, within the 250 ps that the slice ports leave to the top.
  logic [7:0][1:0]   match_next;
  logic [7:0][1:0]   west_match;
  logic [1:0][1:0]   west_entry;
  logic [1:0][127:0] west_data;

  for (genvar s = 0; s < 8; s++) begin : g_match
    assign match_next[s] = {accept[1] && (order_slice[1] == 3'(s)), accept[0] && (order_slice[0] == 3'(s))};
  end

  always_ff @(posedge clk_tex) begin
    if (!rst_n) begin
      west_match <= '0;
    end else begin
      west_match <= match_next;
    end
  end

  always_ff @(posedge clk_tex) begin
    west_entry <= order_entry;
    west_data <= fill_data;
  end

  // RELAY FOR PAIR B
  logic [7:0][1:0]   relay_match;
  logic [1:0][1:0]   relay_entry;
  logic [1:0][127:0] relay_data;

  always_ff @(posedge clk_tex) begin
    if (!rst_n) begin
      relay_match <= '0;
    end else begin
      relay_match <= west_match;
    end
  end

  always_ff @(posedge clk_tex) begin
    relay_entry <= west_entry;
    relay_data <= west_data;
  end

  // DELIVERY
  // Columns 0 and 1 take the west registers, columns 2 and 3 the relay.
  for (genvar s = 0; s < 8; s++) begin : g_deliver
    logic [1:0]   bus_hit;
    logic [1:0]   bus_entry_0;
    logic [1:0]   bus_entry_1;
    logic [127:0] bus_data_0;
    logic [127:0] bus_data_1;

    if (s % 4 < 2) begin : g_west_bus
      assign bus_hit = west_match[s];
      assign bus_entry_0 = west_entry[0];
      assign bus_entry_1 = west_entry[1];
      assign bus_data_0 = west_data[0];
      assign bus_data_1 = west_data[1];
    end else begin : g_relay_bus
      assign bus_hit = relay_match[s];
      assign bus_entry_0 = relay_entry[0];
      assign bus_entry_1 = relay_entry[1];
      assign bus_data_0 = relay_data[0];
      assign bus_data_1 = relay_data[1];
    end

    assign slice_fill_valid[s] = |bus_hit;
    assign slice_fill_entry[s] = bus_hit[1] ? bus_entry_1 : bus_entry_0;
    assign slice_fill_data[s] = bus_hit[1] ? bus_data_1 : bus_data_0;
  end

endmodule
