// Tape format of one track and the encoder that writes it
package tape_pkg;

  localparam int WINDOW = 28;
  localparam int CODEWORD_BITS = 33;
  localparam int RESYNC_SPACING = 16;

  // Sync patterns: the low WINDOW bits of each constant are sent
  localparam logic [43:0] FSYNC_CONSTANT = 44'h93F_A5AA_3C81;
  localparam logic [43:0] BSYNC_CONSTANT = 44'hAE6_FE3B_890B;
  localparam logic [43:0] RESYNC_CONSTANT = 44'h721_D269_A9A5;
  localparam logic [WINDOW-1:0] FSYNC = FSYNC_CONSTANT[WINDOW-1:0];
  localparam logic [WINDOW-1:0] BSYNC = BSYNC_CONSTANT[WINDOW-1:0];
  localparam logic [WINDOW-1:0] RESYNC = RESYNC_CONSTANT[WINDOW-1:0];

  // Hamming thresholds and search window after a fabric reset
  localparam int THRESHOLD_RESET = 3;
  localparam int SEARCH_RESET = 4;

  localparam logic [31:0] RLL_MASK = 32'hAAAA_AAAA;
  localparam logic [1:0] HEADER_FORMAT = 2'b01;

  // Stream symbols: bit 0 is the channel bit, bit 1 the valid
  localparam byte unsigned SYMBOL_GAP = 8'd0;
  localparam byte unsigned SYMBOL_ZERO = 8'd2;
  localparam byte unsigned SYMBOL_ONE = 8'd3;

  // 32/33 code

  function automatic bit long_zero_run(logic [31:0] word);
    int run;
    run = 0;
    for (int i = 0; i < 32; i++) begin
      if (word[i]) begin
        run = 0;
      end else begin
        run++;
        if (run >= 17) return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic [32:0] rll_encode(logic [31:0] word);
    bit zero_flag;
    zero_flag = long_zero_run(word);
    return {zero_flag, word ^ (zero_flag ? RLL_MASK : 32'h0)};
  endfunction

  // The other flag value: decodes to the same word, and the decoder must flag it
  function automatic logic [32:0] rll_miscode(logic [31:0] word);
    bit zero_flag;
    zero_flag = !long_zero_run(word);
    return {zero_flag, word ^ (zero_flag ? RLL_MASK : 32'h0)};
  endfunction

  function automatic logic [31:0] rll_decode(logic [32:0] codeword, output bit invalid);
    logic [31:0] word;
    word = codeword[31:0] ^ (codeword[32] ? RLL_MASK : 32'h0);
    invalid = (long_zero_run(word) != codeword[32]);
    return word;
  endfunction

  // Check sums

  function automatic logic [15:0] crc16_byte(logic [15:0] crc, logic [7:0] data);
    logic [15:0] value;
    value = crc ^ {data, 8'h00};
    for (int i = 0; i < 8; i++) begin
      value = value[15] ? ((value << 1) ^ 16'h1021) : (value << 1);
    end
    return value;
  endfunction

  function automatic logic [7:0] crc8_byte(logic [7:0] crc, logic [7:0] data);
    logic [7:0] value;
    value = crc ^ data;
    for (int i = 0; i < 8; i++) begin
      value = value[7] ? ((value << 1) ^ 8'h07) : (value << 1);
    end
    return value;
  endfunction

  function automatic logic [7:0] header_check(logic [23:0] fields);
    logic [7:0] crc;
    crc = 8'h00;
    crc = crc8_byte(crc, fields[23:16]);
    crc = crc8_byte(crc, fields[15:8]);
    crc = crc8_byte(crc, fields[7:0]);
    return crc;
  endfunction

  function automatic logic [31:0] header_word(logic [15:0] count, int length);
    logic [23:0] fields;
    fields = {count, 6'(length - 1), HEADER_FORMAT};
    return {fields, header_check(fields)};
  endfunction

  // Byte j (0 to 7) of a 64-bit word, first byte in bits 63:56
  function automatic logic [7:0] word_byte(logic [63:0] word, int j);
    return word[63 - 8 * j -: 8];
  endfunction

  // Twin CRC of a set: {crc_even, crc_odd}
  function automatic logic [31:0] twin_crc(logic [63:0] words[$]);
    logic [15:0] crc_even;
    logic [15:0] crc_odd;
    crc_even = 16'hFFFF;
    crc_odd = 16'hFFFF;
    foreach (words[k]) begin
      for (int j = 0; j < 8; j += 2) begin
        crc_even = crc16_byte(crc_even, word_byte(words[k], j));
        crc_odd = crc16_byte(crc_odd, word_byte(words[k], j + 1));
      end
    end
    return {crc_even, crc_odd};
  endfunction

  // Set layout, in valid bits after the last FSYNC bit (the first is bit 1)

  function automatic int resyncs_in_set(int length);
    return (2 * length - 1) / RESYNC_SPACING;
  endfunction

  function automatic int resync_end(int k);
    return CODEWORD_BITS + RESYNC_SPACING * k * CODEWORD_BITS + k * WINDOW;
  endfunction

  function automatic int data_start(int index);
    return CODEWORD_BITS + index * CODEWORD_BITS + (index / RESYNC_SPACING) * WINDOW + 1;
  endfunction

  function automatic int crc_start(int length);
    return CODEWORD_BITS + 2 * length * CODEWORD_BITS + resyncs_in_set(length) * WINDOW + 1;
  endfunction

  function automatic int bsync_end(int length);
    return crc_start(length) + CODEWORD_BITS - 1 + WINDOW;
  endfunction

  // Bits of one set including FSYNC and BSYNC
  function automatic int set_bits(int length);
    return WINDOW + bsync_end(length);
  endfunction

  // Data word with a bias towards long zero runs, so both code branches are used
  function automatic logic [63:0] random_word();
    logic [63:0] word;
    int kind;
    word = {$urandom(), $urandom()};
    kind = $urandom_range(0, 7);
    if (kind == 0) word[63:32] = word[63:32] & 32'hFF00_0001;
    if (kind == 1) word[31:0] = 32'h0;
    if (kind == 2) word = 64'h0;
    if (kind == 3) word[40:10] = 31'h0;
    return word;
  endfunction

  // Faults applied to one set before it is sent. Positions count the set's
  // bits from 0 (first FSYNC bit) in the order given by the clean set.
  class set_faults;
    int flip_at[$];
    int noise_from[$];
    int noise_bits[$];
    int slip_at[$];
    bit slip_insert[$];
    int gap_at[$];
    int gap_cycles[$];
    int miscode_at[$];

    function new();
    endfunction

    // Codeword sent with the wrong flag: -1 the header, 0 to 2L-1 data, 2L the CRC codeword
    function void miscode(int codeword);
      miscode_at.push_back(codeword);
    endfunction

    function bit miscoded(int codeword);
      foreach (miscode_at[i]) begin
        if (miscode_at[i] == codeword) return 1'b1;
      end
      return 1'b0;
    endfunction

    function void flip(int position);
      flip_at.push_back(position);
    endfunction

    function void noise(int position, int bits);
      noise_from.push_back(position);
      noise_bits.push_back(bits);
    endfunction

    // An inserted bit goes before the bit at the position, a deleted one is that bit
    function void slip(int position, bit insert);
      slip_at.push_back(position);
      slip_insert.push_back(insert);
    endfunction

    function void gap(int position, int cycles);
      gap_at.push_back(position);
      gap_cycles.push_back(cycles);
    endfunction
  endclass

  // One codeword set as sent
  class tape_set;
    logic [15:0] count;
    int length;
    logic [63:0] words[$];

    function new(logic [15:0] count_value, int length_value);
      count = count_value;
      length = length_value;
      for (int k = 0; k < length; k++) begin
        words.push_back(random_word());
      end
    endfunction

    function void add_pattern(ref bit bits[$], input logic [WINDOW-1:0] pattern);
      for (int i = WINDOW - 1; i >= 0; i--) begin
        bits.push_back(pattern[i]);
      end
    endfunction

    function void add_codeword(ref bit bits[$], input logic [31:0] word, input bit wrong_flag = 1'b0);
      logic [32:0] codeword;
      codeword = wrong_flag ? rll_miscode(word) : rll_encode(word);
      for (int i = 32; i >= 0; i--) begin
        bits.push_back(codeword[i]);
      end
    endfunction

    // Bits of the set before bit faults; only miscoded codewords are taken from the faults
    function void clean_bits(ref bit bits[$], input set_faults faults = null);
      bit wrong;
      add_pattern(bits, FSYNC);
      wrong = (faults != null) && faults.miscoded(-1);
      add_codeword(bits, header_word(count, length), wrong);
      for (int i = 0; i < 2 * length; i++) begin
        if (i != 0 && i % RESYNC_SPACING == 0) add_pattern(bits, RESYNC);
        wrong = (faults != null) && faults.miscoded(i);
        add_codeword(bits, (i % 2 == 0) ? words[i / 2][63:32] : words[i / 2][31:0], wrong);
      end
      wrong = (faults != null) && faults.miscoded(2 * length);
      add_codeword(bits, twin_crc(words), wrong);
      add_pattern(bits, BSYNC);
    endfunction

    // Symbols of the set with its faults applied
    function void symbols(ref byte unsigned stream[$], input set_faults faults);
      bit bits[$];
      bit marks[$];
      int extra[$];
      clean_bits(bits, faults);
      if (faults == null) begin
        foreach (bits[i]) stream.push_back(bits[i] ? SYMBOL_ONE : SYMBOL_ZERO);
        return;
      end

      // flips and noise on the clean positions
      foreach (faults.flip_at[i]) begin
        bits[faults.flip_at[i]] = !bits[faults.flip_at[i]];
      end
      foreach (faults.noise_from[i]) begin
        for (int j = 0; j < faults.noise_bits[i]; j++) begin
          bits[faults.noise_from[i] + j] = 1'($urandom());
        end
      end

      // gaps before a clean position, kept as a count per bit
      foreach (bits[i]) extra.push_back(0);
      foreach (faults.gap_at[i]) begin
        extra[faults.gap_at[i]] += faults.gap_cycles[i];
      end

      // slips, latest first so the earlier positions still hold
      for (int position = bits.size() - 1; position >= 0; position--) begin
        foreach (faults.slip_at[i]) begin
          if (faults.slip_at[i] != position) continue;
          if (faults.slip_insert[i]) begin
            bits.insert(position, 1'($urandom()));
            extra.insert(position, 0);
          end else begin
            bits.delete(position);
            extra.delete(position);
          end
        end
      end

      foreach (bits[i]) begin
        for (int j = 0; j < extra[i]; j++) stream.push_back(SYMBOL_GAP);
        stream.push_back(bits[i] ? SYMBOL_ONE : SYMBOL_ZERO);
      end
    endfunction
  endclass

  // Bit positions inside a set, counted from its first FSYNC bit
  function automatic int header_position(int bit_index);
    return WINDOW + bit_index;
  endfunction

  function automatic int data_position(int index, int bit_index);
    return WINDOW + data_start(index) - 1 + bit_index;
  endfunction

  function automatic int resync_position(int k, int bit_index);
    return WINDOW + resync_end(k) - WINDOW + bit_index;
  endfunction

  function automatic int crc_position(int length, int bit_index);
    return WINDOW + crc_start(length) - 1 + bit_index;
  endfunction

  function automatic int bsync_position(int length, int bit_index);
    return WINDOW + bsync_end(length) - WINDOW + bit_index;
  endfunction

  // The symbol stream of one track
  class track_tape;
    byte unsigned stream[$];
    int read_index;

    function new();
      read_index = 0;
    endfunction

    function void clear();
      stream.delete();
      read_index = 0;
    endfunction

    function void add_gap(int cycles);
      for (int i = 0; i < cycles; i++) stream.push_back(SYMBOL_GAP);
    endfunction

    // Filler of zeros, far from every pattern
    function void add_filler(int bits);
      for (int i = 0; i < bits; i++) stream.push_back(SYMBOL_ZERO);
    endfunction

    function void add_bit(bit value);
      stream.push_back(value ? SYMBOL_ONE : SYMBOL_ZERO);
    endfunction

    function void add_pattern(logic [WINDOW-1:0] pattern);
      for (int i = WINDOW - 1; i >= 0; i--) add_bit(pattern[i]);
    endfunction

    function void add_set(tape_set set, set_faults faults = null);
      set.symbols(stream, faults);
    endfunction

    // The start of a set only, as from a track that goes dead inside it
    function void add_set_cut(tape_set set, int keep_bits, set_faults faults = null);
      byte unsigned symbols[$];
      set.symbols(symbols, faults);
      for (int i = 0; i < keep_bits && i < symbols.size(); i++) stream.push_back(symbols[i]);
    endfunction

    // The rest of a set whose start went out with add_set_cut
    function void add_set_rest(tape_set set, int skip_bits, set_faults faults = null);
      byte unsigned symbols[$];
      set.symbols(symbols, faults);
      for (int i = skip_bits; i < symbols.size(); i++) stream.push_back(symbols[i]);
    endfunction

    function bit empty();
      return read_index >= stream.size();
    endfunction

    function int remaining();
      return stream.size() - read_index;
    endfunction

    // Symbols written so far, sent or not
    function int length();
      return stream.size();
    endfunction

    // Filler up to the given length, so that tapes built together stay in step
    function void pad_to(int total);
      if (stream.size() < total) add_filler(total - stream.size());
    endfunction

    // Symbols not yet sent are dropped, so what is added next goes out in the coming cycle
    function void drop_unsent();
      while (stream.size() > read_index) void'(stream.pop_back());
    endfunction

    // Next symbol, a gap once the tape has run out
    function byte unsigned next();
      byte unsigned symbol;
      if (read_index >= stream.size()) return SYMBOL_GAP;
      symbol = stream[read_index];
      read_index++;
      return symbol;
    endfunction
  endclass

endpackage
