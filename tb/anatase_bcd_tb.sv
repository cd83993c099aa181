module anatase_bcd_tb;
  import bcd_tb_pkg::*;

  localparam int PORTS = 4;
  localparam int HIT_LATENCY = 8;
  localparam int LATENCY_LIMIT = 12;
  localparam int RESET_GRACE = 8;          // texture edges from the reset pin to a cleared scoreboard
  localparam int RESET_FILL_EDGE = 6;      // first edge that must sample fillM_ready low in a texture reset
  localparam int RESET_PORT_EDGE = 7;      // same for reqP_ready, txlP_valid and missM_valid
  localparam int FABRIC_GRACE = 3;         // fabric edges from the reset pin to hreadyout low
  localparam int SET_GAP_LIMIT = 200;      // cycles without a delivery, four ports on one set
  localparam int SHARED_WAIT_LIMIT = 100;  // acceptance to delivery, four ports on one slice
  localparam int COUNTER_WAIT_LIMIT = 16;  // wait states of a counter read
  localparam int ALL_LOCKED_SEND = 60;     // first fill to port 1's request, every entry locked
  localparam int ALL_LOCKED_LIMIT = 150;   // acceptance to delivery with every entry locked
  localparam int ALL_FREE_SEND = 140;      // first fill to port 1's four misses, every lock gone
  localparam int ALL_FREE_LIMIT = 25;      // acceptance to the fourth of those misses at the memory
  localparam int RELEASE_LIMIT = 40;       // freeing hit to the delivery of the waiting fill
  localparam int LOCK_LIFETIME = 64;       // install to lock expiry
  localparam int WRITE_WAIT_LIMIT = 18;    // largest bound of a held register write at 1.0 GHz / 400 MHz
  localparam int ZERO_WRITE_WAITS = 1;     // a write of 0 to INVALIDATE
  localparam int INVALIDATE_WAITS = 7;     // INVALIDATE = 1 with nothing pending
  localparam real PAIR_PAUSE = 60.3;       // ns added to one fabric half period
  localparam real PAIR_STRETCH = 1.3;      // ns added to one texture half period
  localparam int REPLAY_LATENCY = 10;      // memory latency in the replay_lock variants
  localparam int REPLAY_SPACINGS = 12;     // fill spacings tried per slice pair
  localparam int REFETCH_LIMIT = 2;        // fetches of one block in a replay_lock variant
  localparam int REPLAY_MISS_GAP = 5;      // A to X delivery when X's replay missed
  localparam int QUEUE_DELAY = 20;         // memory latency in the waiting_ports variants
  localparam int QUEUE_BLOCKS = 40;        // misses sent by each streaming port
  localparam int QUEUE_LEAD = 100;         // streaming cycles before the late port's miss
  localparam int QUEUE_LIMIT = 276 + 2 * QUEUE_DELAY;   // any wait in waiting_ports, derived there
  localparam int ORDER_GAP = 4;            // cycles between the waiting ports' requests in queue_order
  localparam int ORDER_HOLD = 100;         // fills held back after the last of them, beyond the 64-cycle window
  localparam int ORDER_LIMIT = 400;        // fill release to the last waiting port's miss at the memory
  localparam int SOLE_SPACING = 150;       // idle cycles after each fill in sole_waiter
  localparam int SOLE_SETTLE = 40;         // cycles for a replay to reach MISS_COUNT in sole_waiter
  localparam int DROP_LIMIT = 300;         // acceptance to delivery behind a head that cannot return
  localparam int REPLAY_DELAY = 100;       // memory latency in enable_replay's directed scenario
  localparam int REPLAY_WRITE_EDGE = 25;   // FORMAT_ENABLE = 0x5 from port 1's first accept
  localparam int REPLAY_RESTORE_EDGE = 462;   // FORMAT_ENABLE = 0x7 again
  localparam int REPLAY_LIMIT = 2 * (276 + 2 * REPLAY_DELAY);   // any wait there, derived at enable_replay
  localparam int CHURN_DELAY = 60;         // longest memory latency in enable_churn
  localparam int CHURN_LIMIT = 276 + 2 * CHURN_DELAY + 6 * LOCK_LIFETIME;   // any wait there, derived at enable_churn

  // CLOCKS AND RESETS
  real tex_period = 1.0;
  real fab_period = 2.5;
  real fab_stretch = 0.0;             // added once to the next fabric half period
  real tex_stretch = 0.0;             // added once to the next texture half period
  realtime last_tex_edge = 0;
  logic clk_tex = 1'b0;
  logic clk_fab = 1'b0;
  logic rst_tex_n = 1'b0;
  logic rst_fab_n = 1'b0;

  // REQUEST AND TEXEL PORTS
  logic req_valid [PORTS];
  logic req_ready [PORTS];
  logic [33:0] req_addr [PORTS];
  logic [1:0] req_format [PORTS];
  logic [15:0] req_pos [PORTS];
  logic txl_valid [PORTS];
  logic [255:0] txl_data [PORTS];

  // MISS AND FILL PORTS
  logic miss_valid [2];
  logic miss_ready [2];
  logic [33:0] miss_addr [2];
  logic fill_valid [2];
  logic fill_ready [2];
  logic [127:0] fill_data [2];

  // AHB-LITE
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hready;
  logic hready_low = 1'b0;            // another slave's wait state, seen by this one
  logic ahb_hresp;
  int ahb_errors;

  // SCAN
  logic scan_en = 1'b0;
  logic [71:0] scan_in = '0;
  logic [71:0] scan_out;

  anatase_bcd dut (
    .clk_tex(clk_tex),
    .rst_tex_n(rst_tex_n),
    .clk_fab(clk_fab),
    .rst_fab_n(rst_fab_n),
    .req0_valid(req_valid[0]),
    .req0_ready(req_ready[0]),
    .req0_addr(req_addr[0]),
    .req0_format(req_format[0]),
    .req0_pos(req_pos[0]),
    .req1_valid(req_valid[1]),
    .req1_ready(req_ready[1]),
    .req1_addr(req_addr[1]),
    .req1_format(req_format[1]),
    .req1_pos(req_pos[1]),
    .req2_valid(req_valid[2]),
    .req2_ready(req_ready[2]),
    .req2_addr(req_addr[2]),
    .req2_format(req_format[2]),
    .req2_pos(req_pos[2]),
    .req3_valid(req_valid[3]),
    .req3_ready(req_ready[3]),
    .req3_addr(req_addr[3]),
    .req3_format(req_format[3]),
    .req3_pos(req_pos[3]),
    .txl0_valid(txl_valid[0]),
    .txl0_data(txl_data[0]),
    .txl1_valid(txl_valid[1]),
    .txl1_data(txl_data[1]),
    .txl2_valid(txl_valid[2]),
    .txl2_data(txl_data[2]),
    .txl3_valid(txl_valid[3]),
    .txl3_data(txl_data[3]),
    .miss0_valid(miss_valid[0]),
    .miss0_ready(miss_ready[0]),
    .miss0_addr(miss_addr[0]),
    .miss1_valid(miss_valid[1]),
    .miss1_ready(miss_ready[1]),
    .miss1_addr(miss_addr[1]),
    .fill0_valid(fill_valid[0]),
    .fill0_ready(fill_ready[0]),
    .fill0_data(fill_data[0]),
    .fill1_valid(fill_valid[1]),
    .fill1_ready(fill_ready[1]),
    .fill1_data(fill_data[1]),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  assign ahb_hready = ahb_hreadyout && !hready_low;

  // MEMORY MODELS
  int memory_ready_percent [2] = '{100, 100};
  int memory_delay_min [2] = '{4, 4};
  int memory_delay_max [2] = '{12, 12};
  logic memory_hold [2] = '{1'b0, 1'b0};
  int memory_spacing [2] = '{0, 0};
  int memory_outstanding [2];
  int memory_accepted [2];
  int memory_delivered [2];
  int memory_dropped [2];

  for (genvar m = 0; m < 2; m++) begin : g_memory
    bcd_tb_memory #(
      .INDEX(m)
    ) memory (
      .clk(clk_tex),
      .rst_n(rst_tex_n),
      .miss_valid(miss_valid[m]),
      .miss_ready(miss_ready[m]),
      .miss_addr(miss_addr[m]),
      .fill_valid(fill_valid[m]),
      .fill_ready(fill_ready[m]),
      .fill_data(fill_data[m]),
      .ready_percent(memory_ready_percent[m]),
      .delay_min(memory_delay_min[m]),
      .delay_max(memory_delay_max[m]),
      .hold(memory_hold[m]),
      .fill_spacing(memory_spacing[m]),
      .outstanding(memory_outstanding[m]),
      .accepted(memory_accepted[m]),
      .delivered(memory_delivered[m]),
      .dropped(memory_dropped[m])
    );
  end

  bcd_tb_ahb ahb (
    .clk(clk_fab),
    .rst_n(rst_fab_n),
    .hsel(ahb_hsel),
    .haddr(ahb_haddr),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hsize(ahb_hsize),
    .hburst(ahb_hburst),
    .hprot(ahb_hprot),
    .hwdata(ahb_hwdata),
    .hrdata(ahb_hrdata),
    .hreadyout(ahb_hreadyout),
    .hresp(ahb_hresp),
    .errors(ahb_errors)
  );

  // STIMULUS AND SCOREBOARD STATE
  typedef struct {
    logic [33:0] address;
    logic [1:0] format;
    logic [15:0] position;
    int gap;                          // idle cycles before it is presented
    bit measure;
    bit given;                        // texels given, not taken from the vectors
    logic [255:0] texels;
  } request_t;

  typedef struct {
    logic [33:0] address;
    logic [1:0] format;
    logic [15:0] position;
    logic [255:0] texels;
    logic [255:0] decoded;            // the texels with the format enabled
    bit bypass;
    bit either;                       // enable bit changed while outstanding
    bit learn;                        // no reference: the first delivery sets it
    bit measure;
    longint accepted;
  } expect_t;

  request_t stimulus [PORTS][$];
  expect_t pending [PORTS][$];
  int gap_left [PORTS] = '{-1, -1, -1, -1};
  bit requested [logic [33:0]];
  int misses_of [logic [33:0]];       // misses accepted by the memory, by address
  logic [63:0] learned [logic [39:0]];   // {address, format, texel}
  bit unique_misses = 1'b1;           // no address outstanding twice at the memory
  bit miss_was_waiting [2] = '{1'b0, 1'b0};
  logic [33:0] miss_waiting_address [2];
  bit used_address [logic [33:0]];
  int vectors_by_format [4][$];       // four rows: Verilator mishandles a queue array of three

  string test_name = "workload";
  longint cycle = 0;
  int failures = 0;
  int latency_bound = 2000;           // acceptance to delivery, in texture cycles
  int cycle_limit = 100000;
  logic [2:0] enable_model = 3'b111;
  int reset_low = 0;
  bit reset_seen = 1'b0;              // outputs are judged once a reset has acted
  int fabric_reset_low = 0;
  int fabric_reset_high = 99;          // fabric edges since rst_fab_n rose
  bit exact_latency = 1'b0;           // every response at the hit latency

  // FORMAT_ENABLE writes under traffic
  // A request accepted or outstanding while a write is under way may see the old or the new value
  // of each bit (interface specification, Where requests meet).
  bit enable_moving = 1'b0;           // write from enable_model to enable_next under way
  logic [2:0] enable_next = 3'b111;
  longint enable_address_cycle = -1;  // texture cycle of the last FORMAT_ENABLE write's address phase

  // statistics
  int accepted_count [PORTS] = '{0, 0, 0, 0};
  int delivered_count [PORTS] = '{0, 0, 0, 0};
  int slice_hits = 0;                 // delivered non-bypass responses since the texture reset
  int bypass_count = 0;
  int longest_wait [PORTS] = '{0, 0, 0, 0};
  int longest_gap [PORTS] = '{0, 0, 0, 0};    // cycles without a delivery while a request waits
  longint last_delivery [PORTS] = '{0, 0, 0, 0};
  int measured_latency_min = 1 << 30;
  int measured_latency_max = 0;
  int measured_responses = 0;
  longint measure_first [PORTS] = '{-1, -1, -1, -1};
  longint measure_last [PORTS] = '{-1, -1, -1, -1};
  int measure_accepted [PORTS] = '{0, 0, 0, 0};
  int fill_ties = 0;
  int either_decoded = 0;             // responses across an enable change
  int either_zero = 0;
  int either_unknown = 0;             // of those, all-zero decoded texels (hit unknown)
  int learned_checks = 0;
  int crossed_fills = 0;
  longint miss_time [2][$];
  logic [33:0] miss_queue [2][$];
  longint first_fill [logic [33:0]];   // by address, kept across invalidates

  typedef struct {
    logic [33:0] address;
    longint accepted;
    longint delivered;
    logic [255:0] texels;
  } delivery_t;

  delivery_t deliveries [PORTS][$];
  bit log_deliveries = 1'b0;

  // Test loops take their bounds from variables, so Verilator keeps them as
  // loops. Unrolled, the test code grows to a C++ file that takes minutes to
  // compile.
  int port_count = PORTS;
  int slice_count = 8;
  int loop_offset = 0;

  function automatic int loop_bound(int count);
    return count + loop_offset;
  endfunction

  // REPORTING
  function automatic void fail(string message);
    failures++;
    $display("ERROR %0t cycle %0d: %s", $realtime, cycle, message);
  endfunction

  task automatic finish_bench();
    if (ahb_errors > 0) begin
      failures += ahb_errors;
    end
    $display("SUMMARY test=%s cycles=%0d accepted=%0d/%0d/%0d/%0d delivered=%0d/%0d/%0d/%0d misses=%0d/%0d dropped=%0d/%0d zero-texel=%0d repeat-checked=%0d failures=%0d",
             test_name, cycle, accepted_count[0], accepted_count[1], accepted_count[2], accepted_count[3],
             delivered_count[0], delivered_count[1], delivered_count[2], delivered_count[3],
             memory_accepted[0], memory_accepted[1], memory_dropped[0], memory_dropped[1], bypass_count, learned_checks,
             failures);
    if (failures == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $error("%0d check(s) failed in test %s", failures, test_name);
      $finish;
    end
  endtask

  // VECTOR AND ADDRESS CHOICE
  function automatic int pick_vector(int format);
    if (format < 0) begin
      format = $urandom_range(2, 0);
    end
    return vectors_by_format[format][$urandom_range(vectors_by_format[format].size() - 1, 0)];
  endfunction

  function automatic logic [33:0] fresh_block(int vector, int slice, int set);
    logic [33:0] address;
    do begin
      address = make_address(vector, slice, set, 16'($urandom));
    end while (used_address.exists(address));
    used_address[address] = 1'b1;
    return address;
  endfunction

  function automatic logic [15:0] random_position();
    logic [3:0] corner;
    if ($urandom_range(1, 0) == 1) begin
      corner = 4'($urandom_range(2, 0)) | (4'($urandom_range(2, 0)) << 2);
      return {corner + 4'd5, corner + 4'd4, corner + 4'd1, corner};
    end
    return 16'($urandom);
  endfunction

  function automatic logic [1:0] format_of(logic [33:0] address);
    return vector_format[vector_of(address)][1:0];
  endfunction

  function automatic void send(int port, logic [33:0] address, int gap = 0, bit measure = 1'b0,
                               int format = -1, int position = -1);
    request_t request;
    request.address = address;
    request.format = format < 0 ? format_of(address) : 2'(format);
    request.position = position < 0 ? random_position() : 16'(position);
    request.gap = gap;
    request.measure = measure;
    request.given = 1'b0;
    request.texels = '0;
    stimulus[port].push_back(request);
  endfunction

  function automatic void send_given(int port, logic [33:0] address, logic [1:0] format, logic [15:0] position,
                                     logic [255:0] texels, int gap = 0);
    request_t request;
    request.address = address;
    request.format = format;
    request.position = position;
    request.gap = gap;
    request.measure = 1'b0;
    request.given = 1'b1;
    request.texels = texels;
    stimulus[port].push_back(request);
  endfunction

  // Four requests that cover all sixteen texels in a random order.
  function automatic void send_all_texels(int port, logic [33:0] address, int gap = 0);
    int order [16];
    for (int i = 0; i < loop_bound(16); i++) begin
      order[i] = i;
    end
    order.shuffle();
    for (int r = 0; r < loop_bound(4); r++) begin
      send(port, address, r == 0 ? gap : 0, 1'b0, -1,
           order[4*r+3] << 12 | order[4*r+2] << 8 | order[4*r+1] << 4 | order[4*r]);
    end
  endfunction

  function automatic bit miss_unfilled(logic [33:0] address);
    for (int m = 0; m < 2; m++) begin
      foreach (miss_queue[m][i]) begin
        if (miss_queue[m][i] == address) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // TEXTURE CLOCK PROCESS
  // Responses are checked, then requests are handed over. A request counts
  // as accepted at the edge where valid and ready are both sampled high, so a
  // hit accepted at edge e is seen here at edge e+8 and is 7 cycles late.
  always @(posedge clk_tex) begin
    cycle++;
    last_tex_edge = $realtime;

    // RESPONSES
    for (int p = 0; p < port_count; p++) begin
      if (txl_valid[p] && reset_seen) begin
        if (pending[p].size() == 0) begin
          fail($sformatf("port %0d texel response with no request outstanding", p));
        end else begin
          expect_t head;
          int latency;
          bit unknown;
          head = pending[p].pop_front();
          latency = int'(cycle - head.accepted) - 1;
          delivered_count[p]++;

          // response across an enable change
          unknown = head.either && !head.learn && head.decoded == '0;
          if (head.either) begin
            if (unknown) begin
              either_unknown++;
            end else if (txl_data[p] === '0) begin
              either_zero++;
              head.bypass = 1'b1;
              head.learn = 1'b0;
              head.texels = '0;
            end else begin
              either_decoded++;
            end
          end
          if (head.bypass) begin
            bypass_count++;
          end else if (!unknown) begin
            slice_hits++;
          end
          if (latency > longest_wait[p]) begin
            longest_wait[p] = latency;
          end
          if (cycle - (head.accepted > last_delivery[p] ? head.accepted : last_delivery[p]) > longest_gap[p]) begin
            longest_gap[p] = int'(cycle - (head.accepted > last_delivery[p] ? head.accepted : last_delivery[p]));
          end
          last_delivery[p] = cycle;
          if (log_deliveries) begin
            deliveries[p].push_back('{head.address, head.accepted, cycle, txl_data[p]});
          end
          if (head.learn) begin
            for (int j = 0; j < 4; j++) begin
              logic [39:0] key;
              key = {head.address, head.format, head.position[4*j +: 4]};
              if (!learned.exists(key)) begin
                learned[key] = txl_data[p][64*j +: 64];
              end else begin
                learned_checks++;
              end
              head.texels[64*j +: 64] = learned[key];
            end
          end
          if (txl_data[p] !== head.texels) begin
            fail($sformatf("port %0d texels of address 0x%09x format %0d position 0x%04x (vector %0d): expected %064x seen %064x",
                           p, head.address, head.format, head.position, vector_of(head.address), head.texels,
                           txl_data[p]));
          end
          if (head.measure) begin
            measured_responses++;
            if (latency < measured_latency_min) begin
              measured_latency_min = latency;
            end
            if (latency > measured_latency_max) begin
              measured_latency_max = latency;
            end
          end
          if ((exact_latency || head.measure) && latency != HIT_LATENCY) begin
            fail($sformatf("port %0d address 0x%09x format %0d delivered %0d cycles after acceptance, expected %0d",
                           p, head.address, head.format, latency, HIT_LATENCY));
          end
        end
      end
      if (pending[p].size() > 0 && cycle - pending[p][0].accepted > longint'(latency_bound)) begin
        fail($sformatf("port %0d request for address 0x%09x accepted at cycle %0d not delivered within %0d cycles",
                       p, pending[p][0].address, pending[p][0].accepted, latency_bound));
        finish_bench();
      end
    end

    // MISSES
    for (int m = 0; m < 2; m++) begin
      if (miss_was_waiting[m] && rst_tex_n && reset_low == 0 && (!miss_valid[m] || miss_addr[m] != miss_waiting_address[m])) begin
        fail($sformatf("miss port %0d withdrew or changed address 0x%09x before it was accepted", m,
                       miss_waiting_address[m]));
      end
      miss_was_waiting[m] = miss_valid[m] && !miss_ready[m] && rst_tex_n;
      miss_waiting_address[m] = miss_addr[m];
      if (miss_valid[m] && miss_ready[m] && reset_seen) begin
        if (!requested.exists(miss_addr[m])) begin
          fail($sformatf("miss port %0d sent address 0x%09x that no request since the texture reset asked for",
                         m, miss_addr[m]));
        end
        if (unique_misses && miss_unfilled(miss_addr[m])) begin
          fail($sformatf("miss port %0d sent address 0x%09x while a miss for it is still unfilled", m, miss_addr[m]));
        end
        miss_time[m].push_back(cycle);
        miss_queue[m].push_back(miss_addr[m]);
        if (misses_of.exists(miss_addr[m])) begin
          misses_of[miss_addr[m]]++;
        end else begin
          misses_of[miss_addr[m]] = 1;
        end
      end
    end

    // FILLS
    if (fill_valid[0] && fill_valid[1] && miss_queue[0].size() > 0 && miss_queue[1].size() > 0) begin
      if (slice_of(miss_queue[0][0]) == slice_of(miss_queue[1][0])) begin
        fill_ties++;
      end
    end
    for (int m = 0; m < 2; m++) begin
      if (fill_valid[m] && fill_ready[m] && miss_queue[m].size() > 0) begin
        int other;
        other = 1 - m;
        if (miss_queue[other].size() > 0 && miss_time[other][0] < miss_time[m][0]
            && slice_of(miss_queue[other][0]) == slice_of(miss_queue[m][0])) begin
          crossed_fills++;
        end
        if (!first_fill.exists(miss_queue[m][0])) begin
          first_fill[miss_queue[m][0]] = cycle;
        end
        void'(miss_queue[m].pop_front());
        void'(miss_time[m].pop_front());
      end
    end

    // REQUESTS
    for (int p = 0; p < PORTS; p++) begin
      if (req_valid[p] && req_ready[p]) begin
        expect_t entry;
        request_t head;
        head = stimulus[p].pop_front();
        entry.address = head.address;
        entry.format = head.format;
        entry.position = head.position;
        entry.either = head.format != FORMAT_RESERVED && enable_moving
                       && enable_next[head.format] != enable_model[head.format];
        entry.bypass = !entry.either && (head.format == FORMAT_RESERVED || !enable_model[head.format]);
        entry.measure = head.measure;
        entry.accepted = cycle;
        entry.decoded = head.given ? head.texels
                                   : expected_texels(vector_of(head.address), head.format, head.position, 1'b1);
        entry.texels = entry.bypass ? '0 : entry.decoded;
        entry.learn = !head.given && !entry.bypass
                      && vector_format[vector_of(head.address)] != {2'b00, head.format};
        if (!entry.bypass) begin
          requested[head.address] = 1'b1;
        end
        pending[p].push_back(entry);
        accepted_count[p]++;
        if (pending[p].size() > 16) begin
          fail($sformatf("port %0d accepted a request with 16 already unretired", p));
        end
        if (head.measure) begin
          if (measure_first[p] < 0) begin
            measure_first[p] = cycle;
          end
          measure_last[p] = cycle;
          measure_accepted[p]++;
        end
        gap_left[p] = -1;
      end
      if (!rst_tex_n) begin
        req_valid[p] <= 1'b0;
      end else if (!(req_valid[p] && !req_ready[p])) begin
        if (stimulus[p].size() == 0) begin
          req_valid[p] <= 1'b0;
        end else begin
          if (gap_left[p] < 0) begin
            gap_left[p] = stimulus[p][0].gap;
          end
          if (gap_left[p] > 0) begin
            gap_left[p]--;
            req_valid[p] <= 1'b0;
          end else begin
            req_valid[p] <= 1'b1;
            req_addr[p] <= stimulus[p][0].address;
            req_format[p] <= stimulus[p][0].format;
            req_pos[p] <= stimulus[p][0].position;
          end
        end
      end
    end

    // TEXTURE RESET
    if (!rst_tex_n) begin
      reset_low++;
      if (reset_low == RESET_GRACE) begin
        reset_seen = 1'b1;
        for (int p = 0; p < PORTS; p++) begin
          pending[p].delete();
        end
        requested.delete();
        miss_queue[0].delete();
        miss_queue[1].delete();
        miss_time[0].delete();
        miss_time[1].delete();
        slice_hits = 0;
      end

      // Outputs are sampled here one edge after they change, so the fill
      // ready that must be low after edge 5 is checked from edge 6 on.
      if (reset_low >= RESET_FILL_EDGE) begin
        for (int m = 0; m < 2; m++) begin
          if (fill_ready[m]) begin
            fail($sformatf("fill port %0d ready at texture edge %0d of the reset", m, reset_low));
          end
        end
      end
      if (reset_low >= RESET_PORT_EDGE) begin
        for (int p = 0; p < PORTS; p++) begin
          if (req_ready[p] || txl_valid[p]) begin
            fail($sformatf("port %0d ready %0d texel valid %0d at texture edge %0d of the reset", p, req_ready[p],
                           txl_valid[p], reset_low));
          end
        end
        for (int m = 0; m < 2; m++) begin
          if (miss_valid[m]) begin
            fail($sformatf("miss port %0d valid at texture edge %0d of the reset", m, reset_low));
          end
        end
      end
    end else begin
      reset_low = 0;
    end

    if (cycle > longint'(cycle_limit)) begin
      fail($sformatf("watchdog: test %s ran past %0d texture cycles", test_name, cycle_limit));
      finish_bench();
    end
    if (failures > 20) begin
      finish_bench();
    end
  end

  // FABRIC RESET CHECK
  always @(posedge clk_fab) begin
    if (!rst_fab_n) begin
      fabric_reset_low++;
      fabric_reset_high = 0;
      if (fabric_reset_low >= FABRIC_GRACE && ahb_hreadyout) begin
        fail($sformatf("hreadyout high at the fabric edge %0d after rst_fab_n fell", fabric_reset_low));
      end
    end else begin
      fabric_reset_low = 0;
      if (fabric_reset_high < 99) begin
        fabric_reset_high++;
      end
      if (fabric_reset_high <= 2 && ahb_hreadyout) begin
        fail($sformatf("hreadyout high at the fabric edge %0d after rst_fab_n rose", fabric_reset_high));
      end
    end
  end

  // FORMAT_ENABLE address phase
  always @(posedge clk_fab) begin
    if (ahb_hsel && ahb_htrans[1] && ahb_hready && ahb_hwrite && ahb_haddr == REG_FORMAT_ENABLE) begin
      enable_address_cycle = cycle;
    end
  end

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      req_valid[p] = 1'b0;
      req_addr[p] = '0;
      req_format[p] = '0;
      req_pos[p] = '0;
    end
  end

  // WAITING
  function automatic bit traffic_busy();
    for (int p = 0; p < port_count; p++) begin
      if (stimulus[p].size() > 0 || pending[p].size() > 0 || req_valid[p]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic wait_traffic(int limit = 50000);
    int waited;
    waited = 0;
    while (traffic_busy()) begin
      @(posedge clk_tex);
      waited++;
      if (waited > limit) begin
        fail($sformatf("traffic did not drain in %0d cycles (pending %0d/%0d/%0d/%0d)", limit, pending[0].size(),
                       pending[1].size(), pending[2].size(), pending[3].size()));
        finish_bench();
      end
    end
  endtask

  // Traffic done, every miss filled and the decoders quiet.
  task automatic wait_quiet(int settle = 100);
    int waited;
    wait_traffic();
    waited = 0;
    while (memory_outstanding[0] > 0 || memory_outstanding[1] > 0 || miss_valid[0] || miss_valid[1]) begin
      @(posedge clk_tex);
      waited++;
      if (waited > 20000) begin
        fail($sformatf("misses still open after the traffic drained (%0d/%0d unfilled)", memory_outstanding[0],
                       memory_outstanding[1]));
        finish_bench();
      end
    end
    repeat (settle) @(posedge clk_tex);
  endtask

  // REGISTER ACCESS
  // Writes to FORMAT_ENABLE, and of 1 to INVALIDATE, are held until they are in force.
  task automatic register_write(logic [11:0] address, logic [31:0] data);
    logic error;
    int allowed;
    if (address == REG_FORMAT_ENABLE || (address == REG_INVALIDATE && data[0]))
      allowed = WRITE_WAIT_LIMIT;
    else if (address == REG_INVALIDATE)
      allowed = ZERO_WRITE_WAITS;
    else
      allowed = 0;
    ahb.write(address, data, error);
    if (error) begin
      fail($sformatf("AHB write 0x%03x = 0x%08x got ERROR", address, data));
    end else if (ahb.result_waits > allowed) begin
      fail($sformatf("AHB write 0x%03x = 0x%08x took %0d wait states", address, data, ahb.result_waits));
    end
  endtask

  task automatic register_expect(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    logic error;
    ahb.read(address, data, error);
    if (error) begin
      fail($sformatf("AHB read 0x%03x (%s) got ERROR", address, what));
    end else if (data !== expected) begin
      fail($sformatf("AHB read 0x%03x (%s): expected 0x%08x seen 0x%08x", address, what, expected, data));
    end else if (ahb.result_waits > (address < REG_HIT_COUNT ? 0 : COUNTER_WAIT_LIMIT)) begin
      fail($sformatf("AHB read 0x%03x (%s) took %0d wait states", address, what, ahb.result_waits));
    end
  endtask

  task automatic register_read(logic [11:0] address, output logic [31:0] data);
    logic error;
    ahb.read(address, data, error);
    if (error) begin
      fail($sformatf("AHB read 0x%03x got ERROR", address));
    end else if (ahb.result_waits > COUNTER_WAIT_LIMIT) begin
      fail($sformatf("AHB read 0x%03x took %0d wait states", address, ahb.result_waits));
    end
  endtask

  // New enables are used once they have crossed into the texture domain.
  task automatic set_enables(logic [2:0] value);
    register_write(REG_FORMAT_ENABLE, {29'd0, value});
    repeat (3) @(posedge clk_fab);
    repeat (12) @(posedge clk_tex);
    enable_model = value;
  endtask

  // The model takes the new value a tenth of a period after the first clk_tex edge behind the
  // write, because a request accepted from the next cycle on must see it.
  task automatic enable_write(logic [2:0] value);
    enable_next = value;
    enable_moving = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < pending[p].size(); i++) begin
        if (!pending[p][i].either && pending[p][i].format != FORMAT_RESERVED
            && value[pending[p][i].format] == pending[p][i].bypass) begin
          pending[p][i].either = 1'b1;
          pending[p][i].bypass = 1'b0;
          pending[p][i].texels = pending[p][i].decoded;
          requested[pending[p][i].address] = 1'b1;
        end
      end
    end
    register_write(REG_FORMAT_ENABLE, {29'd0, value});
    @(posedge clk_tex);
    #(tex_period * 0.1);
    enable_model = value;
    enable_moving = 1'b0;
  endtask

  task automatic invalidate_all();
    register_write(REG_INVALIDATE, 32'h1);
    wait_invalidate();
  endtask

  task automatic wait_invalidate();
    logic [31:0] data;
    int polls;
    polls = 0;
    do begin
      register_read(REG_INVALIDATE, data);
      polls++;
      if (polls > 200) begin
        fail("invalidate still pending after 200 reads");
        return;
      end
    end while (data[0]);
  endtask

  task automatic check_counters(int hits, int misses, int conflicts, string what);
    register_expect(REG_HIT_COUNT, 32'(hits), {what, " HIT_COUNT"});
    if (misses >= 0) begin
      register_expect(REG_MISS_COUNT, 32'(misses), {what, " MISS_COUNT"});
    end
    if (conflicts >= 0) begin
      register_expect(REG_CONFLICT_COUNT, 32'(conflicts), {what, " CONFLICT_COUNT"});
    end
  endtask

  // RESET CONTROL
  // Reset pins move a third of a texture period after an edge, away from
  // either clock's edges.
  task automatic texture_reset(int cycles);
    @(posedge clk_tex);
    #(tex_period * 0.3);
    rst_tex_n = 1'b0;
    repeat (cycles) @(posedge clk_tex);
    #(tex_period * 0.3);
    rst_tex_n = 1'b1;
  endtask

  task automatic wait_ready(int limit = 200);
    int waited;
    waited = 0;
    while (!(req_ready[0] && req_ready[1] && req_ready[2] && req_ready[3])) begin
      @(posedge clk_tex);
      waited++;
      if (waited > limit) begin
        fail("request ports not ready after reset");
        finish_bench();
      end
    end
  endtask

  // WARM BLOCKS
  logic [33:0] warm [8][$];

  // Blocks on distinct sets of every slice, each fetched once over all ports.
  task automatic warm_up(int per_slice, int format = -1);
    int port;
    int sets [64];
    port = 0;
    for (int s = 0; s < slice_count; s++) begin
      for (int i = 0; i < loop_bound(64); i++) begin
        sets[i] = i;
      end
      sets.shuffle();
      for (int b = 0; b < per_slice; b++) begin
        logic [33:0] address;
        address = fresh_block(pick_vector(format), s, sets[b]);
        warm[s].push_back(address);
        send(port, address, 0);
        port = (port + 1) % PORTS;
      end
    end
    wait_quiet();
  endtask

  function automatic logic [33:0] warm_block(int slice);
    return warm[slice][$urandom_range(warm[slice].size() - 1, 0)];
  endfunction

  function automatic logic [33:0] warm_block_of_format(int format);
    logic [33:0] candidates [$];
    for (int s = 0; s < slice_count; s++) begin
      foreach (warm[s][i]) begin
        if (format_of(warm[s][i]) == 2'(format)) begin
          candidates.push_back(warm[s][i]);
        end
      end
    end
    if (candidates.size() == 0) begin
      return warm_block(0);
    end
    return candidates[$urandom_range(candidates.size() - 1, 0)];
  endfunction

  // Port p sends its k-th request to slice (2p + k) mod 8, so the four ports
  // use four different slices every cycle.
  task automatic send_conflict_free(int count, bit measure);
    for (int k = 0; k < count; k++) begin
      for (int p = 0; p < port_count; p++) begin
        send(p, warm_block((2 * p + k) % 8), 0, measure);
      end
    end
  endtask

  // TESTS
  task automatic test_workload();
    int count;
    logic [31:0] conflicts_before;
    logic [31:0] misses_before;
    logic [31:0] conflicts_after;
    logic [31:0] misses_after;
    int fills_before;
    longint first;
    longint last;
    int total;
    real rate;
    if (!$value$plusargs("requests=%d", count)) begin
      count = 3000;
    end
    warm_up(8);

    // MEASURED WINDOW
    register_read(REG_CONFLICT_COUNT, conflicts_before);
    register_read(REG_MISS_COUNT, misses_before);
    fills_before = memory_accepted[0] + memory_accepted[1];
    send_conflict_free(count, 1'b1);
    wait_traffic();
    register_read(REG_CONFLICT_COUNT, conflicts_after);
    register_read(REG_MISS_COUNT, misses_after);
    if (conflicts_after != conflicts_before || misses_after != misses_before) begin
      fail($sformatf("conflict-free hits changed CONFLICT_COUNT %0d -> %0d, MISS_COUNT %0d -> %0d", conflicts_before,
                     conflicts_after, misses_before, misses_after));
    end
    if (memory_accepted[0] + memory_accepted[1] != fills_before) begin
      fail("conflict-free hits sent misses");
    end

    // FIGURES
    first = measure_first[0];
    last = measure_last[0];
    total = 0;
    for (int p = 0; p < port_count; p++) begin
      if (measure_first[p] < first) begin
        first = measure_first[p];
      end
      if (measure_last[p] > last) begin
        last = measure_last[p];
      end
      total += measure_accepted[p];
    end
    rate = real'(total) / (real'(PORTS) * real'(last - first + 1));
    if (measured_responses != PORTS * count) begin
      fail($sformatf("%0d measured responses, expected %0d", measured_responses, PORTS * count));
    end
    if (measured_latency_max > LATENCY_LIMIT || measured_latency_min != HIT_LATENCY) begin
      fail($sformatf("hit latency %0d..%0d cycles", measured_latency_min, measured_latency_max));
    end
    if (total != PORTS * int'(last - first + 1)) begin
      fail($sformatf("%0d requests accepted in a window of %0d cycles on %0d ports", total, last - first + 1, PORTS));
    end
    $display("FIGURE hit_latency_cycles %0d", measured_latency_max);
    $display("FIGURE hit_requests_per_port_cycle %0.4f", rate);
  endtask

  // CACHE MODEL
  // With one block in flight per port and every port on slices of its own,
  // each access is a hit or a miss that the bench can predict: a set keeps
  // its two most recently used blocks.
  logic [33:0] resident [512][$];      // slice and set, least recently used first
  int model_misses = 0;

  function automatic void model_access(logic [33:0] address);
    int row;
    row = 64 * int'(slice_of(address)) + int'(address[8:3]);
    foreach (resident[row][i]) begin
      if (resident[row][i] == address) begin
        resident[row].delete(i);
        resident[row].push_back(address);
        return;
      end
    end
    if (resident[row].size() == 2) begin
      void'(resident[row].pop_front());
    end
    resident[row].push_back(address);
    model_misses++;
  endfunction

  task automatic serial_port(int port, logic [33:0] blocks [$], bit all_texels);
    foreach (blocks[i]) begin
      model_access(blocks[i]);
      if (all_texels) begin
        send_all_texels(port, blocks[i], $urandom_range(1, 0));
      end else begin
        send(port, blocks[i], $urandom_range(1, 0));
      end
      while (stimulus[port].size() > 0 || pending[port].size() > 0 || req_valid[port]) begin
        @(posedge clk_tex);
      end
    end
  endtask

  task automatic serial_pass(logic [33:0] blocks [4][$], bit all_texels, string what);
    fork
      serial_port(0, blocks[0], all_texels);
      serial_port(1, blocks[1], all_texels);
      serial_port(2, blocks[2], all_texels);
      serial_port(3, blocks[3], all_texels);
    join
    wait_quiet(20);
    check_counters(slice_hits, model_misses, 0, what);
  endtask

  // Every reference vector decoded in every slice, all sixteen texels each,
  // then two looks at a sample with the misses counted against the cache
  // model.
  task automatic test_modes();
    int order [VECTORS];
    logic [33:0] blocks [4][$];
    logic [33:0] sample [4][$];
    int decoded;
    memory_delay_min = '{2, 2};
    memory_delay_max = '{16, 10};
    memory_ready_percent = '{80, 80};
    for (int v = 0; v < VECTORS; v++) begin
      order[v] = v;
    end
    decoded = 0;
    for (int slice = 0; slice < slice_count; slice++) begin
      order.shuffle();
      for (int i = 0; i < VECTORS; i++) begin
        if (vector_format[order[i]] < 3) begin
          blocks[slice / 2].push_back(fresh_block(order[i], slice, $urandom_range(63, 0)));
          decoded++;
        end
      end
    end
    serial_pass(blocks, 1'b1, "first pass");
    for (int p = 0; p < port_count; p++) begin
      blocks[p].shuffle();
      for (int i = 0; i < 128; i++) begin
        sample[p].push_back(blocks[p][i]);
      end
    end
    for (int pass = 0; pass < loop_bound(2); pass++) begin
      serial_pass(sample, 1'b0, "later pass");
      for (int p = 0; p < port_count; p++) begin
        sample[p].shuffle();
      end
    end
    $display("modes: %0d blocks decoded, %0d misses", decoded, model_misses);
  endtask

  // Random traffic with misses, evictions and fills returning out of order
  // across the two fill ports, with invalidates in mid-traffic.
  task automatic test_fills();
    logic [33:0] blocks [$];
    for (int i = 0; i < loop_bound(64); i++) begin
      blocks.push_back(fresh_block(pick_vector(-1), 5, $urandom_range(7, 0)));
    end
    for (int i = 0; i < loop_bound(64); i++) begin
      blocks.push_back(fresh_block(pick_vector(-1), $urandom_range(7, 0), $urandom_range(63, 0)));
    end

    unique_misses = 1'b0;

    // slow port 0, fast port 1
    memory_delay_min = '{20, 0};
    memory_delay_max = '{60, 6};
    memory_ready_percent = '{70, 70};
    for (int p = 0; p < port_count; p++) begin
      for (int k = 0; k < 500; k++) begin
        send(p, blocks[$urandom_range(blocks.size() - 1, 0)], $urandom_range(3, 0) == 0 ? $urandom_range(3, 1) : 0);
      end
    end
    wait_traffic();

    // fast port 0, slow port 1, two invalidates under traffic
    memory_delay_min = '{0, 20};
    memory_delay_max = '{6, 60};
    for (int p = 0; p < port_count; p++) begin
      for (int k = 0; k < 200; k++) begin
        send(p, blocks[$urandom_range(blocks.size() - 1, 0)], $urandom_range(3, 0) == 0 ? $urandom_range(3, 1) : 0,
             1'b0, $urandom_range(9, 0) == 0 ? $urandom_range(2, 0) : -1);
      end
    end
    repeat (300) @(posedge clk_tex);
    invalidate_all();
    repeat (400) @(posedge clk_tex);
    invalidate_all();
    wait_traffic();

    // both ports random, often not ready
    memory_delay_min = '{0, 0};
    memory_delay_max = '{40, 40};
    memory_ready_percent = '{40, 60};
    for (int p = 0; p < port_count; p++) begin
      for (int k = 0; k < 400; k++) begin
        send(p, blocks[$urandom_range(blocks.size() - 1, 0)], $urandom_range(1, 0), 1'b0,
             $urandom_range(19, 0) == 0 ? FORMAT_RESERVED : -1);
      end
    end
    wait_quiet();
    $display("fills: %0d fills overtook an older miss of their slice on the other port", crossed_fills);
    if (crossed_fills == 0) begin
      fail("no fill overtook an older miss of the same slice on the other port");
    end
  endtask

  // One pair-B slice's misses spread over both miss ports, fills held back
  // and then released back to back on both fill ports.
  task automatic test_fill_pressure();
    int rounds;
    memory_delay_min = '{0, 0};
    memory_delay_max = '{0, 0};
    memory_ready_percent = '{50, 50};
    for (int p = 0; p < port_count; p++) begin
      for (int b = 0; b < loop_bound(24); b++) begin
        logic [33:0] address;
        address = fresh_block(pick_vector(-1), 6, $urandom_range(63, 0));
        send(p, address, 0);
        send(p, address, 0);
      end
    end
    rounds = 0;
    while (traffic_busy()) begin
      memory_hold = '{1'b1, 1'b1};
      repeat (40) @(posedge clk_tex);
      memory_hold = '{1'b0, 1'b0};
      repeat (8) @(posedge clk_tex);
      rounds++;
      if (rounds > 400) begin
        fail("fill pressure traffic did not drain");
        finish_bench();
      end
    end
    wait_quiet();

    // both fill ports free running on two pair-B slices
    for (int p = 0; p < port_count; p++) begin
      for (int b = 0; b < loop_bound(16); b++) begin
        send(p, fresh_block(pick_vector(-1), b % 2 == 0 ? 6 : 3, $urandom_range(63, 0)), 0);
      end
    end
    wait_quiet();
    $display("fill_pressure: misses %0d/%0d, %0d cycles with both fill heads on one slice", memory_accepted[0],
             memory_accepted[1], fill_ties);
    if (memory_accepted[0] == 0 || memory_accepted[1] == 0 || fill_ties == 0) begin
      fail("fills of one slice never met on both fill ports");
    end
  endtask

  // Hits every cycle to a column-0 and a column-2 slice while both slices
  // install fills, then mixed and crowded traffic.
  task automatic test_conflicts();
    logic [33:0] hot [2][$];
    logic [33:0] cold [2][$];
    bit hot_set [2][64];
    int slices [2] = '{0, 2};
    memory_delay_min = '{1, 1};
    memory_delay_max = '{4, 4};
    for (int c = 0; c < loop_bound(2); c++) begin
      for (int b = 0; b < loop_bound(4); b++) begin
        int set;
        set = $urandom_range(63, 0);
        hot_set[c][set] = 1'b1;
        hot[c].push_back(fresh_block(pick_vector(-1), slices[c], set));
        send(b, hot[c][b], 0);
      end
    end
    wait_quiet();
    for (int c = 0; c < loop_bound(2); c++) begin
      for (int b = 0; b < loop_bound(40); b++) begin
        int set;
        do begin
          set = $urandom_range(63, 0);
        end while (hot_set[c][set]);
        cold[c].push_back(fresh_block(pick_vector(-1), slices[c], set));
      end
    end

    // hits on ports 0 and 1, fills for ports 2 and 3
    for (int k = 0; k < 800; k++) begin
      send(0, hot[0][$urandom_range(3, 0)], 0);
      send(1, hot[1][$urandom_range(3, 0)], 0);
    end
    for (int b = 0; b < loop_bound(40); b++) begin
      for (int r = 0; r < loop_bound(3); r++) begin
        send(2, cold[0][b], 0);
        send(3, cold[1][b], 0);
      end
    end
    wait_quiet();
    $display("conflicts: longest waits %0d/%0d/%0d/%0d cycles", longest_wait[0], longest_wait[1], longest_wait[2],
             longest_wait[3]);

    // all ports over both columns of both rows, hits and misses
    for (int p = 0; p < port_count; p++) begin
      for (int k = 0; k < 300; k++) begin
        int slice;
        slice = (k % 2 == 0 ? 0 : 2) + ($urandom_range(1, 0) == 1 ? 4 : 0);
        if ($urandom_range(3, 0) == 0 || slice >= 4) begin
          send(p, fresh_block(pick_vector(-1), slice, $urandom_range(63, 0)), 0);
        end else begin
          send(p, hot[slice / 2][$urandom_range(3, 0)], 0);
        end
      end
    end
    wait_quiet();

    // four ports crowding one slice
    longest_wait = '{0, 0, 0, 0};
    for (int k = 0; k < 150; k++) begin
      for (int p = 0; p < port_count; p++) begin
        send(p, hot[1][$urandom_range(3, 0)], 0);
      end
    end
    wait_quiet();
    $display("conflicts: crowded slice longest waits %0d/%0d/%0d/%0d cycles", longest_wait[0], longest_wait[1],
             longest_wait[2], longest_wait[3]);
    for (int p = 0; p < port_count; p++) begin
      if (longest_wait[p] > SHARED_WAIT_LIMIT) begin
        fail($sformatf("port %0d waited %0d cycles on a shared slice", p, longest_wait[p]));
      end
    end
  endtask

  // One port alternating pair A and pair B slices with idle cycles between,
  // then every port on its own pair A and pair B slice.
  task automatic test_pairs();
    int pair_a [4] = '{0, 1, 4, 5};
    int pair_b [4] = '{2, 3, 6, 7};
    warm_up(4);
    exact_latency = 1'b1;
    for (int port = 0; port < port_count; port += 3) begin
      for (int k = 0; k < 240; k++) begin
        int gap;
        gap = (k / 2) % 4;
        if (k % 2 == 1) begin
          send(port, warm_block(pair_b[$urandom_range(3, 0)]), gap);
        end else if (k % 6 == 4) begin
          send(port, warm_block(pair_a[$urandom_range(3, 0)]), gap, 1'b0, FORMAT_RESERVED);
        end else begin
          send(port, warm_block(pair_a[$urandom_range(3, 0)]), gap);
        end
      end
      wait_traffic();
    end
    for (int k = 0; k < 300; k++) begin
      for (int p = 0; p < port_count; p++) begin
        send(p, warm_block(k % 2 == 0 ? pair_a[p] : pair_b[p]), $urandom_range(2, 0) == 0 ? $urandom_range(3, 1) : 0);
      end
    end
    wait_traffic();
    exact_latency = 1'b0;
  endtask

  function automatic int miss_port_of(logic [33:0] address);
    for (int m = 0; m < 2; m++) begin
      foreach (miss_queue[m][i]) begin
        if (miss_queue[m][i] == address) begin
          return m;
        end
      end
    end
    return -1;
  endfunction

  // A line installed for a port must outlive the next fill of its set until
  // that port has looked it up, even when the set's other line was used last.
  // Ports 2 and 3 keep line Y the most recently used while the fills of A
  // (port 0) and B (port 1) arrive spacing cycles apart. The second fill
  // must evict Y, so the first of A and B is fetched exactly once.
  task automatic locked_install(int slice, int spacing);
    logic [33:0] line_y;
    logic [33:0] line_a;
    logic [33:0] line_b;
    logic [33:0] first;
    int port_a;
    int port_b;
    int set;
    int waited;
    set = $urandom_range(63, 0);
    line_y = fresh_block(pick_vector(-1), slice, set);
    line_a = fresh_block(pick_vector(-1), slice, set);
    line_b = fresh_block(pick_vector(-1), slice, set);
    memory_delay_min = '{0, 0};
    memory_delay_max = '{0, 0};
    memory_ready_percent = '{100, 100};
    send(2, line_y, 0);
    wait_quiet(20);

    for (int k = 0; k < 100; k++) begin
      send(2, line_y, 0);
      send(3, line_y, 0);
    end
    repeat (10) @(posedge clk_tex);
    memory_hold = '{1'b1, 1'b1};
    send(0, line_a, 0);
    send(1, line_b, 0);
    waited = 0;
    while (miss_port_of(line_a) < 0 || miss_port_of(line_b) < 0) begin
      @(posedge clk_tex);
      waited++;
      if (waited > 500) begin
        fail($sformatf("slice %0d: misses for two new blocks never reached the memory", slice));
        memory_hold = '{1'b0, 1'b0};
        return;
      end
    end
    port_a = miss_port_of(line_a);
    port_b = miss_port_of(line_b);
    if (port_a == port_b) begin
      first = miss_queue[port_a][0];
      memory_spacing[port_a] = spacing;
      memory_hold[port_a] = 1'b0;
    end else begin
      first = line_a;
      memory_hold[port_a] = 1'b0;
      while (miss_port_of(line_a) >= 0) begin
        @(posedge clk_tex);
      end
      repeat (spacing) @(posedge clk_tex);
      memory_hold[port_b] = 1'b0;
    end
    wait_quiet(20);
    memory_spacing = '{0, 0};
    if (misses_of[first] != 1) begin
      fail($sformatf("slice %0d set %0d: block 0x%09x fetched %0d times with the next fill %0d cycles later",
                     slice, set, first, misses_of[first], spacing));
    end
  endtask

  // Four ports cycling through four blocks of one set of one slice.
  task automatic test_one_set();
    int slices [4] = '{5, 6, 1, 3};
    for (int slice = 0; slice < slice_count; slice++) begin
      for (int spacing = 0; spacing < 24; spacing += 6) begin
        locked_install(slice, spacing);
      end
    end
    foreach (slices[i]) begin
      logic [33:0] blocks [4];
      int set;
      set = $urandom_range(63, 0);
      for (int b = 0; b < loop_bound(4); b++) begin
        blocks[b] = fresh_block(pick_vector(-1), slices[i], set);
      end
      longest_wait = '{0, 0, 0, 0};
      longest_gap = '{0, 0, 0, 0};

      // fills back to back on the first two slices, spread on the others
      memory_delay_min = '{i < 2 ? 0 : 2, i < 2 ? 0 : 2};
      memory_delay_max = '{i < 2 ? 0 : 20, i < 2 ? 0 : 20};
      memory_ready_percent = '{i < 2 ? 100 : 80, i < 2 ? 100 : 80};
      for (int r = 0; r < loop_bound(40); r++) begin
        for (int p = 0; p < port_count; p++) begin
          send(p, blocks[(p + r) % 4], 0);
        end
      end
      wait_quiet();
      $display("one_set: slice %0d set %0d longest waits %0d/%0d/%0d/%0d cycles, longest without progress %0d/%0d/%0d/%0d",
               slices[i], set, longest_wait[0], longest_wait[1], longest_wait[2], longest_wait[3], longest_gap[0],
               longest_gap[1], longest_gap[2], longest_gap[3]);
      for (int p = 0; p < port_count; p++) begin
        if (longest_gap[p] > SET_GAP_LIMIT) begin
          fail($sformatf("port %0d went %0d cycles without a delivery on one set of slice %0d", p, longest_gap[p],
                         slices[i]));
        end
      end
    end
  endtask

  task automatic expect_error(logic write, logic [11:0] address, logic [2:0] size, string what,
                              logic [1:0] trans = 2'b10, logic select = 1'b1);
    logic [31:0] data;
    logic error;
    logic aborted;
    ahb.transfer(write, address, size, 32'hFFFF_FFFF, data, error, aborted, 1'b0, trans, select);
    if (!error) begin
      fail($sformatf("%s: no ERROR response", what));
    end
  endtask

  task automatic expect_okay(logic write, logic [11:0] address, logic [2:0] size, string what,
                             logic [1:0] trans, logic select);
    logic [31:0] data;
    logic error;
    logic aborted;
    ahb.transfer(write, address, size, 32'h0000_0000, data, error, aborted, 1'b0, trans, select);
    if (error || aborted) begin
      fail($sformatf("%s: ERROR response", what));
    end
  endtask

  // Registers, responses and counters against their definitions.
  task automatic test_registers();
    logic [33:0] block;

    // RESET VALUES
    register_expect(REG_FORMAT_ENABLE, 32'h7, "FORMAT_ENABLE reset");
    register_expect(REG_INVALIDATE, 32'h0, "INVALIDATE reset");
    register_expect(REG_STATUS, 32'h1, "STATUS after reset");
    check_counters(0, 0, 0, "reset");

    // READ AND WRITE
    register_write(REG_FORMAT_ENABLE, 32'hFFFF_FFFD);
    register_expect(REG_FORMAT_ENABLE, 32'h5, "FORMAT_ENABLE written 0xFFFFFFFD");
    register_write(REG_FORMAT_ENABLE, 32'h2);
    register_expect(REG_FORMAT_ENABLE, 32'h2, "FORMAT_ENABLE written 2");
    register_write(12'h00C, 32'hFFFF_FFFF);
    register_write(12'h01C, 32'hFFFF_FFFF);
    register_write(12'hFFC, 32'hFFFF_FFFF);
    register_expect(12'h00C, 32'h0, "unmapped 0x00C");
    register_expect(12'h01C, 32'h0, "unmapped 0x01C");
    register_expect(12'h020, 32'h0, "unmapped 0x020");
    register_expect(12'hFFC, 32'h0, "unmapped 0xFFC");
    register_expect(REG_FORMAT_ENABLE, 32'h2, "FORMAT_ENABLE after unmapped writes");

    // READ-ONLY REGISTERS
    register_write(REG_STATUS, 32'hFFFF_FFFF);
    register_write(REG_HIT_COUNT, 32'h0000_1234);
    register_write(REG_MISS_COUNT, 32'h0000_1234);
    register_write(REG_CONFLICT_COUNT, 32'h0000_1234);
    register_write(REG_INVALIDATE, 32'hFFFF_FFFE);
    register_expect(REG_STATUS, 32'h1, "STATUS after writes");
    register_expect(REG_INVALIDATE, 32'h0, "INVALIDATE after a write of 0 to bit 0");
    check_counters(0, 0, 0, "after writes to the counters");

    // ERROR RESPONSES
    expect_error(1'b1, REG_FORMAT_ENABLE, 3'b000, "byte write");
    expect_error(1'b1, REG_FORMAT_ENABLE, 3'b001, "halfword write");
    expect_error(1'b0, REG_STATUS, 3'b000, "byte read");
    expect_error(1'b0, REG_HIT_COUNT, 3'b011, "doubleword counter read");
    expect_error(1'b1, 12'h002, 3'b010, "misaligned write");
    expect_error(1'b0, 12'h011, 3'b010, "misaligned counter read");
    register_expect(REG_FORMAT_ENABLE, 32'h2, "FORMAT_ENABLE after refused writes");

    // IDLE AND UNSELECTED TRANSFERS
    expect_okay(1'b1, REG_FORMAT_ENABLE, 3'b010, "idle write", 2'b00, 1'b1);
    expect_okay(1'b1, REG_FORMAT_ENABLE, 3'b010, "unselected write", 2'b10, 1'b0);
    expect_okay(1'b1, REG_FORMAT_ENABLE, 3'b000, "idle byte write", 2'b00, 1'b1);
    register_expect(REG_FORMAT_ENABLE, 32'h2, "FORMAT_ENABLE after idle writes");
    expect_okay(1'b1, REG_FORMAT_ENABLE, 3'b010, "busy write", 2'b01, 1'b1);
    register_expect(REG_FORMAT_ENABLE, 32'h2, "FORMAT_ENABLE after a BUSY write");
    expect_okay(1'b1, REG_FORMAT_ENABLE, 3'b010, "sequential write", 2'b11, 1'b1);
    register_expect(REG_FORMAT_ENABLE, 32'h0, "FORMAT_ENABLE after a SEQ write of 0");
    register_write(REG_FORMAT_ENABLE, 32'h2);

    // an address phase offered only while hready is low must not act
    @(negedge clk_fab);
    hready_low = 1'b1;
    ahb.offer(1'b1, REG_FORMAT_ENABLE);
    @(negedge clk_fab);
    ahb.withdraw(32'h5);
    hready_low = 1'b0;
    repeat (2) @(posedge clk_fab);
    register_expect(REG_FORMAT_ENABLE, 32'h2, "FORMAT_ENABLE after a write offered with hready low");
    set_enables(3'b111);
    register_expect(REG_FORMAT_ENABLE, 32'h7, "FORMAT_ENABLE written 7");

    // ONE MISS, THEN HITS ON ONE PORT
    memory_delay_min = '{30, 30};
    memory_delay_max = '{30, 30};
    block = fresh_block(pick_vector(-1), 3, $urandom_range(63, 0));
    for (int k = 0; k < loop_bound(8); k++) begin
      send(0, block, 0);
    end
    wait_quiet();
    check_counters(8, 1, 0, "one miss and seven hits");

    // THREE PORTS ON ONE SLICE IN ONE CYCLE
    for (int p = 0; p < loop_bound(3); p++) begin
      send(p, block, 0);
    end
    wait_quiet();
    check_counters(11, 1, 3, "three ports on one slice");

    // BYPASS IS NOT A HIT
    send(1, block, 0, 1'b0, FORMAT_RESERVED);
    wait_quiet();
    check_counters(11, 1, 3, "reserved format request");

    // INVALIDATE
    unique_misses = 1'b0;
    register_write(REG_INVALIDATE, 32'h1);
    register_expect(REG_STATUS, 32'h3, "STATUS just after the invalidate write");
    invalidate_all();
    register_expect(REG_STATUS, 32'h1, "STATUS after invalidate");
    send(2, block, 0);
    wait_quiet();
    check_counters(12, 2, 3, "request after invalidate");

    // INVALIDATE UNDER A STREAM OF HITS
    // The invalidate lands at one edge, so the stream misses once and the
    // block is fetched once, whatever that edge is. An invalidate that acts
    // again a few cycles later discards the refetch and costs a second miss.
    stream_across_invalidate(block);

    // REUSE RIGHT AFTER AN INVALIDATE
    // Every access after the first must hit.
    invalidate_all();
    reuse_after_invalidate(fresh_block(pick_vector(-1), 6, $urandom_range(63, 0)), "a new block");
    register_write(REG_INVALIDATE, 32'h1);
    register_write(REG_INVALIDATE, 32'h1);
    wait_invalidate();
    reuse_after_invalidate(block, "an invalidated block after two invalidates");

    // BACK-TO-BACK INVALIDATES
    for (int i = 0; i < loop_bound(4); i++) begin
      invalidate_pair(i);
    end

    // COUNTER READ CUT BY A TEXTURE RESET
    // The read is in its handshake when the reset asserts. The counters
    // must read 0 after the reset and then count again.
    counter_read_across_reset();
    for (int k = 0; k < loop_bound(5); k++) begin
      send(3, block, 0);
    end
    wait_quiet();
    check_counters(5, 1, 0, "one miss and five hits after a texture reset");
  endtask

  // The second write is accepted at the edge that completes the first, while
  // the first handshake is still open, so it queues a second invalidate.
  // Block B is requested as the first write completes. The fabric clock
  // then pauses for PAIR_PAUSE ns, so the queued invalidate cannot land
  // before B is installed, which would otherwise take longer than the gap
  // between the two landings. One texture half period, stretch_edges fabric
  // edges after the pause, is stretched to move the acknowledge of the
  // second handshake by one fabric edge against the request.
  task automatic invalidate_pair(int stretch_edges);
    logic [33:0] early;
    logic [33:0] between;
    logic error;
    logic second_error;
    int start;
    int early_fetched;
    int between_fetched;
    int delivered;
    int second_waits;
    longint first_done;
    longint second_done;
    longint between_delivered;
    longint pause_end;

    early = fresh_block(pick_vector(-1), 0, $urandom_range(63, 0));
    between = fresh_block(pick_vector(-1), 1, $urandom_range(63, 0));
    send(1, early, 0);
    wait_quiet(20);
    early_fetched = misses_of[early];
    memory_delay_min = '{0, 0};
    memory_delay_max = '{0, 0};

    // TWO WRITES, B BETWEEN THEM
    start = ahb.completed;
    delivered = delivered_count[0];
    between_delivered = -1;
    fork
      ahb.write_pair(REG_INVALIDATE, 32'h1, REG_INVALIDATE, 32'h1, error, second_error);
      begin
        wait (ahb.completed != start);
        first_done = cycle;
        fab_stretch = PAIR_PAUSE;
        offer_now(0, between, format_of(between), 16'h3210);
        @(posedge clk_fab);
        pause_end = cycle;
        if (delivered_count[0] != delivered) begin
          between_delivered = last_delivery[0];
        end
        repeat (stretch_edges) @(posedge clk_fab);
        tex_stretch = PAIR_STRETCH;
      end
    join
    second_done = cycle;
    second_waits = ahb.result_waits;
    if (between_delivered < 0 && delivered_count[0] != delivered) begin
      between_delivered = last_delivery[0];
    end
    between_fetched = misses_of.exists(between) ? misses_of[between] : 0;
    offer_now(1, early, format_of(early), 16'h3210);
    offer_now(2, between, format_of(between), 16'h3210);

    // PENDING UNTIL THE SECOND HANDSHAKE ENDS
    register_expect(REG_INVALIDATE, 32'h1, "INVALIDATE right after the queued write");
    wait_invalidate();
    wait_quiet(20);

    $display("invalidate_pair: %0d and %0d wait states, B requested at cycle %0d and delivered at %0d, fabric paused until %0d, second write done at %0d",
             ahb.first_waits, second_waits, first_done, between_delivered, pause_end, second_done);
    if (error || second_error) begin
      fail("invalidate_pair: ERROR response to an INVALIDATE write");
    end
    if (ahb.first_waits > INVALIDATE_WAITS) begin
      fail($sformatf("invalidate_pair: first write took %0d wait states", ahb.first_waits));
    end
    if (misses_of[early] != early_fetched + 1) begin
      fail($sformatf("invalidate_pair: block 0x%09x cached before both writes fetched %0d more times, expected 1",
                     early, misses_of[early] - early_fetched));
    end

    // B came in before the fabric clock resumed, so before the second request rose.
    if (between_delivered < 0 || between_delivered > pause_end) begin
      fail($sformatf("invalidate_pair: block B delivered at cycle %0d, not before the fabric clock resumed at %0d",
                     between_delivered, pause_end));
    end else if (misses_of[between] != between_fetched + 1) begin
      fail($sformatf("invalidate_pair: block B 0x%09x, installed between the two invalidates, fetched %0d more times after the second write, expected 1",
                     between, misses_of[between] - between_fetched));
    end
    memory_delay_min = '{4, 4};
    memory_delay_max = '{12, 12};
  endtask

  task automatic stream_across_invalidate(logic [33:0] address);
    logic [31:0] misses_before;
    logic [31:0] misses_after;
    int fetched;
    send(1, address, 0);
    wait_quiet(20);
    register_read(REG_MISS_COUNT, misses_before);
    fetched = misses_of.exists(address) ? misses_of[address] : 0;
    for (int k = 0; k < 120; k++) begin
      send(1, address, 0);
    end
    repeat (20) @(posedge clk_tex);
    register_write(REG_INVALIDATE, 32'h1);
    wait_invalidate();
    if (stimulus[1].size() == 0) begin
      fail("bench: the request stream ended before the invalidate completed");
    end
    wait_quiet(20);
    register_read(REG_MISS_COUNT, misses_after);
    if (misses_after != misses_before + 1 || misses_of[address] != fetched + 1) begin
      fail($sformatf("stream across one invalidate: MISS_COUNT went from %0d to %0d and the block was fetched %0d times, expected one miss and one fetch",
                     misses_before, misses_after, misses_of[address] - fetched));
    end
  endtask

  task automatic reuse_after_invalidate(logic [33:0] address, string what);
    logic [31:0] misses_before;
    logic [31:0] misses_after;
    register_read(REG_MISS_COUNT, misses_before);
    send(0, address, 0);
    for (int k = 0; k < loop_bound(5); k++) begin
      send(0, address, 8);
    end
    wait_quiet(20);
    register_read(REG_MISS_COUNT, misses_after);
    if (misses_after != misses_before + 1) begin
      fail($sformatf("%s used right after an invalidate: MISS_COUNT went from %0d to %0d, expected one miss", what,
                     misses_before, misses_after));
    end
  endtask

  task automatic counter_read_across_reset();
    logic [31:0] data;
    logic error;
    @(negedge clk_fab);
    fork
      ahb.read(REG_HIT_COUNT, data, error);
      begin
        @(posedge clk_fab);
        @(posedge clk_fab);
        #(0.3);
        rst_tex_n = 1'b0;
      end
    join
    if (!error) begin
      fail($sformatf("counter read with the texture reset asserted in its handshake ended OKAY with 0x%08x", data));
    end
    repeat (20) @(posedge clk_tex);
    #(tex_period * 0.3);
    rst_tex_n = 1'b1;
    wait_ready();
    repeat (4) @(posedge clk_fab);
    register_expect(REG_STATUS, 32'h1, "STATUS after the texture reset");
    check_counters(0, 0, 0, "right after a texture reset");
  endtask

  // Reset pin and AHB address phase timing for the counter read: the address
  // phase is sampled at the fabric edge 1 ns after the texture reset asserts.
  task automatic reset_during_counter_read();
    logic [31:0] data;
    logic error;
    @(negedge clk_fab);
    fork
      begin
        @(posedge clk_fab);
        #(fab_period - 1.0);
        rst_tex_n = 1'b0;
      end
      ahb.read(REG_MISS_COUNT, data, error);
    join
    if (!error) begin
      fail($sformatf("counter read 1 ns after the texture reset asserted ended OKAY with 0x%08x", data));
    end
  endtask

  // Texture reset with misses outstanding on both ports.
  task automatic test_reset_tex();
    logic [33:0] cold [$];
    logic [31:0] data;
    logic error;
    int waited;
    warm_up(2);
    set_enables(3'b011);
    unique_misses = 1'b0;

    // misses outstanding on both ports
    memory_delay_min = '{60, 60};
    memory_delay_max = '{90, 90};
    memory_ready_percent = '{50, 50};
    for (int p = 0; p < port_count; p++) begin
      for (int b = 0; b < loop_bound(6); b++) begin
        logic [33:0] address;
        address = fresh_block(pick_vector($urandom_range(1, 0)), $urandom_range(7, 0), $urandom_range(63, 0));
        cold.push_back(address);
        send(p, address, 0);
        send(p, warm_block($urandom_range(7, 0)), 0);
      end
    end
    waited = 0;
    while (memory_outstanding[0] == 0 || memory_outstanding[1] == 0) begin
      @(posedge clk_tex);
      waited++;
      if (waited > 1000) begin
        fail("misses never outstanding on both miss ports");
        finish_bench();
      end
    end

    // a miss waiting on each miss port as the reset asserts
    memory_ready_percent = '{0, 0};
    waited = 0;
    while (!(miss_valid[0] && miss_valid[1])) begin
      @(posedge clk_tex);
      waited++;
      if (waited > 200) begin
        fail("no miss waiting on both miss ports");
        finish_bench();
      end
    end
    repeat (5) @(posedge clk_tex);
    reset_during_counter_read();
    memory_ready_percent = '{50, 50};

    // requests waiting for the end of the reset, a disabled format first on port 3
    for (int p = 0; p < port_count; p++) begin
      stimulus[p].delete();
      if (p == 3) begin
        send(p, warm_block(p), 0, 1'b0, FORMAT_BC7);
      end
      send(p, cold[p], 0);
      send(p, warm_block(p), 0);
      send(p, warm_block(p + 4), 0, 1'b0, FORMAT_BC7);
    end
    repeat (12) @(posedge clk_tex);
    register_expect(REG_STATUS, 32'h0, "STATUS during texture reset");
    register_write(REG_INVALIDATE, 32'h1);
    ahb.read(REG_HIT_COUNT, data, error);
    if (!error) begin
      fail("counter read during texture reset ended OKAY");
    end
    memory_delay_min = '{2, 2};
    memory_delay_max = '{10, 10};
    @(posedge clk_tex);
    #(tex_period * 0.3);
    rst_tex_n = 1'b1;
    @(posedge clk_tex);
    #(tex_period * 0.1);
    for (int p = 0; p < port_count; p++) begin
      if (!req_valid[p]) begin
        fail($sformatf("port %0d request not presented in the first cycle after the texture reset", p));
      end
    end
    wait_ready();
    wait_invalidate();
    register_expect(REG_STATUS, 32'h1, "STATUS after texture reset");
    register_expect(REG_FORMAT_ENABLE, 32'h3, "FORMAT_ENABLE kept by texture reset");
    wait_quiet();
    $display("reset_tex: %0d/%0d misses dropped", memory_dropped[0], memory_dropped[1]);
    if (memory_dropped[0] == 0 || memory_dropped[1] == 0) begin
      fail("texture reset found no miss outstanding on a miss port");
    end
    for (int i = 0; i < cold.size(); i++) begin
      send(i % PORTS, cold[i], 0);
    end
    wait_quiet();

    // BC7 back on, reset under hit and fill traffic
    set_enables(3'b111);
    memory_delay_min = '{0, 0};
    memory_delay_max = '{3, 3};
    memory_ready_percent = '{100, 100};
    for (int p = 0; p < port_count; p++) begin
      for (int k = 0; k < 600; k++) begin
        if ($urandom_range(4, 0) == 0) begin
          send(p, fresh_block(pick_vector(-1), $urandom_range(7, 0), $urandom_range(63, 0)), 0);
        end else begin
          send(p, warm_block($urandom_range(7, 0)), 0);
        end
      end
    end
    for (int r = 0; r < loop_bound(3); r++) begin
      repeat ($urandom_range(250, 60)) @(posedge clk_tex);
      if (!traffic_busy()) begin
        fail("bench: texture traffic ended before a texture reset");
      end
      texture_reset($urandom_range(20, 10));
      wait_ready();
    end
    wait_quiet();
    check_counters(slice_hits, -1, -1, "after texture resets under traffic");
  endtask

  // Fabric reset under texture traffic and AHB traffic, then a write in
  // the first fabric cycle after the reset.
  task automatic test_reset_fab();
    logic [31:0] data;
    logic error;
    logic aborted;
    warm_up(3);
    set_enables(3'b110);

    // BC7 traffic only while the enables move
    for (int p = 0; p < port_count; p++) begin
      for (int k = 0; k < 300; k++) begin
        if ($urandom_range(5, 0) == 0) begin
          send(p, fresh_block(pick_vector(FORMAT_BC7), $urandom_range(7, 0), $urandom_range(63, 0)), 0);
        end else begin
          send(p, warm_block_of_format(FORMAT_BC7), 0);
        end
      end
    end
    for (int i = 0; i < loop_bound(4); i++) begin
      register_expect(REG_FORMAT_ENABLE, 32'h6, "FORMAT_ENABLE under traffic");
    end

    // fabric reset in the data phase of a counter read
    if (!traffic_busy()) begin
      fail("bench: texture traffic ended before the fabric reset");
    end
    fork
      ahb.transfer(1'b0, REG_HIT_COUNT, 3'b010, 32'h0, data, error, aborted);
      begin
        @(posedge clk_fab);
        @(posedge clk_fab);
        #(fab_period * 0.4);
        rst_fab_n = 1'b0;
      end
    join
    repeat (5) @(posedge clk_fab);
    #(fab_period * 0.4);
    rst_fab_n = 1'b1;
    ahb.write(REG_FORMAT_ENABLE, 32'h5, error, 1'b1);
    if (error) begin
      fail("FORMAT_ENABLE write in the first cycle after the fabric reset got ERROR");
    end
    register_expect(REG_FORMAT_ENABLE, 32'h5, "FORMAT_ENABLE written in the first cycle after the fabric reset");
    register_expect(REG_STATUS, 32'h1, "STATUS after fabric reset");
    repeat (12) @(posedge clk_tex);
    enable_model = 3'b101;
    wait_quiet();

    // enables seen by the texture domain
    for (int p = 0; p < port_count; p++) begin
      for (int k = 0; k < loop_bound(40); k++) begin
        int format;
        format = $urandom_range(2, 0);
        if (format == FORMAT_BC6H_SF16) begin
          send(p, warm_block($urandom_range(7, 0)), 0, 1'b0, format);
        end else begin
          send(p, warm_block_of_format(format), 0);
        end
      end
    end
    wait_quiet();

    // fabric reset alone under BC7 traffic brings the enables back to 7
    for (int p = 0; p < port_count; p++) begin
      for (int k = 0; k < 200; k++) begin
        send(p, warm_block_of_format(FORMAT_BC7), $urandom_range(1, 0));
      end
    end
    repeat (60) @(posedge clk_tex);
    if (!traffic_busy()) begin
      fail("bench: texture traffic ended before the fabric reset");
    end
    #(tex_period * 0.3);
    rst_fab_n = 1'b0;
    repeat (4) @(posedge clk_fab);
    #(fab_period * 0.4);
    rst_fab_n = 1'b1;
    register_expect(REG_FORMAT_ENABLE, 32'h7, "FORMAT_ENABLE after fabric reset");
    repeat (12) @(posedge clk_tex);
    enable_model = 3'b111;
    wait_quiet();
    for (int p = 0; p < port_count; p++) begin
      for (int k = 0; k < loop_bound(40); k++) begin
        send(p, warm_block($urandom_range(7, 0)), 0);
      end
    end
    wait_quiet();
  endtask

  // BC6H SIGNED -1
  // R and G interpolate to -1 at positions 0, 1, 5 and 6 and must read +0, not 0x8000, because
  // finish_unquantize sets the sign only on a nonzero scaled magnitude (BC6H Format, Direct3D 11
  // documentation, section Unquantization of Color Endpoints).
  localparam logic [127:0] MINUS_ONE_BLOCK = 128'h90f8096f443899161fffffffffffffef;
  localparam logic [63:0] MINUS_ONE_TEXEL = 64'h3c00ba2000000000;

  task automatic signed_minus_one();
    logic [33:0] blocks [8];
    for (int p = 0; p < port_count; p++) begin
      deliveries[p].delete();
    end
    log_deliveries = 1'b1;
    for (int s = 0; s < slice_count; s++) begin
      blocks[s] = fresh_block(pick_vector(FORMAT_BC6H_SF16), s, $urandom_range(63, 0));
      given_block[blocks[s]] = MINUS_ONE_BLOCK;
      send_given(0, blocks[s], FORMAT_BC6H_SF16, 16'h6510, {4{MINUS_ONE_TEXEL}});
      if (s == 0) begin
        wait_traffic();
      end
    end
    wait_traffic();
    log_deliveries = 1'b0;
    if (deliveries[0].size() != slice_count) begin
      fail($sformatf("signed_minus_one: %0d of %0d requests delivered", deliveries[0].size(), slice_count));
    end
    foreach (deliveries[0][i]) begin
      for (int j = 0; j < 4; j++) begin
        if (deliveries[0][i].texels[64*j +: 64] !== MINUS_ONE_TEXEL) begin
          fail($sformatf("signed_minus_one: slice %0d block 0x%09x format 1 texel %0d (position %0d) is 0x%016x, expected 0x%016x",
                         slice_of(deliveries[0][i].address), deliveries[0][i].address, j, (16'h6510 >> (4 * j)) & 15,
                         deliveries[0][i].texels[64*j +: 64], MINUS_ONE_TEXEL));
        end
      end
    end
    $display("signed_minus_one: %0d requests for positions 0, 1, 5 and 6, one in each slice", deliveries[0].size());
  endtask

  // Reserved and disabled formats, and formats that differ from the block,
  // return zero texels at the hit latency without a miss.
  task automatic test_formats();
    int fills_before;
    logic [2:0] settings [4] = '{3'b111, 3'b101, 3'b000, 3'b111};
    warm_up(4);
    exact_latency = 1'b1;
    fills_before = memory_accepted[0] + memory_accepted[1];
    foreach (settings[i]) begin
      set_enables(settings[i]);
      register_expect(REG_FORMAT_ENABLE, {29'd0, settings[i]}, "FORMAT_ENABLE");
      for (int k = 0; k < 150; k++) begin
        for (int p = 0; p < port_count; p++) begin
          logic [33:0] address;
          int format;
          address = warm_block((2 * p + k) % 8);
          format = format_of(address);
          case ($urandom_range(5, 0))
            0: format = FORMAT_RESERVED;
            1: format = enable_model[1] ? format : FORMAT_BC6H_SF16;
            2: begin
              if (enable_model == 3'b000) begin
                address = fresh_block(pick_vector(-1), $urandom_range(7, 0), $urandom_range(63, 0));
              end
            end
            default: ;
          endcase
          send(p, address, 0, 1'b0, format);
        end
      end
      wait_traffic();
    end
    exact_latency = 1'b0;
    if (memory_accepted[0] + memory_accepted[1] != fills_before) begin
      fail("zero-texel requests sent misses");
    end

    // one address cached in two formats, each line checked against itself
    unique_misses = 1'b0;
    for (int r = 0; r < loop_bound(6); r++) begin
      for (int p = 0; p < port_count; p++) begin
        for (int k = 0; k < loop_bound(20); k++) begin
          logic [33:0] address;
          address = warm_block($urandom_range(7, 0));
          send(p, address, 0, 1'b0, r % 2 == 0 ? $urandom_range(2, 0) : -1);
        end
      end
      wait_traffic();
    end
  endtask

  // Port 0 holds both ways of one set locked while it is stopped on another
  // slice, and port 1's fill for a third block of the set waits for a
  // victim. Port 0's replay hits both lines, which frees them, so port 1's
  // fill installs one decode later and its replay hits about 20 cycles after
  // port 0's second hit. Waiting for a lock to expire takes some 60.
  // The slice allocates its lowest free miss entry, so port 0's lines take
  // entries 0 and 1. With upper set, port 2 first takes entries 0 and 1
  // with two blocks of another set whose fills the memory keeps back, which
  // moves port 0's lines to entries 2 and 3. Port 1 then finds every entry
  // busy and gets one only once port 2's replay has freed its own locks.
  task automatic lock_release(int slice, int held_slice, bit upper);
    logic [33:0] held;
    logic [33:0] lines [3];
    logic [33:0] early [2];
    int set;
    int early_set;
    int held_port;
    int other;
    int fills_before;
    int misses_before;
    int waited;
    longint second_hit;

    // Locks left by earlier traffic expire, so every miss entry is free.
    repeat (LOCK_LIFETIME) @(posedge clk_tex);
    set = $urandom_range(63, 0);
    early_set = (set + $urandom_range(63, 1)) % 64;
    held = fresh_block(pick_vector(-1), held_slice, $urandom_range(63, 0));
    for (int b = 0; b < loop_bound(3); b++) begin
      lines[b] = fresh_block(pick_vector(-1), slice, set);
    end
    for (int b = 0; b < loop_bound(2); b++) begin
      early[b] = fresh_block(pick_vector(-1), slice, early_set);
    end
    memory_delay_min = '{0, 0};
    memory_delay_max = '{0, 0};
    memory_ready_percent = '{0, 0};
    send(0, held, 0);
    if (upper) begin
      send(2, early[0], 2);
      send(2, early[1], 0);
      send(0, lines[0], 4);
      send(1, lines[2], 10);
    end else begin
      send(0, lines[0], 2);
      send(1, lines[2], 6);
    end
    send(0, lines[1], 0);
    wait_cycles_until_miss(held, held_port);
    other = 1 - held_port;
    fills_before = memory_delivered[other];

    // FOUR BUSY ENTRIES
    // Port 2's misses and port 0's two lines go out on the other port in
    // entry order. No miss for port 1's block may follow while all four wait.
    if (upper) begin
      misses_before = memory_accepted[other];
      memory_hold[other] = 1'b1;
      memory_ready_percent[other] = 100;
      waited = 0;
      while (memory_accepted[other] < misses_before + 4 && waited < 200) begin
        @(posedge clk_tex);
        waited++;
      end
      repeat (20) @(posedge clk_tex);
      if (memory_accepted[other] != misses_before + 4 || miss_port_of(lines[2]) >= 0) begin
        fail($sformatf("slice %0d: %0d misses accepted with every miss entry busy, expected 4 without port 1's block",
                       slice, memory_accepted[other] - misses_before));
      end
      memory_hold[other] = 1'b0;
      wait_fills(other, fills_before + 4);
    end else begin
      memory_ready_percent[other] = 100;
      wait_fills(other, fills_before + 2);
    end
    memory_ready_percent[held_port] = 100;

    // DELIVERY AFTER THE RELEASE
    waited = 0;
    while (pending[0].size() > 0) begin
      @(posedge clk_tex);
      waited++;
      if (waited > 500) begin
        fail("port 0 replay of two locked lines not delivered");
        finish_bench();
      end
    end
    second_hit = last_delivery[0];
    while (pending[1].size() > 0 && cycle <= second_hit + longint'(RELEASE_LIMIT)) begin
      @(posedge clk_tex);
    end
    if (pending[1].size() > 0) begin
      fail($sformatf("slice %0d set %0d entries %0d and %0d: port 1 not delivered within %0d cycles of the hits that freed both locks",
                     slice, set, upper ? 2 : 0, upper ? 3 : 1, RELEASE_LIMIT));
    end else begin
      $display("lock_release: slice %0d entries %0d and %0d, port 1 delivered %0d cycles after port 0's second hit",
               slice, upper ? 2 : 0, upper ? 3 : 1, last_delivery[1] - second_hit);
    end
    memory_ready_percent = '{100, 100};
    wait_quiet(20);
  endtask

  // LOCKED LINES
  task automatic wait_cycles_until_miss(logic [33:0] address, output int port);
    int waited;
    waited = 0;
    port = -1;
    while (port < 0) begin
      @(posedge clk_tex);
      for (int m = 0; m < 2; m++) begin
        if (miss_valid[m] && miss_addr[m] == address) begin
          port = m;
        end
      end
      waited++;
      if (waited > 200) begin
        fail($sformatf("miss for address 0x%09x never offered", address));
        finish_bench();
      end
    end
  endtask

  task automatic wait_fills(int port, int count);
    int waited;
    waited = 0;
    while (memory_delivered[port] < count) begin
      @(posedge clk_tex);
      waited++;
      if (waited > 1000) begin
        fail($sformatf("fill port %0d returned %0d fills, expected %0d", port, memory_delivered[port], count));
        finish_bench();
      end
    end
  endtask

  // Port 0 misses on slice t and, before its rewind lands, on four blocks of
  // slice s, which take every miss entry of s. The miss of t is kept waiting
  // in its miss port's output register, so port 0 stays stopped and the four
  // lines stay locked for it. Port 1 then misses in s with every entry
  // locked and must be served once a lock is released. Only the lock
  // timeout frees an entry here, so every slice takes the role of s.
  task automatic all_locked(int slice_s);
    int slice_t;
    int sets [3];
    logic [33:0] held;
    logic [33:0] blocks [4];
    logic [33:0] fifth;
    logic [33:0] probes [4];
    logic [33:0] hit_blocks [4];
    int held_port;
    int other;
    int fills_before;
    int misses_before;
    int sent;
    longint first_fill;
    longint held_since;
    longint accepted;
    int pair_a [4] = '{0, 1, 4, 5};

    repeat (LOCK_LIFETIME) @(posedge clk_tex);
    do begin
      slice_t = pair_a[$urandom_range(3, 0)];
    end while (slice_t == slice_s);
    sets[0] = $urandom_range(63, 0);
    sets[1] = (sets[0] + $urandom_range(20, 1)) % 64;
    sets[2] = (sets[0] + $urandom_range(63, 21)) % 64;
    held = fresh_block(pick_vector(-1), slice_t, $urandom_range(63, 0));
    for (int b = 0; b < loop_bound(4); b++) begin
      blocks[b] = fresh_block(pick_vector(-1), slice_s, sets[b / 2]);
    end
    fifth = fresh_block(pick_vector(-1), slice_s, sets[2]);

    // FOUR LOCKED LINES FOR A STOPPED PORT
    memory_delay_min = '{0, 0};
    memory_delay_max = '{0, 0};
    memory_ready_percent = '{0, 0};
    send(0, held, 0);
    for (int b = 0; b < loop_bound(4); b++) begin
      send(0, blocks[b], b == 0 ? 1 : 0);
    end
    wait_cycles_until_miss(held, held_port);
    held_since = cycle;
    other = 1 - held_port;
    fills_before = memory_delivered[other];
    memory_ready_percent[other] = 100;
    wait_fills(other, fills_before + 1);
    first_fill = cycle;
    wait_fills(other, fills_before + 4);
    $display("all_locked: slice %0d held on miss port %0d, slice %0d fills at %0d..%0d", slice_t, held_port, slice_s,
             first_fill, cycle);

    // The fourth install follows the first by three decodes of 13 cycles.
    // Port 1 is looked up after it and well before the first lock expires.
    while (cycle < first_fill + longint'(ALL_LOCKED_SEND)) begin
      @(posedge clk_tex);
    end
    send(1, fifth, 0);
    while (pending[1].size() == 0) begin
      @(posedge clk_tex);
    end
    accepted = pending[1][0].accepted;
    while (pending[1].size() > 0 && cycle <= accepted + longint'(ALL_LOCKED_LIMIT) + 1) begin
      @(posedge clk_tex);
    end
    if (pending[1].size() > 0) begin
      fail($sformatf("port 1 request to slice %0d with every miss entry locked not delivered within %0d cycles",
                     slice_s, ALL_LOCKED_LIMIT));
    end else begin
      $display("all_locked: port 1 delivered %0d cycles after acceptance", last_delivery[1] - accepted - 1);
    end
    if (pending[0].size() != 5) begin
      fail($sformatf("port 0 delivered %0d requests while its first miss was still held", 5 - pending[0].size()));
    end

    // FOUR MISSES WITH EVERY ENTRY FREE
    // Port 0 is still stopped, but every lock has now expired or been
    // released by port 1's hit, so four misses in a row take all four
    // entries and leave at once. An entry whose lock outlived its timeout
    // would hold the fourth back until an install.
    for (int b = 0; b < loop_bound(4); b++) begin
      int set;
      do begin
        set = $urandom_range(63, 0);
      end while (set == sets[0] || set == sets[1] || set == sets[2]);
      probes[b] = fresh_block(pick_vector(-1), slice_s, set);
    end
    while (cycle < first_fill + longint'(ALL_FREE_SEND)) begin
      @(posedge clk_tex);
    end
    misses_before = memory_accepted[0] + memory_accepted[1];
    for (int b = 0; b < loop_bound(4); b++) begin
      send(1, probes[b], 0);
    end
    while (pending[1].size() == 0) begin
      @(posedge clk_tex);
    end
    accepted = pending[1][0].accepted;
    sent = 0;
    while (sent < 4 && cycle <= accepted + longint'(ALL_FREE_LIMIT)) begin
      @(posedge clk_tex);
      sent = memory_accepted[0] + memory_accepted[1] - misses_before;
    end
    if (sent < 4) begin
      fail($sformatf("slice %0d: %0d of four misses sent within %0d cycles with every lock expired", slice_s, sent,
                     ALL_FREE_LIMIT));
    end else begin
      $display("all_locked: four misses sent %0d cycles after acceptance with every lock expired", cycle - accepted);
    end
    while (cycle < held_since + 300) begin
      @(posedge clk_tex);
    end
    memory_ready_percent = '{100, 100};
    wait_quiet(20);

    // FOUR LOCKS RELEASED BY HITS
    // Port 2 misses on four blocks of slice s and then hits each of them in its replay, which
    // frees every entry long before the timeout. Port 3's four misses must then leave as above.
    repeat (LOCK_LIFETIME) @(posedge clk_tex);
    for (int b = 0; b < loop_bound(4); b++) begin
      hit_blocks[b] = fresh_block(pick_vector(-1), slice_s, (sets[0] + b) % 64);
      probes[b] = fresh_block(pick_vector(-1), slice_s, (sets[0] + 4 + b) % 64);
    end
    for (int b = 0; b < loop_bound(4); b++) begin
      send(2, hit_blocks[b], 0);
    end
    wait_traffic(500);
    misses_before = memory_accepted[0] + memory_accepted[1];
    for (int b = 0; b < loop_bound(4); b++) begin
      send(3, probes[b], 0);
    end
    while (pending[3].size() == 0) begin
      @(posedge clk_tex);
    end
    accepted = pending[3][0].accepted;
    sent = 0;
    while (sent < 4 && cycle <= accepted + longint'(ALL_FREE_LIMIT)) begin
      @(posedge clk_tex);
      sent = memory_accepted[0] + memory_accepted[1] - misses_before;
    end
    if (sent < 4) begin
      fail($sformatf("slice %0d: %0d of four misses sent within %0d cycles after hits released every lock", slice_s,
                     sent, ALL_FREE_LIMIT));
    end else begin
      $display("all_locked: four misses sent %0d cycles after acceptance with every lock released by a hit",
               cycle - accepted);
    end
    wait_quiet(20);
  endtask

  task automatic test_all_locked();
    for (int slice = 0; slice < slice_count; slice++) begin
      all_locked(slice);
    end

    // HIT RELEASE OF TWO LOCKS IN EVERY SLICE
    for (int slice = 0; slice < slice_count; slice++) begin
      lock_release(slice, (slice + 3) % 8, 1'b0);
      lock_release(slice, (slice + 3) % 8, 1'b1);
    end
  endtask

  // DROPPED HIT ON A LOCKED LINE
  // Port 2 misses on a block whose miss the memory does not take and then on
  // Y in set q of slice s, so Y installs locked for a port that cannot replay.
  // Port 0 misses on A in slice t and twice behind it on X in set q, and port
  // 3's fill W for set q waits for a victim while X is locked. A's install
  // restarts port 0 while X is decoded, and each step of the fill spacing
  // moves X's install one cycle later against that replay. In the first
  // variant whose replay of X misses, the install lands between the two X
  // lookups, so the second one hits and is dropped at the east. That hit
  // must not free X for W. Port 1 adds a second waiting fill once X is
  // fetched again.
  typedef struct {
    bit replay_missed;                // X delivered well behind A
    longint fill_lead;                // X's first fill against A's delivery
    int misses;                       // MISS_COUNT rise
    bit fill_waiting;                 // W filled before X was delivered
    bit back_to_back;                 // both X requests accepted in consecutive cycles
    int fetches;                      // misses of X accepted by the memory
  } replay_result_t;

  task automatic replay_lock(int slice_s, int slice_t, int slice_u, int spacing, output replay_result_t result);
    logic [33:0] held;
    logic [33:0] line_y;
    logic [33:0] line_x;
    logic [33:0] line_w [2];
    logic [33:0] block_a;
    logic [31:0] misses_before;
    logic [31:0] misses_after;
    int set;
    int held_port;
    int other;
    int waited;
    bit second_sent;

    repeat (LOCK_LIFETIME) @(posedge clk_tex);
    set = $urandom_range(63, 0);
    held = fresh_block(pick_vector(-1), slice_u, $urandom_range(63, 0));
    line_y = fresh_block(pick_vector(-1), slice_s, set);
    line_x = fresh_block(pick_vector(-1), slice_s, set);
    line_w[0] = fresh_block(pick_vector(-1), slice_s, set);
    line_w[1] = fresh_block(pick_vector(-1), slice_s, set);
    block_a = fresh_block(pick_vector(-1), slice_t, $urandom_range(63, 0));
    memory_delay_min = '{REPLAY_LATENCY, REPLAY_LATENCY};
    memory_delay_max = '{REPLAY_LATENCY, REPLAY_LATENCY};
    memory_ready_percent = '{0, 0};
    memory_spacing = '{0, 0};
    register_read(REG_MISS_COUNT, misses_before);
    for (int p = 0; p < port_count; p++) begin
      deliveries[p].delete();
    end
    log_deliveries = 1'b1;

    // LINE Y LOCKED FOR A STOPPED PORT
    send(2, held, 0);
    send(2, line_y, 0);
    wait_cycles_until_miss(held, held_port);
    other = 1 - held_port;
    memory_ready_percent[other] = 100;
    memory_spacing[other] = spacing;

    // TWO LOOKUPS OF X AROUND ITS INSTALL
    send(0, block_a, 0);
    send(0, line_x, 0);
    send(0, line_x, 0);
    send(3, line_w[0], 3);
    second_sent = 1'b0;
    waited = 0;
    while (stimulus[0].size() > 0 || pending[0].size() > 0 || req_valid[0]) begin
      @(posedge clk_tex);
      if (!second_sent && misses_of.exists(line_x) && misses_of[line_x] > 1) begin
        send(1, line_w[1], 0);
        second_sent = 1'b1;
      end
      waited++;
      if (waited > 1000) begin
        fail($sformatf("replay_lock: port 0 not served within 1000 cycles (slice %0d, spacing %0d)", slice_s, spacing));
        finish_bench();
      end
    end
    memory_ready_percent[held_port] = 100;
    wait_quiet(20);
    memory_spacing = '{0, 0};
    memory_ready_percent = '{100, 100};
    log_deliveries = 1'b0;
    register_read(REG_MISS_COUNT, misses_after);

    // WHAT THE PORTS SHOWED
    result = '{1'b0, 0, int'(misses_after - misses_before), 1'b0, 1'b0, misses_of[line_x]};
    if (deliveries[0].size() != 3 || deliveries[3].size() == 0 || !first_fill.exists(line_x)
        || !first_fill.exists(line_w[0])) begin
      fail($sformatf("replay_lock: slice %0d spacing %0d, %0d port 0 and %0d port 3 deliveries", slice_s, spacing,
                     deliveries[0].size(), deliveries[3].size()));
    end else begin
      result.replay_missed = deliveries[0][1].delivered - deliveries[0][0].delivered >= REPLAY_MISS_GAP;
      result.fill_lead = first_fill[line_x] - deliveries[0][0].delivered;
      result.fill_waiting = first_fill[line_w[0]] < deliveries[0][1].delivered;
      result.back_to_back = deliveries[0][2].accepted == deliveries[0][1].accepted + 1;
    end
    $display("replay_lock: slice %0d set %0d spacing %0d, X fetched %0d times, filled %0d cycles from A's delivery, delivered %0d after A, MISS_COUNT +%0d",
             slice_s, set, spacing, misses_of[line_x], result.fill_lead,
             deliveries[0].size() == 3 ? deliveries[0][1].delivered - deliveries[0][0].delivered : -1, result.misses);
    if (misses_of[line_x] > REFETCH_LIMIT) begin
      fail($sformatf("slice %0d set %0d: block X 0x%09x fetched %0d times with fill spacing %0d", slice_s, set, line_x,
                     misses_of[line_x], spacing));
    end
  endtask

  // The scenario counts as reached in a variant whose replay of X misses
  // while the variant one spacing earlier hit, with X's fill exactly one
  // cycle later against A's delivery. X's install then follows the first X
  // lookup of the replay by one cycle, which the second lookup sees. Every
  // slice takes the role of s in turn, with t in its own pair and u in the
  // other pair.
  task automatic test_replay_lock();
    replay_result_t previous;
    replay_result_t result;
    int reached;
    for (int slice = 0; slice < slice_count; slice++) begin
      reached = 0;
      for (int spacing = 0; spacing < REPLAY_SPACINGS; spacing++) begin
        replay_lock(slice, slice ^ 5, slice ^ 2, spacing, result);
        if (spacing > 0 && result.replay_missed && !previous.replay_missed
            && result.fill_lead == previous.fill_lead + 1 && result.misses > previous.misses
            && result.fill_waiting && result.back_to_back) begin
          reached++;
          $display("replay_lock: slice %0d spacing %0d, X installed between the two lookups of its replay", slice,
                   spacing);

          // The re-issued X returns long before the lock expires, so it must find X's line.
          if (result.fetches != 1) begin
            fail($sformatf("replay_lock: slice %0d spacing %0d, X fetched %0d times after its dropped hit, expected once",
                           slice, spacing, result.fetches));
          end
        end
        previous = result;
      end
      if (reached == 0) begin
        fail($sformatf("replay_lock: slice %0d, in no variant did X's install fall between the two X lookups of port 0's replay",
                       slice));
      end
    end
  endtask

  // WAITING PORTS
  // Three ports stream misses to new blocks of slice s, which keeps its four miss entries busy,
  // and the late port then misses on one more block of s. Each port takes the sets of its own
  // residue mod 4, so no fill waits for a victim. A waiting port is served after at most the
  // three ports ahead of it, and that bounds both the late port's latency and every port's
  // longest time without a delivery. The figures are the specification's, with D the memory
  // latency, counted for pair B (pair A looks up one edge sooner and answers one edge later):
  //   acceptance to the first lookup's result, 3 ports and 8 held slots first        16
  //   last install of the four entries busy at that lookup, 3 misses and 3
  //   decodes ahead                                                               D + 70
  //   its lock expires 64 later, the first of the four is free at least 39
  //   cycles before that, and from there the 3 ports ahead and the late port
  //   each need an 18-cycle replay (64 - 39 + 72)                                     97
  //   the late port's own allocation to install                                    D + 70
  //   replay after that install                                                       18
  //   replay result to the texel port, and the bench's sampling edge                   5
  task automatic waiting_ports(int slice_s, int late_port);
    logic [33:0] late;
    int base;
    int latency;
    longint accepted;

    repeat (LOCK_LIFETIME) @(posedge clk_tex);
    memory_delay_min = '{QUEUE_DELAY, QUEUE_DELAY};
    memory_delay_max = '{QUEUE_DELAY, QUEUE_DELAY};
    memory_ready_percent = '{100, 100};
    longest_gap = '{0, 0, 0, 0};
    base = $urandom_range(63, 0);
    for (int k = 0; k < loop_bound(QUEUE_BLOCKS); k++) begin
      for (int p = 0; p < port_count; p++) begin
        if (p != late_port) begin
          send(p, fresh_block(pick_vector(-1), slice_s, (base + 4 * (k % 16) + p) % 64), 0);
        end
      end
    end
    late = fresh_block(pick_vector(-1), slice_s, (base + late_port) % 64);
    repeat (QUEUE_LEAD) @(posedge clk_tex);

    // LATE PORT
    send(late_port, late, 0);
    while (pending[late_port].size() == 0) begin
      @(posedge clk_tex);
    end
    accepted = pending[late_port][0].accepted;
    while (pending[late_port].size() > 0 && cycle <= accepted + longint'(QUEUE_LIMIT) + 1) begin
      @(posedge clk_tex);
    end
    if (pending[late_port].size() > 0) begin
      fail($sformatf("waiting_ports: port %0d request for address 0x%09x on slice %0d accepted at cycle %0d not delivered within %0d cycles",
                     late_port, late, slice_s, accepted, QUEUE_LIMIT));
      latency = -1;
    end else begin
      latency = int'(last_delivery[late_port] - accepted) - 1;
    end

    // STREAMS
    wait_quiet(20);
    $display("waiting_ports: slice %0d, port %0d delivered %0d cycles after acceptance, longest without a delivery %0d/%0d/%0d/%0d",
             slice_s, late_port, latency, longest_gap[0], longest_gap[1], longest_gap[2], longest_gap[3]);
    for (int p = 0; p < port_count; p++) begin
      if (longest_gap[p] > QUEUE_LIMIT) begin
        fail($sformatf("waiting_ports: port %0d went %0d cycles without a delivery on slice %0d with port %0d late",
                       p, longest_gap[p], slice_s, late_port));
      end
    end
  endtask

  // Every port is the late one once in a pair A slice and once in a pair B slice.
  task automatic test_waiting_ports();
    int pair_a [4] = '{0, 1, 4, 5};
    int pair_b [4] = '{2, 3, 6, 7};
    int slices [2];
    slices[0] = pair_a[$urandom_range(3, 0)];
    slices[1] = pair_b[$urandom_range(3, 0)];
    foreach (slices[i]) begin
      for (int p = 0; p < port_count; p++) begin
        waiting_ports(slices[i], p);
      end
    end
  endtask

  // QUEUE ORDER
  // Port f takes the four miss entries of slice s with blocks whose fills the memory holds back,
  // and the other three ports then miss on s one after the other, so they join the waiting queue
  // in a known order. The hold outlasts the 64-cycle window, which must not drop the head while
  // no entry is free. Once the fills return, each waiting port must get its entry, and so send
  // its miss to the memory, in the order in which it joined.
  task automatic queue_order(int slice_s, int filler, int waiters [3]);
    logic [33:0] fillers [4];
    logic [33:0] blocks [3];
    longint sent [3];
    int base;
    int misses_before;
    int waited;
    bit done;

    repeat (LOCK_LIFETIME) @(posedge clk_tex);
    base = $urandom_range(63, 0);
    for (int b = 0; b < loop_bound(4); b++) begin
      fillers[b] = fresh_block(pick_vector(-1), slice_s, (base + b) % 64);
    end
    for (int w = 0; w < loop_bound(3); w++) begin
      blocks[w] = fresh_block(pick_vector(-1), slice_s, (base + 4 + w) % 64);
      sent[w] = -1;
    end
    memory_delay_min = '{4, 4};
    memory_delay_max = '{4, 4};
    memory_ready_percent = '{100, 100};
    memory_hold = '{1'b1, 1'b1};

    // FOUR PENDING ENTRIES
    misses_before = memory_accepted[0] + memory_accepted[1];
    for (int b = 0; b < loop_bound(4); b++) begin
      send(filler, fillers[b], 0);
    end
    waited = 0;
    while (memory_accepted[0] + memory_accepted[1] < misses_before + 4) begin
      @(posedge clk_tex);
      waited++;
      if (waited > 200) begin
        fail($sformatf("queue_order: slice %0d, %0d of port %0d's four misses reached the memory", slice_s,
                       memory_accepted[0] + memory_accepted[1] - misses_before, filler));
        finish_bench();
      end
    end

    // WAITING PORTS JOIN
    for (int w = 0; w < loop_bound(3); w++) begin
      send(waiters[w], blocks[w], 0);
      repeat (ORDER_GAP) @(posedge clk_tex);
    end
    repeat (ORDER_HOLD) @(posedge clk_tex);
    memory_hold = '{1'b0, 1'b0};

    // ENTRIES IN ORDER
    waited = 0;
    do begin
      @(posedge clk_tex);
      waited++;
      done = 1'b1;
      for (int w = 0; w < loop_bound(3); w++) begin
        if (sent[w] < 0 && misses_of.exists(blocks[w])) begin
          sent[w] = cycle;
        end
        done &= sent[w] >= 0;
      end
    end while (!done && waited <= ORDER_LIMIT);
    $display("queue_order: slice %0d, port %0d filling, ports %0d/%0d/%0d sent their misses at %0d/%0d/%0d", slice_s,
             filler, waiters[0], waiters[1], waiters[2], sent[0], sent[1], sent[2]);
    if (!done || sent[0] >= sent[1] || sent[1] >= sent[2]) begin
      fail($sformatf("queue_order: slice %0d, ports %0d, %0d and %0d joined in that order and reached the memory at cycles %0d, %0d and %0d",
                     slice_s, waiters[0], waiters[1], waiters[2], sent[0], sent[1], sent[2]));
    end
    wait_quiet(20);
  endtask

  // SOLE WAITER
  // Port 0 stops on slice t, whose miss the memory does not take, behind four blocks of slice s
  // that take every miss entry there. Their fills are held back and an invalidate marks them
  // discard, so each one frees its entry when it installs. Port 1 waits alone in the queue of s.
  // The memory then returns the four fills SOLE_SPACING cycles apart, and port 1's replay takes
  // the entry that the first one frees. No port waits behind it, so its leaving the queue is no
  // install event, and its own fill comes after the other three. Port 1 must therefore stay
  // stopped until the next install, and MISS_COUNT rises by exactly one, for the replay that
  // took the entry.
  task automatic sole_waiter(int slice_s);
    int slice_t;
    logic [33:0] held;
    logic [33:0] blocks [4];
    logic [33:0] waiter;
    logic [31:0] misses_before;
    logic [31:0] misses_after;
    int held_port;
    int other;
    int accepted_before;
    int waited;
    int pair_a [4] = '{0, 1, 4, 5};

    repeat (LOCK_LIFETIME) @(posedge clk_tex);
    do begin
      slice_t = pair_a[$urandom_range(3, 0)];
    end while (slice_t == slice_s);
    held = fresh_block(pick_vector(-1), slice_t, $urandom_range(63, 0));
    for (int b = 0; b < loop_bound(4); b++) begin
      blocks[b] = fresh_block(pick_vector(-1), slice_s, (8 * b + $urandom_range(7, 0)) % 64);
    end
    waiter = fresh_block(pick_vector(-1), slice_s, 32 + $urandom_range(31, 0));

    // FOUR HELD ENTRIES
    memory_delay_min = '{0, 0};
    memory_delay_max = '{0, 0};
    memory_ready_percent = '{0, 0};
    send(0, held, 0);
    for (int b = 0; b < loop_bound(4); b++) begin
      send(0, blocks[b], b == 0 ? 1 : 0);
    end
    wait_cycles_until_miss(held, held_port);
    other = 1 - held_port;
    accepted_before = memory_accepted[other];
    memory_hold[other] = 1'b1;
    memory_ready_percent[other] = 100;
    waited = 0;
    while (memory_accepted[other] < accepted_before + 4) begin
      @(posedge clk_tex);
      waited++;
      if (waited > 200) begin
        fail($sformatf("sole_waiter: slice %0d, %0d of port 0's four misses reached the memory", slice_s,
                       memory_accepted[other] - accepted_before));
        finish_bench();
      end
    end
    send(1, waiter, 0);
    repeat (SOLE_SETTLE) @(posedge clk_tex);
    invalidate_all();
    memory_spacing[other] = SOLE_SPACING;
    register_read(REG_MISS_COUNT, misses_before);

    // ONE REPLAY
    memory_hold[other] = 1'b0;
    waited = 0;
    while (!misses_of.exists(waiter)) begin
      @(posedge clk_tex);
      waited++;
      if (waited > SOLE_SPACING) begin
        fail($sformatf("sole_waiter: slice %0d, port 1's miss not sent within %0d cycles of the first fill", slice_s,
                       SOLE_SPACING));
        finish_bench();
      end
    end
    repeat (SOLE_SETTLE) @(posedge clk_tex);
    register_read(REG_MISS_COUNT, misses_after);
    $display("sole_waiter: slice %0d, MISS_COUNT +%0d while port 1 took the entry", slice_s, misses_after - misses_before);
    if (misses_after - misses_before != 1) begin
      fail($sformatf("sole_waiter: slice %0d, MISS_COUNT rose by %0d while port 1 took the only free entry, expected 1",
                     slice_s, misses_after - misses_before));
    end
    memory_spacing = '{0, 0};
    memory_ready_percent = '{100, 100};
    wait_quiet(20);
  endtask

  // DROPPED HEAD
  // Port 2 takes the four miss entries of slice s with blocks whose fills the memory holds back.
  // Port 0 then stops on slice t, whose miss the memory does not take, and its next request,
  // issued before the stop, is refused in s and makes port 0 the head of the queue there. Port 1
  // joins behind it. Port 0 cannot come back while slice t waits, so once the fills return and
  // an entry is free, the head must be dropped after 64 cycles and port 1 served.
  task automatic dropped_head(int slice_s);
    int slice_t;
    logic [33:0] held;
    logic [33:0] fillers [4];
    logic [33:0] head_block;
    logic [33:0] behind;
    int held_port;
    int accepted_before;
    int waited;
    longint accepted;
    int pair_a [4] = '{0, 1, 4, 5};

    repeat (LOCK_LIFETIME) @(posedge clk_tex);
    do begin
      slice_t = pair_a[$urandom_range(3, 0)];
    end while (slice_t == slice_s);
    held = fresh_block(pick_vector(-1), slice_t, $urandom_range(63, 0));
    for (int b = 0; b < loop_bound(4); b++) begin
      fillers[b] = fresh_block(pick_vector(-1), slice_s, 8 * b + $urandom_range(7, 0));
    end
    head_block = fresh_block(pick_vector(-1), slice_s, 32 + $urandom_range(15, 0));
    behind = fresh_block(pick_vector(-1), slice_s, 48 + $urandom_range(15, 0));
    memory_delay_min = '{0, 0};
    memory_delay_max = '{0, 0};
    memory_ready_percent = '{100, 100};
    memory_hold = '{1'b1, 1'b1};

    // FOUR PENDING ENTRIES
    accepted_before = memory_accepted[0] + memory_accepted[1];
    for (int b = 0; b < loop_bound(4); b++) begin
      send(2, fillers[b], 0);
    end
    waited = 0;
    while (memory_accepted[0] + memory_accepted[1] < accepted_before + 4) begin
      @(posedge clk_tex);
      waited++;
      if (waited > 200) begin
        fail($sformatf("dropped_head: slice %0d, %0d of port 2's four misses reached the memory", slice_s,
                       memory_accepted[0] + memory_accepted[1] - accepted_before));
        finish_bench();
      end
    end

    // HEAD STOPPED ON ANOTHER SLICE
    memory_ready_percent = '{0, 0};
    repeat (3) @(posedge clk_tex);
    send(0, held, 0);
    send(0, head_block, 0);
    wait_cycles_until_miss(held, held_port);
    memory_ready_percent[1 - held_port] = 100;
    repeat (ORDER_GAP) @(posedge clk_tex);
    send(1, behind, 0);
    while (pending[1].size() == 0) begin
      @(posedge clk_tex);
    end
    accepted = pending[1][0].accepted;
    repeat (20) @(posedge clk_tex);
    memory_hold = '{1'b0, 1'b0};

    // PORT BEHIND SERVED
    while (pending[1].size() > 0 && cycle <= accepted + longint'(DROP_LIMIT) + 1) begin
      @(posedge clk_tex);
    end
    if (pending[1].size() > 0) begin
      fail($sformatf("dropped_head: slice %0d, port 1 behind a head stopped on slice %0d not delivered within %0d cycles",
                     slice_s, slice_t, DROP_LIMIT));
    end else begin
      $display("dropped_head: slice %0d, port 1 delivered %0d cycles after acceptance", slice_s,
               last_delivery[1] - accepted - 1);
    end
    memory_ready_percent = '{100, 100};
    wait_quiet(20);
  endtask

  task automatic test_dropped_head();
    for (int slice = 0; slice < slice_count; slice++) begin
      dropped_head(slice);
    end
  endtask

  // Each ordered pair of ports joins first and second once, spread over all eight slices. The
  // lowest port left over fills the entries and the other one joins third.
  task automatic test_queue_order();
    int variant;
    int waiters [3];
    variant = 0;
    for (int first = 0; first < port_count; first++) begin
      for (int second = 0; second < port_count; second++) begin
        if (second != first) begin
          int filler;
          filler = 0;
          while (filler == first || filler == second) begin
            filler++;
          end
          waiters[0] = first;
          waiters[1] = second;
          waiters[2] = 6 - first - second - filler;
          queue_order(variant % 8, filler, waiters);
          variant++;
        end
      end
    end
  endtask

  task automatic test_sole_waiter();
    for (int slice = 0; slice < slice_count; slice++) begin
      sole_waiter(slice);
    end
  endtask

  // AHB WRITES IN FORCE
  int longest_write_waits [2] = '{0, 0};   // FORMAT_ENABLE, INVALIDATE

  task automatic write_in_force(logic [11:0] address, logic [31:0] data);
    int kind;
    kind = address == REG_FORMAT_ENABLE ? 0 : 1;
    register_write(address, data);
    if (ahb.result_waits > longest_write_waits[kind]) begin
      longest_write_waits[kind] = ahb.result_waits;
    end
    $display("ahb_in_force: write 0x%03x = 0x%0x, %0d wait states, last fabric edge %0.2f ns after a clk_tex edge",
             address, data, ahb.result_waits, $realtime - last_tex_edge);
  endtask

  // The request is driven between clock edges, so the next clk_tex edge
  // accepts it.
  task automatic offer_now(int port, logic [33:0] address, int format, logic [15:0] position);
    if (stimulus[port].size() != 0 || req_valid[port]) begin
      fail($sformatf("bench: port %0d busy when a request had to be offered at once", port));
    end
    send(port, address, 0, 1'b0, format, position);
    req_valid[port] = 1'b1;
    req_addr[port] = address;
    req_format[port] = 2'(format);
    req_pos[port] = position;
  endtask

  // Shifts clk_fab against clk_tex by stretching one half period.
  task automatic shift_fabric(real amount);
    @(posedge clk_fab);
    fab_stretch = amount;
    repeat (2) @(posedge clk_fab);
  endtask

  // A request accepted at the first clk_tex edge after the INVALIDATE write
  // completes must miss on the block it had cached. The block sits in a pair
  // A slice, where the lookup follows the accept soonest.
  task automatic invalidate_in_force();
    logic [33:0] block;
    logic [15:0] position;
    int pair_a [4] = '{0, 1, 4, 5};
    int vector;
    int fetched;
    block = fresh_block(pick_vector(-1), pair_a[$urandom_range(3, 0)], $urandom_range(63, 0));
    send(1, block, 0);
    wait_quiet(20);
    fetched = misses_of[block];

    // new content for X
    position = 16'hC840;
    do begin
      vector = pick_vector(format_of(block));
    end while (expected_texels(vector, format_of(block), position, 1'b1)
               == expected_texels(vector_of(block), format_of(block), position, 1'b1));
    rewritten[block] = vector;

    write_in_force(REG_INVALIDATE, 32'h1);
    offer_now(1, block, format_of(block), position);
    wait_quiet(20);
    if (misses_of[block] != fetched + 1) begin
      fail($sformatf("request right after an INVALIDATE write: block 0x%09x fetched %0d more times, expected 1", block,
                     misses_of[block] - fetched));
    end
  endtask

  // A BC7 request offered in the first clk_tex cycle after a FORMAT_ENABLE
  // write completes is classified with the written value, and it hits.
  task automatic enables_in_force();
    logic [33:0] block;
    block = fresh_block(pick_vector(FORMAT_BC7), $urandom_range(7, 0), $urandom_range(63, 0));
    send(2, block, 0);
    wait_quiet(20);

    write_in_force(REG_FORMAT_ENABLE, 32'h3);
    enable_model = 3'b011;
    send(2, block, 0, 1'b1);
    wait_traffic();

    write_in_force(REG_FORMAT_ENABLE, 32'h7);
    enable_model = 3'b111;
    send(2, block, 0, 1'b1);
    wait_traffic();
  endtask

  task automatic wait_texture_down();
    logic [31:0] data;
    int polls;
    polls = 0;
    do begin
      register_read(REG_STATUS, data);
      polls++;
      if (polls > 50) begin
        fail("STATUS[0] still 1 after 50 reads in a texture reset");
        return;
      end
    end while (data[0]);
  endtask

  // Both registers written in a texture reset, and the first requests after
  // it, BC7 first, see the new enables.
  task automatic writes_in_reset(logic [2:0] enables);
    longint start;
    @(posedge clk_tex);
    #(tex_period * 0.3);
    rst_tex_n = 1'b0;
    start = cycle;
    wait_texture_down();
    write_in_force(REG_FORMAT_ENABLE, {29'd0, enables});
    write_in_force(REG_INVALIDATE, 32'h1);
    register_expect(REG_FORMAT_ENABLE, {29'd0, enables}, "FORMAT_ENABLE written in a texture reset");
    enable_model = enables;
    send(0, fresh_block(pick_vector(FORMAT_BC7), $urandom_range(7, 0), $urandom_range(63, 0)), 0);
    send(0, fresh_block(pick_vector(FORMAT_BC6H_UF16), $urandom_range(7, 0), $urandom_range(63, 0)), 0);
    while (cycle < start + 20) begin
      @(posedge clk_tex);
    end
    #(tex_period * 0.3);
    rst_tex_n = 1'b1;
    wait_ready();
    wait_invalidate();
    wait_quiet(20);
  endtask

  // A write held for the texture side when the texture reset asserts.
  task automatic write_into_reset(logic [11:0] address, logic [31:0] data);
    fork
      write_in_force(address, data);
      begin
        repeat (2) @(posedge clk_fab);
        #(0.1);
        rst_tex_n = 1'b0;
      end
    join
    repeat (20) @(posedge clk_tex);
    #(tex_period * 0.3);
    rst_tex_n = 1'b1;
    wait_ready();
    wait_invalidate();
    register_expect(REG_STATUS, 32'h1, "STATUS after a write held into a texture reset");
  endtask

  // Requests that follow an AHB write at once see its effect, with clk_fab
  // at three phases against clk_tex. The shifts add up.
  task automatic test_ahb_in_force();
    real shifts [3] = '{0.0, 0.3, 0.3};
    for (int i = 0; i < loop_bound(3); i++) begin
      shift_fabric(shifts[i]);
      invalidate_in_force();
      enables_in_force();
    end

    // TEXTURE RESET
    writes_in_reset(3'b011);
    writes_in_reset(3'b111);
    write_into_reset(REG_INVALIDATE, 32'h1);
    write_into_reset(REG_FORMAT_ENABLE, 32'h5);
    enable_model = 3'b101;
    send(3, fresh_block(pick_vector(FORMAT_BC7), $urandom_range(7, 0), $urandom_range(63, 0)), 0);
    send(3, fresh_block(pick_vector(FORMAT_BC6H_UF16), $urandom_range(7, 0), $urandom_range(63, 0)), 0);
    wait_quiet(20);
    set_enables(3'b111);
    $display("ahb_in_force: longest writes %0d wait states to FORMAT_ENABLE, %0d to INVALIDATE", longest_write_waits[0],
             longest_write_waits[1]);
  endtask

  // COUNTER READ LATENCY
  // The request raised at the first data-phase edge crosses to clk_tex in two
  // edges, the hold register and the acknowledge load at the third, and the
  // acknowledge crosses back in two clk_fab edges before the edge that ends
  // the data phase. A read therefore takes 4 wait states plus one for each
  // fabric edge that falls between the request and the acknowledge. The
  // fabric clock is moved by a tenth of a texture period before each read,
  // so the shortest and the longest case are both met.
  task automatic test_counter_latency();
    logic [31:0] data;
    logic error;
    int shortest;
    int longest;
    int expected_shortest;
    int expected_longest;
    expected_shortest = 4 + int'($floor(2.0 * tex_period / fab_period));
    expected_longest = 4 + int'($floor(3.0 * tex_period / fab_period));
    shortest = 1 << 30;
    longest = 0;
    for (int i = 0; i < loop_bound(10); i++) begin
      shift_fabric(0.1 * tex_period);
      ahb.read(REG_HIT_COUNT, data, error);
      if (error) begin
        fail("counter read in the latency sweep got ERROR");
      end
      if (ahb.result_waits < shortest) begin
        shortest = ahb.result_waits;
      end
      if (ahb.result_waits > longest) begin
        longest = ahb.result_waits;
      end
    end
    $display("counter_latency: %0d to %0d wait states over 10 fabric phases", shortest, longest);
    if (shortest != expected_shortest || longest > expected_longest) begin
      fail($sformatf("counter reads took %0d to %0d wait states, expected %0d to %0d", shortest, longest,
                     expected_shortest, expected_longest));
    end
  endtask

  // FORMAT CHANGES UNDER REPLAYS
  // drain with a bound on each port's gap
  task automatic wait_served(int limit, string what);
    while (traffic_busy()) begin
      @(posedge clk_tex);
      for (int p = 0; p < port_count; p++) begin
        if (pending[p].size() > 0) begin
          longint since;
          since = pending[p][0].accepted > last_delivery[p] ? pending[p][0].accepted : last_delivery[p];
          if (cycle - since > longint'(limit)) begin
            fail($sformatf("%s: port %0d went %0d cycles without a delivery, request for address 0x%09x format %0d accepted at cycle %0d, %0d outstanding, its block %s the memory",
                           what, p, cycle - since, pending[p][0].address, pending[p][0].format,
                           pending[p][0].accepted, pending[p].size(),
                           misses_of.exists(pending[p][0].address) ? "was asked of" : "never reached"));
            finish_bench();
          end
        end
      end
    end
  endtask

  int replayed_shown = 0;

  function automatic void show_replayed(longint base);
    for (int r = replayed_shown; r < 2; r++) begin
      if (r < deliveries[0].size()) begin
        replayed_shown++;
        if (deliveries[0][r].texels == '0) begin
          $display("enable_replay: port 0 request %0d delivered at edge %0d with zero texels", r,
                   deliveries[0][r].delivered - base);
        end else begin
          $display("enable_replay: port 0 request %0d delivered at edge %0d with decoded texels", r,
                   deliveries[0][r].delivered - base);
        end
      end else begin
        $display("enable_replay: port 0 request %0d not delivered by edge %0d", r, cycle - base);
      end
    end
  endfunction

  // Edges count from port 1's first accept. Port 1's four misses take every miss entry of slice 1
  // at edges 0 to 3, and port 0's format 1 request waits in the queue from edge 6 with a format 0
  // request behind it. Format 1 is disabled before the fills, yet the format 0 request must still
  // be fetched and decoded (interface specification, Responses and Where requests meet).
  // Each of port 0's two requests may wait as the late port of waiting_ports does, 276 + 2D cycles,
  // so the bound on any gap is 2 (276 + 2D) = 952 cycles at D = 100.
  task automatic enable_replay();
    logic [33:0] streamed [4];
    logic [33:0] waiting [2];
    logic [1:0] waiting_format [2];
    longint base;
    longint written;
    longint address_edge;
    longint restored;
    longint fills [2];
    int fills_before;

    streamed = '{34'h0_6e3a_4208, 34'h3_b47c_7815, 34'h2_dbc6_be1e, 34'h1_e108_f423};
    waiting = '{34'h1_edf0_8ea6, 34'h3_333a_c4ab};
    waiting_format = '{FORMAT_BC6H_SF16, FORMAT_BC6H_UF16};
    for (int b = 0; b < loop_bound(4); b++) begin
      rewritten[streamed[b]] = pick_vector(FORMAT_BC6H_UF16);
      used_address[streamed[b]] = 1'b1;
      if (slice_of(streamed[b]) != 3'd1 || streamed[b][8:3] != 6'(b + 1)) begin
        fail($sformatf("enable_replay: bench: block 0x%09x is not in set %0d of slice 1", streamed[b], b + 1));
      end
    end
    for (int r = 0; r < loop_bound(2); r++) begin
      rewritten[waiting[r]] = pick_vector(waiting_format[r]);
      used_address[waiting[r]] = 1'b1;
      if (slice_of(waiting[r]) != 3'd1 || waiting[r][8:3] != 6'(20 + r)) begin
        fail($sformatf("enable_replay: bench: block 0x%09x is not in set %0d of slice 1", waiting[r], 20 + r));
      end
    end
    memory_delay_min = '{REPLAY_DELAY, REPLAY_DELAY};
    memory_delay_max = '{REPLAY_DELAY, REPLAY_DELAY};
    memory_ready_percent = '{100, 100};
    longest_gap = '{0, 0, 0, 0};
    replayed_shown = 0;
    fills_before = memory_delivered[0] + memory_delivered[1];
    for (int p = 0; p < port_count; p++) begin
      deliveries[p].delete();
    end
    log_deliveries = 1'b1;

    // port 1 takes the entries, port 0 waits
    @(negedge clk_tex);
    for (int b = 0; b < loop_bound(4); b++) begin
      send(1, streamed[b], 0, 1'b0, FORMAT_BC6H_UF16);
    end
    send(0, waiting[0], 6, 1'b0, waiting_format[0]);
    send(0, waiting[1], 0, 1'b0, waiting_format[1]);
    while (pending[0].size() < 2) begin
      @(posedge clk_tex);
    end
    @(negedge clk_tex);
    base = pending[1][0].accepted;
    for (int b = 0; b < loop_bound(4); b++) begin
      if (pending[1][b].accepted != base + b) begin
        fail($sformatf("enable_replay: bench: port 1 request %0d accepted at edge %0d, expected %0d", b,
                       pending[1][b].accepted - base, b));
      end
    end
    for (int r = 0; r < loop_bound(2); r++) begin
      if (pending[0][r].accepted != base + 6 + r) begin
        fail($sformatf("enable_replay: bench: port 0 request %0d accepted at edge %0d, expected %0d", r,
                       pending[0][r].accepted - base, 6 + r));
      end
    end

    // format 1 disabled before the fills
    while (cycle < base + REPLAY_WRITE_EDGE) begin
      @(posedge clk_tex);
    end
    enable_write(3'b101);
    written = cycle;
    address_edge = enable_address_cycle;
    if (memory_delivered[0] + memory_delivered[1] != fills_before || misses_of.exists(waiting[0])) begin
      fail($sformatf("enable_replay: bench: FORMAT_ENABLE = 0x5 in force at edge %0d, after a fill or with port 0's request 0 fetched",
                     written - base));
    end
    while (cycle < base + REPLAY_RESTORE_EDGE) begin
      @(posedge clk_tex);
    end

    // format 1 back, later requests of port 0
    enable_write(3'b111);
    restored = cycle;
    send(0, waiting[1], 0, 1'b0, waiting_format[1]);
    send(0, waiting[0], 0, 1'b0, waiting_format[0]);
    send(0, fresh_block(pick_vector(-1), 1, 22), 0);
    send(0, fresh_block(pick_vector(-1), 1, 23), 0);
    send(0, fresh_block(pick_vector(-1), 6, $urandom_range(63, 0)), 0);
    send(0, streamed[0], 0, 1'b0, FORMAT_BC6H_UF16);
    fills = '{-1, -1};
    for (int b = 0; b < loop_bound(4); b++) begin
      if (first_fill.exists(streamed[b])) begin
        if (fills[0] < 0 || first_fill[streamed[b]] < fills[0]) begin
          fills[0] = first_fill[streamed[b]];
        end
        if (first_fill[streamed[b]] > fills[1]) begin
          fills[1] = first_fill[streamed[b]];
        end
      end
    end
    $display("enable_replay: FORMAT_ENABLE = 0x5 address phase at edge %0d, in force by edge %0d, 0x7 again by edge %0d; port 1's fills at edges %0d to %0d",
             address_edge - base, written - base, restored - base, fills[0] - base, fills[1] - base);
    show_replayed(base);
    wait_served(REPLAY_LIMIT, "enable_replay");
    log_deliveries = 1'b0;
    show_replayed(base);
    $display("enable_replay: ports 0 and 1 longest without a delivery %0d and %0d cycles", longest_gap[0],
             longest_gap[1]);
    for (int p = 0; p < loop_bound(2); p++) begin
      if (longest_gap[p] > REPLAY_LIMIT) begin
        fail($sformatf("enable_replay: port %0d went %0d cycles without a delivery", p, longest_gap[p]));
      end
    end
    wait_quiet(20);
  endtask

  // RANDOM FORMAT CHANGES
  // The bound on a gap starts from the late port of waiting_ports, 276 + 2D cycles with D the
  // longest memory latency. The four fills ahead of a request and its own may each wait out a
  // 64-cycle lock, and a head whose port has stopped on the other slice is dropped only after
  // the 64-cycle window, which gives 276 + 2D + 6 x 64 = 780 cycles at D = 60. A request can
  // queue behind the 15 others of its port, so its latency bound is 16 times that.
  bit churn_on = 1'b0;
  bit churn_running = 1'b0;
  int churn_writes = 0;

  task automatic churn_enables();
    churn_running = 1'b1;
    while (churn_on) begin
      repeat ($urandom_range(60, 20)) @(posedge clk_tex);
      if (churn_on) begin
        enable_write(3'($urandom_range(7, 0)));
        churn_writes++;
      end
    end
    churn_running = 1'b0;
  endtask

  function automatic logic [15:0] visible_position(logic [33:0] address, int format);
    logic [15:0] position;
    for (int i = 0; i < 32; i++) begin
      position = random_position();
      if (expected_texels(vector_of(address), 2'(format), position, 1'b1) != '0) begin
        return position;
      end
    end
    return position;
  endfunction

  function automatic string port_list(int ports [$]);
    string text;
    text = "";
    foreach (ports[i]) begin
      text = {text, i == 0 ? "" : ",", $sformatf("%0d", ports[i])};
    end
    return text;
  endfunction

  task automatic enable_churn(int ports [$], int bursts, int count);
    int slices [2];
    int pair_a [4] = '{0, 1, 4, 5};
    int pair_b [4] = '{2, 3, 6, 7};
    logic [33:0] blocks [$];
    int writes_before;
    int decoded_before;
    int zero_before;
    int bypass_before;
    int hits_before;
    int saved_bound;

    repeat (LOCK_LIFETIME) @(posedge clk_tex);
    slices[0] = pair_a[$urandom_range(3, 0)];
    slices[1] = pair_b[$urandom_range(3, 0)];
    memory_delay_min = '{CHURN_DELAY / 4, CHURN_DELAY / 4};
    memory_delay_max = '{CHURN_DELAY, CHURN_DELAY};
    memory_ready_percent = '{100, 100};
    longest_gap = '{0, 0, 0, 0};
    writes_before = churn_writes;
    decoded_before = either_decoded;
    zero_before = either_zero;
    bypass_before = bypass_count;
    hits_before = slice_hits;
    saved_bound = latency_bound;
    latency_bound = 16 * CHURN_LIMIT;
    churn_on = 1'b1;
    fork
      churn_enables();
    join_none

    // bursts, each drained before the next
    for (int b = 0; b < bursts; b++) begin
      for (int k = 0; k < count; k++) begin
        foreach (ports[i]) begin
          logic [33:0] address;
          int choice;
          int format;
          int gap;
          choice = $urandom_range(19, 0);
          if (choice < 11 || blocks.size() == 0) begin
            int vector;
            do begin
              vector = pick_vector(-1);
            end while (vector_texel[vector] == '0);
            address = fresh_block(vector, slices[$urandom_range(1, 0)], $urandom_range(63, 0));
            blocks.push_back(address);
          end else begin
            address = blocks[$urandom_range(blocks.size() - 1, blocks.size() > 24 ? blocks.size() - 24 : 0)];
          end
          format = choice == 19 ? FORMAT_RESERVED : format_of(address);
          gap = $urandom_range(3, 0) == 0 ? $urandom_range(6, 1) : 0;
          send(ports[i], address, gap, 1'b0, format, visible_position(address, format_of(address)));
        end
      end
      wait_served(CHURN_LIMIT, "enable_churn");
    end
    churn_on = 1'b0;
    while (churn_running) begin
      @(posedge clk_tex);
    end
    enable_write(3'b111);
    wait_quiet(20);
    latency_bound = saved_bound;
    $display("enable_churn: ports %s on slices %0d and %0d, %0d bursts of %0d requests a port, %0d FORMAT_ENABLE writes; with the enable bit fixed %0d decoded and %0d zero, with it changing %0d decoded and %0d zero; longest without a delivery %0d/%0d/%0d/%0d",
             port_list(ports), slices[0], slices[1], bursts, count, churn_writes - writes_before,
             slice_hits - hits_before - (either_decoded - decoded_before),
             bypass_count - bypass_before - (either_zero - zero_before), either_decoded - decoded_before,
             either_zero - zero_before, longest_gap[0], longest_gap[1], longest_gap[2], longest_gap[3]);
    for (int p = 0; p < port_count; p++) begin
      if (longest_gap[p] > CHURN_LIMIT) begin
        fail($sformatf("enable_churn: port %0d went %0d cycles without a delivery", p, longest_gap[p]));
      end
      if (accepted_count[p] != delivered_count[p]) begin
        fail($sformatf("enable_churn: port %0d accepted %0d requests and delivered %0d", p, accepted_count[p],
                       delivered_count[p]));
      end
    end
  endtask

  task automatic test_format_changes();
    int all [$] = '{0, 1, 2, 3};
    int alone [$];

    // Wait out the locks left by test_formats, because enable_replay needs every miss entry of
    // slice 1 free at its first edge. The check on repeated misses, which test_formats turns off,
    // is turned back on.
    wait_quiet();
    repeat (LOCK_LIFETIME) @(posedge clk_tex);
    unique_misses = 1'b1;

    enable_replay();
    for (int r = 0; r < loop_bound(3); r++) begin
      enable_churn(all, 20, 6);
    end
    for (int r = 0; r < loop_bound(2); r++) begin
      alone.delete();
      alone.push_back($urandom_range(3, 0));
      enable_churn(alone, 20, 15);
    end
    if (either_decoded == 0 || either_zero == 0) begin
      fail($sformatf("enable_replay: %0d decoded and %0d zero responses with the enable bit changing, expected both kinds",
                     either_decoded, either_zero));
    end
  endtask

  // MAIN
  initial begin
    string directory;
    int seed;
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("period_ns=%f", tex_period)) begin
      tex_period = 1.0;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = "tests/cases";
    end
    load_vectors(directory);
    for (int v = 0; v < VECTORS; v++) begin
      if (vector_format[v] < 3) begin
        vectors_by_format[vector_format[v][1:0]].push_back(v);
      end
    end
    for (int f = 0; f < loop_bound(3); f++) begin
      if (vectors_by_format[f].size() == 0) begin
        fail($sformatf("no reference vector of format %0d in %s", f, directory));
        finish_bench();
      end
    end
    $display("test %s: clk_tex %0.3f ns, clk_fab %0.3f ns, vectors %0d/%0d/%0d", test_name, tex_period, fab_period,
             vectors_by_format[0].size(), vectors_by_format[1].size(), vectors_by_format[2].size());

    // clocks: the fabric clock starts at an odd offset to stay clear of clk_tex edges
    fork
      forever begin
        real half;
        half = tex_period / 2.0 + tex_stretch;
        tex_stretch = 0.0;
        #(half);
        clk_tex = ~clk_tex;
      end
      begin
        #(0.37);
        forever begin
          real half;
          half = fab_period / 2.0 + fab_stretch;
          fab_stretch = 0.0;
          #(half);
          clk_fab = ~clk_fab;
        end
      end
    join_none

    // power-on reset
    repeat (20) @(posedge clk_tex);
    #(tex_period * 0.3);
    rst_fab_n = 1'b1;
    repeat (3) @(posedge clk_tex);
    #(tex_period * 0.3);
    rst_tex_n = 1'b1;
    wait_ready();

    case (test_name)
      "workload": test_workload();
      "modes": test_modes();
      "fills": test_fills();
      "fill_pressure": test_fill_pressure();
      "conflicts": test_conflicts();
      "pairs": test_pairs();
      "one_set": test_one_set();
      "registers": begin
        test_registers();
        test_ahb_in_force();
        test_counter_latency();
      end
      "reset_tex": test_reset_tex();
      "reset_fab": test_reset_fab();
      "formats": begin
        signed_minus_one();
        test_formats();
        test_format_changes();
      end
      "all_locked": begin
        test_all_locked();
        test_replay_lock();
        test_waiting_ports();
        test_queue_order();
        test_sole_waiter();
        test_dropped_head();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // closing checks common to every run
    wait_quiet(20);
    for (int m = 0; m < loop_bound(2); m++) begin
      if (memory_accepted[m] != memory_delivered[m] + memory_dropped[m]) begin
        fail($sformatf("miss port %0d: %0d misses, %0d fills, %0d dropped", m, memory_accepted[m],
                       memory_delivered[m], memory_dropped[m]));
      end
    end
    if (either_unknown == 0) begin
      register_expect(REG_HIT_COUNT, 32'(slice_hits), "HIT_COUNT against delivered hits");
    end else begin
      logic [31:0] hits;
      register_read(REG_HIT_COUNT, hits);
      if (hits < 32'(slice_hits) || hits > 32'(slice_hits + either_unknown)) begin
        fail($sformatf("HIT_COUNT %0d, expected %0d delivered hits and up to %0d responses of unknown kind", hits,
                       slice_hits, either_unknown));
      end
    end
    finish_bench();
  end

endmodule
