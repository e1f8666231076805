// Reference receiver of one track: sync search, framing, decoding and counters
package receiver_pkg;

  import tape_pkg::*;

  // A set as the track received it
  class received_set;
    int track;
    logic [15:0] count;
    int length;
    logic [63:0] words[$];
    bit even_bad;
    bit odd_bad;
    longint header_cycle;
    longint complete_cycle;

    function new(int track_value, logic [15:0] count_value, int length_value, longint cycle);
      track = track_value;
      count = count_value;
      length = length_value;
      even_bad = 1'b0;
      odd_bad = 1'b0;
      header_cycle = cycle;
      complete_cycle = -1;
    endfunction

    function logic [2:0] flags();
      return {1'b0, odd_bad, even_bad};
    endfunction
  endclass

  // Threshold and search settings as copied into the track domain
  class receiver_config;
    int fsync_threshold;
    int bsync_threshold;
    int resync_threshold;
    int search;

    function new();
      fsync_threshold = THRESHOLD_RESET;
      bsync_threshold = THRESHOLD_RESET;
      resync_threshold = THRESHOLD_RESET;
      search = SEARCH_RESET;
    endfunction
  endclass

  typedef enum int {HUNT, HEADER, DATA} receive_state_t;

  class track_receiver;
    int track;
    receiver_config settings;

    logic [WINDOW-1:0] window;
    receive_state_t state;
    int position;
    logic [32:0] shift;
    int shift_bits;

    // set in progress
    received_set current;
    int codeword_index;
    int codeword_start;
    int next_resync;
    int resync_total;
    bit any_invalid;
    logic [31:0] halves[$];

    // counters, 16 bits saturating
    int sync_losses;
    int resyncs;
    int bad_codewords;

    // sets for the scoreboard
    received_set completed[$];

    function new(int track_value, receiver_config settings_value);
      track = track_value;
      settings = settings_value;
      clear_counters();
      restart();
    endfunction

    function void clear_counters();
      sync_losses = 0;
      resyncs = 0;
      bad_codewords = 0;
    endfunction

    // Back to hunting with an empty window, as after a reset or disable
    function void restart();
      window = '0;
      state = HUNT;
      position = 0;
      shift = '0;
      shift_bits = 0;
      current = null;
      halves.delete();
    endfunction

    static function int saturate(int value);
      return (value > 32'hFFFF) ? 32'hFFFF : value;
    endfunction

    function int distance(logic [WINDOW-1:0] pattern);
      return $countones(window ^ pattern);
    endfunction

    function void lose_sync();
      sync_losses = saturate(sync_losses + 1);
      state = HUNT;
      current = null;
    endfunction

    function void take_header(longint cycle);
      bit invalid;
      logic [31:0] word;
      word = rll_decode(shift, invalid);
      if (invalid || word[9:8] != HEADER_FORMAT || word[7:0] != header_check(word[31:8])) begin
        lose_sync();
        return;
      end
      current = new(track, word[31:16], int'(word[15:10]) + 1, cycle);
      state = DATA;
      position = CODEWORD_BITS;
      codeword_index = 0;
      codeword_start = data_start(0);
      next_resync = 1;
      resync_total = resyncs_in_set(current.length);
      any_invalid = 1'b0;
      halves.delete();
      shift_bits = 0;
    endfunction

    function void finish_codeword(longint cycle);
      bit invalid;
      logic [31:0] word;
      logic [31:0] crc;
      word = rll_decode(shift, invalid);
      if (invalid) any_invalid = 1'b1;
      shift_bits = 0;
      if (codeword_index < 2 * current.length) begin
        halves.push_back(word);
        codeword_index++;
        codeword_start = (codeword_index < 2 * current.length) ? data_start(codeword_index) : crc_start(current.length);
        return;
      end

      // CRC codeword closes the set
      for (int k = 0; k < current.length; k++) begin
        current.words.push_back({halves[2 * k], halves[2 * k + 1]});
      end
      crc = twin_crc(current.words);
      current.even_bad = any_invalid || (crc[31:16] != word[31:16]);
      current.odd_bad = any_invalid || (crc[15:0] != word[15:0]);
      bad_codewords = saturate(bad_codewords + int'(current.even_bad) + int'(current.odd_bad));
      current.complete_cycle = cycle;
      completed.push_back(current);
      codeword_index++;
    endfunction

    // One valid bit taken by the track
    function void take_bit(bit value, longint cycle);
      int expected;
      window = {window[WINDOW-2:0], value};

      case (state)
        HUNT: begin
          if (distance(FSYNC) <= settings.fsync_threshold) begin
            state = HEADER;
            shift_bits = 0;
          end
        end

        HEADER: begin
          shift = {shift[31:0], value};
          shift_bits++;
          if (shift_bits == CODEWORD_BITS) take_header(cycle);
        end

        DATA: begin
          position++;

          // resync search around the expected end
          if (next_resync <= resync_total) begin
            expected = resync_end(next_resync);
            if (position >= expected - settings.search && position <= expected + settings.search
                && distance(RESYNC) <= settings.resync_threshold) begin
              if (position != expected) resyncs = saturate(resyncs + 1);
              position = expected;
              codeword_index = RESYNC_SPACING * next_resync;
              codeword_start = expected + 1;
              shift_bits = 0;
              next_resync++;
              return;
            end
            if (position >= expected + settings.search) next_resync++;
          end

          // codeword framing
          if (codeword_index <= 2 * current.length && position >= codeword_start) begin
            shift = {shift[31:0], value};
            shift_bits++;
            if (position == codeword_start + CODEWORD_BITS - 1) finish_codeword(cycle);
            return;
          end

          // BSYNC search after the CRC codeword
          if (codeword_index > 2 * current.length) begin
            expected = bsync_end(current.length);
            if (position >= expected - settings.search && distance(BSYNC) <= settings.bsync_threshold) begin
              state = HUNT;
              current = null;
            end else if (position >= expected + settings.search) begin
              lose_sync();
            end
          end
        end

        default: state = HUNT;
      endcase
    endfunction
  endclass

endpackage
