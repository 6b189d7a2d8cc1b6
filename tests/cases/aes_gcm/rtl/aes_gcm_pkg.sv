// AES-GCM engine constants, AES round functions and GF(2^128) arithmetic
package aes_gcm_pkg;

  // Reduced configuration: define AES_GCM_ROUND_STAGES=1, AES_GCM_ROUND_COLUMNS=1, AES_GCM_GHASH_DIGIT=4
`ifndef AES_GCM_ROUND_STAGES
`define AES_GCM_ROUND_STAGES 2
`endif
`ifndef AES_GCM_ROUND_COLUMNS
`define AES_GCM_ROUND_COLUMNS 1
`endif
`ifndef AES_GCM_GHASH_DIGIT
`define AES_GCM_GHASH_DIGIT 8
`endif
`ifndef AES_GCM_FIFO_DEPTH_LOG2
`define AES_GCM_FIFO_DEPTH_LOG2 1
`endif
  localparam int DEFAULT_ROUND_STAGES = `AES_GCM_ROUND_STAGES;
  localparam int DEFAULT_ROUND_COLUMNS = `AES_GCM_ROUND_COLUMNS;
  localparam int DEFAULT_GHASH_DIGIT = `AES_GCM_GHASH_DIGIT;
  localparam int DEFAULT_FIFO_DEPTH_LOG2 = `AES_GCM_FIFO_DEPTH_LOG2;

  localparam int BLOCK = 128;
  localparam int MAX_ROUNDS = 14;
  localparam int LENGTH_BITS = 36;

  // Input beat types
  localparam logic [2:0] IN_KEY128 = 3'd0;
  localparam logic [2:0] IN_KEY256_FIRST = 3'd1;
  localparam logic [2:0] IN_KEY256_SECOND = 3'd2;
  localparam logic [2:0] IN_ENCRYPT = 3'd3;
  localparam logic [2:0] IN_DECRYPT = 3'd4;
  localparam logic [2:0] IN_AAD = 3'd5;
  localparam logic [2:0] IN_TEXT = 3'd6;
  localparam logic [2:0] IN_TAG = 3'd7;

  // Entries of the round pipeline
  localparam logic [2:0] ENTRY_HASH_KEY = 3'd0;
  localparam logic [2:0] ENTRY_MASK = 3'd1;
  localparam logic [2:0] ENTRY_AAD = 3'd2;
  localparam logic [2:0] ENTRY_TEXT = 3'd3;
  localparam logic [2:0] ENTRY_END = 3'd4;

  typedef struct packed {
    logic [2:0] kind;
    logic [3:0] bytes;
    logic flag;
    logic [BLOCK-1:0] payload;
  } entry_t;

  // Input FIFO entry: type, last byte index, data
  localparam int IN_ENTRY_BITS = 3 + 4 + BLOCK;
  // Output FIFO entry: tag, fail, last byte index, data
  localparam int OUT_ENTRY_BITS = 2 + 4 + BLOCK;

  // Bytes 0 to last of a block are kept, byte 0 being the leftmost (bits 127 to 120)
  function automatic logic [BLOCK-1:0] byte_mask(logic [3:0] last);
    logic [BLOCK-1:0] mask;
    for (int n = 0; n < 16; n++) mask[BLOCK-1-8*n -: 8] = n <= int'(last) ? 8'hFF : 8'h00;
    return mask;
  endfunction

  // GF(2^8) on x^8 + x^4 + x^3 + x + 1
  function automatic logic [7:0] xtime(logic [7:0] a);
    return a[7] ? {a[6:0], 1'b0} ^ 8'h1B : {a[6:0], 1'b0};
  endfunction

  function automatic logic [7:0] gf256_multiply(logic [7:0] a, logic [7:0] b);
    logic [7:0] product, term;
    product = '0;
    term = a;
    for (int n = 0; n < 8; n++) begin
      if (b[n]) product ^= term;
      term = xtime(term);
    end
    return product;
  endfunction

  // GF(2^4) on w^4 + w + 1
  function automatic logic [3:0] gf16_multiply(logic [3:0] a, logic [3:0] b);
    logic [3:0] product, term;
    product = '0;
    term = a;
    for (int n = 0; n < 4; n++) begin
      if (b[n]) product ^= term;
      term = term[3] ? {term[2:0], 1'b0} ^ 4'h3 : {term[2:0], 1'b0};
    end
    return product;
  endfunction

  function automatic logic [15:0][3:0] gf16_inverse_table();
    logic [15:0][3:0] table_value;
    table_value = '0;
    for (int a = 1; a < 16; a++) begin
      for (int b = 1; b < 16; b++) begin
        if (gf16_multiply(4'(a), 4'(b)) == 4'h1) table_value[a] = 4'(b);
      end
    end
    return table_value;
  endfunction

  localparam logic [15:0][3:0] GF16_INVERSE = gf16_inverse_table();

  // The S-box inverts in the tower field GF((2^4)^2) = GF(2^4)[y] / (y^2 + y + nu), which takes
  // about half the cells of a table. The constant nu and both basis changes are found here at
  // elaboration: W is a root of w^4 + w + 1 and Y a root of y^2 + y + nu in the AES field, and
  // the tower element a1 * y + a0 maps to a1(W) * Y + a0(W).
  function automatic logic [3:0] tower_nu();
    logic [3:0] found;
    logic has_root;
    found = '0;
    for (int nu = 15; nu > 0; nu--) begin
      has_root = 1'b0;
      for (int t = 0; t < 16; t++) begin
        if ((gf16_multiply(4'(t), 4'(t)) ^ 4'(t)) == 4'(nu)) has_root = 1'b1;
      end
      if (!has_root) found = 4'(nu);
    end
    return found;
  endfunction

  localparam logic [3:0] NU = tower_nu();

  // Images of the tower basis (w^0..w^3, then w^0..w^3 times y) in the AES field
  function automatic logic [7:0][7:0] tower_to_aes_basis();
    logic [7:0][7:0] basis;
    logic [7:0] w_root, y_root, square, power, nu_image;
    w_root = '0;
    y_root = '0;
    for (int c = 255; c > 1; c--) begin
      square = gf256_multiply(8'(c), 8'(c));
      if ((gf256_multiply(square, square) ^ 8'(c) ^ 8'h01) == 8'h00) w_root = 8'(c);
    end
    nu_image = '0;
    power = 8'h01;
    for (int i = 0; i < 4; i++) begin
      if (NU[i]) nu_image ^= power;
      basis[i] = power;
      power = gf256_multiply(power, w_root);
    end
    for (int c = 255; c > 1; c--) begin
      if ((gf256_multiply(8'(c), 8'(c)) ^ 8'(c) ^ nu_image) == 8'h00) y_root = 8'(c);
    end
    for (int i = 0; i < 4; i++) basis[i+4] = gf256_multiply(basis[i], y_root);
    return basis;
  endfunction

  localparam logic [7:0][7:0] TOWER_TO_AES = tower_to_aes_basis();

  function automatic logic [7:0] linear_map(logic [7:0][7:0] columns, logic [7:0] value);
    logic [7:0] result;
    result = '0;
    for (int k = 0; k < 8; k++) if (value[k]) result ^= columns[k];
    return result;
  endfunction

  // Tower elements of the AES basis x^0..x^7
  function automatic logic [7:0][7:0] aes_to_tower_basis();
    logic [7:0][7:0] basis;
    basis = '0;
    for (int t = 0; t < 256; t++) begin
      for (int j = 0; j < 8; j++) begin
        if (linear_map(TOWER_TO_AES, 8'(t)) == 8'(1 << j)) basis[j] = 8'(t);
      end
    end
    return basis;
  endfunction

  localparam logic [7:0][7:0] AES_TO_TOWER = aes_to_tower_basis();

  // The affine map of the S-box after the change back to the AES basis, as one linear map
  function automatic logic [7:0] affine_linear(logic [7:0] value);
    logic [7:0] result;
    for (int i = 0; i < 8; i++) begin
      result[i] = value[i] ^ value[(i + 4) % 8] ^ value[(i + 5) % 8] ^ value[(i + 6) % 8] ^ value[(i + 7) % 8];
    end
    return result;
  endfunction

  function automatic logic [7:0][7:0] output_basis();
    logic [7:0][7:0] basis;
    for (int k = 0; k < 8; k++) basis[k] = affine_linear(TOWER_TO_AES[k]);
    return basis;
  endfunction

  localparam logic [7:0][7:0] TOWER_TO_SBOX = output_basis();

  function automatic logic [7:0] sbox(logic [7:0] value);
    logic [7:0] tower;
    logic [3:0] high, low, delta_inverse;
    tower = linear_map(AES_TO_TOWER, value);
    high = tower[7:4];
    low = tower[3:0];
    delta_inverse = GF16_INVERSE[gf16_multiply(NU, gf16_multiply(high, high)) ^ gf16_multiply(high, low) ^ gf16_multiply(low, low)];
    return linear_map(TOWER_TO_SBOX, {gf16_multiply(high, delta_inverse), gf16_multiply(low ^ high, delta_inverse)}) ^ 8'h63;
  endfunction

  function automatic logic [31:0] sub_word(logic [31:0] word);
    return {sbox(word[31:24]), sbox(word[23:16]), sbox(word[15:8]), sbox(word[7:0])};
  endfunction

  localparam logic [10:0][7:0] ROUND_CONSTANT = {8'h36, 8'h1B, 8'h80, 8'h40, 8'h20, 8'h10, 8'h08, 8'h04, 8'h02, 8'h01, 8'h00};

  function automatic logic [31:0] rot_word(logic [31:0] word);
    return {word[23:0], word[31:24]};
  endfunction

  // Byte (row, column) of the state is byte 4 * column + row of the block
  function automatic logic [7:0] state_byte(logic [BLOCK-1:0] state, int row, int column);
    return state[BLOCK-1-8*(4*column+row) -: 8];
  endfunction

  function automatic logic [31:0] mix_column(logic [31:0] column);
    logic [7:0] a0, a1, a2, a3;
    {a0, a1, a2, a3} = column;
    return {xtime(a0) ^ xtime(a1) ^ a1 ^ a2 ^ a3,
            a0 ^ xtime(a1) ^ xtime(a2) ^ a2 ^ a3,
            a0 ^ a1 ^ xtime(a2) ^ xtime(a3) ^ a3,
            xtime(a0) ^ a0 ^ a1 ^ a2 ^ xtime(a3)};
  endfunction

  // Column c of a round before AddRoundKey: SubBytes and ShiftRows take byte (r, c + r) into
  // row r, and the last round leaves out MixColumns
  function automatic logic [31:0] round_column(logic [BLOCK-1:0] state, int column, logic last);
    logic [31:0] substituted;
    for (int row = 0; row < 4; row++) begin
      substituted[31-8*row -: 8] = sbox(state_byte(state, row, (column + row) % 4));
    end
    return last ? substituted : mix_column(substituted);
  endfunction

  // GF(2^128) in GCM's bit order: bit 127 of a vector is the coefficient of x^0 and bit 0 that
  // of x^127, so multiplying by x shifts right. Valid for powers up to 121, where one reduction
  // by x^128 = x^7 + x^2 + x + 1 suffices.
  function automatic logic [BLOCK-1:0] times_x_power(logic [BLOCK-1:0] value, int power);
    logic [BLOCK-1:0] result;
    int degree;
    result = value >> power;
    for (int i = 0; i < power; i++) begin
      degree = power - 1 - i;
      result[127-degree] ^= value[i];
      result[126-degree] ^= value[i];
      result[125-degree] ^= value[i];
      result[120-degree] ^= value[i];
    end
    return result;
  endfunction

endpackage
