// Self-test of the tape model: encode sets with faults and decode them again
module model_selftest;

  import tape_pkg::*;
  import receiver_pkg::*;
  import scoreboard_pkg::*;

  receiver_config settings;
  track_receiver receiver;
  longint cycle;

  function automatic void run_tape(track_tape tape);
    byte unsigned symbol;
    while (!tape.empty()) begin
      symbol = tape.next();
      cycle++;
      if (symbol[1]) receiver.take_bit(symbol[0], cycle);
    end
  endfunction

  int comparisons = 0;

  function automatic void expect_value(string check, longint actual, longint expected);
    comparisons++;
    if (actual != expected) bench_log::fail(check, $sformatf("got %0h, expected %0h", actual, expected));
  endfunction

  // One set through a fresh receiver, checked against what was sent
  function automatic void one_set(string check, int length, set_faults faults, bit expect_set, bit expect_even,
                                  bit expect_odd, int expect_losses, int expect_resyncs, int data_from_word = 0);
    track_tape tape;
    tape_set set;
    received_set got;
    tape = new();
    set = new(16'h1234 + 16'(length), length);
    receiver.restart();
    receiver.clear_counters();
    receiver.completed.delete();
    tape.add_filler(40);
    tape.add_set(set, faults);
    tape.add_filler(40);
    run_tape(tape);

    if (!expect_set) begin
      expect_value({check, " sets"}, receiver.completed.size(), 0);
    end else if (receiver.completed.size() != 1) begin
      bench_log::fail(check, $sformatf("%0d sets received", receiver.completed.size()));
    end else begin
      got = receiver.completed.pop_front();
      expect_value({check, " count"}, got.count, set.count);
      expect_value({check, " length"}, got.length, length);
      expect_value({check, " even_bad"}, got.even_bad, expect_even);
      expect_value({check, " odd_bad"}, got.odd_bad, expect_odd);
      for (int k = data_from_word; k < length; k++) begin
        expect_value($sformatf("%s word %0d", check, k), got.words[k], set.words[k]);
      end
      expect_value({check, " bad codewords"}, receiver.bad_codewords, int'(expect_even) + int'(expect_odd));
    end
    expect_value({check, " sync losses"}, receiver.sync_losses, expect_losses);
    expect_value({check, " resyncs"}, receiver.resyncs, expect_resyncs);
  endfunction

  initial begin
    byte unsigned text[9];
    logic [15:0] crc16;
    logic [7:0] crc8;
    logic [63:0] word;
    logic [32:0] codeword;
    logic [31:0] decoded;
    bit invalid;
    int zeros;
    int run;
    int valid_count;
    set_faults faults;
    tape_set probe;
    track_tape tape;
    int bit_index;

    cycle = 0;
    void'($urandom(7));
    settings = new();
    receiver = new(0, settings);

    // check sums against their published check values
    text = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
    crc16 = 16'hFFFF;
    crc8 = 8'h00;
    foreach (text[i]) begin
      crc16 = crc16_byte(crc16, text[i]);
      crc8 = crc8_byte(crc8, text[i]);
    end
    expect_value("crc16_check_value", crc16, 16'h29B1);
    expect_value("crc8_check_value", crc8, 8'hF4);

    // 32/33 code round trip and run length
    valid_count = 0;
    for (int i = 0; i < 20000; i++) begin
      word = random_word();
      codeword = rll_encode(word[31:0]);
      decoded = rll_decode(codeword, invalid);
      if (invalid || decoded != word[31:0]) bench_log::fail("rll_round_trip", $sformatf("%08h", word[31:0]));
      run = 0;
      zeros = 0;
      for (int b = 0; b < 32; b++) begin
        zeros = codeword[b] ? 0 : zeros + 1;
        if (zeros > run) run = zeros;
      end
      if (run > 16) bench_log::fail("rll_zero_run", $sformatf("%09h has %0d zeros", codeword, run));
      codeword = {$urandom(), $urandom()};
      decoded = rll_decode(codeword, invalid);
      if (!invalid) valid_count++;
    end
    expect_value("rll_zero_word", rll_encode(32'h0), {1'b1, RLL_MASK});
    expect_value("rll_16_zeros", rll_encode(32'hFFFF_0000), {1'b0, 32'hFFFF_0000});
    expect_value("rll_17_zeros", rll_encode(32'hFFFE_0000), {1'b1, 32'hFFFE_0000 ^ RLL_MASK});
    if (valid_count < 9000 || valid_count > 11000) bench_log::fail("rll_valid_share", $sformatf("%0d of 20000", valid_count));

    // header and layout
    expect_value("header_fields", header_word(16'hBEEF, 64) >> 8, 24'hBEEFFD);
    expect_value("resync_count_64", resyncs_in_set(64), 7);
    expect_value("resync_count_8", resyncs_in_set(8), 0);
    expect_value("resync_count_9", resyncs_in_set(9), 1);
    expect_value("set_bits_64", set_bits(64), WINDOW + 33 + 128 * 33 + 7 * WINDOW + 33 + WINDOW);
    expect_value("fsync_pattern", FSYNC, 28'h5AA_3C81);
    expect_value("bsync_pattern", BSYNC, 28'hE3B_890B);
    expect_value("resync_pattern", RESYNC, 28'h269_A9A5);

    // clean sets of every length
    for (int length = 1; length <= 64; length++) begin
      one_set($sformatf("clean_length_%0d", length), length, null, 1, 0, 0, 0, 0);
    end

    // gaps with valid low anywhere in the set
    faults = new();
    faults.gap(5, 3);
    faults.gap(header_position(10), 50);
    faults.gap(resync_position(1, 20), 7);
    faults.gap(crc_position(32, 32), 11);
    faults.gap(bsync_position(32, 0), 2);
    one_set("valid_gaps", 32, faults, 1, 0, 0, 0, 0);

    // a payload flip keeps the codeword valid unless it changes the zero-run flag,
    // and then flags only the half that holds the byte
    for (int trial = 0; trial < 40; trial++) begin
      int seed;
      seed = 1000 + trial;
      void'($urandom(seed));
      probe = new(16'h1234 + 16'd4, 4);
      bit_index = 31 - (trial % 32);
      begin
        logic [31:0] half;
        logic [31:0] flipped;
        bit keeps_valid;
        bit odd_byte;
        half = probe.words[0][63:32];
        flipped = half ^ (32'h1 << bit_index);
        keeps_valid = (long_zero_run(flipped) == long_zero_run(half));
        odd_byte = ((31 - bit_index) / 8) % 2;
        faults = new();
        faults.flip(data_position(0, 32 - bit_index));
        void'($urandom(seed));
        one_set($sformatf("payload_flip_%0d", trial), 4, faults, 1,
                keeps_valid ? !odd_byte : 1'b1, keeps_valid ? odd_byte : 1'b1, 0, 0, 1);
      end
    end

    // a codeword of noise is invalid or changes bytes of both halves
    faults = new();
    faults.noise(data_position(3, 0), 33);
    faults.flip(data_position(3, 0));
    one_set("noise_codeword", 8, faults, 1, 1, 1, 0, 0, 2);

    // a codeword with the wrong flag decodes to its word and marks both halves
    expect_value("rll_miscode_word", rll_miscode(32'hFFFE_0000), {1'b0, 32'hFFFE_0000});
    decoded = rll_decode(rll_miscode(32'h1234_5678), invalid);
    expect_value("rll_miscode_decoded", decoded, 32'h1234_5678);
    expect_value("rll_miscode_invalid", invalid, 1);
    faults = new();
    faults.miscode(5);
    one_set("miscoded_data", 4, faults, 1, 1, 1, 0, 0);
    faults = new();
    faults.miscode(8);
    one_set("miscoded_crc", 4, faults, 1, 1, 1, 0, 0);
    faults = new();
    faults.miscode(-1);
    one_set("miscoded_header", 4, faults, 0, 0, 0, 1, 0);

    // a cut set with faults keeps its faults up to the cut
    tape = new();
    probe = new(16'h0E00, 9);
    faults = new();
    faults.flip(3);
    tape.add_set_cut(probe, resync_position(1, WINDOW), faults);
    expect_value("cut_length", tape.length(), resync_position(1, WINDOW));
    expect_value("cut_fault", tape.stream[3], FSYNC[WINDOW - 4] ? SYMBOL_ZERO : SYMBOL_ONE);
    tape.pad_to(tape.length() + 7);
    expect_value("pad_to", tape.length(), resync_position(1, WINDOW) + 7);

    // untrusted header
    faults = new();
    faults.flip(header_position(20));
    one_set("header_check_bit", 8, faults, 0, 0, 0, 1, 0);
    faults = new();
    faults.flip(header_position(23));
    faults.flip(header_position(24));
    one_set("header_format", 8, faults, 0, 0, 0, 1, 0);

    // BSYNC lost, the set still completes
    faults = new();
    faults.noise(bsync_position(16, 0), WINDOW);
    for (int i = 0; i < WINDOW; i += 3) faults.flip(bsync_position(16, i));
    one_set("bsync_lost", 16, faults, 1, 0, 0, 1, 0);

    // BSYNC and FSYNC with errors at the threshold still found
    faults = new();
    for (int i = 0; i < settings.bsync_threshold; i++) faults.flip(bsync_position(16, 7 * i + 1));
    for (int i = 0; i < settings.fsync_threshold; i++) faults.flip(5 * i + 2);
    one_set("sync_at_threshold", 16, faults, 1, 0, 0, 0, 0);
    faults = new();
    for (int i = 0; i <= settings.fsync_threshold; i++) faults.flip(5 * i + 2);
    one_set("fsync_over_threshold", 16, faults, 0, 0, 0, 0, 0);

    // resync with errors inside a noise burst, acquired in place
    faults = new();
    faults.noise(data_position(14, 10), 33 + 23);
    for (int i = 0; i < settings.resync_threshold; i++) faults.flip(resync_position(1, 3 + 8 * i));
    one_set("resync_in_dropout", 16, faults, 1, 1, 1, 0, 0, 8);

    // slips inside a dropout, re-framed by the next resync
    faults = new();
    faults.noise(data_position(12, 5), 60);
    faults.slip(data_position(13, 4), 1'b1);
    one_set("slip_inserted", 32, faults, 1, 1, 1, 0, 1, 8);
    faults = new();
    faults.noise(data_position(12, 5), 60);
    faults.slip(data_position(13, 4), 1'b0);
    one_set("slip_deleted", 32, faults, 1, 1, 1, 0, 1, 8);

    // a slip early in a long set counts once, later resyncs are where the new framing expects them
    faults = new();
    faults.noise(data_position(2, 0), 40);
    faults.slip(data_position(2, 10), 1'b1);
    one_set("slip_counted_once", 64, faults, 1, 1, 1, 0, 1, 8);

    // two slips in the window limit
    faults = new();
    faults.noise(data_position(20, 0), 70);
    faults.slip(data_position(20, 3), 1'b1);
    faults.slip(data_position(20, 9), 1'b1);
    faults.slip(data_position(20, 15), 1'b1);
    faults.slip(data_position(20, 20), 1'b1);
    one_set("slip_at_window_edge", 32, faults, 1, 1, 1, 0, 1, 16);

    // a slip beyond the window is not re-framed and the set is lost to BSYNC
    faults = new();
    faults.noise(data_position(20, 0), 70);
    for (int i = 0; i < 5; i++) faults.slip(data_position(20, 3 + 4 * i), 1'b1);
    one_set("slip_beyond_window", 24, faults, 1, 1, 1, 1, 0, 24);

    // narrower window from SEARCH
    settings.search = 1;
    faults = new();
    faults.noise(data_position(20, 0), 70);
    faults.slip(data_position(20, 3), 1'b0);
    one_set("search_one_slip", 32, faults, 1, 1, 1, 0, 1, 16);
    faults = new();
    faults.noise(data_position(20, 0), 70);
    faults.slip(data_position(20, 3), 1'b0);
    faults.slip(data_position(20, 9), 1'b0);
    one_set("search_one_two_slips", 24, faults, 1, 1, 1, 1, 0, 24);
    settings.search = 4;

    // back-to-back sets with short filler and a gap between
    tape = new();
    receiver.restart();
    receiver.clear_counters();
    receiver.completed.delete();
    for (int i = 0; i < 6; i++) begin
      probe = new(16'hFFFE + 16'(i), 1 + 11 * i);
      tape.add_set(probe);
      tape.add_filler(24);
      if (i == 2) tape.add_gap(100);
    end
    run_tape(tape);
    expect_value("back_to_back_sets", receiver.completed.size(), 6);
    expect_value("back_to_back_wrap", receiver.completed[2].count, 16'h0000);
    expect_value("back_to_back_losses", receiver.sync_losses, 0);

    $display("%0d comparisons, %0d failed", comparisons, bench_log::failures);
    if (bench_log::failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d checks", bench_log::failures);
    $finish;
  end

endmodule
