// Shared track-domain datapath: slot copy, aligner, read scheduler, crossbar and output stream
//
// Four lanes take one slot record per partition per cycle into the copy. The
// aligner decides each release of N from the copy and hands its read and
// erase lists to the scheduler, which sends one word a cycle against the
// output queue's credits. The words come back through the crossbar register
// into the queue and the ecc_* stream register in the order they were sent.
module hub #(
  // Cycles from rd_valid on a partition's port to its rd_data
  parameter int READ_LATENCY = 4
) (
  input  logic clk_track,
  input  logic rst_n,

  input  logic cfg_enable,
  input  logic cfg_flush,
  input  logic [31:0] cfg_track_en,
  input  logic bist_hold,
  output logic part_run,
  output logic hub_idle,

  input  logic [3:0][2:0] slot_track,
  input  logic [3:0][1:0] slot_index,
  input  logic [3:0][1:0] slot_state,
  input  logic [3:0][15:0] slot_count,
  input  logic [3:0][5:0] slot_length,
  input  logic [3:0][1:0] slot_flags,
  input  logic [3:0] slot_epoch,
  input  logic [3:0] slot_trigger,
  input  logic [3:0] slot_newest,
  input  logic [3:0] slot_sync,

  output logic [3:0] cmd_valid,
  output logic [3:0][2:0] cmd_track,
  output logic [3:0][1:0] cmd_slot,
  output logic [3:0] cmd_drop,

  output logic [3:0] rd_valid,
  output logic [3:0][2:0] rd_track,
  output logic [3:0][1:0] rd_slot,
  output logic [3:0][5:0] rd_word,
  output logic [3:0] rd_last,
  input  logic [3:0][63:0] rd_data,

  output logic ecc_valid,
  output logic [63:0] ecc_data,
  output logic [4:0] ecc_track,
  output logic [15:0] ecc_count,
  output logic ecc_first,
  output logic ecc_last,
  output logic [2:0] ecc_flags,
  input  logic ecc_ready,
  output logic set_sent
);

  // Words in flight are the request register, the read latency and the
  // crossbar register, and the queue holds two more than that.
  localparam int QUEUE_DEPTH = READ_LATENCY + 4;
  localparam int CREDITS = QUEUE_DEPTH + 1;

  // Run control and N
  logic [31:0] track_enable;
  logic [31:0] track_live;
  logic [15:0] next_count;
  logic advance;
  logic drop_enable;
  logic drop_range_enable;
  logic since_load;
  logic [31:0] sync_owes;
  logic slots_busy;
  logic backing_short;
  logic scan_active;
  logic scan_clear;
  logic vote_active;
  logic stopping;

  // Lanes
  logic [3:0] record_valid;
  logic [3:0][2:0] record_track;
  logic [3:0][1:0] record_index;
  logic [3:0][1:0] record_state;
  logic [3:0][5:0] record_length;
  logic [3:0][1:0] record_flags;
  logic [3:0] record_epoch;
  logic [3:0] record_trigger;
  logic [3:0] record_newest;
  logic [3:0] record_sync;
  logic [3:0] record_older;
  logic [3:0] record_previous;
  logic [3:0] record_recent;
  logic [3:0][3:0] record_equal;
  logic [3:0] record_far;
  logic [3:0] record_near;
  logic [3:0] scan_found;
  logic [3:0][15:0] scan_oldest;
  logic [3:0][3:0] vote_support;
  logic [3:0][3:0] vote_present;

  // Per-track summary
  logic [31:0] hold;
  logic [31:0][1:0] hold_slot;
  logic [31:0] has_next;
  logic [31:0] waiting;
  logic [31:0] complete;
  logic [31:0] length_missing;
  logic triggered;
  logic [31:0][5:0] track_length;
  logic [31:0][1:0] track_flags;

  // Release
  logic release_start;
  logic [31:0] release_read;
  logic [31:0] release_erase;
  logic [5:0] reference_length;
  logic releasing;
  logic release_done;
  logic [31:0] remaining;
  logic [31:0] track_passed;
  logic erase_active;
  logic erase_busy;
  logic trigger_clear;
  logic free_valid;
  logic [4:0] free_track;
  logic [1:0] free_slot;

  // Tags and credits
  logic tag_valid;
  logic tag_erased;
  logic [4:0] tag_track;
  logic tag_first;
  logic tag_last;
  logic [1:0] tag_flags;
  logic tag_parity;
  logic release_parity;
  logic start_ready;
  logic credit_return;

  // A track is passed once the scheduler has taken its length, or when it is
  // not in the release at all
  assign track_passed = {32{releasing}} & ~remaining;

  for (genvar p = 0; p < 4; p++) begin : g_lane
    hub_lane u_lane (
      .clk_track(clk_track),
      .rst_n(rst_n),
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
      .track_live(track_live[8*p +: 8]),
      .next_count(next_count),
      .advance(advance),
      .scan_active(scan_active),
      .scan_clear(scan_clear),
      .vote_active(vote_active),
      .record_valid(record_valid[p]),
      .record_track(record_track[p]),
      .record_index(record_index[p]),
      .record_state(record_state[p]),
      .record_length(record_length[p]),
      .record_flags(record_flags[p]),
      .record_epoch(record_epoch[p]),
      .record_trigger(record_trigger[p]),
      .record_newest(record_newest[p]),
      .record_sync(record_sync[p]),
      .record_older(record_older[p]),
      .record_previous(record_previous[p]),
      .record_recent(record_recent[p]),
      .record_equal(record_equal[p]),
      .record_far(record_far[p]),
      .record_near(record_near[p]),
      .scan_found(scan_found[p]),
      .scan_oldest(scan_oldest[p]),
      .vote_support(vote_support[p]),
      .vote_present(vote_present[p])
    );
  end

  hub_slot_copy u_slot_copy (
    .clk_track(clk_track),
    .rst_n(rst_n),
    .track_enable(track_enable),
    .track_live(track_live),
    .track_passed(track_passed),
    .datapath_run(part_run),
    .releasing(releasing),
    .stopping(stopping),
    .advance(advance),
    .drop_enable(drop_enable),
    .drop_range_enable(drop_range_enable),
    .since_load(since_load),
    .record_valid(record_valid),
    .record_track(record_track),
    .record_index(record_index),
    .record_state(record_state),
    .record_length(record_length),
    .record_flags(record_flags),
    .record_epoch(record_epoch),
    .record_trigger(record_trigger),
    .record_newest(record_newest),
    .record_sync(record_sync),
    .record_older(record_older),
    .record_previous(record_previous),
    .record_recent(record_recent),
    .record_equal(record_equal),
    .record_far(record_far),
    .record_near(record_near),
    .free_valid(free_valid),
    .free_track(free_track),
    .free_slot(free_slot),
    .erase_active(erase_active),
    .erase_busy(erase_busy),
    .trigger_clear(trigger_clear),
    .cmd_valid(cmd_valid),
    .cmd_track(cmd_track),
    .cmd_slot(cmd_slot),
    .cmd_drop(cmd_drop),
    .hold(hold),
    .hold_slot(hold_slot),
    .has_next(has_next),
    .waiting(waiting),
    .complete(complete),
    .length_missing(length_missing),
    .sync_owes(sync_owes),
    .slots_busy(slots_busy),
    .backing_short(backing_short),
    .triggered(triggered),
    .track_length(track_length),
    .track_flags(track_flags)
  );

  hub_aligner u_aligner (
    .clk_track(clk_track),
    .rst_n(rst_n),
    .cfg_enable(cfg_enable),
    .cfg_flush(cfg_flush),
    .cfg_track_en(cfg_track_en),
    .bist_hold(bist_hold),
    .part_run(part_run),
    .hub_idle(hub_idle),
    .track_enable(track_enable),
    .track_live(track_live),
    .stopping(stopping),
    .hold(hold),
    .has_next(has_next),
    .waiting(waiting),
    .complete(complete),
    .length_missing(length_missing),
    .sync_owes(sync_owes),
    .slots_busy(slots_busy),
    .backing_short(backing_short),
    .triggered(triggered),
    .track_length(track_length),
    .scan_found(scan_found),
    .scan_oldest(scan_oldest),
    .vote_support(vote_support),
    .vote_present(vote_present),
    .scan_active(scan_active),
    .scan_clear(scan_clear),
    .vote_active(vote_active),
    .next_count(next_count),
    .advance(advance),
    .drop_enable(drop_enable),
    .drop_range_enable(drop_range_enable),
    .since_load(since_load),
    .release_start(release_start),
    .release_read(release_read),
    .release_erase(release_erase),
    .reference_length(reference_length),
    .releasing(releasing),
    .release_done(release_done),
    .start_ready(start_ready),
    .erase_active(erase_active),
    .erase_busy(erase_busy),
    .trigger_clear(trigger_clear)
  );

  hub_scheduler #(
    .CREDITS(CREDITS)
  ) u_scheduler (
    .clk_track(clk_track),
    .rst_n(rst_n),
    .release_start(release_start),
    .release_read(release_read),
    .release_erase(release_erase),
    .reference_length(reference_length),
    .release_done(release_done),
    .release_parity(release_parity),
    .track_length(track_length),
    .track_flags(track_flags),
    .hold_slot(hold_slot),
    .remaining(remaining),
    .credit_return(credit_return),
    .rd_valid(rd_valid),
    .rd_track(rd_track),
    .rd_slot(rd_slot),
    .rd_word(rd_word),
    .rd_last(rd_last),
    .free_valid(free_valid),
    .free_track(free_track),
    .free_slot(free_slot),
    .tag_valid(tag_valid),
    .tag_erased(tag_erased),
    .tag_track(tag_track),
    .tag_first(tag_first),
    .tag_last(tag_last),
    .tag_flags(tag_flags),
    .tag_parity(tag_parity)
  );

  hub_stream #(
    .READ_LATENCY(READ_LATENCY),
    .QUEUE_DEPTH(QUEUE_DEPTH)
  ) u_stream (
    .clk_track(clk_track),
    .rst_n(rst_n),
    .release_start(release_start),
    .next_count(next_count),
    .release_parity(release_parity),
    .start_ready(start_ready),
    .release_done(release_done),
    .set_sent(set_sent),
    .tag_valid(tag_valid),
    .tag_erased(tag_erased),
    .tag_track(tag_track),
    .tag_first(tag_first),
    .tag_last(tag_last),
    .tag_flags(tag_flags),
    .tag_parity(tag_parity),
    .rd_data(rd_data),
    .credit_return(credit_return),
    .ecc_valid(ecc_valid),
    .ecc_data(ecc_data),
    .ecc_track(ecc_track),
    .ecc_count(ecc_count),
    .ecc_first(ecc_first),
    .ecc_last(ecc_last),
    .ecc_flags(ecc_flags),
    .ecc_ready(ecc_ready)
  );

endmodule
