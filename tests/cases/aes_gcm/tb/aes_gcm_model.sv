// Reference model of the AES-GCM engine for its testbench: AES-128/256 from the standard's
// definitions (S-box by search for each inverse), GHASH one bit at a time, GCM with 96-bit IVs.
// It shares no code with the RTL.
package aes_gcm_model;

  typedef logic [127:0] block_t;

  function automatic logic [7:0] xtime(logic [7:0] a);
    return {a[6:0], 1'b0} ^ (a[7] ? 8'h1b : 8'h00);
  endfunction

  function automatic logic [7:0] multiply(logic [7:0] a, logic [7:0] b);
    logic [7:0] product = '0;
    for (int n = 0; n < 8; n++) begin
      if (b[n]) product ^= a;
      a = xtime(a);
    end
    return product;
  endfunction

  class Gcm;
    logic [7:0] sbox [256];
    block_t round_keys [15];
    int rounds;
    block_t hash_key, tag_mask, accumulator, counter_block;
    longint aad_bytes, text_bytes;
    bit decrypt;

    function new();
      logic [7:0] inverse, value;
      for (int x = 0; x < 256; x++) begin
        inverse = '0;
        for (int y = 1; y < 256; y++) if (multiply(8'(x), 8'(y)) == 8'h01) inverse = 8'(y);
        value = 8'h63;
        for (int i = 0; i < 8; i++) begin
          value[i] ^= inverse[i] ^ inverse[(i + 4) % 8] ^ inverse[(i + 5) % 8] ^ inverse[(i + 6) % 8] ^ inverse[(i + 7) % 8];
        end
        sbox[x] = value;
      end
    endfunction

    // Key schedule in 32-bit words, byte 0 first
    function void set_key(logic [255:0] key, bit key_256);
      logic [31:0] words [60];
      logic [31:0] temp;
      logic [7:0] round_constant = 8'h01;
      int key_words = key_256 ? 8 : 4;
      rounds = key_words + 6;
      for (int i = 0; i < key_words; i++) words[i] = key[255 - 32 * i -: 32];
      for (int i = key_words; i < 4 * (rounds + 1); i++) begin
        temp = words[i - 1];
        if (i % key_words == 0) begin
          temp = {sbox[temp[23:16]], sbox[temp[15:8]], sbox[temp[7:0]], sbox[temp[31:24]]} ^ {round_constant, 24'd0};
          round_constant = xtime(round_constant);
        end else if (key_256 && i % key_words == 4) begin
          temp = {sbox[temp[31:24]], sbox[temp[23:16]], sbox[temp[15:8]], sbox[temp[7:0]]};
        end
        words[i] = words[i - key_words] ^ temp;
      end
      for (int r = 0; r <= rounds; r++) round_keys[r] = {words[4 * r], words[4 * r + 1], words[4 * r + 2], words[4 * r + 3]};
      hash_key = encrypt('0);
    endfunction

    // Byte (row, column) of a block is its byte 4 * column + row
    function block_t encrypt(block_t data);
      logic [7:0] state [16];
      logic [7:0] shifted [16];
      logic [7:0] a [4];
      for (int i = 0; i < 16; i++) state[i] = data[127 - 8 * i -: 8] ^ round_keys[0][127 - 8 * i -: 8];
      for (int round = 1; round <= rounds; round++) begin
        for (int c = 0; c < 4; c++) for (int r = 0; r < 4; r++) shifted[4 * c + r] = sbox[state[4 * ((c + r) % 4) + r]];
        for (int c = 0; c < 4; c++) begin
          for (int r = 0; r < 4; r++) a[r] = shifted[4 * c + r];
          if (round == rounds) begin
            for (int r = 0; r < 4; r++) state[4 * c + r] = a[r];
          end else begin
            state[4 * c + 0] = xtime(a[0]) ^ xtime(a[1]) ^ a[1] ^ a[2] ^ a[3];
            state[4 * c + 1] = a[0] ^ xtime(a[1]) ^ xtime(a[2]) ^ a[2] ^ a[3];
            state[4 * c + 2] = a[0] ^ a[1] ^ xtime(a[2]) ^ xtime(a[3]) ^ a[3];
            state[4 * c + 3] = xtime(a[0]) ^ a[0] ^ a[1] ^ a[2] ^ xtime(a[3]);
          end
        end
        for (int i = 0; i < 16; i++) state[i] ^= round_keys[round][127 - 8 * i -: 8];
      end
      for (int i = 0; i < 16; i++) data[127 - 8 * i -: 8] = state[i];
      return data;
    endfunction

    // GF(2^128) product as the standard gives it: bit 127 of a vector is the coefficient of x^0
    static function block_t gf_multiply(block_t x, block_t y);
      block_t z = '0;
      block_t v = y;
      for (int i = 0; i < 128; i++) begin
        if (x[127 - i]) z ^= v;
        v = v[0] ? (v >> 1) ^ {8'he1, 120'd0} : v >> 1;
      end
      return z;
    endfunction

    function void absorb(block_t data);
      accumulator = gf_multiply(accumulator ^ data, hash_key);
    endfunction

    static function block_t keep_bytes(block_t data, int bytes);
      for (int i = bytes; i < 16; i++) data[127 - 8 * i -: 8] = '0;
      return data;
    endfunction

    function void start(logic [95:0] iv, bit decrypting);
      counter_block = {iv, 32'd1};
      tag_mask = encrypt(counter_block);
      accumulator = '0;
      aad_bytes = 0;
      text_bytes = 0;
      decrypt = decrypting;
    endfunction

    function void aad(block_t data, int bytes);
      absorb(keep_bytes(data, bytes));
      aad_bytes += bytes;
    endfunction

    // The output block, zero past its bytes
    function block_t text(block_t data, int bytes);
      block_t result;
      counter_block[31:0] = counter_block[31:0] + 1;
      result = keep_bytes(data ^ encrypt(counter_block), bytes);
      absorb(decrypt ? keep_bytes(data, bytes) : result);
      text_bytes += bytes;
      return result;
    endfunction

    function block_t finish();
      absorb({64'(aad_bytes * 8), 64'(text_bytes * 8)});
      return accumulator ^ tag_mask;
    endfunction
  endclass

  // A published case: fields as bytes, byte 0 first
  class Vector;
    int number;
    logic [7:0] key [$], iv [$], aad [$], plaintext [$], ciphertext [$], tag [$];

    // Block 'index' of a field, left-aligned and zero past the field's end
    static function block_t block_of(logic [7:0] field [$], int index);
      block_t data = '0;
      for (int i = 0; i < 16 && 16 * index + i < field.size(); i++) data[127 - 8 * i -: 8] = field[16 * index + i];
      return data;
    endfunction
  endclass

  // Reads the known-answer file; returns an empty list and a message on anything it does not understand
  function automatic void load_vectors(string path, ref Vector vectors [$], ref string error);
    int file, value;
    string line, name, hex;
    logic [7:0] bytes [$];
    Vector vector;
    vectors.delete();
    error = "";
    file = $fopen(path, "r");
    if (file == 0) begin
      error = {"cannot open ", path};
      return;
    end
    while ($fgets(line, file)) begin
      while (line.len() > 0 && (line[line.len() - 1] == "\n" || line[line.len() - 1] == "\r")) line = line.substr(0, line.len() - 2);
      if (line.len() == 0 || line[0] == "#") continue;
      name = "";
      hex = "";
      void'($sscanf(line, "%s %s", name, hex));
      if (name == "case") begin
        vector = new();
        vector.number = hex.atoi();
        vectors.push_back(vector);
        continue;
      end
      if (vectors.size() == 0 || hex.len() % 2 != 0) begin
        error = {"cannot read line: ", line};
        break;
      end
      bytes.delete();
      for (int i = 0; i < hex.len(); i += 2) begin
        if ($sscanf(hex.substr(i, i + 1), "%h", value) != 1) error = {"bad hex: ", line};
        bytes.push_back(8'(value));
      end
      case (name)
        "key": vectors[$].key = bytes;
        "iv": vectors[$].iv = bytes;
        "aad": vectors[$].aad = bytes;
        "plaintext": vectors[$].plaintext = bytes;
        "ciphertext": vectors[$].ciphertext = bytes;
        "tag": vectors[$].tag = bytes;
        default: error = {"unknown field: ", line};
      endcase
      if (error != "") break;
    end
    $fclose(file);
    foreach (vectors[n]) begin
      if ((vectors[n].key.size() != 16 && vectors[n].key.size() != 32) || vectors[n].iv.size() != 12
          || vectors[n].tag.size() != 16 || vectors[n].plaintext.size() != vectors[n].ciphertext.size()) begin
        error = $sformatf("case %0d is incomplete", vectors[n].number);
      end
    end
    if (error == "" && vectors.size() == 0) error = {"no cases in ", path};
    if (error != "") vectors.delete();
  endfunction

endpackage
