module bcd_tb_memory
  import bcd_tb_pkg::*;
#(
  parameter int INDEX = 0                  // seeds this instance's own random stream
) (
  input  logic         clk,
  input  logic         rst_n,           // texture reset pin
  input  logic         miss_valid,
  output logic         miss_ready,
  input  logic [33:0]  miss_addr,
  output logic         fill_valid,
  input  logic         fill_ready,
  output logic [127:0] fill_data,
  input  int           ready_percent,
  input  int           delay_min,
  input  int           delay_max,
  input  logic         hold,            // keep fills back while set
  input  int           fill_spacing,    // idle cycles after each fill
  output int           outstanding,
  output int           accepted,
  output int           delivered,
  output int           dropped
);

  typedef struct {
    logic [33:0] address;
    longint due;
  } miss_t;

  miss_t queue [$];
  longint cycle = 0;
  logic ready_q = 1'b0;
  logic fill_q = 1'b0;
  logic [127:0] data_q = '0;
  int quiet = 0;

  // RANDOM STREAM
  // Each instance draws from a splitmix64 sequence of its own, started from the run's +seed and
  // INDEX. Verilator shares one $urandom stream among all processes and srandom does not split
  // it, so with $urandom every draw of one instance would move those of the other.
  logic [63:0] stream_state;

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 0;
    end
    stream_state = {32'(seed), 32'(INDEX)};
  end

  function automatic int draw_range(int high, int low);
    logic [63:0] mixed;
    stream_state += 64'h9E37_79B9_7F4A_7C15;
    mixed = stream_state;
    mixed = (mixed ^ (mixed >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    mixed = (mixed ^ (mixed >> 27)) * 64'h94D0_49BB_1331_11EB;
    mixed = mixed ^ (mixed >> 31);
    return low + int'(mixed[63:32] % 32'(high - low + 1));
  endfunction

  // Both handshakes are cut at the reset pin itself, so nothing crosses in
  // the cycles the design needs to synchronize its reset.
  assign miss_ready = ready_q & rst_n;
  assign fill_valid = fill_q & rst_n;
  assign fill_data = data_q;
  assign outstanding = queue.size();

  initial begin
    accepted = 0;
    delivered = 0;
    dropped = 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      dropped <= dropped + queue.size();
      queue.delete();
      ready_q <= 1'b0;
      fill_q <= 1'b0;
    end else begin

      // MISS ACCEPTANCE
      if (miss_valid && miss_ready) begin
        miss_t entry;
        longint due;
        due = cycle + longint'(draw_range(delay_max, delay_min));
        if (queue.size() > 0 && queue[$].due > due) begin
          due = queue[$].due;
        end
        entry.address = miss_addr;
        entry.due = due;
        queue.push_back(entry);
        accepted <= accepted + 1;
      end
      ready_q <= (draw_range(99, 0) < ready_percent);

      // FILL RETURN IN MISS ORDER
      if (fill_valid && fill_ready) begin
        void'(queue.pop_front());
        delivered <= delivered + 1;
        quiet = fill_spacing;
      end else if (quiet > 0) begin
        quiet--;
      end
      if (fill_valid && !fill_ready) begin
        fill_q <= 1'b1;
      end else if (queue.size() > 0 && !hold && quiet == 0 && queue[0].due <= cycle) begin
        fill_q <= 1'b1;
        data_q <= block_of(queue[0].address);
      end else begin
        fill_q <= 1'b0;
      end
    end
  end

endmodule
