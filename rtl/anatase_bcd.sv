// Texture block decoder and texel cache: eight slices with their crossbars and registers.
module anatase_bcd (
  input  logic         clk_tex,
  input  logic         rst_tex_n,
  input  logic         clk_fab,
  input  logic         rst_fab_n,

  // REQUEST PORTS
  input  logic         req0_valid,
  output logic         req0_ready,
  input  logic [33:0]  req0_addr,
  input  logic [1:0]   req0_format,
  input  logic [15:0]  req0_pos,
  input  logic         req1_valid,
  output logic         req1_ready,
  input  logic [33:0]  req1_addr,
  input  logic [1:0]   req1_format,
  input  logic [15:0]  req1_pos,
  input  logic         req2_valid,
  output logic         req2_ready,
  input  logic [33:0]  req2_addr,
  input  logic [1:0]   req2_format,
  input  logic [15:0]  req2_pos,
  input  logic         req3_valid,
  output logic         req3_ready,
  input  logic [33:0]  req3_addr,
  input  logic [1:0]   req3_format,
  input  logic [15:0]  req3_pos,

  // TEXEL PORTS
  output logic         txl0_valid,
  output logic [255:0] txl0_data,
  output logic         txl1_valid,
  output logic [255:0] txl1_data,
  output logic         txl2_valid,
  output logic [255:0] txl2_data,
  output logic         txl3_valid,
  output logic [255:0] txl3_data,

  // MISS AND FILL PORTS
  output logic         miss0_valid,
  input  logic         miss0_ready,
  output logic [33:0]  miss0_addr,
  output logic         miss1_valid,
  input  logic         miss1_ready,
  output logic [33:0]  miss1_addr,
  input  logic         fill0_valid,
  output logic         fill0_ready,
  input  logic [127:0] fill0_data,
  input  logic         fill1_valid,
  output logic         fill1_ready,
  input  logic [127:0] fill1_data,

  // AHB-LITE
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  // SCAN
  input  logic         scan_en,
  input  logic [71:0]  scan_in,
  output logic [71:0]  scan_out
);

  // PORT GROUPS
  logic [3:0]        req_valid;
  logic [3:0]        req_ready;
  logic [3:0][33:0]  req_addr;
  logic [3:0][1:0]   req_format;
  logic [3:0][15:0]  req_pos;
  logic [3:0]        txl_valid;
  logic [3:0][255:0] txl_data;
  logic [1:0]        miss_valid;
  logic [1:0]        miss_ready;
  logic [1:0][33:0]  miss_addr;
  logic [1:0]        fill_valid;
  logic [1:0]        fill_ready;
  logic [1:0][127:0] fill_data;

  assign req_valid[0] = req0_valid;
  assign req_addr[0] = req0_addr;
  assign req_format[0] = req0_format;
  assign req_pos[0] = req0_pos;
  assign req0_ready = req_ready[0];
  assign txl0_valid = txl_valid[0];
  assign txl0_data = txl_data[0];
  assign req_valid[1] = req1_valid;
  assign req_addr[1] = req1_addr;
  assign req_format[1] = req1_format;
  assign req_pos[1] = req1_pos;
  assign req1_ready = req_ready[1];
  assign txl1_valid = txl_valid[1];
  assign txl1_data = txl_data[1];
  assign req_valid[2] = req2_valid;
  assign req_addr[2] = req2_addr;
  assign req_format[2] = req2_format;
  assign req_pos[2] = req2_pos;
  assign req2_ready = req_ready[2];
  assign txl2_valid = txl_valid[2];
  assign txl2_data = txl_data[2];
  assign req_valid[3] = req3_valid;
  assign req_addr[3] = req3_addr;
  assign req_format[3] = req3_format;
  assign req_pos[3] = req3_pos;
  assign req3_ready = req_ready[3];
  assign txl3_valid = txl_valid[3];
  assign txl3_data = txl_data[3];
  assign miss0_valid = miss_valid[0];
  assign miss0_addr = miss_addr[0];
  assign miss_ready[0] = miss0_ready;
  assign fill_valid[0] = fill0_valid;
  assign fill_data[0] = fill0_data;
  assign fill0_ready = fill_ready[0];
  assign miss1_valid = miss_valid[1];
  assign miss1_addr = miss_addr[1];
  assign miss_ready[1] = miss1_ready;
  assign fill_valid[1] = fill1_valid;
  assign fill_data[1] = fill1_data;
  assign fill1_ready = fill_ready[1];

  // RESETS
  logic       tex_rst_sync_n;
  logic       fab_rst_n;
  logic [7:0] slice_rst_n;
  logic       rst_n;
  logic       domain_ready;

  bcd_reset_sync u_tex_reset_sync (
    .clk       (clk_tex),
    .rst_pin_n (rst_tex_n),
    .rst_n     (tex_rst_sync_n)
  );

  bcd_reset_sync u_fab_reset_sync (
    .clk       (clk_fab),
    .rst_pin_n (rst_fab_n),
    .rst_n     (fab_rst_n)
  );

  bcd_reset_tree u_reset_tree (
    .clk_tex      (clk_tex),
    .rst_sync_n   (tex_rst_sync_n),
    .slice_rst_n  (slice_rst_n),
    .top_rst_n    (rst_n),
    .domain_ready (domain_ready)
  );

  // AHB-LITE SLAVE AND CROSSINGS
  // The counter handshake is reset straight from the synchronizer, and the fabric side learns one
  // edge later that the texture domain is down, so a counter read that starts after the pin falls
  // can only end in ERROR.
  logic texture_alive;

  always_ff @(posedge clk_tex) begin
    texture_alive <= domain_ready && tex_rst_sync_n;
  end

  logic [2:0]  fab_format_enable;
  logic [2:0]  format_enable;
  logic        enable_probe;
  logic        probe_return;
  logic        invalidate_req;
  logic        invalidate_ack;
  logic        invalidate_pulse;
  logic        count_req;
  logic [1:0]  count_select;
  logic        count_ack;
  logic [31:0] count_word;
  logic [31:0] hit_count;
  logic [31:0] miss_count;
  logic [31:0] conflict_count;

  bcd_ahb_slave u_ahb_slave (
    .clk_fab        (clk_fab),
    .rst_n          (fab_rst_n),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .format_enable  (fab_format_enable),
    .enable_probe   (enable_probe),
    .probe_return   (probe_return),
    .invalidate_req (invalidate_req),
    .invalidate_ack (invalidate_ack),
    .count_req      (count_req),
    .count_select   (count_select),
    .count_ack      (count_ack),
    .count_word     (count_word),
    .texture_ready  (texture_alive)
  );

  bcd_enable_bridge u_enable_bridge (
    .clk_tex       (clk_tex),
    .fabric_enable (fab_format_enable),
    .enable_probe  (enable_probe),
    .format_enable (format_enable),
    .probe_return  (probe_return)
  );

  bcd_invalidate_bridge u_invalidate_bridge (
    .clk_tex          (clk_tex),
    .rst_n            (rst_n),
    .invalidate_req   (invalidate_req),
    .invalidate_ack   (invalidate_ack),
    .invalidate_pulse (invalidate_pulse)
  );

  bcd_ahb_counter_bridge u_counter_bridge (
    .clk_tex        (clk_tex),
    .rst_n          (tex_rst_sync_n),
    .scan_en        (scan_en),
    .count_req      (count_req),
    .count_select   (count_select),
    .hit_count      (hit_count),
    .miss_count     (miss_count),
    .conflict_count (conflict_count),
    .count_ack      (count_ack),
    .count_word     (count_word)
  );

  // Invalidate reaches every slice at the same edge.
  logic invalidate_spine;

  always_ff @(posedge clk_tex) begin
    if (!rst_n) begin
      invalidate_spine <= 1'b0;
    end else begin
      invalidate_spine <= invalidate_pulse;
    end
  end

  // SLICE-SIDE NETS
  logic [7:0]        slice_req_valid;
  logic [7:0][1:0]   slice_req_port;
  logic [7:0][4:0]   slice_req_seq;
  logic [7:0][33:0]  slice_req_addr;
  logic [7:0][1:0]   slice_req_format;
  logic [7:0][15:0]  slice_req_pos;
  logic [7:0]        rsp_valid;
  logic [7:0][1:0]   rsp_port;
  logic [7:0][4:0]   rsp_seq;
  logic [7:0]        rsp_hit;
  logic [7:0][1:0]   rsp_format;
  logic [7:0][3:0]   rsp_install_count;
  logic [7:0][191:0] rsp_data;
  logic [7:0]        hold;
  logic [7:0]        slice_miss_valid;
  logic [7:0]        slice_miss_ready;
  logic [7:0][1:0]   slice_miss_entry;
  logic [7:0][33:0]  slice_miss_addr;
  logic [7:0]        slice_fill_valid;
  logic [7:0][1:0]   slice_fill_entry;
  logic [7:0][127:0] slice_fill_data;
  logic [7:0]        fill_credit;
  logic [7:0][3:0]   install_count;

  // WEST PORTS
  logic [3:0]       issue_valid;
  logic [3:0][2:0]  issue_slice;
  logic [3:0][4:0]  issue_seq;
  logic [3:0][33:0] issue_addr;
  logic [3:0][1:0]  issue_format;
  logic [3:0][15:0] issue_pos;
  logic [3:0]       granted;
  logic [3:0]       conflict;
  logic [3:0]       bypass_valid;
  logic [3:0][4:0]  bypass_seq;
  logic [3:0]       west_rewind_valid;
  logic [3:0][4:0]  west_rewind_seq;
  logic [3:0][2:0]  west_rewind_slice;
  logic [3:0][3:0]  west_rewind_count;
  logic [3:0]       west_retire;
  logic [31:0]      install_view;

  // Install counts cross the spine to the west through one register.
  always_ff @(posedge clk_tex) begin
    if (!rst_n) begin
      install_view <= '0;
    end else begin
      install_view <= install_count;
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_west
    bcd_west_port u_west (
      .clk_tex       (clk_tex),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .domain_ready  (domain_ready),
      .req_valid     (req_valid[p]),
      .req_ready     (req_ready[p]),
      .req_addr      (req_addr[p]),
      .req_format    (req_format[p]),
      .req_pos       (req_pos[p]),
      .format_enable (format_enable),
      .granted       (granted[p]),
      .rewind_valid  (west_rewind_valid[p]),
      .rewind_seq    (west_rewind_seq[p]),
      .rewind_slice  (west_rewind_slice[p]),
      .rewind_count  (west_rewind_count[p]),
      .retire        (west_retire[p]),
      .install_view  (install_view),
      .issue_valid   (issue_valid[p]),
      .issue_slice   (issue_slice[p]),
      .issue_seq     (issue_seq[p]),
      .issue_addr    (issue_addr[p]),
      .issue_format  (issue_format[p]),
      .issue_pos     (issue_pos[p]),
      .conflict      (conflict[p]),
      .bypass_valid  (bypass_valid[p]),
      .bypass_seq    (bypass_seq[p])
    );
  end

  // SLICE ARBITERS AND PAIR B SPINE REQUEST REGISTERS
  logic [7:0][3:0] grant;

  for (genvar p = 0; p < 4; p++) begin : g_granted
    logic [7:0] by_slice;

    for (genvar s = 0; s < 8; s++) begin : g_bit
      assign by_slice[s] = grant[s][p];
    end

    assign granted[p] = |by_slice;
  end

  for (genvar s = 0; s < 8; s++) begin : g_arbiter
    logic        arb_valid;
    logic [1:0]  arb_port;
    logic [4:0]  arb_seq;
    logic [33:0] arb_addr;
    logic [1:0]  arb_format;
    logic [15:0] arb_pos;

    bcd_slice_arbiter #(
      .SLICE       (s),
      .HOLD_STAGES ((s % 4) < 2 ? 2 : 1)
    ) u_arbiter (
      .clk_tex     (clk_tex),
      .rst_n       (rst_n),
      .hold        (hold[s]),
      .port_valid  (issue_valid),
      .port_slice  (issue_slice),
      .port_seq    (issue_seq),
      .port_addr   (issue_addr),
      .port_format (issue_format),
      .port_pos    (issue_pos),
      .grant       (grant[s]),
      .arb_valid   (arb_valid),
      .arb_port    (arb_port),
      .arb_seq     (arb_seq),
      .arb_addr    (arb_addr),
      .arb_format  (arb_format),
      .arb_pos     (arb_pos)
    );

    if ((s % 4) < 2) begin : g_pair_a
      assign slice_req_valid[s] = arb_valid;
      assign slice_req_port[s] = arb_port;
      assign slice_req_seq[s] = arb_seq;
      assign slice_req_addr[s] = arb_addr;
      assign slice_req_format[s] = arb_format;
      assign slice_req_pos[s] = arb_pos;
    end else begin : g_pair_b
      bcd_spine_request u_spine_request (
        .clk_tex    (clk_tex),
        .rst_n      (rst_n),
        .in_valid   (arb_valid),
        .in_port    (arb_port),
        .in_seq     (arb_seq),
        .in_addr    (arb_addr),
        .in_format  (arb_format),
        .in_pos     (arb_pos),
        .out_valid  (slice_req_valid[s]),
        .out_port   (slice_req_port[s]),
        .out_seq    (slice_req_seq[s]),
        .out_addr   (slice_req_addr[s]),
        .out_format (slice_req_format[s]),
        .out_pos    (slice_req_pos[s])
      );
    end
  end

  // SLICES
  for (genvar s = 0; s < 8; s++) begin : g_slice
    bcd_slice u_slice (
      .clk_tex           (clk_tex),
      .rst_tex_n         (slice_rst_n[s]),
      .scan_en           (scan_en),
      .scan_in           (scan_in[8*s +: 8]),
      .scan_out          (scan_out[8*s +: 8]),
      .invalidate        (invalidate_spine),
      .req_valid         (slice_req_valid[s]),
      .req_port          (slice_req_port[s]),
      .req_seq           (slice_req_seq[s]),
      .req_addr          (slice_req_addr[s]),
      .req_format        (slice_req_format[s]),
      .req_pos           (slice_req_pos[s]),
      .rsp_valid         (rsp_valid[s]),
      .rsp_port          (rsp_port[s]),
      .rsp_seq           (rsp_seq[s]),
      .rsp_hit           (rsp_hit[s]),
      .rsp_format        (rsp_format[s]),
      .rsp_install_count (rsp_install_count[s]),
      .rsp_data          (rsp_data[s]),
      .hold              (hold[s]),
      .miss_valid        (slice_miss_valid[s]),
      .miss_ready        (slice_miss_ready[s]),
      .miss_entry        (slice_miss_entry[s]),
      .miss_addr         (slice_miss_addr[s]),
      .fill_valid        (slice_fill_valid[s]),
      .fill_entry        (slice_fill_entry[s]),
      .fill_data         (slice_fill_data[s]),
      .fill_credit       (fill_credit[s]),
      .install_count     (install_count[s])
    );
  end

  // Top chains are stitched by the scan flow.
  assign scan_out[71:64] = '0;

  // PAIR A RESPONSE MERGE
  logic [3:0]        bus_valid;
  logic [3:0][4:0]   bus_seq;
  logic [3:0]        bus_hit;
  logic [3:0][1:0]   bus_format;
  logic [3:0][3:0]   bus_count;
  logic [3:0][2:0]   bus_slice;
  logic [3:0]        bus_bypass;
  logic [3:0][191:0] bus_data;

  bcd_response_merge u_response_merge (
    .clk_tex      (clk_tex),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .slice_valid  ({rsp_valid[5], rsp_valid[4], rsp_valid[1], rsp_valid[0]}),
    .slice_port   ({rsp_port[5], rsp_port[4], rsp_port[1], rsp_port[0]}),
    .slice_seq    ({rsp_seq[5], rsp_seq[4], rsp_seq[1], rsp_seq[0]}),
    .slice_hit    ({rsp_hit[5], rsp_hit[4], rsp_hit[1], rsp_hit[0]}),
    .slice_format ({rsp_format[5], rsp_format[4], rsp_format[1], rsp_format[0]}),
    .slice_count  ({rsp_install_count[5], rsp_install_count[4], rsp_install_count[1], rsp_install_count[0]}),
    .slice_data   ({rsp_data[5], rsp_data[4], rsp_data[1], rsp_data[0]}),
    .bypass_valid (bypass_valid),
    .bypass_seq   (bypass_seq),
    .bus_valid    (bus_valid),
    .bus_seq      (bus_seq),
    .bus_hit      (bus_hit),
    .bus_format   (bus_format),
    .bus_count    (bus_count),
    .bus_slice    (bus_slice),
    .bus_bypass   (bus_bypass),
    .bus_data     (bus_data)
  );

  // EAST PORTS
  logic [3:0]      rewind_valid;
  logic [3:0][4:0] rewind_seq;
  logic [3:0][2:0] rewind_slice;
  logic [3:0][3:0] rewind_count;
  logic [3:0]      retire;
  logic [3:0]      hit_event;
  logic [3:0]      miss_event;

  for (genvar p = 0; p < 4; p++) begin : g_east
    bcd_east_port #(
      .PORT (p)
    ) u_east (
      .clk_tex      (clk_tex),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .domain_ready (domain_ready),
      .bus_valid    (bus_valid[p]),
      .bus_seq      (bus_seq[p]),
      .bus_hit      (bus_hit[p]),
      .bus_format   (bus_format[p]),
      .bus_count    (bus_count[p]),
      .bus_slice    (bus_slice[p]),
      .bus_bypass   (bus_bypass[p]),
      .bus_data     (bus_data[p]),
      .slice_valid  ({rsp_valid[7], rsp_valid[6], rsp_valid[3], rsp_valid[2]}),
      .slice_port   ({rsp_port[7], rsp_port[6], rsp_port[3], rsp_port[2]}),
      .slice_seq    ({rsp_seq[7], rsp_seq[6], rsp_seq[3], rsp_seq[2]}),
      .slice_hit    ({rsp_hit[7], rsp_hit[6], rsp_hit[3], rsp_hit[2]}),
      .slice_format ({rsp_format[7], rsp_format[6], rsp_format[3], rsp_format[2]}),
      .slice_count  ({rsp_install_count[7], rsp_install_count[6], rsp_install_count[3], rsp_install_count[2]}),
      .slice_data   ({rsp_data[7], rsp_data[6], rsp_data[3], rsp_data[2]}),
      .txl_valid    (txl_valid[p]),
      .txl_data     (txl_data[p]),
      .rewind_valid (rewind_valid[p]),
      .rewind_seq   (rewind_seq[p]),
      .rewind_slice (rewind_slice[p]),
      .rewind_count (rewind_count[p]),
      .retire       (retire[p]),
      .hit_event    (hit_event[p]),
      .miss_event   (miss_event[p])
    );
  end

  // RETURN RELAY
  // Rewind and retire cross the whole spine back to the west, so they take one more register
  // at the pair boundary.
  always_ff @(posedge clk_tex) begin
    if (!rst_n) begin
      west_rewind_valid <= '0;
      west_retire <= '0;
    end else begin
      west_rewind_valid <= rewind_valid;
      west_retire <= retire;
    end
  end

  always_ff @(posedge clk_tex) begin
    west_rewind_seq <= rewind_seq;
    west_rewind_slice <= rewind_slice;
    west_rewind_count <= rewind_count;
  end

  // COUNTERS
  bcd_counters u_counters (
    .clk_tex        (clk_tex),
    .rst_n          (rst_n),
    .hit_event      (hit_event),
    .miss_event     (miss_event),
    .conflict       (conflict),
    .hit_count      (hit_count),
    .miss_count     (miss_count),
    .conflict_count (conflict_count)
  );

  // MISS AND FILL PORTS
  logic [1:0]      order_pop;
  logic [1:0]      order_valid;
  logic [1:0][2:0] order_slice;
  logic [1:0][1:0] order_entry;

  bcd_miss_arbiter u_miss_arbiter (
    .clk_tex          (clk_tex),
    .rst_n            (rst_n),
    .domain_ready     (domain_ready),
    .slice_miss_valid (slice_miss_valid),
    .slice_miss_entry (slice_miss_entry),
    .slice_miss_addr  (slice_miss_addr),
    .slice_miss_ready (slice_miss_ready),
    .miss_valid       (miss_valid),
    .miss_addr        (miss_addr),
    .miss_ready       (miss_ready),
    .order_pop        (order_pop),
    .order_valid      (order_valid),
    .order_slice      (order_slice),
    .order_entry      (order_entry)
  );

  bcd_fill_router u_fill_router (
    .clk_tex           (clk_tex),
    .rst_n             (rst_n),
    .domain_ready      (domain_ready),
    .fill_valid        (fill_valid),
    .fill_data         (fill_data),
    .fill_ready        (fill_ready),
    .order_valid       (order_valid),
    .order_slice       (order_slice),
    .order_entry       (order_entry),
    .order_pop         (order_pop),
    .slice_fill_credit (fill_credit),
    .slice_fill_valid  (slice_fill_valid),
    .slice_fill_entry  (slice_fill_entry),
    .slice_fill_data   (slice_fill_data)
  );

endmodule
