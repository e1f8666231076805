// Unit bench of deskew_partition at its ports: +test=workload, sets, slip,
// control, slots, frees, thresholds, order, bist, testmode, rehunt, disable
// or newest, with +valid=N the share of cycles that carry a track bit
`timescale 1ns / 1ps

module partition_tb;
  import deskew_pkg::*;

  localparam int TRACKS = 8;
  localparam int NEVER = 32'h7FFF_FFFF;

  // Sets as written to tape, with what the partition must return and where
  // their fields end in the track's bit stream
  class tape_set;
    int count = 0;
    int length = 1;
    bit [63:0] words[64];
    bit checked[64];
    bit [1:0] flags = 2'b00;
    bit found = 1'b1;
    int header_end = 0;
    int word_end[64];
    int trigger_end = 0;
    longint trigger_driven = -1;
    longint trigger_seen = -1;
  endclass

  logic clk_track = 1'b0;
  logic rst_track_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [5:0] scan_in = '0;
  logic [5:0] scan_out;
  logic [7:0] trk_data = '0;
  logic [7:0] trk_valid = '0;
  logic cfg_run = 1'b0;
  logic [7:0] cfg_track_en = '1;
  logic [5:0] cfg_thr_fsync = 6'd3;
  logic [5:0] cfg_thr_bsync = 6'd3;
  logic [5:0] cfg_thr_resync = 6'd3;
  logic [3:0] cfg_search = 4'd4;
  logic [2:0] slot_track;
  logic [1:0] slot_index;
  logic [1:0] slot_state;
  logic [15:0] slot_count;
  logic [5:0] slot_length;
  logic [1:0] slot_flags;
  logic slot_epoch;
  logic slot_trigger;
  logic slot_newest;
  logic slot_sync;
  logic cmd_valid = 1'b0;
  logic [2:0] cmd_track = '0;
  logic [1:0] cmd_slot = '0;
  logic cmd_drop = 1'b0;
  logic rd_valid = 1'b0;
  logic [2:0] rd_track = '0;
  logic [1:0] rd_slot = '0;
  logic [5:0] rd_word = '0;
  logic rd_last = 1'b0;
  logic [63:0] rd_data;
  logic [2:0] cnt_track = '0;
  logic [1:0] cnt_sel = '0;
  logic [15:0] cnt_data;
  logic bist_en = 1'b0;
  logic bist_men = 1'b0;
  logic bist_wen = 1'b0;
  logic bist_ren = 1'b0;
  logic [8:0] bist_addr = '0;
  logic bist_data = 1'b0;
  logic bist_check = 1'b0;
  logic bist_expect = 1'b0;
  logic bist_clear = 1'b0;
  logic [3:0] bist_fail;
  logic [3:0] spare_in = '0;
  logic [3:0] spare_out;

  real period_ns = 8.696;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk_track = !clk_track;
    end
  end

  deskew_partition dut (.*);

  string test = "sets";
  int errors = 0;
  int valid_percent = 80;
  longint cycle = 0;
  bit stream[TRACKS][$];
  int pushed_bits[TRACKS] = '{default: 0};
  int sent_bits[TRACKS] = '{default: 0};
  bit [WINDOW-1:0] last_bits[TRACKS] = '{default: '0};
  int sync_from[TRACKS] = '{default: NEVER};
  tape_set expected[TRACKS][$];
  tape_set sent_sets[TRACKS][$];
  int trigger_next[TRACKS] = '{default: 0};
  bit [31:0] given_words[$];
  int sets_read = 0;
  bit hub_reads = 1'b1;
  bit release_front = 1'b0;
  bit sync_seen[TRACKS] = '{default: 1'b0};

  task automatic fail(input string text);
    errors++;
    $display("ERROR at %0t: %s", $time, text);
  endtask

  // Encoder
  function automatic bit has_zero_run(input bit [31:0] word);
    for (int start = 0; start <= 15; start++) begin
      if (word[start +: 17] == 17'd0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit [32:0] encode(input bit [31:0] data);
    bit zero_run;
    zero_run = has_zero_run(data);
    return {zero_run, data ^ (zero_run ? RLL_MASK : 32'h0)};
  endfunction

  function automatic bit [7:0] crc8(input bit [23:0] data);
    bit [7:0] value = 8'h00;
    for (int i = 23; i >= 0; i--) begin
      value = {value[6:0], 1'b0} ^ ((value[7] ^ data[i]) ? 8'h07 : 8'h00);
    end
    return value;
  endfunction

  function automatic bit [15:0] crc16(input bit [15:0] crc, input bit [7:0] data);
    bit [15:0] value = crc;
    for (int i = 7; i >= 0; i--) begin
      value = {value[14:0], 1'b0} ^ ((value[15] ^ data[i]) ? 16'h1021 : 16'h0000);
    end
    return value;
  endfunction

  // What the framer makes of a codeword in a header's place
  function automatic bit header_trusted(input bit [32:0] codeword);
    bit [31:0] data;
    data = codeword[31:0] ^ (codeword[32] ? RLL_MASK : 32'h0);
    return has_zero_run(data) == codeword[32] && data[9:8] == HEADER_FORMAT && crc8(data[31:8]) == data[7:0];
  endfunction

  // Bit streams
  function automatic void push_bit(input int track, input bit value);
    stream[track].push_back(value);
    pushed_bits[track]++;
    last_bits[track] = {last_bits[track][WINDOW-2:0], value};
  endfunction

  function automatic void push_bits(input int track, input bit [43:0] value, input int width);
    for (int i = width - 1; i >= 0; i--) begin
      push_bit(track, value[i]);
    end
  endfunction

  // Where noise comes within 6 bits of FSYNC its next bit differs from the
  // pattern's, so that a long lead-in is not found as a sync
  function automatic void push_noise(input int track, input int width);
    bit value;
    for (int i = 0; i < width; i++) begin
      value = 1'($urandom);
      if ($countones({last_bits[track][WINDOW-2:0], value} ^ FSYNC_PATTERN[WINDOW-1:0]) <= 6) begin
        value = !FSYNC_PATTERN[0];
      end
      push_bit(track, value);
    end
  endfunction

  function automatic void clear_stream(input int track);
    stream[track].delete();
    pushed_bits[track] = sent_bits[track];
  endfunction

  // A sync pattern with bit errors at window positions offset, offset + 11, ...
  function automatic bit [43:0] damaged(input bit [43:0] pattern, input int flips, input int offset);
    bit [43:0] value = pattern;
    for (int i = 0; i < flips; i++) begin
      value[(offset + 11 * i) % WINDOW] ^= 1'b1;
    end
    return value;
  endfunction

  // The track may report sync only once its first FSYNC is in
  function automatic void push_fsync(input int track, input int flips = 0, input int offset = 0);
    push_bits(track, damaged(FSYNC_PATTERN, flips, offset), WINDOW);
    if (sync_from[track] == NEVER) begin
      sync_from[track] = pushed_bits[track] - 1;
    end
  endfunction

  // One set on the tape. A slip of n bits (negative: -n bits inserted) in
  // data codeword slip_at damages the codewords up to the next resync that
  // is found. Data codeword invalid_at is sent with its zero-run flag wrong
  // but decodes to the right word, and so is the CRC codeword with
  // check_invalid. The errors on RESYNC go to the first one. Without
  // with_bsync the set ends at its CRC codeword. Words queued in given_words
  // replace the random data.
  task automatic write_set(input int track, input int count, input int length, input bit expect_read,
                           input int slip_at = -1, input int slip = 0, input int invalid_at = -1,
                           input int fsync_errors = 0, input int bsync_errors = 0,
                           input int resync_errors = 0, input int error_offset = 0,
                           input bit check_invalid = 1'b0, input bit with_bsync = 1'b1);
    bit [7:0] bytes[512];
    bit [31:0] data[128];
    bit [15:0] crc_even = 16'hFFFF;
    bit [15:0] crc_odd = 16'hFFFF;
    bit [23:0] header;
    bit [32:0] codeword;
    bit resync_missed;
    int damaged_end;
    tape_set set = new();

    // Zero bytes are frequent, so that many words carry a long zero run
    for (int i = 0; i < 2 * length; i++) begin
      if (given_words.size() > 0) begin
        data[i] = given_words.pop_front();
      end else if (i == invalid_at) begin
        data[i] = 32'h0000_5A5A;
      end else begin
        for (int b = 0; b < 4; b++) begin
          data[i][31 - 8 * b -: 8] = ($urandom % 4 == 0) ? 8'h00 : 8'($urandom);
        end
      end
      for (int b = 0; b < 4; b++) begin
        bytes[4 * i + b] = data[i][31 - 8 * b -: 8];
      end
    end
    for (int b = 0; b < 8 * length; b++) begin
      if (b % 2 == 0) begin
        crc_even = crc16(crc_even, bytes[b]);
      end else begin
        crc_odd = crc16(crc_odd, bytes[b]);
      end
    end

    set.count = count;
    set.length = length;
    set.found = fsync_errors <= int'(cfg_thr_fsync);
    resync_missed = resync_errors > int'(cfg_thr_resync) && slip_at < RESYNC_SPACING;
    if (slip_at < 0) begin
      damaged_end = -1;
    end else if (slip > int'(cfg_search) || -slip > int'(cfg_search)) begin
      damaged_end = 2 * length - 1;
    end else begin
      damaged_end = ((slip_at / RESYNC_SPACING) + (resync_missed ? 2 : 1)) * RESYNC_SPACING - 1;
    end
    for (int k = 0; k < length; k++) begin
      set.words[k] = {data[2 * k], data[2 * k + 1]};
      set.checked[k] = !(slip_at >= 0 && 2 * k + 1 >= slip_at && 2 * k <= damaged_end);
    end
    if (slip_at >= 0 || invalid_at >= 0 || check_invalid) begin
      set.flags = 2'b11;
    end

    header = {16'(count), 6'(length - 1), HEADER_FORMAT};
    push_fsync(track, fsync_errors, error_offset);
    push_bits(track, {11'd0, encode({header, crc8(header)})}, 33);
    set.header_end = pushed_bits[track] - 1;
    for (int i = 0; i < 2 * length; i++) begin
      if (i > 0 && i % RESYNC_SPACING == 0) begin
        push_bits(track, damaged(RESYNC_PATTERN, (i == RESYNC_SPACING) ? resync_errors : 0, error_offset), WINDOW);
      end
      codeword = encode(data[i]);
      if (i == invalid_at) begin
        codeword = {1'b0, data[i]};
      end
      if (i == slip_at) begin
        // Dropout: the codeword's middle is noise and bits are lost or added
        for (int j = 32; j >= 0; j--) begin
          if (j > 20 || j < 4) begin
            push_bit(track, codeword[j]);
          end else if (slip > 0 && j < 4 + slip) begin
            continue;
          end else begin
            push_bit(track, 1'($urandom));
          end
        end
        if (slip < 0) begin
          push_noise(track, -slip);
        end
      end else begin
        push_bits(track, {11'd0, codeword}, 33);
      end
      if (i % 2 == 1) begin
        set.word_end[i / 2] = pushed_bits[track] - 1;
      end
    end
    codeword = encode({crc_even, crc_odd});
    if (check_invalid) begin
      codeword = {!codeword[32], codeword[31:0] ^ RLL_MASK};
    end
    push_bits(track, {11'd0, codeword}, 33);
    if (with_bsync) begin
      push_bits(track, damaged(BSYNC_PATTERN, bsync_errors, error_offset), WINDOW);
    end

    // Erase trigger: floor(3L/8) words written, or the header alone under eight words
    set.trigger_end = (length < 8) ? set.header_end : set.word_end[3 * length / 8 - 1];
    sent_sets[track].push_back(set);
    if (expect_read) begin
      expected[track].push_back(set);
    end
  endtask

  // Words with a run of exactly 17 zeros, and of exactly 16, at every place
  function automatic void queue_zero_runs();
    for (int start = 0; start < 16; start++) begin
      given_words.push_back(~(32'h0001_FFFF << start));
      given_words.push_back(~(32'h0000_FFFF << start));
    end
  endfunction

  // Track inputs, driven away from the clock edge
  always @(negedge clk_track) begin
    cycle++;
    for (int t = 0; t < TRACKS; t++) begin
      if (stream[t].size() > 0 && int'($urandom % 100) < valid_percent) begin
        trk_valid[t] <= 1'b1;
        trk_data[t] <= stream[t].pop_front();
        sent_bits[t]++;
      end else begin
        trk_valid[t] <= 1'b0;
        trk_data[t] <= 1'($urandom);
      end
      while (trigger_next[t] < sent_sets[t].size() && sent_bits[t] > sent_sets[t][trigger_next[t]].trigger_end) begin
        sent_sets[t][trigger_next[t]].trigger_driven = cycle;
        trigger_next[t]++;
      end
    end
  end

  // Spare ports: spare_in takes a new value every cycle from a generator of
  // its own (so the tests' random streams stay as they were), and spare_out
  // must read 0 in every cycle, in reset and out of it
  logic [7:0] spare_lfsr = 8'hB5;
  longint spare_checks = 0;
  longint spare_changes = 0;
  longint spare_errors = 0;

  always @(negedge clk_track) begin
    spare_checks++;
    if (spare_out !== 4'b0000) begin
      spare_errors++;
      if (spare_errors <= 10) begin
        fail($sformatf("spare_out is %b with spare_in %b, expected 0000", spare_out, spare_in));
      end else begin
        errors++;
      end
    end
    spare_lfsr = {spare_lfsr[6:0], spare_lfsr[7] ^ spare_lfsr[5] ^ spare_lfsr[4] ^ spare_lfsr[3]};
    if (spare_lfsr[3:0] != spare_in) begin
      spare_changes++;
    end
    spare_in <= spare_lfsr[3:0];
  end

  // No control output is unknown once reset has acted
  always @(negedge clk_track) begin
    if (rst_track_n && $isunknown({slot_track, slot_index, slot_state, slot_count, slot_length, slot_flags,
                                   slot_epoch, slot_trigger, slot_newest, slot_sync, cnt_data, bist_fail, scan_out})) begin
      fail("unknown value on a control output");
    end
  end

  // The newest set whose header the track has taken
  function automatic tape_set newest_set(input int track);
    for (int i = sent_sets[track].size() - 1; i >= 0; i--) begin
      if (sent_sets[track][i].found && sent_sets[track][i].header_end < sent_bits[track]) begin
        return sent_sets[track][i];
      end
    end
    return null;
  endfunction

  // Records: slots in turn, the trigger only on the newest slot being
  // written and only once floor(3L/8) words can be in, sync only after an
  // FSYNC, and a new epoch at each allocation
  int records = 0;
  int previous_position = 0;
  bit [1:0] seen_state[TRACKS][4] = '{default: '{default: SLOT_FREE}};
  bit [15:0] seen_count[TRACKS][4] = '{default: '{default: '0}};
  bit allocated[TRACKS][4] = '{default: '{default: 1'b0}};
  bit allocation_epoch[TRACKS][4] = '{default: '{default: 1'b0}};

  always @(negedge clk_track) begin
    if (!rst_track_n) begin
      records = 0;
      for (int t = 0; t < TRACKS; t++) begin
        for (int s = 0; s < 4; s++) begin
          seen_state[t][s] = SLOT_FREE;
          allocated[t][s] = 1'b0;
        end
      end
    end else begin
      int t;
      int s;
      int position;
      t = int'(slot_track);
      s = int'(slot_index);
      position = int'({slot_track, slot_index});
      records++;
      if (records > 4 && position != (previous_position + 1) % 32) begin
        fail($sformatf("record of track %0d slot %0d follows track %0d slot %0d", t, s,
                       previous_position / 4, previous_position % 4));
      end
      previous_position = position;

      if (slot_state == 2'd3) begin
        fail($sformatf("track %0d slot %0d in state 3", t, s));
      end
      if (slot_sync && sent_bits[t] <= sync_from[t]) begin
        fail($sformatf("track %0d in sync before an FSYNC was sent", t));
      end

      if (slot_state != SLOT_FREE) begin
        if (seen_state[t][s] == SLOT_FREE || (seen_state[t][s] == SLOT_COMPLETE && slot_state == SLOT_WRITING)
            || slot_count != seen_count[t][s]) begin
          if (allocated[t][s] && slot_epoch == allocation_epoch[t][s]) begin
            fail($sformatf("track %0d slot %0d allocated for count %0d with its old epoch %b", t, s, slot_count, slot_epoch));
          end
          allocated[t][s] = 1'b1;
          allocation_epoch[t][s] = slot_epoch;
        end else if (slot_epoch != allocation_epoch[t][s]) begin
          fail($sformatf("track %0d slot %0d epoch changed without an allocation", t, s));
        end
      end
      seen_state[t][s] = slot_state;
      seen_count[t][s] = slot_count;

      if (slot_trigger) begin
        tape_set newest;
        newest = newest_set(t);
        if (slot_state != SLOT_WRITING || !slot_newest) begin
          fail($sformatf("trigger on track %0d slot %0d, state %0d, newest %b", t, s, slot_state, slot_newest));
        end else if (newest == null) begin
          fail($sformatf("trigger on track %0d before any header", t));
        end else if (sent_bits[t] <= newest.trigger_end) begin
          fail($sformatf("trigger on track %0d count %0d before %0d of its %0d words were sent", t, newest.count,
                         3 * newest.length / 8, newest.length));
        end else if (newest.trigger_seen < 0) begin
          newest.trigger_seen = cycle;
        end
      end
    end
  end

  // The trigger of a set must come within a round of records after its words
  task automatic expect_trigger(input int track, input tape_set set, input string name);
    if (set.trigger_seen < 0) begin
      fail($sformatf("%s: no trigger on track %0d count %0d of %0d words", name, track, set.count, set.length));
    end else if (set.trigger_seen - set.trigger_driven > 64) begin
      fail($sformatf("%s: trigger on track %0d count %0d %0d cycles late", name, track, set.count,
                     set.trigger_seen - set.trigger_driven));
    end
  endtask

  // Hub model: copy of the slot records and the reads of complete slots
  typedef struct {
    int track;
    int slot;
    tape_set set;
  } read_job_t;

  read_job_t jobs[$];
  bit job_open[TRACKS][4] = '{default: '{default: 1'b0}};
  tape_set open_set[TRACKS][4];
  bit done_valid[TRACKS][4] = '{default: '{default: 1'b0}};
  bit done_epoch[TRACKS][4] = '{default: '{default: 1'b0}};

  always @(negedge clk_track) begin
    if (rst_track_n) begin
      int t;
      int s;
      t = int'(slot_track);
      s = int'(slot_index);
      if (slot_sync) begin
        sync_seen[t] = 1'b1;
      end
      // A record of another epoch, or a free one, comes after the free took effect
      if (slot_state == SLOT_FREE || slot_epoch != done_epoch[t][s]) begin
        done_valid[t][s] = 1'b0;
      end
      if (slot_state == SLOT_COMPLETE && job_open[t][s]) begin
        if (slot_epoch != done_epoch[t][s] || int'(slot_count) != open_set[t][s].count
            || int'(slot_length) != open_set[t][s].length - 1 || slot_flags != open_set[t][s].flags) begin
          fail($sformatf("track %0d slot %0d changed while complete: count %0d length %0d flags %b epoch %b",
                         t, s, slot_count, slot_length, slot_flags, slot_epoch));
        end
      end else if (slot_state == SLOT_COMPLETE && !(done_valid[t][s] && done_epoch[t][s] == slot_epoch)) begin
        int found;
        found = -1;
        for (int i = 0; i < expected[t].size(); i++) begin
          if (expected[t][i].count == int'(slot_count) && found < 0) begin
            found = i;
          end
        end
        if (found < 0) begin
          fail($sformatf("track %0d slot %0d complete with count %0d, which was not sent", t, s, slot_count));
          done_valid[t][s] = 1'b1;
          done_epoch[t][s] = slot_epoch;
        end else begin
          read_job_t job;
          job.track = t;
          job.slot = s;
          job.set = expected[t][found];
          expected[t].delete(found);
          if (int'(slot_length) != job.set.length - 1) begin
            fail($sformatf("track %0d count %0d: length %0d, expected %0d", t, slot_count, slot_length, job.set.length - 1));
          end
          if (slot_flags != job.set.flags) begin
            fail($sformatf("track %0d count %0d: flags %b, expected %b", t, slot_count, slot_flags, job.set.flags));
          end
          job_open[t][s] = 1'b1;
          open_set[t][s] = job.set;
          done_epoch[t][s] = slot_epoch;
          jobs.push_back(job);
        end
      end
    end
  end

  // Reads: at most 31 in a row to one macro, then a free cycle
  int next_word = 0;
  bit reader_active = 1'b0;
  // rd_data follows rd_valid by four cycles
  bit [63:0] check_word[5] = '{default: '0};
  bit check_valid[5] = '{default: 1'b0};
  string check_name[5];

  initial begin
    int run_length;
    int last_macro;
    run_length = 0;
    last_macro = -1;
    forever begin
      @(negedge clk_track);
      for (int i = 4; i > 0; i--) begin
        check_valid[i] = check_valid[i - 1];
        check_word[i] = check_word[i - 1];
        check_name[i] = check_name[i - 1];
      end
      check_valid[0] = 1'b0;
      if (check_valid[4] && rd_data !== check_word[4]) begin
        fail($sformatf("%s: read %h, expected %h", check_name[4], rd_data, check_word[4]));
      end
      if (reader_active) begin
        rd_valid <= 1'b0;
        rd_last <= 1'b0;
        reader_active = 1'b0;
      end
      if (jobs.size() > 0 && (hub_reads || release_front) && rst_track_n) begin
        int macro;
        macro = jobs[0].track % 4;
        if (macro == last_macro && run_length >= 31) begin
          run_length = 0;
          last_macro = -1;
        end else begin
          if (macro != last_macro) begin
            run_length = 0;
          end
          last_macro = macro;
          run_length++;
          reader_active = 1'b1;
          rd_valid <= 1'b1;
          rd_track <= 3'(jobs[0].track);
          rd_slot <= 2'(jobs[0].slot);
          rd_word <= 6'(next_word);
          rd_last <= next_word == jobs[0].set.length - 1;
          check_valid[0] = jobs[0].set.checked[next_word];
          check_word[0] = jobs[0].set.words[next_word];
          check_name[0] = $sformatf("track %0d count %0d word %0d", jobs[0].track, jobs[0].set.count, next_word);
          next_word++;
          if (next_word == jobs[0].set.length) begin
            done_valid[jobs[0].track][jobs[0].slot] = 1'b1;
            job_open[jobs[0].track][jobs[0].slot] = 1'b0;
            next_word = 0;
            sets_read++;
            release_front = 1'b0;
            void'(jobs.pop_front());
          end
        end
      end else begin
        run_length = 0;
        last_macro = -1;
      end
    end
  end

  // One complete set read out, and so freed, while the others are held
  task automatic read_slot(input int track, input int slot);
    int found = -1;
    int cycles = 0;
    read_job_t job;
    while (found < 0 && cycles < 2000) begin
      for (int i = 0; i < jobs.size(); i++) begin
        if (jobs[i].track == track && jobs[i].slot == slot) begin
          found = i;
        end
      end
      if (found < 0) begin
        @(negedge clk_track);
        cycles++;
      end
    end
    if (found < 0) begin
      fail($sformatf("track %0d slot %0d never complete", track, slot));
      return;
    end
    job = jobs[found];
    jobs.delete(found);
    jobs.push_front(job);
    release_front = 1'b1;
    while (release_front) begin
      @(negedge clk_track);
    end
  endtask

  // Counter port
  task automatic read_counter(input int track, input int select, output int value);
    @(negedge clk_track);
    cnt_track <= 3'(track);
    cnt_sel <= 2'(select);
    repeat (2) @(negedge clk_track);
    value = int'(cnt_data);
  endtask

  task automatic read_counters(input int track, output int value[4]);
    for (int c = 0; c < 4; c++) begin
      read_counter(track, c, value[c]);
    end
  endtask

  task automatic expect_counters(input int track, input int sync_losses, input int resyncs, input int bad, input int dropped);
    int value;
    int want[4];
    want = '{sync_losses, resyncs, bad, dropped};
    for (int c = 0; c < 4; c++) begin
      read_counter(track, c, value);
      if (value != want[c]) begin
        fail($sformatf("track %0d counter %0d is %0d, expected %0d", track, c, value, want[c]));
      end
    end
  endtask

  task automatic wait_streams(input int limit);
    int cycles = 0;
    while (cycles < limit) begin
      bit busy = 1'b0;
      for (int t = 0; t < TRACKS; t++) begin
        if (stream[t].size() > 0 || expected[t].size() > 0) begin
          busy = 1'b1;
        end
      end
      if (jobs.size() > 0) begin
        busy = 1'b1;
      end
      if (!busy) begin
        break;
      end
      @(negedge clk_track);
      cycles++;
    end
    if (cycles >= limit) begin
      for (int t = 0; t < TRACKS; t++) begin
        if (stream[t].size() > 0 || expected[t].size() > 0) begin
          $display("track %0d: %0d bits to send, %0d sets to read", t, stream[t].size(), expected[t].size());
        end
      end
      fail($sformatf("time-out waiting for the sets, %0d reads queued", jobs.size()));
    end
    repeat (8) @(negedge clk_track);
  endtask

  // Every set sent and complete, none read
  task automatic wait_held(input int sets, input int limit);
    int cycles = 0;
    bit busy = 1'b1;
    while (busy && cycles < limit) begin
      @(negedge clk_track);
      cycles++;
      busy = jobs.size() < sets;
      for (int t = 0; t < TRACKS; t++) begin
        if (stream[t].size() > 0) begin
          busy = 1'b1;
        end
      end
    end
    if (busy) begin
      fail($sformatf("time-out waiting for %0d held sets, %0d complete", sets, jobs.size()));
    end
    repeat (40) @(negedge clk_track);
  endtask

  task automatic wait_state(input int track, input int slot, input logic [1:0] state, input int limit);
    int cycles = 0;
    while (cycles < limit) begin
      @(negedge clk_track);
      cycles++;
      if (int'(slot_track) == track && int'(slot_index) == slot && slot_state == state) begin
        return;
      end
    end
    fail($sformatf("time-out waiting for track %0d slot %0d state %0d", track, slot, state));
  endtask

  // Reset falls before the first clock edge, so that every flop sees it
  task automatic reset_partition();
    #1;
    rst_track_n = 1'b0;
    repeat (3) @(negedge clk_track);
    rst_track_n = 1'b1;
    repeat (2) @(negedge clk_track);
  endtask

  // Tests

  // The partition's share of the functional workload: every track streams
  // five sets of 64 words at full rate, with up to 1,500 bits of skew
  task automatic test_workload();
    cfg_run = 1'b1;
    valid_percent = 100;
    for (int t = 0; t < TRACKS; t++) begin
      push_noise(t, 40 + int'($urandom % 1461));
      for (int n = 0; n < 5; n++) begin
        write_set(t, 256 + n, 64, 1'b1);
        push_noise(t, 24 + int'($urandom % 9));
      end
    end
    wait_streams(60000);
    for (int t = 0; t < TRACKS; t++) begin
      expect_counters(t, 0, 0, 0, 0);
    end
    if (sets_read != 5 * TRACKS) begin
      fail($sformatf("%0d sets read, expected %0d", sets_read, 5 * TRACKS));
    end
  endtask

  task automatic test_sets();
    int base[TRACKS];
    int lengths[6] = '{1, 8, 9, 17, 33, 64};
    cfg_run = 1'b1;
    for (int t = 0; t < TRACKS; t++) begin
      base[t] = int'($urandom % 65536);
      push_noise(t, 10 + t * 7);
      for (int n = 0; n < 3; n++) begin
        write_set(t, (base[t] + n) % 65536, lengths[(t + n) % 6], 1'b1);
        push_noise(t, int'($urandom % 40));
      end
      queue_zero_runs();
      write_set(t, (base[t] + 3) % 65536, 16, 1'b1);
      push_noise(t, 20);
    end
    wait_streams(60000);
    for (int t = 0; t < TRACKS; t++) begin
      expect_counters(t, 0, 0, 0, 0);
      if (!sync_seen[t]) begin
        fail($sformatf("track %0d never reported in sync", t));
      end
    end
    if (sets_read != 4 * TRACKS) begin
      fail($sformatf("%0d sets read, expected %0d", sets_read, 4 * TRACKS));
    end
  endtask

  task automatic test_slip();
    cfg_run = 1'b1;
    for (int t = 0; t < TRACKS; t++) begin
      push_noise(t, 20);
    end
    // Bits lost in codeword 20: resync 2 comes early
    write_set(2, 100, 64, 1'b1, 20, 3);
    write_set(2, 101, 20, 1'b1);
    // Bits added in codeword 50: resync 4 comes late
    write_set(6, 200, 40, 1'b1, 50, -2);
    write_set(6, 201, 12, 1'b1);
    // A slip of more than the search window is not re-framed
    write_set(4, 300, 40, 1'b1, 20, 6);
    push_noise(4, 200);
    write_set(4, 301, 3, 1'b1);
    // Bits lost after the last resync: BSYNC comes early but inside the window
    write_set(7, 500, 10, 1'b1, 17, 2);
    write_set(7, 501, 9, 1'b1);
    write_set(0, 400, 64, 1'b1);
    wait_streams(60000);
    expect_counters(2, 0, 1, 2, 0);
    expect_counters(6, 0, 1, 2, 0);
    expect_counters(4, 1, 0, 2, 0);
    expect_counters(7, 0, 0, 2, 0);
    expect_counters(0, 0, 0, 0, 0);
  endtask

  task automatic test_control();
    int earlier[TRACKS][4];
    cfg_run = 1'b1;
    // Five sets with no reads: the fifth finds no free slot. The fourth is
    // under eight words, so the trigger rises as soon as it is allocated.
    hub_reads = 1'b0;
    for (int n = 0; n < 5; n++) begin
      write_set(5, 10 + n, (n == 3) ? 5 : 4, n < 4);
      push_noise(5, 8);
    end
    while (stream[5].size() > 0) begin
      @(negedge clk_track);
    end
    repeat (50) @(negedge clk_track);
    expect_trigger(5, sent_sets[5][3], "short set");
    expect_counters(5, 0, 0, 0, 1);
    hub_reads = 1'b1;
    wait_streams(20000);

    // With a fourth set of 16 words the trigger waits for 6 words written
    hub_reads = 1'b0;
    for (int n = 0; n < 4; n++) begin
      write_set(5, 15 + n, (n == 3) ? 16 : 2, 1'b1);
      push_noise(5, 8);
    end
    while (stream[5].size() > 0) begin
      @(negedge clk_track);
    end
    repeat (50) @(negedge clk_track);
    expect_trigger(5, sent_sets[5][8], "long set");
    hub_reads = 1'b1;
    wait_streams(20000);

    // A command frees the slot being written and counts a drop
    write_set(5, 20, 64, 1'b0);
    wait_state(5, 0, SLOT_WRITING, 20000);
    @(negedge clk_track);
    cmd_valid <= 1'b1;
    cmd_track <= 3'd5;
    cmd_slot <= 2'd0;
    cmd_drop <= 1'b1;
    @(negedge clk_track);
    cmd_valid <= 1'b0;
    cmd_drop <= 1'b0;
    wait_state(5, 0, SLOT_FREE, 100);
    write_set(5, 21, 2, 1'b1);
    wait_streams(20000);
    expect_counters(5, 0, 0, 0, 2);

    // Disabling a track mid-set frees its slot and drops sync
    write_set(1, 30, 32, 1'b0);
    wait_state(1, 0, SLOT_WRITING, 20000);
    repeat (200) @(negedge clk_track);
    cfg_track_en[1] <= 1'b0;
    repeat (40) @(negedge clk_track);
    wait_state(1, 0, SLOT_FREE, 100);
    sync_seen[1] = 1'b0;
    sync_from[1] = NEVER;
    repeat (40) @(negedge clk_track);
    if (sync_seen[1]) begin
      fail("disabled track 1 still in sync");
    end
    clear_stream(1);
    cfg_track_en[1] <= 1'b1;
    push_noise(1, 30);
    write_set(1, 31, 5, 1'b1);
    wait_streams(20000);
    expect_counters(1, 0, 0, 0, 0);

    // An invalid codeword marks both halves bad even though the CRCs match
    write_set(2, 50, 6, 1'b1, -1, 0, 5);
    wait_streams(20000);
    expect_counters(2, 0, 0, 2, 0);

    // On every track: a header that fails its check counts a sync loss, and
    // an invalid CRC codeword marks both halves bad. With no search window a
    // missing BSYNC counts a sync loss at once, so an FSYNC that ends one
    // bit after the BSYNC's place is still found.
    for (int t = 0; t < TRACKS; t++) begin
      read_counters(t, earlier[t]);
    end
    cfg_search = 4'd0;
    repeat (4) @(negedge clk_track);
    for (int t = 0; t < TRACKS; t++) begin
      push_fsync(t);
      push_bits(t, {11'd0, encode(32'h1234_5601)}, 33);
      push_noise(t, 80);
      write_set(t, 40 + t, 2, 1'b1, -1, 0, -1, 0, 0, 0, 0, 1'b1);
      push_noise(t, 20);
      write_set(t, 50 + t, 3, 1'b1, -1, 0, -1, 0, 0, 0, 0, 1'b0, 1'b0);
      push_noise(t, 1);
      write_set(t, 60 + t, 2, 1'b1);
      push_noise(t, 20);
    end
    wait_streams(20000);
    for (int t = 0; t < TRACKS; t++) begin
      expect_counters(t, earlier[t][0] + 2, earlier[t][1], earlier[t][2] + 2, earlier[t][3]);
    end
    cfg_search = 4'd4;
  endtask

  // Every slot of every track held, then freed one at a time and taken by
  // the next set, which is the newest with all four allocated. Track 7's
  // second set is bad, and the tracks start in turn from track 1.
  task automatic test_slots();
    int lengths[4] = '{2, 3, 9, 16};
    int round_lengths[4] = '{3, 12, 5, 20};
    int count[TRACKS];
    cfg_run = 1'b1;
    hub_reads = 1'b0;
    for (int t = 0; t < TRACKS; t++) begin
      count[t] = 1000 * t + 100;
      push_noise(t, 20 + 150 * ((t + 7) % TRACKS));
      for (int n = 0; n < 4; n++) begin
        write_set(t, count[t], lengths[n], 1'b1, -1, 0, (t == 7 && n == 1) ? 3 : -1);
        count[t]++;
        push_noise(t, 20);
      end
      // no free slot: dropped, and bad, which must leave the held flags alone
      write_set(t, count[t], 2, 1'b0, -1, 0, 1);
      count[t]++;
      push_noise(t, 20);
    end
    wait_held(4 * TRACKS, 20000);
    for (int t = 0; t < TRACKS; t++) begin
      expect_trigger(t, sent_sets[t][3], "fourth slot");
    end

    for (int round = 0; round < 4; round++) begin
      for (int t = 0; t < TRACKS; t++) begin
        read_slot(t, (t + round) % 4);
      end
      for (int t = 0; t < TRACKS; t++) begin
        push_noise(t, 20 + 3 * t);
        write_set(t, count[t], round_lengths[round], 1'b1);
        count[t]++;
        push_noise(t, 20);
      end
      wait_held(4 * TRACKS, 20000);
      for (int t = 0; t < TRACKS; t++) begin
        expect_trigger(t, sent_sets[t][$], $sformatf("newest in slot %0d", (t + round) % 4));
      end
    end

    hub_reads = 1'b1;
    wait_streams(20000);
    for (int t = 0; t < TRACKS; t++) begin
      expect_counters(t, 0, 0, (t == 7) ? 4 : 2, 1);
    end
  endtask

  task automatic send_command(input int track, input int slot, input bit drop);
    @(negedge clk_track);
    cmd_valid <= 1'b1;
    cmd_track <= 3'(track);
    cmd_slot <= 2'(slot);
    cmd_drop <= drop;
    @(negedge clk_track);
    cmd_valid <= 1'b0;
    cmd_drop <= 1'b0;
  endtask

  // A held set freed by a command instead of its reads
  task automatic free_slot(input int track, input int slot);
    int found = -1;
    int cycles = 0;
    while (found < 0 && cycles < 2000) begin
      for (int i = 0; i < jobs.size(); i++) begin
        if (jobs[i].track == track && jobs[i].slot == slot) begin
          found = i;
        end
      end
      if (found < 0) begin
        @(negedge clk_track);
        cycles++;
      end
    end
    if (found < 0) begin
      fail($sformatf("track %0d slot %0d never complete", track, slot));
      return;
    end
    jobs.delete(found);
    job_open[track][slot] = 1'b0;
    done_valid[track][slot] = 1'b1;
    send_command(track, slot, 1'b0);
  endtask

  task automatic expect_cleared(input string when);
    if ({slot_state, slot_count, slot_length, slot_flags, slot_epoch, slot_trigger, slot_newest, slot_sync} != '0) begin
      fail($sformatf("record of track %0d slot %0d %s: state %0d count %0d length %0d flags %b epoch %b", slot_track,
                     slot_index, when, slot_state, slot_count, slot_length, slot_flags, slot_epoch));
    end
    if (rd_data !== 64'd0 || bist_fail !== 4'd0) begin
      fail($sformatf("rd_data %h and fail bits %b %s", rd_data, bist_fail, when));
    end
  endtask

  // The next record of a slot in the given state must carry this count and newest flag
  task automatic expect_record(input int track, input int slot, input logic [1:0] state, input int count,
                               input bit newest, input string name);
    for (int cycles = 0; cycles < 100; cycles++) begin
      @(negedge clk_track);
      if (int'(slot_track) == track && int'(slot_index) == slot && slot_state == state) begin
        if (int'(slot_count) != count || slot_newest != newest) begin
          fail($sformatf("%s: track %0d slot %0d shows count %0d newest %b, expected count %0d newest %b", name, track,
                         slot, slot_count, slot_newest, count, newest));
        end
        return;
      end
    end
    fail($sformatf("%s: no record of track %0d slot %0d in state %0d", name, track, slot, state));
  endtask

  function automatic int held_slot(input int track, input int count);
    foreach (jobs[i]) begin
      if (jobs[i].track == track && jobs[i].set.count == count) begin
        return jobs[i].slot;
      end
    end
    return -1;
  endfunction

  // Reset in the middle of a run, with the bench's view of the tape and of
  // the slots cleared. Every record, counter and fail bit must read zero
  // from before the first edge in reset.
  task automatic reset_midway();
    @(negedge clk_track);
    rst_track_n = 1'b0;
    #1;
    expect_cleared("in reset");
    for (int t = 0; t < TRACKS; t++) begin
      clear_stream(t);
      expected[t].delete();
      sent_sets[t].delete();
      trigger_next[t] = 0;
      sync_from[t] = NEVER;
      sync_seen[t] = 1'b0;
      for (int s = 0; s < 4; s++) begin
        job_open[t][s] = 1'b0;
        done_valid[t][s] = 1'b0;
        done_epoch[t][s] = 1'b0;
      end
    end
    jobs.delete();
    repeat (3) @(negedge clk_track);
    rst_track_n = 1'b1;
    repeat (40) begin
      @(negedge clk_track);
      expect_cleared("after reset");
    end
    for (int t = 0; t < TRACKS; t++) begin
      expect_counters(t, 0, 0, 0, 0);
    end
  endtask

  // Held slots freed by a read or a command while another slot of the same
  // track is being written, with the written slot in each place in turn. The
  // set being written must go on to complete. Two resets then come with
  // every slot held and a set arriving on each track.
  task automatic test_frees();
    int count[TRACKS];
    cfg_run = 1'b1;
    hub_reads = 1'b0;
    for (int t = 0; t < TRACKS; t++) begin
      count[t] = 1000 * t + 500;
      push_noise(t, 20 + 5 * t);
      for (int n = 0; n < 4; n++) begin
        write_set(t, count[t], 2, 1'b1);
        count[t]++;
        push_noise(t, 20);
      end
    end
    wait_held(4 * TRACKS, 20000);

    for (int slot = 0; slot < 4; slot++) begin
      for (int t = 0; t < TRACKS; t++) begin
        read_slot(t, slot);
        push_noise(t, 20 + 3 * t);
        write_set(t, count[t], 24, 1'b1);
        count[t]++;
      end
      for (int t = 0; t < TRACKS; t++) begin
        wait_state(t, slot, SLOT_WRITING, 2000);
      end

      // The reads take about 100 cycles, the long sets over 2,000
      repeat (200) @(negedge clk_track);
      for (int t = 0; t < TRACKS; t++) begin
        for (int other = 0; other < 4; other++) begin
          if (other != slot && (other + t) % 2 == 0) begin
            free_slot(t, other);
          end else if (other != slot) begin
            read_slot(t, other);
          end
        end
      end

      // Refill the freed slots behind the long set
      for (int t = 0; t < TRACKS; t++) begin
        for (int n = 0; n < 3; n++) begin
          push_noise(t, 20);
          write_set(t, count[t], 2, 1'b1);
          count[t]++;
        end
        push_noise(t, 20);
      end
      wait_held(4 * TRACKS, 20000);
    end
    for (int t = 0; t < TRACKS; t++) begin
      expect_counters(t, 0, 0, 0, 0);
      push_noise(t, 20);
      write_set(t, count[t], 24, 1'b0);
      count[t]++;
    end
    repeat (600) @(negedge clk_track);
    reset_midway();

    // The clock gates open in reset, so a register that the reset leaves
    // out may toggle on its three edges. A second reset shows it either way.
    reset_midway();

    hub_reads = 1'b1;
    for (int t = 0; t < TRACKS; t++) begin
      push_noise(t, 20 + 3 * t);
      write_set(t, count[t], 3, 1'b1);
      count[t]++;
      push_noise(t, 20);
    end
    wait_streams(20000);
    for (int t = 0; t < TRACKS; t++) begin
      expect_counters(t, 0, 0, 0, 0);
    end
  endtask

  // An FSYNC and a header that fails its check. The header ends in the
  // first bits of the next set's FSYNC, so that this FSYNC ends gap bits
  // after the header's last bit.
  task automatic push_false_header(input int track, input int gap);
    bit [32:0] codeword;
    push_fsync(track);
    do begin
      codeword = (33'($urandom) << (WINDOW - gap)) | 33'(FSYNC_PATTERN[WINDOW-1:0] >> gap);
    end while (header_trusted(codeword));
    push_bits(track, 44'(codeword >> (WINDOW - gap)), 33 - WINDOW + gap);
  endtask

  // After a rejected header the track hunts from the next bit on, so an
  // FSYNC that ends one, two or three bits after the header is found and its
  // set is read. One that ends on the header's last bit is missed. Every bit
  // is valid here, which puts the first two bits in the cycles before the
  // header check answers.
  // The re-hunt after a rejected header, complete slots kept over a disable
  // and the newest flag on a freed slot, in turn
  task automatic test_repairs();
    test_rehunt();
    reset_partition();
    test_disable();
    reset_partition();
    test_newest();
  endtask

  task automatic test_rehunt();
    int gaps[4] = '{1, 2, 3, 0};
    int read_before = sets_read;
    cfg_run = 1'b1;
    valid_percent = 100;
    for (int t = 0; t < TRACKS; t++) begin
      push_noise(t, 20 + 9 * t);
      for (int n = 0; n < 8; n++) begin
        int gap;
        gap = gaps[(t + n) % 4];
        push_false_header(t, gap);
        write_set(t, 100 * t + n, 2 + n % 3, gap > 0);
        if (gap == 0) begin
          sent_sets[t][$].found = 1'b0;
        end
        push_noise(t, 30);
      end
    end
    wait_streams(40000);
    for (int t = 0; t < TRACKS; t++) begin
      expect_counters(t, 8, 0, 0, 0);
    end
    if (sets_read - read_before != 6 * TRACKS) begin
      fail($sformatf("%0d sets read, expected %0d", sets_read - read_before, 6 * TRACKS));
    end
  endtask

  // A disable, by cfg_track_en and then by cfg_run, frees the slot being
  // written and keeps the complete ones. A command and a read free two of
  // them while the track is off, and a set sent meanwhile is not taken. The
  // sets after the enable must fill the two freed slots and slot 3 in that
  // order and leave the third held set alone.
  task automatic test_disable();
    int count[TRACKS];
    int kept[TRACKS];
    cfg_run = 1'b1;
    hub_reads = 1'b0;
    for (int t = 0; t < TRACKS; t++) begin
      count[t] = 1000 * t + 700;
    end
    for (int round = 0; round < 2; round++) begin
      // Three held sets and a fourth being written
      for (int t = 0; t < TRACKS; t++) begin
        push_noise(t, 20 + 5 * t);
        for (int n = 0; n < 3; n++) begin
          write_set(t, count[t] + n, 2, 1'b1);
          push_noise(t, 20);
        end
      end
      wait_held(3 * TRACKS, 20000);
      for (int t = 0; t < TRACKS; t++) begin
        write_set(t, count[t] + 3, 24, 1'b0);
      end
      for (int t = 0; t < TRACKS; t++) begin
        wait_state(t, 3, SLOT_WRITING, 2000);
      end
      repeat (100) @(negedge clk_track);

      if (round == 0) begin
        cfg_track_en <= '0;
      end else begin
        cfg_run <= 1'b0;
      end
      for (int t = 0; t < TRACKS; t++) begin
        clear_stream(t);
      end
      for (int t = 0; t < TRACKS; t++) begin
        wait_state(t, 3, SLOT_FREE, 100);
        if (slot_sync) begin
          fail($sformatf("disabled track %0d still in sync", t));
        end
        for (int s = 0; s < 3; s++) begin
          expect_record(t, s, SLOT_COMPLETE, count[t] + s, 1'b0, "held set after the disable");
        end
        expect_record(t, 3, SLOT_FREE, count[t] + 3, 1'b1, "abandoned set after the disable");
      end

      for (int t = 0; t < TRACKS; t++) begin
        push_noise(t, 20);
        write_set(t, count[t] + 4, 2, 1'b0);
        sent_sets[t][$].found = 1'b0;
      end
      for (int t = 0; t < TRACKS; t++) begin
        kept[t] = (t + round) % 3;
        free_slot(t, (kept[t] + 1) % 3);
        read_slot(t, (kept[t] + 2) % 3);
      end
      wait_held(TRACKS, 20000);
      for (int t = 0; t < TRACKS; t++) begin
        expect_record(t, (kept[t] + 1) % 3, SLOT_FREE, count[t] + (kept[t] + 1) % 3, 1'b0, "freed by a command");
        expect_record(t, (kept[t] + 2) % 3, SLOT_FREE, count[t] + (kept[t] + 2) % 3, 1'b0, "freed by a read");
        expect_record(t, kept[t], SLOT_COMPLETE, count[t] + kept[t], 1'b0, "kept while disabled");
        expect_record(t, 3, SLOT_FREE, count[t] + 3, 1'b1, "set sent while disabled");
      end

      if (round == 0) begin
        cfg_track_en <= '1;
      end else begin
        cfg_run <= 1'b1;
      end
      for (int t = 0; t < TRACKS; t++) begin
        push_noise(t, 20 + 3 * t);
        for (int n = 5; n < 8; n++) begin
          write_set(t, count[t] + n, 2, 1'b1);
          push_noise(t, 20);
        end
      end
      wait_held(4 * TRACKS, 20000);
      for (int t = 0; t < TRACKS; t++) begin
        int order[3];
        order = '{(kept[t] == 0) ? 1 : 0, (kept[t] == 2) ? 1 : 2, 3};
        for (int n = 0; n < 3; n++) begin
          if (held_slot(t, count[t] + 5 + n) != order[n]) begin
            fail($sformatf("track %0d count %0d in slot %0d after the enable, expected slot %0d", t, count[t] + 5 + n,
                           held_slot(t, count[t] + 5 + n), order[n]));
          end
        end
        expect_record(t, kept[t], SLOT_COMPLETE, count[t] + kept[t], 1'b0, "kept slot after the enable");
      end

      hub_reads = 1'b1;
      wait_streams(20000);
      hub_reads = 1'b0;
      for (int t = 0; t < TRACKS; t++) begin
        count[t] += 8;
      end
    end
    for (int t = 0; t < TRACKS; t++) begin
      expect_counters(t, 0, 0, 0, 0);
    end
  endtask

  // The newest slot stays marked once it is freed, by a read, a command or
  // a drop, and keeps the count of its last set. No slot is marked before
  // the first header.
  task automatic test_newest();
    int count[TRACKS];
    cfg_run = 1'b1;
    hub_reads = 1'b0;
    repeat (40) @(negedge clk_track);
    for (int t = 0; t < TRACKS; t++) begin
      for (int s = 0; s < 4; s++) begin
        expect_record(t, s, SLOT_FREE, 0, 1'b0, "before any header");
      end
    end

    // Two held sets, the newest freed by its read and the other by a command
    for (int t = 0; t < TRACKS; t++) begin
      count[t] = 1000 * t + 900;
      push_noise(t, 20 + 7 * t);
      write_set(t, count[t], 2, 1'b1);
      push_noise(t, 20);
      write_set(t, count[t] + 1, 3, 1'b1);
      push_noise(t, 20);
    end
    wait_held(2 * TRACKS, 20000);
    for (int t = 0; t < TRACKS; t++) begin
      expect_record(t, 0, SLOT_COMPLETE, count[t], 1'b0, "older held set");
      expect_record(t, 1, SLOT_COMPLETE, count[t] + 1, 1'b1, "newest held set");
    end
    for (int t = 0; t < TRACKS; t++) begin
      read_slot(t, 1);
      free_slot(t, 0);
    end
    for (int t = 0; t < TRACKS; t++) begin
      expect_record(t, 1, SLOT_FREE, count[t] + 1, 1'b1, "newest freed by its read");
      expect_record(t, 0, SLOT_FREE, count[t], 1'b0, "older freed by a command");
    end

    // The next set takes slot 0 and is freed by a command
    for (int t = 0; t < TRACKS; t++) begin
      push_noise(t, 20);
      write_set(t, count[t] + 2, 2, 1'b1);
      push_noise(t, 20);
    end
    wait_held(TRACKS, 20000);
    for (int t = 0; t < TRACKS; t++) begin
      expect_record(t, 1, SLOT_FREE, count[t] + 1, 1'b0, "freed slot after a newer header");
      free_slot(t, 0);
    end
    for (int t = 0; t < TRACKS; t++) begin
      expect_record(t, 0, SLOT_FREE, count[t] + 2, 1'b1, "newest freed by a command");
    end

    // A set dropped while it is written, then one read as usual
    for (int t = 0; t < TRACKS; t++) begin
      push_noise(t, 20);
      write_set(t, count[t] + 3, 24, 1'b0);
    end
    for (int t = 0; t < TRACKS; t++) begin
      wait_state(t, 0, SLOT_WRITING, 2000);
      send_command(t, 0, 1'b1);
    end
    for (int t = 0; t < TRACKS; t++) begin
      expect_record(t, 0, SLOT_FREE, count[t] + 3, 1'b1, "newest dropped while written");
    end
    hub_reads = 1'b1;
    for (int t = 0; t < TRACKS; t++) begin
      push_noise(t, 20);
      write_set(t, count[t] + 4, 2, 1'b1);
    end
    wait_streams(20000);
    for (int t = 0; t < TRACKS; t++) begin
      expect_counters(t, 0, 0, 0, 1);
    end
  endtask

  // Sync patterns with errors at and over their thresholds, at every bit
  // of the window for a threshold of 0
  task automatic test_thresholds();
    int count[TRACKS];
    cfg_run = 1'b1;
    cfg_thr_fsync = 6'd0;
    cfg_thr_bsync = 6'd0;
    cfg_thr_resync = 6'd0;
    repeat (4) @(negedge clk_track);
    for (int t = 0; t < TRACKS; t++) begin
      count[t] = 2000 * t;
      push_noise(t, 20 + 3 * t);
      // clean, and slipped either way with a clean resync: re-framed
      write_set(t, count[t], 9, 1'b1);
      push_noise(t, 24);
      write_set(t, count[t] + 1, 9, 1'b1, 10, 2);
      push_noise(t, 24);
      write_set(t, count[t] + 2, 12, 1'b1, 4, -3);
      push_noise(t, 24);
      count[t] += 3;
      for (int p = 0; p < WINDOW; p++) begin
        // one error in FSYNC: the set is not seen
        write_set(t, count[t], 1, 1'b0, -1, 0, -1, 1, 0, 0, p);
        push_noise(t, 24);
        // a slip that the resync with one error does not mend, and BSYNC with one error lost
        write_set(t, count[t] + 1, 9, 1'b1, 10, 2, -1, 0, 1, 1, p);
        push_noise(t, 24);
        count[t] += 2;
      end
    end
    wait_streams(200000);
    for (int t = 0; t < TRACKS; t++) begin
      expect_counters(t, WINDOW, 2, 2 * WINDOW + 4, 0);
    end

    // at and one over thresholds of 2, 5 and 3
    cfg_thr_fsync = 6'd2;
    cfg_thr_bsync = 6'd5;
    cfg_thr_resync = 6'd3;
    repeat (4) @(negedge clk_track);
    for (int round = 0; round < 2; round++) begin
      for (int t = 0; t < TRACKS; t++) begin
        int offset;
        offset = t + 13 * round;
        push_noise(t, 20 + 3 * t);
        write_set(t, count[t], 9, 1'b1, 10, 2, -1, 2, 5, 3, offset);
        push_noise(t, 24);
        write_set(t, count[t] + 1, 1, 1'b0, -1, 0, -1, 3, 0, 0, offset);
        push_noise(t, 24);
        write_set(t, count[t] + 2, 9, 1'b1, 5, -2, -1, 0, 6, 4, offset);
        push_noise(t, 24);
        write_set(t, count[t] + 3, 4, 1'b1);
        push_noise(t, 24);
        count[t] += 4;
      end
    end
    wait_streams(60000);
    for (int t = 0; t < TRACKS; t++) begin
      expect_counters(t, WINDOW + 2, 4, 2 * WINDOW + 12, 0);
    end
  endtask

  // Writes to one macro take turns: when both of its tracks wait, the one
  // not written last goes first. One track of each pair starts a word ahead,
  // so its first word is written alone and each later pair meets in the same
  // cycle. In test mode a read returns the last word written to the macro.
  task automatic test_order();
    int early[4];
    int late[4];
    tape_set early_set[4];
    cfg_run = 1'b1;
    hub_reads = 1'b0;
    test_mode = 1'b1;
    valid_percent = 100;
    for (int m = 0; m < 4; m++) begin
      early[m] = (m < 2) ? m + 4 : m;
      late[m] = (m < 2) ? m : m + 4;
      push_noise(early[m], 40);
      push_noise(late[m], 40 + 66);
      write_set(early[m], 60 + m, 8, 1'b1);
      write_set(late[m], 70 + m, 8, 1'b1);
      early_set[m] = sent_sets[early[m]][$];
    end
    for (int k = 1; k < 8; k++) begin
      while (sent_bits[early[0]] <= early_set[0].word_end[k]) begin
        @(negedge clk_track);
      end
      repeat (16) @(negedge clk_track);
      for (int m = 0; m < 4; m++) begin
        rd_valid <= 1'b1;
        rd_track <= 3'(m);
        rd_slot <= 2'd0;
        rd_word <= 6'(k);
        @(negedge clk_track);
        rd_valid <= 1'b0;
        repeat (3) @(negedge clk_track);
        if (rd_data !== early_set[m].words[k]) begin
          fail($sformatf("macro %0d after pair %0d: last word written %h, expected word %0d of track %0d, %h",
                         m, k, rd_data, k, early[m], early_set[m].words[k]));
        end
      end
    end

    // Back in mission mode the sets read from the macros
    while (jobs.size() < 8) begin
      @(negedge clk_track);
    end
    test_mode = 1'b0;
    hub_reads = 1'b1;
    wait_streams(20000);
  endtask

  task automatic bist_command(input bit write, input int address, input bit data, input bit check, input bit expect_value);
    @(negedge clk_track);
    bist_men <= 1'b1;
    bist_wen <= write;
    bist_ren <= !write;
    bist_addr <= 9'(address);
    bist_data <= data;
    bist_check <= check;
    bist_expect <= expect_value;
    @(negedge clk_track);
    bist_men <= 1'b0;
    bist_wen <= 1'b0;
    bist_ren <= 1'b0;
    bist_check <= 1'b0;
  endtask

  task automatic test_bist();
    cfg_run = 1'b0;
    @(negedge clk_track);
    bist_en <= 1'b1;
    repeat (3) @(negedge clk_track);
    for (int a = 0; a < 512; a += 37) begin
      bist_command(1'b1, a, a[0], 1'b0, 1'b0);
    end
    for (int a = 0; a < 512; a += 37) begin
      bist_command(1'b0, a, 1'b0, 1'b1, a[0]);
    end
    repeat (5) @(negedge clk_track);
    if (bist_fail != 4'b0000) begin
      fail($sformatf("fail bits %b after a clean pass", bist_fail));
    end
    // The fail bits rise four cycles after the checked command is on the port
    bist_command(1'b0, 37, 1'b0, 1'b1, 1'b0);
    repeat (2) @(negedge clk_track);
    if (bist_fail != 4'b0000) begin
      fail($sformatf("fail bits %b three cycles after a wrong expect, expected 0000", bist_fail));
    end
    @(negedge clk_track);
    if (bist_fail != 4'b1111) begin
      fail($sformatf("fail bits %b four cycles after a wrong expect, expected 1111", bist_fail));
    end
    @(negedge clk_track);
    bist_clear <= 1'b1;
    @(negedge clk_track);
    bist_clear <= 1'b0;
    repeat (3) @(negedge clk_track);
    if (bist_fail != 4'b0000) begin
      fail($sformatf("fail bits %b after clear", bist_fail));
    end
    // A read without check leaves them alone
    bist_command(1'b0, 37, 1'b0, 1'b0, 1'b0);
    repeat (5) @(negedge clk_track);
    if (bist_fail != 4'b0000) begin
      fail($sformatf("fail bits %b after an unchecked read", bist_fail));
    end
    bist_en <= 1'b0;
    repeat (3) @(negedge clk_track);
  endtask

  task automatic test_testmode();
    tape_set set;
    cfg_run = 1'b1;
    write_set(0, 7, 1, 1'b1);
    wait_streams(20000);

    // A word written in test mode replaces macro 0's read data, which the
    // read of an unwritten address then must not disturb
    test_mode = 1'b1;
    hub_reads = 1'b0;
    write_set(0, 8, 1, 1'b1);
    set = expected[0][0];
    while (jobs.size() == 0) begin
      @(negedge clk_track);
    end
    @(negedge clk_track);
    rd_valid <= 1'b1;
    rd_track <= 3'd4;
    rd_slot <= 2'd3;
    rd_word <= 6'd17;
    @(negedge clk_track);
    rd_track <= 3'd1;
    @(negedge clk_track);
    rd_valid <= 1'b0;
    repeat (2) @(negedge clk_track);
    if (rd_data !== set.words[0]) begin
      fail($sformatf("test-mode read of macro 0 gave %h, expected %h", rd_data, set.words[0]));
    end
    @(negedge clk_track);
    if (rd_data !== 64'd0) begin
      fail($sformatf("test-mode read of macro 1 gave %h, expected 0", rd_data));
    end

    // Back in mission mode the set reads from the macro
    test_mode = 1'b0;
    hub_reads = 1'b1;
    wait_streams(20000);
  endtask

  // Watchdog
  initial begin
    #(period_ns * 400000);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  initial begin
    int seed;
    void'($value$plusargs("test=%s", test));
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if (!$value$plusargs("valid=%d", valid_percent)) begin
      valid_percent = 80;
    end
    reset_partition();
    case (test)
      "workload": test_workload();
      "sets": test_sets();
      "slip": test_slip();
      "control": begin
        test_control();
        reset_partition();
        test_repairs();
      end
      "slots": test_slots();
      "frees": test_frees();
      "thresholds": test_thresholds();
      "order": test_order();
      "bist": test_bist();
      "testmode": test_testmode();
      "rehunt": test_rehunt();
      "disable": test_disable();
      "newest": test_newest();
      "repairs": test_repairs();
      default: fail($sformatf("unknown test %s", test));
    endcase
    for (int t = 0; t < TRACKS; t++) begin
      if (expected[t].size() != 0) begin
        fail($sformatf("track %0d: %0d sets never completed", t, expected[t].size()));
      end
    end
    if (spare_checks + 1 < cycle || spare_changes < cycle / 2) begin
      fail($sformatf("spare_out checked in %0d of %0d cycles, spare_in changed %0d times", spare_checks, cycle,
                     spare_changes));
    end
    $display("FIGURE cycles %0d", cycle);
    $display("spare: spare_out checked in %0d cycles, not 0 in %0d, spare_in changed %0d times", spare_checks,
             spare_errors, spare_changes);
    $display("summary: test %s, %0d cycles, %0d sets read, %0d errors", test, cycle, sets_read, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %s, %0d errors", test, errors);
    end
    $finish;
  end

endmodule
