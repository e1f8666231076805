// Unit bench of the hub with four behavioral partitions
//
// The test is chosen with +test=NAME. A stream checker takes every word that
// the ECC side accepts, splits the stream into releases and track parts, and
// checks the data, the sideband and the part lengths as it goes. Each test
// then checks the list of releases it expects.
module tb_hub #(
  parameter int READ_LATENCY = 4,
  parameter int RECORD_DELAY = 6
);

  import hub_bench_pkg::*;

  localparam logic [31:0] ALL_TRACKS = 32'hFFFF_FFFF;

  // Longest wait from the last read of a stopped hub to hub_idle
  localparam int IDLE_CYCLES = 8;

  logic clk_track = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_enable = 1'b0;
  logic cfg_flush = 1'b0;
  logic [31:0] cfg_track_en = ALL_TRACKS;
  logic bist_hold = 1'b0;
  logic part_run;
  logic hub_idle;

  logic [3:0][2:0] slot_track;
  logic [3:0][1:0] slot_index;
  logic [3:0][1:0] slot_state;
  logic [3:0][15:0] slot_count;
  logic [3:0][5:0] slot_length;
  logic [3:0][1:0] slot_flags;
  logic [3:0] slot_epoch;
  logic [3:0] slot_trigger;
  logic [3:0] slot_newest;
  logic [3:0] slot_sync;
  logic [3:0] cmd_valid;
  logic [3:0][2:0] cmd_track;
  logic [3:0][1:0] cmd_slot;
  logic [3:0] cmd_drop;
  logic [3:0] rd_valid;
  logic [3:0][2:0] rd_track;
  logic [3:0][1:0] rd_slot;
  logic [3:0][5:0] rd_word;
  logic [3:0] rd_last;
  logic [3:0][63:0] rd_data;

  logic ecc_valid;
  logic [63:0] ecc_data;
  logic [4:0] ecc_track;
  logic [15:0] ecc_count;
  logic ecc_first;
  logic ecc_last;
  logic [2:0] ecc_flags;
  logic ecc_ready = 1'b1;
  logic set_sent;

  logic [3:0] header_valid = '0;
  logic [3:0][2:0] header_track = '0;
  logic [3:0][15:0] header_count = '0;
  logic [3:0][5:0] header_length = '0;
  logic [3:0][1:0] header_flags = '0;
  logic [3:0][7:0] header_period = '0;
  logic [31:0] track_sync = ALL_TRACKS;

  int dropped_sets[4][8];
  int erase_frees[4][8];
  int read_errors[4];
  int reads_done[4];
  int complete_slots[4];

  always #5 clk_track = !clk_track;

  hub #(
    .READ_LATENCY(READ_LATENCY)
  ) u_hub (
    .clk_track(clk_track),
    .rst_n(rst_n),
    .cfg_enable(cfg_enable),
    .cfg_flush(cfg_flush),
    .cfg_track_en(cfg_track_en),
    .bist_hold(bist_hold),
    .part_run(part_run),
    .hub_idle(hub_idle),
    .slot_track(slot_track),
    .slot_index(slot_index),
    .slot_state(slot_state),
    .slot_count(slot_count),
    .slot_length(slot_length),
    .slot_flags(slot_flags),
    .slot_epoch(slot_epoch),
    .slot_trigger(slot_trigger),
    .slot_newest(slot_newest),
    .slot_sync(slot_sync),
    .cmd_valid(cmd_valid),
    .cmd_track(cmd_track),
    .cmd_slot(cmd_slot),
    .cmd_drop(cmd_drop),
    .rd_valid(rd_valid),
    .rd_track(rd_track),
    .rd_slot(rd_slot),
    .rd_word(rd_word),
    .rd_last(rd_last),
    .rd_data(rd_data),
    .ecc_valid(ecc_valid),
    .ecc_data(ecc_data),
    .ecc_track(ecc_track),
    .ecc_count(ecc_count),
    .ecc_first(ecc_first),
    .ecc_last(ecc_last),
    .ecc_flags(ecc_flags),
    .ecc_ready(ecc_ready),
    .set_sent(set_sent)
  );

  for (genvar p = 0; p < 4; p++) begin : g_partition
    hub_partition_model #(
      .PARTITION(p),
      .READ_LATENCY(READ_LATENCY),
      .RECORD_DELAY(RECORD_DELAY)
    ) u_partition (
      .clk_track(clk_track),
      .rst_n(rst_n),
      .cfg_run(part_run),
      .cfg_track_en(cfg_track_en[8*p +: 8]),
      .header_valid(header_valid[p]),
      .header_track(header_track[p]),
      .header_count(header_count[p]),
      .header_length(header_length[p]),
      .header_flags(header_flags[p]),
      .header_period(header_period[p]),
      .track_sync(track_sync[8*p +: 8]),
      .slot_track(slot_track[p]),
      .slot_index(slot_index[p]),
      .slot_state(slot_state[p]),
      .slot_count(slot_count[p]),
      .slot_length(slot_length[p]),
      .slot_flags(slot_flags[p]),
      .slot_epoch(slot_epoch[p]),
      .slot_trigger(slot_trigger[p]),
      .slot_newest(slot_newest[p]),
      .slot_sync(slot_sync[p]),
      .cmd_valid(cmd_valid[p]),
      .cmd_track(cmd_track[p]),
      .cmd_slot(cmd_slot[p]),
      .cmd_drop(cmd_drop[p]),
      .rd_valid(rd_valid[p]),
      .rd_track(rd_track[p]),
      .rd_slot(rd_slot[p]),
      .rd_word(rd_word[p]),
      .rd_last(rd_last[p]),
      .rd_data(rd_data[p]),
      .dropped_sets(dropped_sets[p]),
      .erase_frees(erase_frees[p]),
      .read_errors(read_errors[p]),
      .reads_done(reads_done[p]),
      .complete_slots(complete_slots[p])
    );
  end

  // Set headers, one per partition per cycle
  typedef struct packed {
    logic [2:0] track;
    logic [15:0] count;
    logic [5:0] length;
    logic [1:0] flags;
    logic [7:0] period;
  } header_t;

  header_t header_queue[4][$];

  // Every presentation of a set, as words * 4 + flags, since a track can
  // hold two sets of one count and send either
  int set_versions[int][$];

  function automatic int set_key(int track, int count);
    return track * 65536 + (count & 16'hFFFF);
  endfunction

  task automatic present(int track, int count, int words, logic [1:0] flags, int period);
    header_t header;
    header.track = 3'(track % 8);
    header.count = 16'(count);
    header.length = 6'(words - 1);
    header.flags = flags;
    header.period = 8'(period);
    header_queue[track / 8].push_back(header);
    set_versions[set_key(track, count)].push_back(words * 4 + int'(flags));
  endtask

  // A length below 1 matches any length
  function automatic bit set_matches(int track, int count, int words, logic [1:0] flags);
    int key = set_key(track, count);
    if (!set_versions.exists(key)) begin
      return 0;
    end
    foreach (set_versions[key][i]) begin
      if ((set_versions[key][i] % 4 == int'(flags)) && ((words < 1) || (set_versions[key][i] / 4 == words))) begin
        return 1;
      end
    end
    return 0;
  endfunction

  always @(negedge clk_track) begin
    for (int p = 0; p < 4; p++) begin
      if (header_queue[p].size() != 0) begin
        header_t header;
        header = header_queue[p].pop_front();
        header_valid[p] <= 1'b1;
        header_track[p] <= header.track;
        header_count[p] <= header.count;
        header_length[p] <= header.length;
        header_flags[p] <= header.flags;
        header_period[p] <= header.period;
      end else begin
        header_valid[p] <= 1'b0;
      end
    end
  end

  // Output back-pressure
  int ready_percent = 100;

  always @(negedge clk_track) begin
    if (ready_percent >= 100) begin
      ecc_ready <= 1'b1;
    end else begin
      ecc_ready <= ($urandom_range(99) < ready_percent);
    end
  end

  // Stream checker
  int words_total = 0;
  int stream_errors = 0;
  int first_word_cycle = -1;
  int last_word_cycle = -1;
  int cycle = 0;

  int release_count[$];
  logic [31:0] release_read[$];
  logic [31:0] release_erased[$];

  bit release_open = 0;
  int current_count;
  int current_last_track;
  logic [31:0] current_read;
  logic [31:0] current_erased;
  int current_reference;
  int erased_length[32];
  bit part_open = 0;
  int part_track;
  int part_word;
  logic [2:0] part_flags;

  task automatic stream_error(string text);
    $display("%0t: stream error: %s (track %0d count %0d)", $time, text, ecc_track, ecc_count);
    stream_errors++;
  endtask

  task automatic close_release();
    if (release_open) begin
      for (int t = 0; t < 32; t++) begin
        if (current_erased[t] && (current_reference > 0) && (erased_length[t] != current_reference)) begin
          $display("%0t: stream error: erased track %0d sent %0d words of count %0d, expected %0d",
                   $time, t, erased_length[t], current_count, current_reference);
          stream_errors++;
        end
      end
      release_count.push_back(current_count);
      release_read.push_back(current_read);
      release_erased.push_back(current_erased);
      release_open = 0;
    end
  endtask

  always @(posedge clk_track or negedge rst_n) begin
    if (!rst_n) begin
      part_open = 0;
      release_open = 0;
    end else begin
      cycle++;
      if (ecc_valid && ecc_ready) begin
        words_total++;
        if (first_word_cycle < 0) begin
          first_word_cycle = cycle;
        end
        last_word_cycle = cycle;

        if (!part_open) begin
          if (!ecc_first) begin
            stream_error("part does not start with first");
          end
          if (!release_open || (int'(ecc_count) != current_count) || (int'(ecc_track) <= current_last_track)) begin
            close_release();
            release_open = 1;
            current_count = int'(ecc_count);
            current_last_track = -1;
            current_read = '0;
            current_erased = '0;
            current_reference = 0;
          end
          part_open = 1;
          part_track = int'(ecc_track);
          part_word = 0;
          part_flags = ecc_flags;
          current_last_track = part_track;
          if (ecc_flags[2]) begin
            current_erased[part_track] = 1'b1;
            if (ecc_flags != 3'b100) begin
              stream_error("erased part with other flags");
            end
          end else begin
            current_read[part_track] = 1'b1;
            if (!set_versions.exists(set_key(part_track, current_count))) begin
              stream_error("read part of a set that was never presented");
            end else if (!set_matches(part_track, current_count, 0, ecc_flags[1:0])) begin
              stream_error("flags differ from the set's");
            end
          end
        end else begin
          if (ecc_first) begin
            stream_error("first inside a part");
          end
          if ((int'(ecc_track) != part_track) || (ecc_flags != part_flags) || (int'(ecc_count) != current_count)) begin
            stream_error("sideband changed inside a part");
          end
        end

        if (part_flags[2]) begin
          if (ecc_data != 64'd0) begin
            stream_error("erased word is not zero");
          end
        end else if (ecc_data != word_pattern(part_track, current_count, part_word)) begin
          stream_error($sformatf("data of word %0d", part_word));
        end

        if (ecc_last) begin
          part_open = 0;
          if (part_flags[2]) begin
            erased_length[part_track] = part_word + 1;
          end else begin
            if (set_versions.exists(set_key(part_track, current_count))
                && !set_matches(part_track, current_count, part_word + 1, part_flags[1:0])) begin
              stream_error($sformatf("read part of %0d words", part_word + 1));
            end
            if (current_reference == 0) begin
              current_reference = part_word + 1;
            end
          end
        end
        part_word++;
      end
    end
  end

  // Watchdog
  int cycle_limit = 400000;

  always @(posedge clk_track) begin
    if (cycle > cycle_limit) begin
      $fatal(1, "watchdog: no end after %0d cycles", cycle_limit);
    end
  end

  // Request, idle, set count and unknown-value monitors
  int reads_while_idle = 0;
  int sets_sent = 0;
  int first_request_cycle = -1;
  int last_request_cycle = -1;
  int first_output_cycle = -1;
  int unknown_outputs = 0;

  always @(posedge clk_track or negedge rst_n) begin
    if (!rst_n) begin
      sets_sent = 0;
    end else if (set_sent) begin
      sets_sent++;
    end
  end

  always @(posedge clk_track) begin
    if (rst_n && hub_idle && (rd_valid != 4'd0)) begin
      reads_while_idle++;
    end
    if (rst_n && (first_request_cycle < 0) && (rd_valid != 4'd0)) begin
      first_request_cycle = cycle;
    end
    if (rst_n && (rd_valid != 4'd0)) begin
      last_request_cycle = cycle;
    end
    if (rst_n && (first_output_cycle < 0) && ecc_valid) begin
      first_output_cycle = cycle;
    end
    if (rst_n && $isunknown({part_run, hub_idle, cmd_valid, rd_valid, ecc_valid})
        || (rst_n && ecc_valid && $isunknown({ecc_data, ecc_track, ecc_count, ecc_first, ecc_last, ecc_flags}))
        || (rst_n && (rd_valid != 4'd0) && $isunknown({rd_track, rd_slot, rd_word, rd_last}))
        || (rst_n && (cmd_valid != 4'd0) && $isunknown({cmd_track, cmd_slot, cmd_drop}))) begin
      if (unknown_outputs == 0) begin
        $display("%0t: unknown value on a hub output", $time);
      end
      unknown_outputs++;
    end
  end

  // Bench tasks
  task automatic step(int cycles);
    repeat (cycles) @(posedge clk_track);
  endtask

  task automatic start_up(logic [31:0] enables);
    cfg_track_en = enables;
    rst_n = 1'b0;
    step(4);
    @(negedge clk_track);
    rst_n = 1'b1;
    step(4);
    @(negedge clk_track);
    cfg_enable = 1'b1;
    while (!part_run) begin
      step(1);
    end
    step(2);
  endtask

  task automatic wait_releases(int releases, int limit);
    int waited = 0;
    while (release_count.size() + (release_open ? 1 : 0) < releases) begin
      step(1);
      waited++;
      if (waited > limit) begin
        $display("timeout: %0d releases seen, waiting for %0d", release_count.size() + (release_open ? 1 : 0), releases);
        stream_errors++;
        break;
      end
    end
  endtask

  task automatic wait_quiet(int cycles);
    int quiet = 0;
    while (quiet < cycles) begin
      step(1);
      if (ecc_valid || (rd_valid != 4'd0)) begin
        quiet = 0;
      end else begin
        quiet++;
      end
    end
    close_release();
  endtask

  function automatic int total_dropped();
    int sum = 0;
    for (int p = 0; p < 4; p++) begin
      for (int t = 0; t < 8; t++) begin
        sum += dropped_sets[p][t];
      end
    end
    return sum;
  endfunction

  function automatic int total_erase_frees();
    int sum = 0;
    for (int p = 0; p < 4; p++) begin
      for (int t = 0; t < 8; t++) begin
        sum += erase_frees[p][t];
      end
    end
    return sum;
  endfunction

  function automatic int total_reads();
    int sum = 0;
    for (int p = 0; p < 4; p++) begin
      sum += reads_done[p];
    end
    return sum;
  endfunction

  function automatic int total_complete();
    int sum = 0;
    for (int p = 0; p < 4; p++) begin
      sum += complete_slots[p];
    end
    return sum;
  endfunction

  // Until the partitions hold this many complete slots and the hub has read
  // past the given count, which marks a release under way
  task automatic wait_held(int slots, int reads);
    int waited = 0;
    while (((total_complete() < slots) || (total_reads() <= reads)) && (waited < 5000)) begin
      step(1);
      waited++;
    end
    expect_value("complete slots before the change", total_complete(), slots);
  endtask

  task automatic expect_release(int index, int count, logic [31:0] read, logic [31:0] erased);
    if (index >= release_count.size()) begin
      $display("check: release %0d missing", index);
      stream_errors++;
    end else if ((release_count[index] != count) || (release_read[index] != read)
                 || (release_erased[index] != erased)) begin
      $display("check: release %0d is count %0d read %h erased %h, expected count %0d read %h erased %h",
               index, release_count[index], release_read[index], release_erased[index], count, read, erased);
      stream_errors++;
    end
  endtask

  task automatic expect_value(string what, int value, int expected);
    if (value != expected) begin
      $display("check: %s is %0d, expected %0d", what, value, expected);
      stream_errors++;
    end
  endtask

  task automatic expect_at_most(string what, int value, int limit);
    if (value > limit) begin
      $display("check: %s is %0d, expected at most %0d", what, value, limit);
      stream_errors++;
    end
  endtask

  // The receivers stop within two cycles of the request, while the release
  // in progress runs to its end before hub_idle rises
  task automatic wait_run_low(int request_cycle);
    while (part_run && (cycle - request_cycle < 10)) begin
      step(1);
    end
    expect_at_most("cycles from the stop to part_run low", cycle - request_cycle, 2);
  endtask

  task automatic wait_idle();
    int waited = 0;
    while (!hub_idle && (waited < 20000)) begin
      step(1);
      waited++;
    end
    expect_value("hub_idle", int'(hub_idle), 1);
    expect_at_most("cycles from the last read to hub_idle", cycle - last_request_cycle, IDLE_CYCLES);
  endtask

  task automatic show_releases();
    for (int i = 0; i < release_count.size(); i++) begin
      $display("  release %0d: count %0d read %h erased %h", i, release_count[i], release_read[i], release_erased[i]);
    end
  endtask

  // Word period that keeps a set in the writing state for at least 48
  // cycles, as a set on tape is. The hub learns of a track's first header
  // from a record that shows the slot being written, one per slot every 32
  // cycles, so a faster set can go unseen and the track is then waited for.
  function automatic int tape_period(int words);
    return 1 + 48 / (words + 1);
  endfunction

  function automatic logic [1:0] flags_of(int track, int count);
    return 2'((track + count) % 4 == 3 ? 2'b01 : ((track * 3 + count) % 7 == 0 ? 2'b10 : 2'b00));
  endfunction

  // Tests
  task automatic test_normal();
    start_up(ALL_TRACKS);
    for (int k = 0; k < 4; k++) begin
      for (int t = 0; t < 32; t++) begin
        if (t != 9) begin
          present(t, 100 + k, 16, flags_of(t, 100 + k), 2);
        end
      end
      step(100);
      present(9, 100 + k, 16, flags_of(9, 100 + k), 2);
      step(600);
    end
    wait_releases(4, 20000);
    wait_quiet(100);
    for (int k = 0; k < 4; k++) begin
      expect_release(k, 100 + k, ALL_TRACKS, '0);
    end
    expect_value("releases", release_count.size(), 4);
    expect_value("words", words_total, 4 * 32 * 16);
    expect_value("dropped sets", total_dropped(), 0);
    expect_value("erase frees", total_erase_frees(), 0);
  endtask

  task automatic test_erase();
    start_up(ALL_TRACKS);
    for (int k = 0; k < 4; k++) begin
      if (k == 1) begin
        track_sync[5] = 1'b0;
      end
      if (k == 2) begin
        track_sync[5] = 1'b1;
      end
      for (int t = 0; t < 32; t++) begin
        if (!((t == 5) && (k == 1))) begin
          present(t, 200 + k, 8 + ((t + k) % 5), flags_of(t, 200 + k), 2);
        end
      end
      step(600);
    end
    wait_releases(4, 20000);
    wait_quiet(100);
    expect_release(0, 200, ALL_TRACKS, '0);
    expect_release(1, 201, ALL_TRACKS & ~32'h20, 32'h20);
    expect_release(2, 202, ALL_TRACKS, '0);
    expect_release(3, 203, ALL_TRACKS, '0);
    expect_value("dropped sets", total_dropped(), 0);
    expect_value("erase frees", total_erase_frees(), 0);
  endtask

  task automatic test_flush();
    start_up(ALL_TRACKS);
    for (int t = 0; t < 32; t++) begin
      if ((t == 3) || (t == 5)) begin
        present(t, 300, 8, flags_of(t, 300), 200);
      end else begin
        present(t, 300, 1, flags_of(t, 300), 1);
      end
    end
    step(40);
    for (int t = 0; t < 32; t++) begin
      if ((t != 3) && (t != 5)) begin
        present(t, 301, 1, flags_of(t, 301), 1);
      end
    end
    step(400);
    expect_value("releases before the flush", release_count.size() + (release_open ? 1 : 0), 0);
    @(negedge clk_track);
    cfg_flush = 1'b1;
    @(negedge clk_track);
    cfg_flush = 1'b0;
    wait_quiet(200);
    expect_value("releases of the flush", release_count.size(), 2);
    expect_release(0, 300, ALL_TRACKS & ~32'h28, 32'h28);
    expect_release(1, 301, ALL_TRACKS & ~32'h28, 32'h28);
    expect_value("erase frees of track 3", erase_frees[0][3], 1);
    expect_value("erase frees of track 5", erase_frees[0][5], 1);
    for (int t = 0; t < 32; t++) begin
      present(t, 302, 8, flags_of(t, 302), 1);
    end
    wait_releases(3, 5000);
    wait_quiet(100);
    expect_release(2, 302, ALL_TRACKS, '0);
    expect_value("dropped sets", total_dropped(), 0);
    expect_value("erase frees", total_erase_frees(), 2);
  endtask

  task automatic test_range();
    start_up(ALL_TRACKS);
    for (int t = 0; t < 32; t++) begin
      present(t, 400, 8, flags_of(t, 400), 1);
    end
    wait_releases(1, 5000);
    for (int t = 0; t < 32; t++) begin
      present(t, 401, 8, flags_of(t, 401), 1);
    end
    step(40);
    present(7, 409, 8, 2'b00, 1);
    present(9, 397, 8, 2'b00, 1);
    wait_releases(2, 5000);
    wait_quiet(200);
    expect_release(0, 400, ALL_TRACKS, '0);
    expect_release(1, 401, ALL_TRACKS, '0);
    expect_value("releases", release_count.size(), 2);
    expect_value("dropped sets of track 7", dropped_sets[0][7], 1);
    expect_value("dropped sets of track 9", dropped_sets[1][1], 1);
    expect_value("dropped sets", total_dropped(), 2);
    expect_value("erase frees", total_erase_frees(), 0);
  endtask

  task automatic test_trigger();
    logic [31:0] live;
    live = ALL_TRACKS & ~(32'd1 << 12);
    start_up(ALL_TRACKS);
    track_sync[12] = 1'b0;
    for (int k = 0; k < 6; k++) begin
      for (int t = 0; t < 32; t++) begin
        automatic int period = 2;
        if ((t >= 16) && (k == 0)) begin
          period = 250;
        end
        if ((t >= 16) && (k == 3)) begin
          period = 50;
        end
        if ((t == 25) && (k == 1)) begin
          period = 150;
        end
        if (t != 12) begin
          present(t, 500 + k, 16, flags_of(t, 500 + k), period);
        end
      end
      step(900);
    end
    wait_quiet(3000);
    show_releases();
    expect_release(0, 500, live & 32'h0000_FFFF, (32'd1 << 12) | 32'hFFFF_0000);
    expect_release(1, 501, live, 32'd1 << 12);
    expect_release(2, 502, live, 32'd1 << 12);
    expect_value("erase frees of track 20", erase_frees[2][4], 1);
    expect_value("dropped sets", total_dropped(), 0);
    expect_value("erase frees", total_erase_frees(), 16);
  endtask

  task automatic test_tiny();
    logic [31:0] tracks;
    logic [31:0] more_tracks;
    tracks = 32'h8000_0001;
    more_tracks = 32'hD555_5555;
    start_up(tracks);
    ready_percent = 0;
    for (int k = 0; k < 4; k++) begin
      present(0, 1200 + k, 1, flags_of(0, 1200 + k), 1);
      present(31, 1200 + k, 1, flags_of(31, 1200 + k), 1);
    end
    step(600);
    ready_percent = 100;
    wait_quiet(200);
    @(negedge clk_track);
    cfg_track_en = more_tracks;
    step(20);
    // The oldest set of each burst reaches the hub on every track before
    // the rest of the burst. Otherwise a track fills its four slots with a
    // one-word newest set while the slow record loop still shows the others
    // without it, and the trigger rightly erases them.
    for (int k = 4; k < 12; k++) begin
      for (int t = 0; t < 32; t++) begin
        if (more_tracks[t]) begin
          present(t, 1200 + k, 1, flags_of(t, 1200 + k), 1);
        end
      end
      if (k % 4 == 0) begin
        step(100);
      end
      if (k % 4 == 3) begin
        wait_quiet(200);
      end
    end
    wait_quiet(200);
    show_releases();
    for (int k = 0; k < 12; k++) begin
      expect_release(k, 1200 + k, (k < 4) ? tracks : more_tracks, '0);
    end
    expect_value("releases", release_count.size(), 12);
    expect_value("dropped sets", total_dropped(), 0);
    expect_value("erase frees", total_erase_frees(), 0);
  endtask

  task automatic test_disable();
    int stop_cycle;
    start_up(ALL_TRACKS);
    for (int t = 0; t < 32; t++) begin
      present(t, 600, 64, flags_of(t, 600), 1);
    end
    while (words_total < 300) begin
      step(1);
    end
    @(negedge clk_track);
    cfg_enable = 1'b0;
    stop_cycle = cycle;
    for (int t = 0; t < 32; t++) begin
      present(t, 601, 8, 2'b00, 1);
    end
    wait_run_low(stop_cycle);
    wait_idle();
    wait_quiet(100);
    expect_value("releases", release_count.size(), 1);
    expect_release(0, 600, ALL_TRACKS, '0);
    expect_value("words", words_total, 32 * 64);
    for (int p = 0; p < 4; p++) begin
      expect_value($sformatf("complete slots of partition %0d after the stop", p), complete_slots[p], 0);
    end
    @(negedge clk_track);
    cfg_enable = 1'b1;
    step(20);
    for (int t = 0; t < 32; t++) begin
      present(t, 650, 8, flags_of(t, 650), 1);
    end
    wait_releases(2, 5000);
    wait_quiet(100);
    expect_release(1, 650, ALL_TRACKS, '0);
    expect_value("releases", release_count.size(), 2);
    expect_value("erase frees", total_erase_frees(), 0);
    expect_value("dropped sets", total_dropped(), 0);
  endtask

  task automatic test_bist();
    int hold_cycle;
    start_up(ALL_TRACKS);
    for (int t = 0; t < 32; t++) begin
      present(t, 900, 32, flags_of(t, 900), 1);
    end
    while (words_total < 100) begin
      step(1);
    end
    @(negedge clk_track);
    bist_hold = 1'b1;
    hold_cycle = cycle;
    wait_run_low(hold_cycle);
    wait_idle();
    step(200);
    expect_value("hub_idle under the BIST hold", int'(hub_idle), 1);
    expect_value("words", words_total, 32 * 32);
    @(negedge clk_track);
    bist_hold = 1'b0;
    step(20);
    for (int t = 0; t < 32; t++) begin
      present(t, 910, 8, flags_of(t, 910), 1);
    end
    wait_releases(2, 5000);
    wait_quiet(100);
    expect_release(0, 900, ALL_TRACKS, '0);
    expect_release(1, 910, ALL_TRACKS, '0);
    expect_value("releases", release_count.size(), 2);
    expect_value("erase frees", total_erase_frees(), 0);
    expect_value("dropped sets", total_dropped(), 0);
  endtask

  task automatic test_reset();
    start_up(ALL_TRACKS);
    for (int t = 0; t < 32; t++) begin
      present(t, 1000, 32, flags_of(t, 1000), 1);
    end
    while (words_total < 200) begin
      step(1);
    end
    @(negedge clk_track);
    rst_n = 1'b0;
    #1;
    expect_value("ecc_valid in reset", int'(ecc_valid), 0);
    expect_value("part_run in reset", int'(part_run), 0);
    step(3);
    @(negedge clk_track);
    rst_n = 1'b1;
    words_total = 0;
    release_count.delete();
    release_read.delete();
    release_erased.delete();
    step(10);
    for (int t = 0; t < 32; t++) begin
      present(t, 1005, 8, flags_of(t, 1005), 1);
    end
    wait_releases(1, 5000);
    wait_quiet(100);
    expect_release(0, 1005, ALL_TRACKS, '0);
    expect_value("releases after the reset", release_count.size(), 1);
    expect_value("words after the reset", words_total, 32 * 8);
    expect_value("erase frees", total_erase_frees(), 0);
    expect_value("dropped sets", total_dropped(), 0);
  endtask

  task automatic test_random();
    int seed;
    int sets;
    int spacing;
    bit slow_tape;
    bit seen_set[int];
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    start_up(ALL_TRACKS);
    ready_percent = 40 + $urandom_range(60);
    sets = 12;
    slow_tape = !$value$plusargs("spacing=%d", spacing);
    if (slow_tape) begin
      spacing = (32 * 64 * 100) / ready_percent + 600;
    end
    for (int k = 0; k < sets; k++) begin
      int order[32];
      for (int t = 0; t < 32; t++) begin
        order[t] = t;
      end
      order.shuffle();
      for (int t = 0; t < 32; t++) begin
        if ($urandom_range(99) < 3) begin
          track_sync[t] = !track_sync[t];
        end
      end
      for (int i = 0; i < 32; i++) begin
        automatic int t = order[i];
        if ($urandom_range(99) < 92) begin
          present(t, 1100 + k, 1 + $urandom_range(63), 2'($urandom_range(3)), 1 + $urandom_range(5));
        end
        if ($urandom_range(99) < 10) begin
          step($urandom_range(30));
        end
      end
      step(spacing);
    end
    step(4 * spacing);
    @(negedge clk_track);
    cfg_flush = 1'b1;
    @(negedge clk_track);
    cfg_flush = 1'b0;
    wait_quiet(2000);
    show_releases();
    for (int i = 0; i < release_count.size(); i++) begin
      if ((i > 0) && (release_count[i] <= release_count[i-1])) begin
        $display("check: release %0d has count %0d after %0d", i, release_count[i], release_count[i-1]);
        stream_errors++;
      end
      if ((release_read[i] | release_erased[i]) != ALL_TRACKS) begin
        $display("check: release %0d does not carry every track", i);
        stream_errors++;
      end
      for (int t = 0; t < 32; t++) begin
        if (release_read[i][t]) begin
          if (seen_set.exists(set_key(t, release_count[i]))) begin
            $display("check: set %0d of track %0d sent twice", release_count[i], t);
            stream_errors++;
          end
          seen_set[set_key(t, release_count[i])] = 1;
        end
      end
    end
    if (slow_tape && ((release_count.size() == 0) || (release_count[release_count.size()-1] < 1100 + sets - 2))) begin
      $display("check: the releases stopped early");
      stream_errors++;
    end
    for (int p = 0; p < 4; p++) begin
      expect_value($sformatf("complete slots of partition %0d after the flush", p), complete_slots[p], 0);
    end
    $display("random: seed %0d, ready %0d%%, %0d releases, %0d dropped sets, %0d erase frees", seed,
             ready_percent, release_count.size(), total_dropped(), total_erase_frees());
  endtask

  task automatic test_jump();
    int counts[8] = '{100, 101, 5000, 5001, 65534, 65535, 0, 1};
    start_up(ALL_TRACKS);
    for (int k = 0; k < 8; k++) begin
      if ((k == 2) || (k == 4)) begin
        wait_releases(k, 5000);
        wait_quiet(100);
      end
      for (int t = 0; t < 32; t++) begin
        present(t, counts[k], 4 + (t % 3), flags_of(t, counts[k]), 1);
      end
      step(80);
    end
    wait_releases(8, 5000);
    wait_quiet(100);
    for (int k = 0; k < 8; k++) begin
      expect_release(k, counts[k], ALL_TRACKS, '0);
    end
    expect_value("releases", release_count.size(), 8);
    expect_value("dropped sets", total_dropped(), 0);
    expect_value("erase frees", total_erase_frees(), 0);
  endtask

  task automatic test_backpressure();
    start_up(ALL_TRACKS);
    ready_percent = 45;
    for (int k = 0; k < 6; k++) begin
      for (int t = 0; t < 32; t++) begin
        present(t, 700 + k, 1 + ((t * 7 + k * 13) % 40), flags_of(t, 700 + k), 1);
      end
      step(3000);
    end
    wait_releases(6, 40000);
    wait_quiet(300);
    for (int k = 0; k < 6; k++) begin
      expect_release(k, 700 + k, ALL_TRACKS, '0);
    end
    begin
      int expected_words = 0;
      for (int k = 0; k < 6; k++) begin
        for (int t = 0; t < 32; t++) begin
          expected_words += 1 + ((t * 7 + k * 13) % 40);
        end
      end
      expect_value("words", words_total, expected_words);
    end
    expect_value("dropped sets", total_dropped(), 0);
    expect_value("erase frees", total_erase_frees(), 0);
  endtask

  task automatic test_drain();
    int cycles;
    start_up(ALL_TRACKS);
    for (int k = 0; k < 4; k++) begin
      for (int t = 0; t < 32; t++) begin
        present(t, 800 + k, 64, flags_of(t, 800 + k), 1);
      end
      step(75);
    end
    wait_releases(4, 20000);
    wait_quiet(100);
    for (int k = 0; k < 4; k++) begin
      expect_release(k, 800 + k, ALL_TRACKS, '0);
    end
    $display("latency: first request in cycle %0d, on ecc_data in cycle %0d, %0d cycles counting both",
             first_request_cycle, first_output_cycle, first_output_cycle - first_request_cycle + 1);
    cycles = last_word_cycle - first_word_cycle + 1;
    $display("drain: %0d words in %0d cycles, %0d words per 1000 cycles", words_total, cycles,
             (words_total * 1000) / cycles);
    expect_value("erase frees", total_erase_frees(), 0);
    expect_value("dropped sets", total_dropped(), 0);
    if ((words_total * 1000) / cycles < 950) begin
      $display("check: drain below 950 words per 1000 cycles");
      stream_errors++;
    end
  endtask

  // A flush that finds 1301 only half written skips it. Track 0 holds 1302,
  // so 1302 follows with the others erased, and their 1301 sets are dropped.
  // Once track 0 loses sync no track owes 1303 and N is loaded again from
  // what the tracks hold, which must not bring 1301 back.
  task automatic test_skip();
    logic [31:0] others;
    others = ALL_TRACKS & ~32'd1;
    start_up(ALL_TRACKS);
    for (int t = 0; t < 32; t++) begin
      present(t, 1300, 2, flags_of(t, 1300), tape_period(2));
    end
    wait_releases(1, 5000);
    wait_quiet(100);

    present(0, 1302, 2, flags_of(0, 1302), tape_period(2));
    for (int t = 1; t < 32; t++) begin
      present(t, 1301, 40, flags_of(t, 1301), 20);
    end
    step(300);
    expect_value("releases before the flush", release_count.size(), 1);
    @(negedge clk_track);
    cfg_flush = 1'b1;
    @(negedge clk_track);
    cfg_flush = 1'b0;
    wait_releases(2, 3000);

    // Past the end of the 1301 writes
    step(1000);
    wait_quiet(100);
    expect_value("dropped sets of track 0", dropped_sets[0][0], 0);
    expect_value("dropped sets", total_dropped(), 31);
    expect_value("complete slots", total_complete(), 0);
    track_sync[0] = 1'b0;
    step(300);
    wait_quiet(100);

    show_releases();
    expect_value("releases", release_count.size(), 2);
    expect_release(0, 1300, ALL_TRACKS, '0);
    expect_release(1, 1302, 32'd1, others);
    expect_value("erase frees", total_erase_frees(), 0);
  endtask

  // Track 20 sends a stale set older than N and later one far ahead of it.
  // Each stays while no track holds or writes N, which the other tracks still
  // owe, and is dropped once they write N. Then every track jumps forward and
  // back.
  task automatic test_reload();
    logic [31:0] others;
    others = ALL_TRACKS & ~(32'd1 << 20);
    start_up(ALL_TRACKS);
    for (int t = 0; t < 32; t++) begin
      present(t, 1500, 2, flags_of(t, 1500), tape_period(2));
    end
    wait_releases(1, 5000);
    wait_quiet(100);

    // Older stale set
    present(20, 1496, 2, flags_of(20, 1496), tape_period(2));
    step(150);
    expect_value("dropped sets of track 20 while 1501 is nowhere", dropped_sets[2][4], 0);
    for (int t = 0; t < 32; t++) begin
      if (others[t]) begin
        present(t, 1501, 2, flags_of(t, 1501), tape_period(2));
      end
    end
    step(300);
    expect_value("dropped sets of track 20 once 1501 is written", dropped_sets[2][4], 1);
    expect_value("releases while track 20 is in sync with 1496", release_count.size() + int'(release_open), 1);
    track_sync[20] = 1'b0;
    for (int t = 0; t < 32; t++) begin
      if (others[t]) begin
        present(t, 1502, 2, flags_of(t, 1502), tape_period(2));
      end
    end
    wait_releases(3, 3000);
    wait_quiet(100);

    // Far stale set
    track_sync[20] = 1'b1;
    present(20, 1523, 2, flags_of(20, 1523), tape_period(2));
    step(150);
    expect_value("dropped sets of track 20 while 1503 is nowhere", dropped_sets[2][4], 1);
    for (int t = 0; t < 32; t++) begin
      if (others[t]) begin
        present(t, 1503, 2, flags_of(t, 1503), tape_period(2));
      end
    end
    wait_releases(4, 3000);
    wait_quiet(100);
    expect_value("dropped sets of track 20 once 1503 is written", dropped_sets[2][4], 2);

    // Jumps on every track
    for (int t = 0; t < 32; t++) begin
      present(t, 1504, 2, flags_of(t, 1504), tape_period(2));
    end
    wait_releases(5, 3000);
    wait_quiet(100);
    for (int k = 0; k < 2; k++) begin
      for (int t = 0; t < 32; t++) begin
        present(t, 7000 + k, 2 + k, flags_of(t, 7000 + k), tape_period(2 + k));
      end
    end
    wait_releases(7, 3000);
    wait_quiet(100);
    for (int k = 0; k < 2; k++) begin
      for (int t = 0; t < 32; t++) begin
        present(t, 6990 + k, 2 + k, flags_of(t, 6990 + k), tape_period(2 + k));
      end
    end
    wait_releases(9, 3000);
    wait_quiet(100);

    show_releases();
    expect_value("releases", release_count.size(), 9);
    expect_release(0, 1500, ALL_TRACKS, '0);
    expect_release(1, 1501, others, ~others);
    expect_release(2, 1502, others, ~others);
    expect_release(3, 1503, others, ~others);
    expect_release(4, 1504, ALL_TRACKS, '0);
    expect_release(5, 7000, ALL_TRACKS, '0);
    expect_release(6, 7001, ALL_TRACKS, '0);
    expect_release(7, 6990, ALL_TRACKS, '0);
    expect_release(8, 6991, ALL_TRACKS, '0);
    expect_value("dropped sets", total_dropped(), 2);
    expect_value("erase frees", total_erase_frees(), 0);
  endtask

  // Track 0 takes a short 1702 while the others send 1701, then a long one
  // beside it. Its part of 1702 is one of the two whole, and both are freed.
  task automatic test_duplicate();
    logic [31:0] others;
    others = ALL_TRACKS & ~32'd1;
    start_up(ALL_TRACKS);
    for (int t = 0; t < 32; t++) begin
      present(t, 1700, 2, flags_of(t, 1700), tape_period(2));
    end
    wait_releases(1, 5000);
    wait_quiet(100);

    present(0, 1702, 2, 2'b01, tape_period(2));
    for (int t = 1; t < 32; t++) begin
      present(t, 1701, 2, flags_of(t, 1701), tape_period(2));
    end
    wait_releases(2, 3000);
    wait_quiet(100);
    present(0, 1702, 7, 2'b10, tape_period(7));
    for (int t = 1; t < 32; t++) begin
      present(t, 1702, 7, flags_of(t, 1702), tape_period(7));
    end
    wait_releases(3, 3000);
    wait_quiet(100);

    show_releases();
    expect_value("releases", release_count.size(), 3);
    expect_release(0, 1700, ALL_TRACKS, '0);
    expect_release(1, 1701, others, ~others);
    expect_release(2, 1702, ALL_TRACKS, '0);
    expect_value("erase frees of track 0", erase_frees[0][0], 1);
    expect_value("erase frees", total_erase_frees(), 1);
    expect_value("dropped sets", total_dropped(), 0);
    expect_value("complete slots", total_complete(), 0);
  endtask

  // Datapath disables during a release held by the stream. With ENABLE low to
  // the end, 1801 (complete) and 1802 (being written) never come out and
  // every slot is freed. With ENABLE back before the end, 1812 (complete)
  // stays and comes out whole, and 1813 (being written) is lost.
  task automatic test_restart();
    int stop_cycle;
    start_up(ALL_TRACKS);
    ready_percent = 0;
    for (int k = 0; k < 2; k++) begin
      for (int t = 0; t < 32; t++) begin
        present(t, 1800 + k, 8, flags_of(t, 1800 + k), tape_period(8));
      end
    end
    wait_held(64, 0);
    for (int t = 0; t < 32; t++) begin
      present(t, 1802, 8, flags_of(t, 1802), 50);
    end
    step(40);
    @(negedge clk_track);
    cfg_enable = 1'b0;
    stop_cycle = cycle;
    wait_run_low(stop_cycle);
    step(50);
    ready_percent = 100;
    wait_idle();
    wait_quiet(100);
    expect_value("releases after the stop", release_count.size(), 1);
    expect_value("erase frees after the stop", total_erase_frees(), 32);
    expect_value("complete slots after the stop", total_complete(), 0);

    @(negedge clk_track);
    cfg_enable = 1'b1;
    step(20);
    for (int t = 0; t < 32; t++) begin
      present(t, 1810, 8, flags_of(t, 1810), tape_period(8));
    end
    wait_releases(2, 3000);
    wait_quiet(100);

    ready_percent = 0;
    for (int k = 1; k < 3; k++) begin
      for (int t = 0; t < 32; t++) begin
        present(t, 1810 + k, 8, flags_of(t, 1810 + k), tape_period(8));
      end
    end
    wait_held(64, total_reads());
    for (int t = 0; t < 32; t++) begin
      present(t, 1813, 8, flags_of(t, 1813), 50);
    end
    step(40);
    @(negedge clk_track);
    cfg_enable = 1'b0;
    step(10);
    expect_value("part_run while disabled", int'(part_run), 0);
    @(negedge clk_track);
    cfg_enable = 1'b1;
    step(10);
    ready_percent = 100;
    wait_releases(4, 3000);
    for (int t = 0; t < 32; t++) begin
      present(t, 1814, 8, flags_of(t, 1814), tape_period(8));
    end
    wait_releases(5, 3000);
    wait_quiet(100);

    show_releases();
    expect_value("releases", release_count.size(), 5);
    expect_release(0, 1800, ALL_TRACKS, '0);
    expect_release(1, 1810, ALL_TRACKS, '0);
    expect_release(2, 1811, ALL_TRACKS, '0);
    expect_release(3, 1812, ALL_TRACKS, '0);
    expect_release(4, 1814, ALL_TRACKS, '0);
    expect_value("erase frees", total_erase_frees(), 32);
    expect_value("dropped sets", total_dropped(), 0);
    expect_value("complete slots", total_complete(), 0);
  endtask

  // Track 31 is disabled during a release held by the stream, in whose read
  // list it stands. Enabled again before the end, it keeps 1901 and its 1902
  // takes another slot. Left disabled, it still sends its part of 1903 and
  // loses 1904 afterwards. Enabled again while out of sync, it is not waited
  // for.
  task automatic test_toggle();
    logic [31:0] others;
    others = ALL_TRACKS & ~(32'd1 << 31);
    start_up(ALL_TRACKS);
    ready_percent = 0;
    for (int k = 0; k < 2; k++) begin
      for (int t = 0; t < 32; t++) begin
        present(t, 1900 + k, 16 - 12 * k, flags_of(t, 1900 + k), tape_period(16 - 12 * k));
      end
    end
    wait_held(64, 0);
    @(negedge clk_track);
    cfg_track_en[31] = 1'b0;
    step(10);
    @(negedge clk_track);
    cfg_track_en[31] = 1'b1;
    step(10);
    ready_percent = 100;
    for (int t = 0; t < 32; t++) begin
      present(t, 1902, 4, flags_of(t, 1902), tape_period(4));
    end
    wait_releases(3, 3000);
    wait_quiet(100);
    expect_value("erase frees after the enable", total_erase_frees(), 0);

    ready_percent = 0;
    for (int k = 0; k < 2; k++) begin
      for (int t = 0; t < 32; t++) begin
        present(t, 1903 + k, 16 - 12 * k, flags_of(t, 1903 + k), tape_period(16 - 12 * k));
      end
    end
    wait_held(64, total_reads());
    @(negedge clk_track);
    cfg_track_en[31] = 1'b0;
    step(10);
    expect_value("erase frees of track 31 in the release", erase_frees[3][7], 0);
    ready_percent = 100;
    wait_releases(5, 3000);
    wait_quiet(100);
    expect_value("erase frees of track 31 after the release", erase_frees[3][7], 1);
    expect_value("complete slots of partition 3", complete_slots[3], 0);

    @(negedge clk_track);
    track_sync[31] = 1'b0;
    cfg_track_en[31] = 1'b1;
    step(20);
    for (int t = 0; t < 31; t++) begin
      present(t, 1905, 4, flags_of(t, 1905), tape_period(4));
    end
    wait_releases(6, 1000);
    wait_quiet(100);

    show_releases();
    expect_value("releases", release_count.size(), 6);
    for (int k = 0; k < 4; k++) begin
      expect_release(k, 1900 + k, ALL_TRACKS, '0);
    end
    expect_release(4, 1904, others, '0);
    expect_release(5, 1905, others, ~others);
    expect_value("erase frees", total_erase_frees(), 1);
    expect_value("dropped sets", total_dropped(), 0);
  endtask

  // N+1 is lost everywhere. Then track 20 sends a stale 2092 while the
  // others send 2102: the vote turns down 2092, which one track of 32
  // backs, and 2102 goes out with track 20 erased. Later every track but 20
  // jumps back to 1990 while track 20 sends 2106, and 1990 is taken.
  task automatic test_vote();
    logic [31:0] others;
    others = ALL_TRACKS & ~(32'd1 << 20);
    start_up(ALL_TRACKS);
    for (int t = 0; t < 32; t++) begin
      present(t, 2100, 2, flags_of(t, 2100), tape_period(2));
    end
    wait_releases(1, 5000);
    wait_quiet(100);

    present(20, 2092, 2, flags_of(20, 2092), tape_period(2));
    for (int t = 0; t < 32; t++) begin
      if (others[t]) begin
        present(t, 2102, 2, flags_of(t, 2102), tape_period(2));
      end
    end
    step(400);
    expect_value("dropped sets of track 20 after the vote", dropped_sets[2][4], 1);
    expect_value("dropped sets after the vote", total_dropped(), 1);
    for (int t = 0; t < 32; t++) begin
      present(t, 2103, 2, flags_of(t, 2103), tape_period(2));
    end
    wait_releases(3, 3000);
    wait_quiet(100);

    present(20, 2106, 2, flags_of(20, 2106), tape_period(2));
    for (int t = 0; t < 32; t++) begin
      if (others[t]) begin
        present(t, 1990, 2, flags_of(t, 1990), tape_period(2));
      end
    end
    wait_releases(4, 3000);
    wait_quiet(100);

    show_releases();
    expect_value("releases", release_count.size(), 4);
    expect_release(0, 2100, ALL_TRACKS, '0);
    expect_release(1, 2102, others, ~others);
    expect_release(2, 2103, ALL_TRACKS, '0);
    expect_release(3, 1990, others, ~others);
    expect_value("dropped sets", total_dropped(), 2);
  endtask

  // The datapath is disabled and enabled again 12 cycles later while 31
  // tracks hold 2201 for track 5. The receivers run again at once, the stop
  // still frees the 31 held sets, and 2205 sent right away goes out whole.
  task automatic test_quick();
    logic [31:0] others;
    int enable_cycle;
    others = ALL_TRACKS & ~(32'd1 << 5);
    start_up(ALL_TRACKS);
    for (int t = 0; t < 32; t++) begin
      present(t, 2200, 2, flags_of(t, 2200), tape_period(2));
    end
    wait_releases(1, 5000);
    wait_quiet(100);
    for (int t = 0; t < 32; t++) begin
      if (others[t]) begin
        present(t, 2201, 2, flags_of(t, 2201), tape_period(2));
      end
    end
    wait_held(31, 0);
    step(20);

    @(negedge clk_track);
    cfg_enable = 1'b0;
    step(12);
    @(negedge clk_track);
    cfg_enable = 1'b1;
    enable_cycle = cycle;
    while (!part_run && (cycle - enable_cycle < 10)) begin
      step(1);
    end
    expect_at_most("cycles from the enable to part_run high", cycle - enable_cycle, 2);
    for (int t = 0; t < 32; t++) begin
      present(t, 2205, 2, flags_of(t, 2205), tape_period(2));
    end
    wait_releases(2, 3000);
    wait_quiet(100);

    show_releases();
    expect_value("releases", release_count.size(), 2);
    expect_release(0, 2200, ALL_TRACKS, '0);
    expect_release(1, 2205, ALL_TRACKS, '0);
    expect_value("frees of the held sets", total_erase_frees(), 31);
    expect_value("dropped sets", total_dropped(), 0);
    expect_value("complete slots", total_complete(), 0);
  endtask

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) begin
      test = "normal";
    end
    case (test)
      "normal": test_normal();
      "erase": test_erase();
      "flush": test_flush();
      "range": test_range();
      "trigger": test_trigger();
      "disable": test_disable();
      "backpressure": test_backpressure();
      "drain": test_drain();
      "bist": test_bist();
      "reset": test_reset();
      "random": test_random();
      "jump": test_jump();
      "tiny": test_tiny();
      "skip": test_skip();
      "reload": test_reload();
      "duplicate": test_duplicate();
      "restart": test_restart();
      "toggle": test_toggle();
      "vote": test_vote();
      "quick": test_quick();
      default: begin
        $display("unknown test %s", test);
        stream_errors++;
      end
    endcase
    close_release();
    for (int p = 0; p < 4; p++) begin
      expect_value($sformatf("read errors of partition %0d", p), read_errors[p], 0);
    end
    expect_value("cycles with an unknown output", unknown_outputs, 0);
    expect_value("reads while hub_idle", reads_while_idle, 0);
    expect_value("set_sent pulses", sets_sent, release_count.size());
    if (stream_errors == 0) begin
      $display("hub %s: PASS (%0d words, %0d releases)", test, words_total, release_count.size());
    end else begin
      show_releases();
      $fatal(1, "hub %s: FAIL (%0d errors)", test, stream_errors);
    end
    $finish;
  end

endmodule
