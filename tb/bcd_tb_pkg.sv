package bcd_tb_pkg;

  // FORMATS
  localparam logic [1:0] FORMAT_BC6H_UF16 = 2'd0;
  localparam logic [1:0] FORMAT_BC6H_SF16 = 2'd1;
  localparam logic [1:0] FORMAT_BC7 = 2'd2;
  localparam logic [1:0] FORMAT_RESERVED = 2'd3;

  // REGISTER MAP
  localparam logic [11:0] REG_FORMAT_ENABLE = 12'h000;
  localparam logic [11:0] REG_INVALIDATE = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_HIT_COUNT = 12'h010;
  localparam logic [11:0] REG_MISS_COUNT = 12'h014;
  localparam logic [11:0] REG_CONFLICT_COUNT = 12'h018;

  // REFERENCE VECTORS
  localparam int VECTORS = 512;

  logic [3:0] vector_format [VECTORS];
  logic [127:0] vector_block [VECTORS];
  logic [767:0] vector_texel [VECTORS];

  function automatic void load_vectors(string directory);
    $readmemh({directory, "/vec_format.hex"}, vector_format);
    $readmemh({directory, "/vec_block.hex"}, vector_block);
    $readmemh({directory, "/vec_texel.hex"}, vector_texel);
  endfunction

  // ADDRESS MAP
  function automatic logic [2:0] slice_of(logic [33:0] address);
    return address[2:0] ^ address[11:9];
  endfunction

  // The low 25 address bits are folded into the vector index, so a miss
  // address with any single bit wrong fetches another vector.
  function automatic logic [8:0] address_fold(logic [24:0] low);
    return low[24:16] ^ low[15:7] ^ {low[6:0], 2'b00};
  endfunction

  // A block rewritten in the bench memory keeps its address and takes the
  // content of another vector.
  int rewritten [logic [33:0]];

  function automatic int vector_of(logic [33:0] address);
    if (rewritten.exists(address)) begin
      return rewritten[address];
    end
    return int'(address[33:25] ^ address_fold(address[24:0]));
  endfunction

  // A block given by value for a directed check, apart from the vector files.
  logic [127:0] given_block [logic [33:0]];

  function automatic logic [127:0] block_of(logic [33:0] address);
    if (given_block.exists(address)) begin
      return given_block[address];
    end
    return vector_block[vector_of(address)];
  endfunction

  function automatic logic [33:0] make_address(int vector, int slice, int set, logic [15:0] salt);
    logic [33:0] address;
    address[24:12] = salt[12:0];
    address[11:9] = salt[15:13];
    address[2:0] = 3'(slice) ^ address[11:9];
    address[8:3] = 6'(set);
    address[33:25] = 9'(vector) ^ address_fold(address[24:0]);
    return address;
  endfunction

  // PORT TEXELS
  function automatic logic [63:0] widen(logic [47:0] stored, logic [1:0] format);
    case (format)
      FORMAT_BC6H_UF16,
      FORMAT_BC6H_SF16: return {16'h3C00, stored};
      FORMAT_BC7: return {8'h00, stored[31:24], 8'h00, stored[23:16], 8'h00, stored[15:8], 8'h00, stored[7:0]};
      default: return 64'h0;
    endcase
  endfunction

  function automatic logic [255:0] expected_texels(int vector, logic [1:0] format, logic [15:0] position,
                                                   bit enabled);
    logic [255:0] texels;
    logic [767:0] row;
    texels = '0;
    row = vector_texel[vector];
    if (enabled && format != FORMAT_RESERVED) begin
      for (int j = 0; j < 4; j++) begin
        texels[64*j +: 64] = widen(row[48*position[4*j +: 4] +: 48], format);
      end
    end
    return texels;
  endfunction

endpackage
