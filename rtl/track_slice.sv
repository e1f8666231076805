// One track of the partition: input register, correlator, framing, decoder,
// CRC check, framer, slot records and status counters. Bits are framed one
// cycle after they enter the correlator, in step with their hit flags. The
// record of one slot a cycle, erase trigger included, is registered here for
// the slot-state sender, so every field of a record is taken in one cycle.
module track_slice
  import deskew_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic trk_data,
  input  logic trk_valid,
  input  logic track_enable,
  input  logic [5:0] threshold_fsync,
  input  logic [5:0] threshold_bsync,
  input  logic [5:0] threshold_resync,
  input  logic [3:0] search_window,
  input  logic [3:0] free_mask,
  input  logic drop_command,
  input  logic write_grant,
  output logic pending_valid,
  output logic pending_load,
  output logic pending_next,
  output logic [1:0] pending_slot,
  output logic [5:0] pending_word,
  output logic [63:0] pending_data,
  output logic [1:0] record_state,
  output logic [15:0] record_count,
  output logic [5:0] record_length,
  output logic [1:0] record_flags,
  output logic record_epoch,
  output logic record_trigger,
  output logic record_newest,
  output logic record_sync,
  input  logic [1:0] counter_select,
  output logic [15:0] counter_value
);

  localparam int HISTORY_BITS = (WINDOW > 34) ? WINDOW : 34;

  logic enabled;
  logic [3:0] search;
  logic data_in;
  logic valid_in;
  logic shift;
  logic newer_bit;
  logic bit_valid;
  logic [HISTORY_BITS-1:0] history;
  logic hit_fsync;
  logic hit_bsync;
  logic hit_resync;
  logic codeword_done;
  logic [1:0] codeword_kind;
  logic [6:0] codeword_index;
  logic resync_moved;
  logic tail_missed;
  logic word_valid;
  logic [1:0] word_kind;
  logic [6:0] word_index;
  logic [31:0] word_data;
  logic word_invalid;
  logic check_valid;
  logic even_bad;
  logic odd_bad;
  logic header_accept;
  logic complete;
  logic [6:0] set_words;
  logic [15:0] header_count;
  logic [5:0] header_length;
  logic header_reject;
  logic drop_set;
  logic [5:0] set_length;
  logic check_write;
  logic [1:0] write_slot;
  logic free_found;
  logic [1:0] free_slot;
  logic [3:0][1:0] slot_state;
  logic [3:0][15:0] slot_count;
  logic [3:0][5:0] slot_length;
  logic [3:0][1:0] slot_flags;
  logic [3:0] slot_epoch;
  logic [1:0] newest_slot;
  logic newest_valid;
  logic in_sync;
  logic [1:0] report_slot;
  logic [5:0] newest_length;
  logic [7:0] three_length;
  logic written_enough;
  logic trigger;

  // Local copy of the enable and the search window, which reach every part
  // of the slice
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enabled <= 1'b0;
      search <= '0;
    end else begin
      enabled <= track_enable;
      search <= search_window;
    end
  end

  // Input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_in <= 1'b0;
      valid_in <= 1'b0;
    end else begin
      data_in <= trk_data;
      valid_in <= trk_valid;
    end
  end

  assign shift = valid_in && enabled;

  // newer_bit marks a bit that entered the correlator at the last edge, and
  // bit_valid the bit that the hit flags now describe
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      newer_bit <= 1'b0;
      bit_valid <= 1'b0;
    end else begin
      newer_bit <= shift;
      bit_valid <= newer_bit && enabled;
    end
  end

  track_correlator u_correlator (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .shift(shift),
    .bit_in(data_in),
    .threshold_fsync(threshold_fsync),
    .threshold_bsync(threshold_bsync),
    .threshold_resync(threshold_resync),
    .history(history),
    .hit_fsync(hit_fsync),
    .hit_bsync(hit_bsync),
    .hit_resync(hit_resync)
  );

  track_sync_control u_sync_control (
    .clk(clk),
    .rst_n(rst_n),
    .enabled(enabled),
    .bit_valid(bit_valid),
    .hit_fsync(hit_fsync),
    .hit_bsync(hit_bsync),
    .hit_resync(hit_resync),
    .search(search),
    .set_length(set_length),
    .header_reject(header_reject),
    .codeword_done(codeword_done),
    .codeword_kind(codeword_kind),
    .codeword_index(codeword_index),
    .resync_moved(resync_moved),
    .tail_missed(tail_missed),
    .in_sync(in_sync)
  );

  track_rll_decoder u_decoder (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(codeword_done),
    .newer_bit(newer_bit),
    .history(history[33:0]),
    .kind(codeword_kind),
    .index(codeword_index),
    .word_valid(word_valid),
    .word_kind(word_kind),
    .word_index(word_index),
    .word_data(word_data),
    .word_invalid(word_invalid)
  );

  track_crc_check u_crc_check (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .word_valid(word_valid),
    .word_kind(word_kind),
    .word_data(word_data),
    .word_invalid(word_invalid),
    .check_valid(check_valid),
    .even_bad(even_bad),
    .odd_bad(odd_bad)
  );

  track_framer u_framer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enabled(enabled),
    .word_valid(word_valid),
    .word_kind(word_kind),
    .word_index(word_index),
    .word_data(word_data),
    .word_invalid(word_invalid),
    .check_valid(check_valid),
    .free_mask(free_mask),
    .write_grant(write_grant),
    .free_found(free_found),
    .free_slot(free_slot),
    .header_accept(header_accept),
    .header_count(header_count),
    .header_length(header_length),
    .header_reject(header_reject),
    .drop_set(drop_set),
    .set_length(set_length),
    .check_write(check_write),
    .complete(complete),
    .write_slot(write_slot),
    .set_words(set_words),
    .pending_valid(pending_valid),
    .pending_load(pending_load),
    .pending_next(pending_next),
    .pending_slot(pending_slot),
    .pending_word(pending_word),
    .pending_data(pending_data)
  );

  track_slot_table u_slot_table (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .enabled(enabled),
    .allocate(header_accept),
    .header_count(header_count),
    .header_length(header_length),
    .free_mask(free_mask),
    .check_valid(check_write),
    .complete(complete),
    .write_slot(write_slot),
    .check_flags({odd_bad, even_bad}),
    .free_found(free_found),
    .free_slot(free_slot),
    .slot_state(slot_state),
    .slot_count(slot_count),
    .slot_length(slot_length),
    .slot_flags(slot_flags),
    .slot_epoch(slot_epoch),
    .newest_slot(newest_slot),
    .newest_valid(newest_valid)
  );

  track_counters u_counters (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .sync_loss(header_reject || tail_missed),
    .resync(resync_moved),
    .even_bad(check_valid && even_bad),
    .odd_bad(check_valid && odd_bad),
    .drop_set(drop_set),
    .drop_command(drop_command),
    .select(counter_select),
    .value(counter_value)
  );

  // Erase trigger of the newest slot: every slot allocated and floor(3L/8)
  // words written, or at once for a set under eight words
  assign newest_length = slot_length[newest_slot];
  assign three_length = 8'd3 * ({2'b00, newest_length} + 8'd1);
  assign written_enough = {1'b0, set_words} >= {3'b000, three_length[7:3]} || newest_length < 6'd7;
  assign trigger = !free_found && slot_state[newest_slot] == SLOT_WRITING && written_enough;

  // Record for the slot-state sender. The slot counter runs in step with the
  // sender's own from reset, so that no select has to cross the partition.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_slot <= '0;
      record_state <= SLOT_FREE;
      record_count <= '0;
      record_length <= '0;
      record_flags <= '0;
      record_epoch <= 1'b0;
      record_trigger <= 1'b0;
      record_newest <= 1'b0;
      record_sync <= 1'b0;
    end else begin
      report_slot <= report_slot + 2'd1;
      record_state <= slot_state[report_slot];
      record_count <= slot_count[report_slot];
      record_length <= slot_length[report_slot];
      record_flags <= slot_flags[report_slot];
      record_epoch <= slot_epoch[report_slot];
      record_trigger <= trigger && newest_slot == report_slot;
      record_newest <= newest_valid && newest_slot == report_slot;
      record_sync <= in_sync;
    end
  end

endmodule
