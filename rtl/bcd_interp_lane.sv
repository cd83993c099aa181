// One interpolator lane: texel select, weighted blend and final scaling.
module bcd_interp_lane #(
  parameter int LANES = 4,
  parameter int LANE = 0
) (
  input  logic         clk,                // gated lane clock
  input  logic [3:0]   group,              // texel group entering the lane
  input  logic [63:0]  primary_index,
  input  logic [47:0]  secondary_index,
  input  logic [31:0]  texel_subset,
  input  logic [2:0]   primary_bits,
  input  logic [1:0]   secondary_bits,
  input  logic         index_select,
  input  logic [305:0] color_table,        // endpoint e channel c at [51e+17c +: 17]
  input  logic [47:0]  alpha_table,        // endpoint e at [8e +: 8]
  input  logic         is_bc7,
  input  logic         is_signed,
  input  logic         zero,
  input  logic [1:0]   rotation,
  output logic [47:0]  texel
);

  // Entry 0 of each table is in its top bits.
  localparam logic [27:0] WEIGHT_TWO = {7'd0, 7'd21, 7'd43, 7'd64};
  localparam logic [55:0] WEIGHT_THREE = {7'd0, 7'd9, 7'd18, 7'd27, 7'd37, 7'd46, 7'd55, 7'd64};
  localparam logic [111:0] WEIGHT_FOUR = {7'd0, 7'd4, 7'd9, 7'd13, 7'd17, 7'd21, 7'd26, 7'd30, 7'd34, 7'd38, 7'd43, 7'd47, 7'd51, 7'd55, 7'd60, 7'd64};

  function automatic logic [6:0] weight(input logic [2:0] bits, input logic [3:0] index);
    case (bits)
      3'd2:    return WEIGHT_TWO[7*(3-(index[1:0])) +: 7];
      3'd3:    return WEIGHT_THREE[7*(7-(index[2:0])) +: 7];
      default: return WEIGHT_FOUR[7*(15-(index)) +: 7];
    endcase
  endfunction

  // TEXEL AND WEIGHTS
  // Parity order position p holds texel {p[1], p[3], p[0], p[2]}.
  logic [4:0] position;
  logic [3:0] texel_index;
  logic [3:0] index_first;
  logic [2:0] index_second;
  logic [1:0] subset;
  logic [6:0] color_weight;
  logic [6:0] alpha_weight;

  assign position = 5'(LANES) * 5'(group) + 5'(LANE);
  assign texel_index = {position[1], position[3], position[0], position[2]};
  assign index_first = primary_index[4*texel_index +: 4];
  assign index_second = secondary_index[3*texel_index +: 3];
  assign subset = texel_subset[2*texel_index +: 2];

  always_comb begin
    if (secondary_bits == 2'd0) begin
      color_weight = weight(primary_bits, index_first);
      alpha_weight = color_weight;
    end
    else if (index_select) begin
      color_weight = weight({1'b0, secondary_bits}, {1'b0, index_second});
      alpha_weight = weight(primary_bits, index_first);
    end
    else begin
      color_weight = weight(primary_bits, index_first);
      alpha_weight = weight({1'b0, secondary_bits}, {1'b0, index_second});
    end
  end

  // STAGE 1: TEXEL SELECT
  // The subset is held one-hot so that the wide endpoint select below starts from a register.
  logic [2:0] subset_hot;
  logic [6:0] selected_color_weight;
  logic [6:0] selected_alpha_weight;

  always_ff @(posedge clk) begin
    subset_hot <= 3'(1 << subset);
    selected_color_weight <= color_weight;
    selected_alpha_weight <= alpha_weight;
  end

  // ENDPOINT PAIR
  logic [16:0] low_color [3];
  logic [16:0] high_color [3];
  logic [7:0]  low_alpha;
  logic [7:0]  high_alpha;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      low_color[c] = '0;
      high_color[c] = '0;
    end
    low_alpha = '0;
    high_alpha = '0;
    for (int s = 0; s < 3; s++) begin
      if (subset_hot[s]) begin
        for (int c = 0; c < 3; c++) begin
          low_color[c] |= color_table[51*(2*s)+17*c +: 17];
          high_color[c] |= color_table[51*(2*s+1)+17*c +: 17];
        end
        low_alpha |= alpha_table[8*(2*s) +: 8];
        high_alpha |= alpha_table[8*(2*s+1) +: 8];
      end
    end
  end

  // STAGE 2: BASE AND DIFFERENCE
  logic [16:0] base_color [3];
  logic [17:0] diff_color [3];
  logic [7:0]  base_alpha;
  logic [8:0]  diff_alpha;
  logic [6:0]  weight_color;
  logic [6:0]  weight_alpha;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      base_color[c] <= low_color[c];
      diff_color[c] <= {high_color[c][16], high_color[c]} - {low_color[c][16], low_color[c]};
    end
    base_alpha <= low_alpha;
    diff_alpha <= {1'b0, high_alpha} - {1'b0, low_alpha};
    weight_color <= selected_color_weight;
    weight_alpha <= selected_alpha_weight;
  end

  // STAGE 3: CARRY-SAVE BLEND
  // (64 * base + 32 + diff * w) >> 6 equals ((64 - w) * base + w * high + 32) >> 6 exactly. The seven rows
  // are reduced to sum and carry here and added in the next stage, because one stage cannot hold both the
  // tree and a carry chain at the clock rate.
  // A weight of 64 has no other bit set, so its row shares a place with the row of weight bit 5.
  function automatic logic [49:0] reduce(input logic [24:0] base, input logic [24:0] diff, input logic [6:0] w);
    logic [24:0] rows [7];
    logic [24:0] sum [5];
    logic [24:0] carry [5];

    rows[0] = base;
    for (int j = 0; j < 5; j++) begin
      rows[j+1] = w[j] ? (diff << j) : 25'd0;
    end
    rows[6] = w[6] ? (diff << 6) : w[5] ? (diff << 5) : 25'd0;
    sum[0] = rows[0] ^ rows[1] ^ rows[2];
    carry[0] = ((rows[0] & rows[1]) | (rows[0] & rows[2]) | (rows[1] & rows[2])) << 1;
    sum[1] = rows[3] ^ rows[4] ^ rows[5];
    carry[1] = ((rows[3] & rows[4]) | (rows[3] & rows[5]) | (rows[4] & rows[5])) << 1;
    sum[2] = sum[0] ^ carry[0] ^ sum[1];
    carry[2] = ((sum[0] & carry[0]) | (sum[0] & sum[1]) | (carry[0] & sum[1])) << 1;
    sum[3] = carry[1] ^ rows[6] ^ sum[2];
    carry[3] = ((carry[1] & rows[6]) | (carry[1] & sum[2]) | (rows[6] & sum[2])) << 1;
    sum[4] = sum[3] ^ carry[3] ^ carry[2];
    carry[4] = ((sum[3] & carry[3]) | (sum[3] & carry[2]) | (carry[3] & carry[2])) << 1;
    return {sum[4], carry[4]};
  endfunction

  logic [49:0] tree_color [3];
  logic [49:0] tree_alpha;
  logic [6:0]  round_color [3];
  logic [6:0]  round_alpha;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      tree_color[c] = reduce(25'($signed({base_color[c], 6'd32})), 25'($signed(diff_color[c])), weight_color);
      round_color[c] = 7'(tree_color[c][30:25]) + 7'(tree_color[c][5:0]);
    end
    tree_alpha = reduce({11'd0, base_alpha, 6'd32}, 25'($signed(diff_alpha)), weight_alpha);
    round_alpha = 7'(tree_alpha[30:25]) + 7'(tree_alpha[5:0]);
  end

  logic [16:0] partial_sum_color [3];
  logic [16:0] partial_carry_color [3];
  logic        partial_round_color [3];
  logic [7:0]  partial_sum_alpha;
  logic [7:0]  partial_carry_alpha;
  logic        partial_round_alpha;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      partial_sum_color[c] <= tree_color[c][47:31];
      partial_carry_color[c] <= tree_color[c][22:6];
      partial_round_color[c] <= round_color[c][6];
    end
    partial_sum_alpha <= tree_alpha[38:31];
    partial_carry_alpha <= tree_alpha[13:6];
    partial_round_alpha <= round_alpha[6];
  end

  // STAGE 4: BLEND
  logic [16:0] value_color [3];
  logic [7:0]  value_alpha;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      value_color[c] <= partial_sum_color[c] + partial_carry_color[c] + 17'(partial_round_color[c]);
    end
    value_alpha <= partial_sum_alpha + partial_carry_alpha + 8'(partial_round_alpha);
  end

  // FINAL SCALING
  // The magnitude times 31 is 32v - v, or v - 32v for a negative signed value, so one subtractor serves both.
  logic [15:0] half [3];
  logic [7:0]  unorm [4];

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      logic        negative;
      logic [22:0] wide;
      logic [22:0] minuend;
      logic [22:0] subtrahend;
      logic [22:0] scaled;

      negative = is_signed && value_color[c][16];
      wide = {{6{value_color[c][16]}}, value_color[c]};
      minuend = negative ? wide : (wide << 5);
      subtrahend = negative ? (wide << 5) : wide;
      scaled = minuend - subtrahend;
      // The sign is set only on a nonzero scaled magnitude: -1 scales to 0 and gives +0.
      half[c] = is_signed ? {negative && (scaled[19:5] != 15'd0), scaled[19:5]} : scaled[21:6];
      unorm[c] = value_color[c][7:0];
    end
    unorm[3] = value_alpha;
  end

  logic [47:0] texel_next;

  always_comb begin
    logic [7:0] channel [4];

    for (int c = 0; c < 4; c++) begin
      channel[c] = unorm[c];
    end
    if (rotation != 2'd0) begin
      channel[3] = unorm[rotation - 2'd1];
      channel[rotation - 2'd1] = unorm[3];
    end
    if (zero) begin
      texel_next = '0;
    end
    else if (is_bc7) begin
      texel_next = {16'h0000, channel[3], channel[2], channel[1], channel[0]};
    end
    else begin
      texel_next = {half[2], half[1], half[0]};
    end
  end

  // STAGE 5: TEXEL
  always_ff @(posedge clk) begin
    texel <= texel_next;
  end

endmodule
