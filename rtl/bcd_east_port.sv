// Five-source response merge, order check and texel register of one port.
module bcd_east_port #(
  parameter int PORT = 0
) (
  input  logic              clk_tex,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              domain_ready,
  input  logic              bus_valid,       // pair A bus of this port
  input  logic [4:0]        bus_seq,
  input  logic              bus_hit,
  input  logic [1:0]        bus_format,
  input  logic [3:0]        bus_count,
  input  logic [2:0]        bus_slice,
  input  logic              bus_bypass,
  input  logic [191:0]      bus_data,
  input  logic [3:0]        slice_valid,     // slices 2, 3, 6, 7
  input  logic [3:0][1:0]   slice_port,
  input  logic [3:0][4:0]   slice_seq,
  input  logic [3:0]        slice_hit,
  input  logic [3:0][1:0]   slice_format,
  input  logic [3:0][3:0]   slice_count,
  input  logic [3:0][191:0] slice_data,
  output logic              txl_valid,
  output logic [255:0]      txl_data,
  output logic              rewind_valid,
  output logic [4:0]        rewind_seq,
  output logic [2:0]        rewind_slice,
  output logic [3:0]        rewind_count,
  output logic              retire,
  output logic              hit_event,
  output logic              miss_event
);

  // MERGE
  logic [4:0]   match;
  logic         any_valid;
  logic [4:0]   seq;
  logic         hit;
  logic [1:0]   format;
  logic [3:0]   count;
  logic [2:0]   slice;
  logic [191:0] data;

  always_comb begin
    match[4] = bus_valid;
    for (int k = 0; k < 4; k++) begin
      match[k] = slice_valid[k] && (slice_port[k] == 2'(PORT));
    end
  end

  always_comb begin
    seq = {5{match[4]}} & bus_seq;
    hit = match[4] & bus_hit;
    format = {2{match[4]}} & bus_format;
    count = {4{match[4]}} & bus_count;
    slice = {3{match[4]}} & bus_slice;
    data = {192{match[4]}} & bus_data;
    for (int k = 0; k < 4; k++) begin
      seq = seq | ({5{match[k]}} & slice_seq[k]);
      hit = hit | (match[k] & slice_hit[k]);
      format = format | ({2{match[k]}} & slice_format[k]);
      count = count | ({4{match[k]}} & slice_count[k]);
      slice = slice | ({3{match[k]}} & 3'({k[1], 1'b1, k[0]}));
      data = data | ({192{match[k]}} & slice_data[k]);
    end
  end

  assign any_valid = |match;

  // MERGE REGISTER
  // The merge and the widening together missed the cycle by 120 ps, so the merged response
  // is registered first. Its control flops are never gated and clear in every empty cycle.
  logic         merged_valid;
  logic [4:0]   merged_seq;
  logic         merged_hit;
  logic [1:0]   merged_format;
  logic [3:0]   merged_count;
  logic [2:0]   merged_slice;
  logic         merged_bypass;
  logic [191:0] merged_data;
  logic         merge_clk;

  always_ff @(posedge clk_tex) begin
    if (!rst_n) begin
      merged_valid <= 1'b0;
      merged_seq <= '0;
      merged_hit <= 1'b0;
      merged_format <= '0;
      merged_count <= '0;
      merged_slice <= '0;
      merged_bypass <= 1'b0;
    end else begin
      merged_valid <= any_valid;
      merged_seq <= seq;
      merged_hit <= hit;
      merged_format <= format;
      merged_count <= count;
      merged_slice <= slice;
      merged_bypass <= match[4] && bus_bypass;
    end
  end

  bcd_clock_gate u_merge_gate (
    .clk         (clk_tex),
    .enable      (any_valid),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merged_data <= data;
  end

  // ORDER CHECK
  logic [4:0] expected;
  logic       in_order;
  logic       deliver;
  logic       rewind;

  assign in_order = merged_valid && (merged_seq == expected);
  assign deliver = in_order && merged_hit;
  assign rewind = in_order && !merged_hit;

  always_ff @(posedge clk_tex) begin
    if (!rst_n) begin
      expected <= '0;
      txl_valid <= 1'b0;
      rewind_valid <= 1'b0;
      retire <= 1'b0;
      hit_event <= 1'b0;
      miss_event <= 1'b0;
    end else begin
      if (deliver) begin
        expected <= expected + 5'd1;
      end
      txl_valid <= deliver && domain_ready;
      rewind_valid <= rewind;
      retire <= deliver;
      hit_event <= deliver && !merged_bypass;
      miss_event <= rewind;
    end
  end

  always_ff @(posedge clk_tex) begin
    rewind_seq <= expected;
    rewind_slice <= merged_slice;
    rewind_count <= merged_count;
  end

  // TEXEL WIDENING
  // A bypass answer carries zero data and no usable format, so it is forced to zero texels.
  logic [255:0] wide;
  logic         zero;

  assign zero = !merged_valid || merged_bypass || (merged_format == 2'd3);

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      if (zero) begin
        wide[64*j +: 64] = '0;
      end else if (merged_format == 2'd2) begin
        wide[64*j +: 64] = {8'h00, merged_data[48*j+24 +: 8], 8'h00, merged_data[48*j+16 +: 8], 8'h00, merged_data[48*j+8 +: 8], 8'h00, merged_data[48*j +: 8]};
      end else begin
        wide[64*j +: 64] = {16'h3C00, merged_data[48*j +: 48]};
      end
    end
  end

  always_ff @(posedge clk_tex) begin
    txl_data <= wide;
  end

endmodule
