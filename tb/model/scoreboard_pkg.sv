// Scoreboard of the output stream against the sets the tracks received
package scoreboard_pkg;

  import tape_pkg::*;
  import receiver_pkg::*;

  // Every failed check goes through here so the run can close with one verdict
  class bench_log;
    static int failures = 0;
    static int passes = 0;
    static string first_failure = "";

    static function void fail(string check, string message);
      failures++;
      if (first_failure == "") first_failure = $sformatf("%s: %s", check, message);
      if (failures <= 40) $display("BENCH FAIL check %s: %s", check, message);
    endfunction

    static function void pass(string check, string message);
      passes++;
      $display("check %s ok: %s", check, message);
    endfunction
  endclass

  // Count a is older than count b
  function automatic bit older(logic [15:0] a, logic [15:0] b);
    logic [15:0] difference;
    difference = b - a;
    return difference >= 16'd1 && difference <= 16'd32767;
  endfunction

  function automatic int set_key(int track, logic [15:0] count);
    return (track << 16) | int'(count);
  endfunction

  class stream_scoreboard;
    // Cycles from the last track's CRC bit to the first word with an idle output.
    // The slot copy may be 32 cycles old and the read takes 8; the rest covers
    // the framer, the last write and the decision.
    static int LATENCY_LIMIT = 64;

    // A set complete this long before its release can no longer be missing in
    // the hub's copy, so erasing it is a fault even where the test allows erasures.
    static int HOLD_MARGIN = 160;

    // settings from the test
    bit [31:0] enabled;
    bit strict_sequence;
    bit erase_any[32];
    bit erase_keys[int];
    bit drop_keys[int];
    bit alone_keys[int];
    bit skip_counts[int];
    bit check_latency;
    bit latency_with_erasures;
    bit trace;

    // sets received and not yet released
    received_set pending[32][$];
    bit erased_keys[int];

    // Sets dropped as the test expected, per track. A disabled track's held
    // sets stay while a release is in progress and are freed when it ends.
    int dropped_sets[32];
    bit [31:0] leaving;

    // part in progress
    bit part_open;
    int part_track;
    logic [15:0] part_count;
    bit part_erased;
    int part_words;
    received_set part_set;
    received_set part_choices[$];
    logic [2:0] part_flags;

    // release in progress
    bit release_open;
    bit [31:0] release_tracks;
    bit [31:0] offer_tracks;
    logic [15:0] release_count;
    int last_track;
    bit [31:0] tracks_seen;
    int reference_length;
    int erased_lengths[$];
    int release_words;
    longint release_first_offer;
    longint ready_low_at_offer;
    longint latest_complete;
    bit release_erased;
    int erased_tracks[$];
    bit release_alone;

    // history
    bit have_previous;
    logic [15:0] previous_count;
    longint previous_last_transfer;
    longint last_ready_low;
    longint word_offer;
    bit previous_valid;
    bit previous_transfer;

    // stopped datapath
    bit stopped;
    longint stop_deadline;

    // results
    int releases;
    int parts;
    int erased_parts;
    longint words;
    longint drain_words;
    longint drain_cycles;
    int drain_sets;
    int latency_max;
    int latency_last;
    int latency_checks;
    longint stalls;

    // Sets sent since the track domain left reset, as RELEASED counts them.
    // A word is counted in the cycle before the edge that takes it.
    longint sent_sets;

    function new();
      enabled = '1;
      strict_sequence = 1'b1;
      check_latency = 1'b1;
      latency_with_erasures = 1'b0;
      trace = 1'b0;
      foreach (erase_any[t]) erase_any[t] = 1'b0;
      foreach (dropped_sets[t]) dropped_sets[t] = 0;
      leaving = '0;
      release_tracks = '1;
      offer_tracks = '1;
      part_open = 1'b0;
      release_open = 1'b0;
      have_previous = 1'b0;
      previous_last_transfer = -1;
      last_ready_low = -1;
      word_offer = 0;
      previous_valid = 1'b0;
      previous_transfer = 1'b0;
      stopped = 1'b0;
      stop_deadline = 0;
      releases = 0;
      parts = 0;
      erased_parts = 0;
      words = 0;
      drain_words = 0;
      drain_cycles = 0;
      drain_sets = 0;
      latency_max = 0;
      latency_last = -1;
      latency_checks = 0;
      stalls = 0;
      sent_sets = 0;
      part_set = null;
      release_alone = 1'b0;
    endfunction

    // Policies

    function void allow_erase(int track, logic [15:0] count);
      erase_keys[set_key(track, count)] = 1'b1;
    endfunction

    function void expect_drop(int track, logic [15:0] count);
      drop_keys[set_key(track, count)] = 1'b1;
    endfunction

    // The set may go out on its own with every other track erased, or be
    // dropped. Such a release stands outside the order of the others, and
    // the set counts as dropped once another count goes out first.
    function void allow_alone(int track, logic [15:0] count);
      alone_keys[set_key(track, count)] = 1'b1;
    endfunction

    function bit alone_held(logic [15:0] count);
      foreach (pending[t]) begin
        if (alone_keys.exists(set_key(t, count)) && find_set(t, count) != null) return 1'b1;
      end
      return 1'b0;
    endfunction

    function void drop_alone();
      for (int t = 0; t < 32; t++) begin
        for (int i = pending[t].size() - 1; i >= 0; i--) begin
          if (alone_keys.exists(set_key(t, pending[t][i].count))) begin
            pending[t].delete(i);
            dropped_sets[t]++;
          end
        end
      end
    endfunction

    // The count may pass without a release, when a flush or the trigger
    // skips it or N is loaded past it
    function void allow_skip(logic [15:0] count);
      skip_counts[int'(count)] = 1'b1;
    endfunction

    static function int highest_of(bit [31:0] tracks);
      for (int t = 31; t >= 0; t--) begin
        if (tracks[t]) return t;
      end
      return -1;
    endfunction

    function int highest_enabled();
      return highest_of(enabled);
    endfunction

    // A release is in progress while a word is offered or a set is part sent
    function bit release_busy();
      return release_open || part_open || previous_valid;
    endfunction

    function int pending_sets();
      int total;
      total = 0;
      foreach (pending[t]) total += pending[t].size();
      return total;
    endfunction

    // Sets from the receivers

    function void add_set(received_set set);
      int key;
      key = set_key(set.track, set.count);
      if (drop_keys.exists(key)) begin
        dropped_sets[set.track]++;
        return;
      end
      if (erased_keys.exists(key)) return;
      pending[set.track].push_back(set);
    endfunction

    function received_set take_set(int track, logic [15:0] count);
      received_set set;
      foreach (pending[track][i]) begin
        if (pending[track][i].count == count) begin
          set = pending[track][i];
          pending[track].delete(i);
          return set;
        end
      end
      return null;
    endfunction

    function received_set find_set(int track, logic [15:0] count);
      foreach (pending[track][i]) begin
        if (pending[track][i].count == count) return pending[track][i];
      end
      return null;
    endfunction

    // Everything held so far will never be released
    function void discard_pending();
      foreach (pending[t]) pending[t].delete();
      leaving = '0;
    endfunction

    // Track disable and enable through TRACK_EN. The held sets of a disabled
    // track are freed at once, or when the release in progress ends, and
    // stay held if the track is enabled again before that.
    function void disable_track(int track);
      enabled[track] = 1'b0;
      if (release_busy()) begin
        leaving[track] = 1'b1;
      end else begin
        pending[track].delete();
      end
    endfunction

    function void enable_track(int track);
      enabled[track] = 1'b1;
      leaving[track] = 1'b0;
    endfunction

    // After a track reset: cut the stream without judging the cut part
    function void abort_stream();
      part_open = 1'b0;
      release_open = 1'b0;
      have_previous = 1'b0;
      previous_valid = 1'b0;
      previous_transfer = 1'b0;
      discard_pending();
    endfunction

    // The datapath is being stopped: a release may start until the deadline
    function void stop(longint deadline);
      stopped = 1'b1;
      stop_deadline = deadline;
    endfunction

    // The tape moves on to counts far from the last release
    function void expect_jump();
      have_previous = 1'b0;
    endfunction

    // The datapath runs again from a fresh N. Sets erased or expected to drop
    // before it do not speak for sets of the same count after it.
    function void restart();
      stopped = 1'b0;
      have_previous = 1'b0;
      discard_pending();
      erased_keys.delete();
      erase_keys.delete();
      drop_keys.delete();
      alone_keys.delete();
      skip_counts.delete();
    endfunction

    // The datapath is enabled again before the release in progress has
    // completed, so the sets held complete at the disable stay held
    function void resume();
      stopped = 1'b0;
    endfunction

    // The track domain is in reset
    function void clear_sent();
      sent_sets = 0;
    endfunction

    function void clear_dropped();
      foreach (dropped_sets[t]) dropped_sets[t] = 0;
    endfunction

    // Output stream, one call per clk_track cycle

    function void observe(longint cycle, bit valid, bit ready, logic [4:0] track, logic [15:0] count,
                          bit first, bit last, logic [2:0] flags, logic [63:0] data);
      if (!ready) last_ready_low = cycle;
      if (valid && !ready) stalls++;
      if (valid && (!previous_valid || previous_transfer)) begin
        word_offer = cycle;
        // a release fixes its tracks when it is decided, before its first word
        if (!release_open && !part_open) offer_tracks = enabled;
      end
      previous_valid = valid;
      previous_transfer = valid && ready;
      if (valid && ready && last && int'(track) == highest_of(release_open ? release_tracks : offer_tracks)) sent_sets++;
      if (valid && ready) take_word(cycle, int'(track), count, first, last, flags, data);
    endfunction

    function void take_word(longint cycle, int track, logic [15:0] count, bit first, bit last,
                            logic [2:0] flags, logic [63:0] data);
      if (part_open && first) begin
        bench_log::fail("part_framing", $sformatf("track %0d count %04h: ecc_first after %0d words of track %0d",
                        track, count, part_words, part_track));
        part_open = 1'b0;
      end
      if (!part_open) begin
        if (!first) begin
          bench_log::fail("part_framing", $sformatf("track %0d count %04h: word without ecc_first", track, count));
        end
        start_part(cycle, track, count, flags);
      end else if (track != part_track || count != part_count) begin
        bench_log::fail("part_framing", $sformatf("part of track %0d count %04h changed to track %0d count %04h",
                        part_track, part_count, track, count));
      end

      if (flags != part_flags) begin
        bench_log::fail("flags_constant", $sformatf("track %0d count %04h word %0d: flags %03b after %03b",
                        track, count, part_words, flags, part_flags));
      end
      if (part_erased) begin
        if (data != 64'h0 || flags != 3'b100) begin
          bench_log::fail("erased_words", $sformatf("track %0d count %04h word %0d: data %016h flags %03b",
                          track, count, part_words, data, flags));
        end
      end else if (part_set != null) begin
        // with two sets of one count the part must be one of them whole
        for (int i = part_choices.size() - 1; i >= 0; i--) begin
          if (part_words >= part_choices[i].length || data != part_choices[i].words[part_words]
              || flags != part_choices[i].flags()) begin
            part_choices.delete(i);
          end
        end
        if (part_choices.size() > 0) begin
          part_set = part_choices[0];
        end else if (part_words >= part_set.length) begin
          bench_log::fail("part_length", $sformatf("track %0d count %04h: word %0d beyond length %0d",
                          track, count, part_words, part_set.length));
        end else if (data != part_set.words[part_words] || flags != part_set.flags()) begin
          bench_log::fail("data_matches_model", $sformatf("track %0d count %04h word %0d: got %016h flags %03b, expected %016h flags %03b",
                          track, count, part_words, data, flags, part_set.words[part_words], part_set.flags()));
        end
      end
      part_words++;
      release_words++;
      words++;

      if (last) end_part(cycle);
    endfunction

    function void start_part(longint cycle, int track, logic [15:0] count, logic [2:0] flags);
      int key;
      received_set held;

      if (release_open && (count != release_count || track <= last_track)) begin
        close_release(cycle - 1, 1'b0);
      end
      if (!release_open) open_release(count);

      part_open = 1'b1;
      part_track = track;
      part_count = count;
      part_flags = flags;
      part_erased = flags[2];
      part_words = 0;
      part_set = null;
      parts++;

      if (!release_tracks[track]) begin
        bench_log::fail("disabled_track_silent", $sformatf("track %0d sent count %04h while disabled", track, count));
      end
      tracks_seen[track] = 1'b1;
      last_track = track;

      key = set_key(track, count);
      if (part_erased) begin
        erased_parts++;
        release_erased = 1'b1;
        erased_tracks.push_back(track);
        if (!erase_any[track] && !erase_keys.exists(key) && !release_alone) begin
          bench_log::fail("no_erasure", $sformatf("track %0d erased for count %04h", track, count));
        end
        erased_keys[key] = 1'b1;

        // an erased slot is freed, so a set the track completes late never comes out
        held = take_set(track, count);
        if (held != null && held.complete_cycle < release_first_offer - longint'(HOLD_MARGIN)
            && ready_low_at_offer < release_first_offer - longint'(2 * HOLD_MARGIN)) begin
          bench_log::fail("erase_only_missing", $sformatf("track %0d count %04h erased %0d cycles after it was complete",
                          track, count, release_first_offer - held.complete_cycle));
        end
        while (take_set(track, count) != null) begin
        end
      end else begin
        // every set of the count on the track is freed by the release
        part_choices.delete();
        for (received_set held_set = take_set(track, count); held_set != null; held_set = take_set(track, count)) begin
          part_choices.push_back(held_set);
        end
        if (part_choices.size() == 0) begin
          bench_log::fail("data_matches_model", $sformatf("track %0d released count %04h that it does not hold",
                          track, count));
        end else begin
          part_set = part_choices[0];
          foreach (part_choices[i]) begin
            if (part_choices[i].complete_cycle < part_set.complete_cycle) part_set = part_choices[i];
          end
          if (part_set.complete_cycle > latest_complete) latest_complete = part_set.complete_cycle;
          if (reference_length < 0) reference_length = part_set.length;
        end
      end
    endfunction

    function void end_part(longint cycle);
      part_open = 1'b0;
      if (trace) begin
        $display("part cycle %0d track %0d count %04h words %0d flags %03b", cycle, part_track, part_count, part_words, part_flags);
      end
      if (part_erased) begin
        erased_lengths.push_back(part_words);
      end else if (part_set != null && part_words != part_set.length) begin
        bench_log::fail("part_length", $sformatf("track %0d count %04h: %0d words, expected %0d",
                        part_track, part_count, part_words, part_set.length));
      end
      if (part_track == highest_of(release_tracks)) close_release(cycle, 1'b1);
    endfunction

    function void open_release(logic [15:0] count);
      bit skipped;
      release_open = 1'b1;
      release_tracks = offer_tracks;
      release_count = count;
      last_track = -1;
      tracks_seen = '0;
      reference_length = -1;
      erased_lengths.delete();
      erased_tracks.delete();
      release_words = 0;
      release_first_offer = word_offer;
      ready_low_at_offer = last_ready_low;
      latest_complete = -1;
      release_erased = 1'b0;
      release_alone = alone_held(count);
      if (!release_alone) drop_alone();
      releases++;

      if (stopped && release_first_offer > stop_deadline) begin
        bench_log::fail("disable_stops_release", $sformatf("count %04h started %0d cycles after the datapath was stopped",
                        count, release_first_offer - stop_deadline));
      end

      // counts passed over must have been allowed by the test
      skipped = 1'b1;
      for (logic [15:0] gap = previous_count + 16'd1; gap != count && skipped; gap++) begin
        skipped = skip_counts.exists(int'(gap));
      end

      if (have_previous && !release_alone) begin
        if (strict_sequence && count != previous_count + 16'd1 && !skipped) begin
          bench_log::fail("release_order", $sformatf("count %04h released after %04h", count, previous_count));
        end else if (!strict_sequence && !older(previous_count, count)) begin
          bench_log::fail("release_order", $sformatf("count %04h is not newer than %04h", count, previous_count));
        end
      end
    endfunction

    function void close_release(longint cycle, bit complete);
      int latency;

      release_open = 1'b0;
      if (!complete || tracks_seen != release_tracks) begin
        bench_log::fail("release_carries_enabled", $sformatf("count %04h carried tracks %08h, enabled %08h",
                        release_count, tracks_seen, release_tracks));
      end

      // erased parts take the length of the lowest track that holds the set
      foreach (erased_lengths[i]) begin
        if (reference_length < 0) reference_length = erased_lengths[0];
        if (erased_lengths[i] != reference_length) begin
          bench_log::fail("erased_length", $sformatf("count %04h: erased part of %0d words, reference length %0d",
                          release_count, erased_lengths[i], reference_length));
        end
      end

      // a set older than the release that a track still holds was skipped
      for (int t = 0; t < 32 && !release_alone; t++) begin
        for (int i = pending[t].size() - 1; i >= 0; i--) begin
          if (older(pending[t][i].count, release_count)) begin
            if (!erase_any[t]) begin
              bench_log::fail("no_lost_set", $sformatf("track %0d count %04h passed over by release %04h",
                              t, pending[t][i].count, release_count));
            end
            pending[t].delete(i);
          end
        end
      end

      // the held sets of tracks disabled during the release are freed now
      for (int t = 0; t < 32; t++) begin
        if (leaving[t] && !enabled[t]) pending[t].delete();
      end
      leaving = '0;

      // latency from the last track completing, with an idle output and ready held
      if (check_latency && (!release_erased || latency_with_erasures) && latest_complete >= 0 && previous_last_transfer < latest_complete
          && ready_low_at_offer < latest_complete) begin
        latency = int'(release_first_offer - latest_complete);
        latency_checks++;
        latency_last = latency;
        if (latency > latency_max) latency_max = latency;
        if (latency > LATENCY_LIMIT) begin
          bench_log::fail("release_latency", $sformatf("count %04h: first word %0d cycles after the last track completed",
                          release_count, latency));
        end
      end

      // drain rate while the words wait and ready is held
      if (last_ready_low < release_first_offer && complete) begin
        drain_words += longint'(release_words);
        drain_cycles += cycle - release_first_offer + 1;
        drain_sets++;
      end

      if (!release_alone) begin
        have_previous = 1'b1;
        previous_count = release_count;
      end
      previous_last_transfer = cycle;
    endfunction

    // Every set an enabled track received has been released
    function void check_all_released(string check);
      int missing;
      missing = 0;
      for (int t = 0; t < 32; t++) begin
        foreach (pending[t][i]) begin
          missing++;
          if (missing <= 8) begin
            bench_log::fail(check, $sformatf("track %0d count %04h received at cycle %0d and never released",
                            t, pending[t][i].count, pending[t][i].complete_cycle));
          end
        end
      end
      if (missing == 0) bench_log::pass(check, $sformatf("%0d releases, %0d parts, %0d erased", releases, parts, erased_parts));
    endfunction

    function int drain_per_kcycle();
      if (drain_cycles == 0) return 0;
      return int'((drain_words * 1000) / drain_cycles);
    endfunction
  endclass

endpackage
