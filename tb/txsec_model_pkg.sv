package txsec_model_pkg;

  typedef logic [7:0] byte_q_t[$];

  typedef struct packed {
    logic [63:0] data;
    logic [7:0]  keep;
    logic        last;
  } in_beat_t;

  // Drops and configuration events come from the front end, aborts from the merge.
  function automatic int status_source(logic [7:0] code);
    return (code[7:4] == 4'h2) ? 1 : 0;
  endfunction

  function automatic bit known_status_code(logic [7:0] code);
    case (code)
      8'h01, 8'h10, 8'h11, 8'h12, 8'h20, 8'h21, 8'h22, 8'h30, 8'h31, 8'h32: return 1;
      default: return 0;
    endcase
  endfunction

  typedef struct packed {
    logic [7:0]  code;
    logic [5:0]  slot;
    logic [3:0]  tid;
    logic [3:0]  opcode;
    logic [47:0] pn;
    logic [1:0]  key_id;
    logic        cipher;
    logic        valid;
    logic        pn_known;       // else the PN field is not compared
    logic        kc_known;       // else key ID and cipher are not compared
  } status_t;

  // AES

  logic [7:0] sbox_table [256];
  bit         sbox_built = 0;

  function automatic logic [7:0] xtime(logic [7:0] x);
    return {x[6:0], 1'b0} ^ (x[7] ? 8'h1b : 8'h00);
  endfunction

  function automatic logic [7:0] gf8_mult(logic [7:0] a, logic [7:0] b);
    logic [7:0] p = 8'h00;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) p ^= a;
      a = xtime(a);
    end
    return p;
  endfunction

  function automatic logic [7:0] rotl8(logic [7:0] x, int n);
    return (x << n) | (x >> (8 - n));
  endfunction

  // The S-box is derived from its definition (inverse in GF(2^8), then the affine map) so that no table is typed in.
  function automatic void build_sbox();
    logic [7:0] inv [256];
    for (int x = 0; x < 256; x++) inv[x] = 8'h00;
    for (int x = 1; x < 256; x++)
      for (int y = 1; y < 256; y++)
        if (gf8_mult(8'(x), 8'(y)) == 8'h01) inv[x] = 8'(y);
    for (int x = 0; x < 256; x++)
      sbox_table[x] = inv[x] ^ rotl8(inv[x], 1) ^ rotl8(inv[x], 2) ^ rotl8(inv[x], 3) ^ rotl8(inv[x], 4) ^ 8'h63;
    sbox_built = 1;
  endfunction

  function automatic logic [31:0] sub_word(logic [31:0] w);
    return {sbox_table[w[31:24]], sbox_table[w[23:16]], sbox_table[w[15:8]], sbox_table[w[7:0]]};
  endfunction

  // Key bytes are packed little-endian (key byte i at [8i+7:8i]); round key r has its byte 0 at [127:120].
  function automatic void expand_key(input logic [255:0] key, input bit aes256, output logic [127:0] rk [15]);
    logic [31:0] w [60];
    logic [31:0] temp;
    logic [7:0]  rcon;
    int nk = aes256 ? 8 : 4;
    int nr = aes256 ? 14 : 10;
    if (!sbox_built) build_sbox();
    for (int i = 0; i < 60; i++) w[i] = 32'h0;
    for (int i = 0; i < nk; i++)
      w[i] = {key[32*i +: 8], key[32*i + 8 +: 8], key[32*i + 16 +: 8], key[32*i + 24 +: 8]};
    rcon = 8'h01;
    for (int i = nk; i < 4 * (nr + 1); i++) begin
      temp = w[i - 1];
      if (i % nk == 0) begin
        temp = sub_word({temp[23:0], temp[31:24]}) ^ {rcon, 24'h0};
        rcon = xtime(rcon);
      end else if (nk > 6 && i % nk == 4) begin
        temp = sub_word(temp);
      end
      w[i] = w[i - nk] ^ temp;
    end
    for (int r = 0; r < 15; r++) rk[r] = {w[4*r], w[4*r + 1], w[4*r + 2], w[4*r + 3]};
  endfunction

  function automatic logic [127:0] aes_encrypt(input logic [127:0] rk [15], input int nr, input logic [127:0] block);
    logic [7:0] s [16];
    logic [7:0] t [16];
    logic [127:0] state;
    if (!sbox_built) build_sbox();
    state = block ^ rk[0];
    for (int round = 1; round <= nr; round++) begin
      for (int i = 0; i < 16; i++) s[i] = sbox_table[state[127 - 8*i -: 8]];
      for (int c = 0; c < 4; c++)
        for (int r = 0; r < 4; r++)
          t[4*c + r] = s[4*((c + r) % 4) + r];
      if (round != nr) begin
        for (int c = 0; c < 4; c++) begin
          logic [7:0] a0, a1, a2, a3;
          a0 = t[4*c]; a1 = t[4*c + 1]; a2 = t[4*c + 2]; a3 = t[4*c + 3];
          s[4*c]     = xtime(a0) ^ xtime(a1) ^ a1 ^ a2 ^ a3;
          s[4*c + 1] = a0 ^ xtime(a1) ^ xtime(a2) ^ a2 ^ a3;
          s[4*c + 2] = a0 ^ a1 ^ xtime(a2) ^ xtime(a3) ^ a3;
          s[4*c + 3] = xtime(a0) ^ a0 ^ a1 ^ a2 ^ xtime(a3);
        end
      end else begin
        for (int i = 0; i < 16; i++) s[i] = t[i];
      end
      for (int i = 0; i < 16; i++) state[127 - 8*i -: 8] = s[i];
      state ^= rk[round];
    end
    return state;
  endfunction

  // GHASH AND GCM

  // Multiplication in GF(2^128) as Algorithm 1 of NIST SP 800-38D, section 6.3 (bit 0 is the MSB).
  function automatic logic [127:0] gf128_mult(logic [127:0] x, logic [127:0] y);
    logic [127:0] z = '0;
    logic [127:0] v = y;
    for (int i = 0; i < 128; i++) begin
      if (x[127 - i]) z ^= v;
      v = v[0] ? ((v >> 1) ^ {8'he1, 120'h0}) : (v >> 1);
    end
    return z;
  endfunction

  function automatic logic [127:0] block_at(byte_q_t bytes, int offset);
    logic [127:0] b = '0;
    for (int i = 0; i < 16; i++)
      if (offset + i < bytes.size()) b[127 - 8*i -: 8] = bytes[offset + i];
    return b;
  endfunction

  function automatic void gcm_encrypt(input logic [127:0] rk [15], input int nr, input logic [127:0] h,
                                      input logic [95:0] iv, input byte_q_t aad, input byte_q_t plain,
                                      output byte_q_t cipher_text, output logic [127:0] tag);
    logic [127:0] j0 = {iv, 32'h1};
    logic [127:0] counter = j0;
    logic [127:0] keystream;
    logic [127:0] y = '0;
    cipher_text = {};
    for (int offset = 0; offset < plain.size(); offset += 16) begin
      counter[31:0] = counter[31:0] + 32'h1;
      keystream = aes_encrypt(rk, nr, counter);
      for (int i = 0; i < 16 && offset + i < plain.size(); i++)
        cipher_text.push_back(plain[offset + i] ^ keystream[127 - 8*i -: 8]);
    end
    for (int offset = 0; offset < aad.size(); offset += 16) y = gf128_mult(y ^ block_at(aad, offset), h);
    for (int offset = 0; offset < cipher_text.size(); offset += 16) y = gf128_mult(y ^ block_at(cipher_text, offset), h);
    y = gf128_mult(y ^ {64'(aad.size()) * 64'd8, 64'(cipher_text.size()) * 64'd8}, h);
    tag = y ^ aes_encrypt(rk, nr, j0);
  endfunction

  function automatic byte_q_t hex_bytes(string text);
    byte_q_t bytes = {};
    for (int i = 0; i + 1 < text.len(); i += 2) begin
      logic [7:0] value = 8'h00;
      for (int k = 0; k < 2; k++) begin
        byte c = text.getc(i + k);
        logic [3:0] nibble;
        if (c >= "0" && c <= "9") nibble = 4'(c - "0");
        else if (c >= "a" && c <= "f") nibble = 4'(c - "a" + 10);
        else nibble = 4'(c - "A" + 10);
        value = {value[3:0], nibble};
      end
      bytes.push_back(value);
    end
    return bytes;
  endfunction

  function automatic logic [255:0] key_from_hex(string text);
    byte_q_t bytes = hex_bytes(text);
    logic [255:0] key = '0;
    foreach (bytes[i]) key[8*i +: 8] = bytes[i];
    return key;
  endfunction

  function automatic logic [127:0] block_from_hex(string text);
    return block_at(hex_bytes(text), 0);
  endfunction

  function automatic bit same_bytes(byte_q_t a, byte_q_t b);
    if (a.size() != b.size()) return 0;
    foreach (a[i]) if (a[i] !== b[i]) return 0;
    return 1;
  endfunction

  // KNOWN-ANSWER CHECKS OF THE MODEL
  // AES from FIPS-197 "Advanced Encryption Standard (AES)", Appendix C (C.1 AES-128, C.3 AES-256).
  // GCM from McGrew and Viega, "The Galois/Counter Mode of Operation (GCM)", Appendix B, test cases 2 to 4 and 13 to 15.

  string TC_PLAIN_64 = {"d9313225f88406e5a55909c5aff5269a86a7a9531534f7da2e4c303d8a318a72",
                        "1c3c0c95956809532fcf0e2449a6b525b16aedf5aa0de657ba637b391aafd255"};
  string TC_AAD_20   = "feedfacedeadbeeffeedfacedeadbeefabaddad2";
  string TC_KEY_128  = "feffe9928665731c6d6a8f9467308308";
  string TC_KEY_256  = "feffe9928665731c6d6a8f9467308308feffe9928665731c6d6a8f9467308308";
  string TC_IV       = "cafebabefacedbaddecaf888";
  string TC3_CIPHER  = {"42831ec2217774244b7221b784d0d49ce3aa212f2c02a4e035c17e2329aca12e",
                        "21d514b25466931c7d8f6a5aac84aa051ba30b396a0aac973d58e091473f5985"};
  string TC15_CIPHER = {"522dc1f099567d07f47f37a32a84427d643a8cdcbfe5c0c97598a2bd2555d1aa",
                        "8cb08e48590dbb3da7b08b1056828838c5f61e6393ba7a0abcc9f662898015ad"};

  function automatic string check_gcm_case(string name, string key_hex, bit aes256, string iv_hex, string aad_hex,
                                           string plain_hex, string cipher_hex, string tag_hex, string h_hex);
    logic [127:0] rk [15];
    logic [127:0] h, tag;
    byte_q_t cipher_text;
    int nr = aes256 ? 14 : 10;
    expand_key(key_from_hex(key_hex), aes256, rk);
    h = aes_encrypt(rk, nr, '0);
    if (h_hex != "" && h !== block_from_hex(h_hex)) return {name, " H"};
    gcm_encrypt(rk, nr, h, 96'(block_from_hex(iv_hex) >> 32), hex_bytes(aad_hex), hex_bytes(plain_hex), cipher_text, tag);
    if (!same_bytes(cipher_text, hex_bytes(cipher_hex))) return {name, " ciphertext"};
    if (tag !== block_from_hex(tag_hex)) return {name, " tag"};
    return "";
  endfunction

  // Returns an empty string when every known answer matches, else the name of the first failing case.
  function automatic string self_test();
    logic [127:0] rk [15];
    string result;
    expand_key(key_from_hex("000102030405060708090a0b0c0d0e0f"), 0, rk);
    if (aes_encrypt(rk, 10, block_from_hex("00112233445566778899aabbccddeeff")) !== block_from_hex("69c4e0d86a7b0430d8cdb78070b4c55a"))
      return "FIPS-197 C.1";
    expand_key(key_from_hex("000102030405060708090a0b0c0d0e0f101112131415161718191a1b1c1d1e1f"), 1, rk);
    if (aes_encrypt(rk, 14, block_from_hex("00112233445566778899aabbccddeeff")) !== block_from_hex("8ea2b7ca516745bfeafc49904b496089"))
      return "FIPS-197 C.3";
    result = check_gcm_case("GCM test case 2", "00000000000000000000000000000000", 0, "000000000000000000000000", "",
                            "00000000000000000000000000000000", "0388dace60b6a392f328c2b971b2fe78",
                            "ab6e47d42cec13bdf53a67b21257bddf", "66e94bd4ef8a2c3b884cfa59ca342b2e");
    if (result != "") return result;
    result = check_gcm_case("GCM test case 3", TC_KEY_128, 0, TC_IV, "", TC_PLAIN_64, TC3_CIPHER,
                            "4d5c2af327cd64a62cf35abd2ba6fab4", "b83b533708bf535d0aa6e52980d53b78");
    if (result != "") return result;
    result = check_gcm_case("GCM test case 4", TC_KEY_128, 0, TC_IV, TC_AAD_20, TC_PLAIN_64.substr(0, 119),
                            TC3_CIPHER.substr(0, 119), "5bc94fbc3221a5db94fae95ae7121a47", "");
    if (result != "") return result;
    result = check_gcm_case("GCM test case 13", {2{"00000000000000000000000000000000"}}, 1, "000000000000000000000000", "",
                            "", "", "530f8afbc74536b9a963b4f1c4cb738b", "dc95c078a2408989ad48a21492842087");
    if (result != "") return result;
    result = check_gcm_case("GCM test case 14", {2{"00000000000000000000000000000000"}}, 1, "000000000000000000000000", "",
                            "00000000000000000000000000000000", "cea7403d4d606b6e074ec5d3baf39d18",
                            "d0d1c8a799996bf0265b98b5d48ab919", "");
    if (result != "") return result;
    result = check_gcm_case("GCM test case 15", TC_KEY_256, 1, TC_IV, "", TC_PLAIN_64, TC15_CIPHER,
                            "b094dac5d93471bdec1a502270e3cc6c", "acbef20579b4b8ebce889bac8732dad7");
    return result;
  endfunction

  // EXPECTED EGRESS MPDU

  class expected_mpdu;
    byte_q_t     bytes;          // full output, length + 24
    int          id;
    bit          first;
    bit          last;
    bit          bad;            // tuser[3]
    bit          dropped;
    bit          new_pn;         // a new MPDU that took a PN from the counter
    logic [7:0]  code;
    int          slot;
    int          epoch;
    int          header_length;
    logic [47:0] pn;
    longint      in_last_cycle;
    int          tag;            // test-defined class (latency, measurement, known answer)
  endclass

  // STREAM-ORDER MODEL OF THE BLOCK

  class txsec_model;
    bit           valid [64];
    bit           pn_known [64];
    bit           kc_known [64];
    logic [47:0]  counter [64];
    logic [1:0]   key_id [64];
    logic         cipher [64];
    logic [127:0] round_keys [64][15];
    logic [127:0] hash_key [64];
    logic [255:0] key_bytes [64];
    int           epoch [64];
    int           next_id;

    expected_mpdu mpdus[$];
    status_t      statuses[$];
    bit           secret_window [logic [63:0]];

    function new();
      next_id = 0;
      reset_state();
    endfunction

    function void reset_state();
      for (int s = 0; s < 64; s++) begin
        valid[s] = 0;
        pn_known[s] = 0;
        kc_known[s] = 0;
        counter[s] = '0;
        key_id[s] = '0;
        cipher[s] = 0;
        epoch[s] = epoch[s] + 1;
      end
      mpdus.delete();
      statuses.delete();
    endfunction

    // Windows with fewer than four distinct byte values are left out, since PN and zero fields would match them.
    function void add_secret(logic [7:0] material[$]);
      for (int i = 0; i + 8 <= material.size(); i++) begin
        logic [63:0] window = '0;
        logic [63:0] reversed = '0;
        int distinct = 0;
        for (int k = 0; k < 8; k++) begin
          bit seen = 0;
          for (int j = 0; j < k; j++) if (material[i + j] == material[i + k]) seen = 1;
          if (!seen) distinct++;
          window[8*k +: 8] = material[i + k];
          reversed[8*(7 - k) +: 8] = material[i + k];
        end
        if (distinct >= 4) begin
          secret_window[window] = 1;
          secret_window[reversed] = 1;
        end
      end
    endfunction

    function bit carries_secret(logic [63:0] data);
      return secret_window.exists(data);
    endfunction

    function int header_length_of(byte_q_t mpdu);
      logic [7:0] fc0 = mpdu[0];
      logic [7:0] fc1 = mpdu[1];
      int length = 24;
      if (fc0[3:2] == 2'd2) begin
        if (fc1[0] && fc1[1]) length += 6;
        if (fc0[7]) length += 2;
        if (fc0[7] && fc1[7]) length += 4;
      end else if (fc0[3:2] == 2'd0) begin
        if (fc1[7]) length += 4;
      end else begin
        length = -1;
      end
      return length;
    endfunction

    function byte_q_t build_aad(byte_q_t mpdu);
      byte_q_t aad = {};
      logic [7:0] fc0 = mpdu[0];
      logic [7:0] fc1 = mpdu[1];
      bit data = (fc0[3:2] == 2'd2);
      bit qos = data && fc0[7];
      bit a4 = data && fc1[0] && fc1[1];
      int qc_at = a4 ? 30 : 24;
      if (data) fc0[6:4] = 3'b000;
      fc1[5:3] = 3'b000;
      fc1[6] = 1'b1;
      if (qos) fc1[7] = 1'b0;
      aad.push_back(fc0);
      aad.push_back(fc1);
      for (int i = 4; i < 22; i++) aad.push_back(mpdu[i]);
      aad.push_back(mpdu[22] & 8'h0f);
      aad.push_back(8'h00);
      if (a4) for (int i = 24; i < 30; i++) aad.push_back(mpdu[i]);
      if (qos) begin
        aad.push_back(mpdu[qc_at] & 8'h0f);
        aad.push_back(8'h00);
      end
      return aad;
    endfunction

    function void add_status(logic [7:0] code, int slot, logic [3:0] tid, logic [3:0] opcode, logic [47:0] pn, bit slot_fields);
      status_t s;
      s.code = code;
      s.slot = 6'(slot);
      s.tid = tid;
      s.opcode = opcode;
      s.pn = pn;
      s.key_id = slot_fields ? key_id[slot] : 2'd0;
      s.cipher = slot_fields ? cipher[slot] : 1'b0;
      s.valid = slot_fields ? valid[slot] : 1'b0;
      s.pn_known = 1;
      s.kc_known = slot_fields ? kc_known[slot] : 1'b1;
      statuses.push_back(s);
    endfunction

    function void install(int slot, bit aes256, logic [1:0] id, logic [255:0] key);
      logic [7:0] material[$];
      expand_key(key, aes256, round_keys[slot]);
      hash_key[slot] = aes_encrypt(round_keys[slot], aes256 ? 14 : 10, '0);
      key_bytes[slot] = key;
      valid[slot] = 1;
      pn_known[slot] = 1;
      kc_known[slot] = 1;
      counter[slot] = '0;
      key_id[slot] = id;
      cipher[slot] = aes256;
      epoch[slot]++;
      for (int i = 0; i < (aes256 ? 32 : 16); i++) material.push_back(key[8*i +: 8]);
      add_secret(material);
      for (int r = 0; r <= (aes256 ? 14 : 10); r++) begin
        material = {};
        for (int i = 0; i < 16; i++) material.push_back(round_keys[slot][r][127 - 8*i -: 8]);
        add_secret(material);
      end
      material = {};
      for (int i = 0; i < 16; i++) material.push_back(hash_key[slot][127 - 8*i -: 8]);
      add_secret(material);
    endfunction

    function void process_config(in_beat_t beats[$]);
      logic [63:0] descriptor = beats[0].data;
      int slot = int'(descriptor[7:2]);
      logic [3:0] opcode = descriptor[35:32];
      int count = beats.size();
      int expected_count;
      if (descriptor[1:0] == 2'd3) begin
        add_status(8'h30, slot, 4'd0, opcode, '0, 0);
        return;
      end
      case (opcode)
        4'd0, 4'd3, 4'd4: expected_count = 1;
        4'd1: expected_count = (count >= 2 && beats[1].data[0]) ? 6 : 4;
        4'd2: expected_count = 2;
        default: expected_count = -1;
      endcase
      if (expected_count < 0) begin
        add_status(8'h31, slot, 4'd0, opcode, '0, 0);
        return;
      end
      if (count != expected_count) begin
        add_status(8'h32, slot, 4'd0, opcode, '0, 0);
        return;
      end
      case (opcode)
        4'd1: begin
          logic [255:0] key = '0;
          for (int b = 2; b < count; b++) key[64*(b - 2) +: 64] = beats[b].data;
          install(slot, beats[1].data[0], beats[1].data[2:1], key);
        end
        4'd2: begin
          counter[slot] = beats[1].data[47:0];
          pn_known[slot] = 1;
          epoch[slot]++;
        end
        4'd3: valid[slot] = 0;
        4'd4: begin
          status_t s;
          s.code = 8'h01;
          s.slot = 6'(slot);
          s.tid = 4'd0;
          s.opcode = 4'd4;
          s.pn = counter[slot];
          s.key_id = key_id[slot];
          s.cipher = cipher[slot];
          s.valid = valid[slot];
          s.pn_known = pn_known[slot];
          s.kc_known = kc_known[slot];
          statuses.push_back(s);
        end
        default: ;
      endcase
    endfunction

    function void process_mpdu(in_beat_t beats[$], longint last_cycle, int tag);
      logic [63:0] descriptor = beats[0].data;
      bit retry = descriptor[0];
      int slot = int'(descriptor[7:2]);
      logic [3:0] tid = descriptor[11:8];
      int length = int'(descriptor[29:16]);
      int count = beats.size();
      int expected_count = 2 + (length + 7) / 8;
      logic [47:0] retry_pn = count > 1 ? beats[1].data[47:0] : '0;
      byte_q_t mpdu = {};
      bit padding[$];
      int last_lanes = 8;
      logic [7:0] code = 8'h00;
      int header_length = 0;
      expected_mpdu e = new();
      e.id = next_id++;
      e.first = descriptor[12];
      e.last = descriptor[13];
      e.slot = slot;
      e.epoch = epoch[slot];
      e.in_last_cycle = last_cycle;
      e.tag = tag;
      e.new_pn = 0;

      // bytes at the descriptor length
      // An early tlast on a data beat delivers only the lanes below its lowest clear tkeep bit.
      if (count < expected_count && count > 2) begin
        logic [7:0] keep = beats[count - 1].keep;
        for (int k = 7; k >= 0; k--) if (!keep[k]) last_lanes = k;
      end
      for (int i = 0; i < length; i++) begin
        int b = 2 + i / 8;
        if (b < count && !(b == count - 1 && i % 8 >= last_lanes)) begin
          mpdu.push_back(beats[b].data[8*(i % 8) +: 8]);
          padding.push_back(0);
        end else begin
          mpdu.push_back(8'h00);
          padding.push_back(1);
        end
      end
      if (count < expected_count) code = 8'h20;
      else if (count > expected_count) code = 8'h21;
      else if (beats[count - 1].keep != 8'((16'h1 << ((length - 1) % 8 + 1)) - 1)) code = 8'h22;

      // drop checks in order: header, slot valid, PN exhaustion
      if (length < 24) begin
        code = 8'h12;
      end else begin
        header_length = header_length_of(mpdu);
        if (header_length < 0 || length < header_length) code = 8'h12;
      end
      if (code != 8'h12 && !valid[slot]) code = 8'h10;
      if (code != 8'h12 && code != 8'h10 && !retry && counter[slot] == 48'hffff_ffff_ffff) code = 8'h11;
      e.code = code;
      e.header_length = header_length;

      if (code == 8'h10 || code == 8'h11 || code == 8'h12) begin
        e.dropped = 1;
        e.bad = 1;
        e.pn = (code == 8'h11) ? counter[slot] : '0;
        for (int i = 0; i < length + 24; i++) e.bytes.push_back(8'h00);
        mpdus.push_back(e);
        add_status(code, slot, tid, 4'd0, e.pn, 1);
        return;
      end

      begin
        logic [47:0] pn;
        logic [127:0] tag_block;
        byte_q_t aad, payload, cipher_text;
        logic [95:0] nonce;
        if (retry) begin
          pn = retry_pn;
        end else begin
          pn = counter[slot] + 48'd1;
          counter[slot] = pn;
          e.new_pn = 1;
        end
        e.pn = pn;
        e.dropped = 0;
        e.bad = (code != 8'h00);

        for (int i = 0; i < header_length; i++) e.bytes.push_back(i == 1 ? (mpdu[1] | 8'h40) : mpdu[i]);
        e.bytes.push_back(pn[7:0]);
        e.bytes.push_back(pn[15:8]);
        e.bytes.push_back(8'h00);
        e.bytes.push_back(8'h20 | {key_id[slot], 6'd0});
        e.bytes.push_back(pn[23:16]);
        e.bytes.push_back(pn[31:24]);
        e.bytes.push_back(pn[39:32]);
        e.bytes.push_back(pn[47:40]);

        aad = build_aad(mpdu);
        nonce = {mpdu[10], mpdu[11], mpdu[12], mpdu[13], mpdu[14], mpdu[15], pn[47:40], pn[39:32], pn[31:24], pn[23:16], pn[15:8], pn[7:0]};
        for (int i = header_length; i < length; i++) payload.push_back(mpdu[i]);
        gcm_encrypt(round_keys[slot], cipher[slot] ? 14 : 10, hash_key[slot], nonce, aad, payload, cipher_text, tag_block);
        foreach (cipher_text[i]) e.bytes.push_back(cipher_text[i]);
        for (int i = 0; i < 16; i++) e.bytes.push_back(tag_block[127 - 8*i -: 8]);

        // aborted: padding and MIC never carry keystream or tag
        if (e.bad) begin
          for (int i = 0; i < length; i++)
            if (padding[i]) e.bytes[i < header_length ? i : i + 8] = 8'h00;
          for (int i = 0; i < 16; i++) e.bytes[length + 8 + i] = 8'h00;
          add_status(code, slot, tid, 4'd0, pn, 1);
        end
        mpdus.push_back(e);
      end
    endfunction

    function void process(in_beat_t beats[$], longint last_cycle, int tag);
      if (beats[0].data[1:0] >= 2'd2) process_config(beats);
      else process_mpdu(beats, last_cycle, tag);
    endfunction
  endclass

endpackage
