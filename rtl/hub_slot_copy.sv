// Copy of the 128 slot records and the per-track status of N
//
// Each slot keeps its state, its epoch and two flags that say whether its
// count equals N or N+1, so an advance of N only shifts flags. A slot that the
// hub frees is marked with the extra state RELEASED at once, and records of it
// that still carry the same epoch and a state other than free are ignored.
// Each track keeps one length register, which holds the length, flags and
// slot of its set N until the scheduler has taken them and then those of N+1.
// At the end of a release the slots for N that are left are freed through the
// command ports, one per partition per cycle, and so are the slots of disabled
// tracks whenever no release is in progress, and while the aligner stops after
// a disable, the complete slots of enabled tracks too.
module hub_slot_copy (
  input  logic clk_track,
  input  logic rst_n,

  input  logic [31:0] track_enable,
  input  logic [31:0] track_live,
  input  logic [31:0] track_passed,
  input  logic datapath_run,
  input  logic releasing,
  input  logic stopping,
  input  logic advance,
  input  logic drop_enable,
  input  logic drop_range_enable,
  input  logic since_load,

  input  logic [3:0] record_valid,
  input  logic [3:0][2:0] record_track,
  input  logic [3:0][1:0] record_index,
  input  logic [3:0][1:0] record_state,
  input  logic [3:0][5:0] record_length,
  input  logic [3:0][1:0] record_flags,
  input  logic [3:0] record_epoch,
  input  logic [3:0] record_trigger,
  input  logic [3:0] record_newest,
  input  logic [3:0] record_sync,
  input  logic [3:0] record_older,
  input  logic [3:0] record_previous,
  input  logic [3:0] record_recent,
  input  logic [3:0][3:0] record_equal,
  input  logic [3:0] record_far,
  input  logic [3:0] record_near,

  input  logic free_valid,
  input  logic [4:0] free_track,
  input  logic [1:0] free_slot,
  input  logic erase_active,
  output logic erase_busy,
  input  logic trigger_clear,

  output logic [3:0] cmd_valid,
  output logic [3:0][2:0] cmd_track,
  output logic [3:0][1:0] cmd_slot,
  output logic [3:0] cmd_drop,

  output logic [31:0] hold,
  output logic [31:0][1:0] hold_slot,
  output logic [31:0] has_next,
  output logic [31:0] waiting,
  output logic [31:0] complete,
  output logic [31:0] length_missing,
  output logic [31:0] sync_owes,
  output logic slots_busy,
  output logic backing_short,
  output logic triggered,
  output logic [31:0][5:0] track_length,
  output logic [31:0][1:0] track_flags
);

  import deskew_pkg::*;

  // Ones in a track mask, added as a tree
  function automatic logic [5:0] track_sum(logic [31:0] tracks);
    logic [15:0][1:0] pairs;
    logic [7:0][2:0] quads;
    logic [3:0][3:0] octets;
    logic [1:0][4:0] halves;
    for (int k = 0; k < 16; k++) begin
      pairs[k] = 2'(tracks[2 * k]) + 2'(tracks[2 * k + 1]);
    end
    for (int k = 0; k < 8; k++) begin
      quads[k] = 3'(pairs[2 * k]) + 3'(pairs[2 * k + 1]);
    end
    for (int k = 0; k < 4; k++) begin
      octets[k] = 4'(quads[2 * k]) + 4'(quads[2 * k + 1]);
    end
    for (int k = 0; k < 2; k++) begin
      halves[k] = 5'(octets[2 * k]) + 5'(octets[2 * k + 1]);
    end
    return 6'(halves[0]) + 6'(halves[1]);
  endfunction

  // Hub-internal fourth state: freed by the hub, its records not yet free
  localparam logic [1:0] SLOT_RELEASED = 2'd3;

  // Trigger records are not trusted for this many cycles after the hub frees
  // a slot, because a record sent before the free reached the partition can
  // still show a full track. A trigger that still holds comes back with the
  // next record of that track.
  localparam logic [3:0] GUARD_CYCLES = 4'd15;

  // Slot and track state
  logic [31:0][3:0][1:0] state;
  logic [31:0][3:0] epoch;
  logic [31:0][3:0] equal_n;
  logic [31:0][3:0] equal_n1;
  logic [31:0][3:0] near_n;
  logic [31:0] newest_older;
  logic [31:0] newest_previous;
  logic [31:0] newest_at_n;
  logic [31:0] newest_at_n1;
  logic trigger_seen;
  logic [31:0] in_sync;
  logic [31:0] header_seen;
  logic [31:0] length_valid;
  logic [31:0] length_ahead;
  logic [31:0][1:0] length_slot;
  logic [3:0] guard;
  logic freed_last;

  logic [31:0][3:0][1:0] state_next;
  logic [31:0][3:0] epoch_next;
  logic [31:0][3:0] equal_n_next;
  logic [31:0][3:0] equal_n1_next;
  logic [31:0][3:0] near_n_next;
  logic [31:0] newest_older_next;
  logic [31:0] newest_previous_next;
  logic [31:0] newest_at_n_next;
  logic [31:0] newest_at_n1_next;
  logic trigger_seen_next;
  logic [31:0] in_sync_next;
  logic [31:0] header_seen_next;
  logic [31:0][5:0] track_length_next;
  logic [31:0][1:0] track_flags_next;
  logic [31:0] length_valid_next;
  logic [31:0] length_ahead_next;
  logic [31:0][1:0] length_slot_next;
  logic [3:0] guard_next;

  logic [31:0][1:0] next_slot;
  logic [3:0] accepted;
  logic [3:0] drop_request;
  logic [3:0] erase_select_valid;
  logic [3:0][2:0] erase_select;
  logic [31:0] cleanup_track;
  logic [31:0][1:0] cleanup_slot;
  logic [3:0] cleanup_valid;
  logic [3:0][2:0] cleanup_select;
  logic [31:0] busy_track;
  logic [31:0] sync_older;
  logic [3:0] trigger_record;
  logic [3:0] equal_now;
  logic [3:0] equal_soon;
  logic any_free;

  logic [31:0] backing;
  logic [31:0] counted;
  logic [31:0] taking_part;
  logic [31:0] counted_q;
  logic [5:0] backing_sum;
  logic [5:0] counted_sum;
  logic [5:0] taking_part_sum;
  logic over_half_counted;
  logic over_half_added;
  logic half_counted;
  logic half_added;
  logic [3:0] over_half;
  logic [3:0] half;

  // Per-track summary
  always_comb begin
    for (int t = 0; t < 32; t++) begin
      automatic logic [3:0] complete_slots;
      automatic logic [3:0] writing_slots;
      automatic logic [3:0] hold_slots;
      automatic logic [3:0] next_slots;
      automatic logic [3:0] busy_slots;
      automatic logic [3:0] clear_slots;
      automatic logic live_here;
      for (int s = 0; s < 4; s++) begin
        complete_slots[s] = (state[t][s] == SLOT_COMPLETE);
        writing_slots[s] = (state[t][s] == SLOT_WRITING);
      end
      hold_slots = equal_n[t] & complete_slots;
      next_slots = equal_n[t] & (complete_slots | writing_slots);
      busy_slots = complete_slots | writing_slots;

      // A set written since an enable cannot be complete yet when a stop ends
      clear_slots = track_enable[t] ? (complete_slots & {4{stopping}}) : busy_slots;

      // With two complete sets of N the one whose length was taken is read
      hold[t] = track_enable[t] && length_valid[t] && hold_slots[length_slot[t]];
      has_next[t] = track_enable[t] && (next_slots != 4'd0);
      complete[t] = track_enable[t] && (complete_slots != 4'd0);
      length_missing[t] = track_enable[t] && !length_valid[t] && (hold_slots != 4'd0);

      // A set N whose length is not in yet is waited for like one being written
      sync_older[t] = track_enable[t] && in_sync[t] && newest_older[t];
      sync_owes[t] = track_enable[t] && in_sync[t] && newest_previous[t];
      waiting[t] = track_enable[t]
                   && ((next_slots != 4'd0 && !hold[t])
                       || sync_older[t]
                       || !header_seen[t]);

      // Backing of N
      live_here = track_live[t];
      backing[t] = live_here && (((near_n[t] & busy_slots) != 4'd0) || (in_sync[t] && newest_previous[t]));
      taking_part[t] = backing[t] || (live_here && (busy_slots != 4'd0));
      counted[t] = taking_part[t] || (live_here && in_sync[t]);

      hold_slot[t] = length_slot[t];
      busy_track[t] = (clear_slots != 4'd0);
      cleanup_track[t] = !releasing && busy_track[t];
      next_slot[t] = 2'd0;
      cleanup_slot[t] = 2'd0;
      for (int s = 3; s >= 0; s--) begin
        if (next_slots[s]) begin
          next_slot[t] = 2'(s);
        end
        if (clear_slots[s]) begin
          cleanup_slot[t] = 2'(s);
        end
      end
    end
  end

  // Ignore rule and range drop, one record per lane
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      automatic logic [4:0] t = {2'(p), record_track[p]};
      automatic logic [1:0] s = record_index[p];
      automatic logic stale = (state[t][s] == SLOT_RELEASED) && (epoch[t][s] == record_epoch[p])
                              && (record_state[p] != SLOT_FREE);
      accepted[p] = record_valid[p] && !stale;
      // A count up to four older than N is dropped at any time, the sets of
      // a skipped count among them. Other counts out of range wait while no
      // track holds or writes N, so that a jump on every track reloads N, and
      // need at least half of the counted tracks to back N, the record's own
      // track counted. From a load of N until a release that two or more
      // tracks hold, both need more than half, so that a count that one
      // track alone brought in, or sent out alone, cannot drop the others'
      // sets.
      over_half[p] = counted_q[t] ? over_half_counted : over_half_added;
      half[p] = counted_q[t] ? half_counted : half_added;
      drop_request[p] = accepted[p] && (record_state[p] != SLOT_FREE) && track_enable[t] && drop_enable
                        && (since_load ? over_half[p] : 1'b1)
                        && ((record_older[p] && record_recent[p])
                            || (drop_range_enable && half[p] && (record_older[p] || record_far[p])));
      trigger_record[p] = accepted[p] && record_newest[p] && record_trigger[p]
                          && track_enable[{2'(p), record_track[p]}];
      equal_now[p] = advance ? record_equal[p][1] : record_equal[p][0];
      equal_soon[p] = advance ? record_equal[p][2] : record_equal[p][1];
    end
  end

  // Slots for N left at the end of a release
  assign erase_busy = (has_next != 32'd0);
  assign triggered = trigger_seen;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      erase_select_valid[p] = 1'b0;
      erase_select[p] = 3'd0;
      for (int k = 7; k >= 0; k--) begin
        if (erase_active && has_next[8*p + k]) begin
          erase_select_valid[p] = 1'b1;
          erase_select[p] = 3'(k);
        end
      end
    end
  end

  // Slots of disabled tracks, freed when the port has nothing else to do
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      automatic logic found = 1'b0;
      cleanup_select[p] = 3'd0;
      for (int k = 7; k >= 0; k--) begin
        if (cleanup_track[8*p + k]) begin
          found = 1'b1;
          cleanup_select[p] = 3'(k);
        end
      end
      cleanup_valid[p] = found && !erase_select_valid[p] && !drop_request[p];
    end
  end

  // Slot and track next state
  assign any_free = free_valid || (erase_select_valid != 4'd0) || (drop_request != 4'd0)
                    || (cleanup_valid != 4'd0);

  always_comb begin
    for (int t = 0; t < 32; t++) begin
      automatic int p = t / 8;
      automatic logic [2:0] local_track = 3'(t % 8);
      automatic logic record_here = record_valid[p] && (record_track[p] == local_track);
      automatic logic accepted_here = accepted[p] && (record_track[p] == local_track);
      automatic logic erase_here = erase_select_valid[p] && (erase_select[p] == local_track);
      automatic logic cleanup_here = cleanup_valid[p] && (cleanup_select[p] == local_track);
      automatic logic length_take = 1'b0;
      automatic logic length_complete;
      automatic logic length_kept;

      // Slots
      for (int s = 0; s < 4; s++) begin
        automatic logic slot_hit = accepted_here && (record_index[p] == 2'(s));
        automatic logic read_free = free_valid && (free_track == 5'(t)) && (free_slot == 2'(s));
        automatic logic erase_free = erase_here && (next_slot[t] == 2'(s));
        automatic logic drop_free = drop_request[p] && (record_track[p] == local_track)
                                    && (record_index[p] == 2'(s));
        automatic logic cleanup_free = cleanup_here && (cleanup_slot[t] == 2'(s));
        automatic logic hub_free = read_free || erase_free || drop_free || cleanup_free;

        state_next[t][s] = state[t][s];
        epoch_next[t][s] = epoch[t][s];
        equal_n_next[t][s] = advance ? equal_n1[t][s] : equal_n[t][s];
        equal_n1_next[t][s] = advance ? 1'b0 : equal_n1[t][s];
        near_n_next[t][s] = near_n[t][s] && !(advance && equal_n[t][s]);

        if (slot_hit) begin
          epoch_next[t][s] = record_epoch[p];
          if (record_state[p] != SLOT_FREE) begin
            state_next[t][s] = record_state[p];
            equal_n_next[t][s] = equal_now[p];
            equal_n1_next[t][s] = equal_soon[p];
            near_n_next[t][s] = record_near[p];
          end else begin
            state_next[t][s] = SLOT_FREE;
          end
        end
        if (hub_free) begin
          state_next[t][s] = SLOT_RELEASED;
        end
      end

      // Sync, first header since the datapath was enabled, and the newest
      // set, which stays judged against N after its slot is freed
      in_sync_next[t] = record_here ? record_sync[p] : in_sync[t];
      header_seen_next[t] = datapath_run
                            && (header_seen[t] || (accepted_here && track_live[t]
                                                   && (record_state[p] == SLOT_WRITING)));
      if (record_here && record_newest[p]) begin
        newest_older_next[t] = record_older[p] || (advance && record_equal[p][0]);
        newest_previous_next[t] = advance ? record_equal[p][0] : record_previous[p];
        newest_at_n_next[t] = equal_now[p];
        newest_at_n1_next[t] = equal_soon[p];
      end else if (advance) begin
        newest_older_next[t] = newest_older[t] || newest_at_n[t];
        newest_previous_next[t] = newest_at_n[t];
        newest_at_n_next[t] = newest_at_n1[t];
        newest_at_n1_next[t] = 1'b0;
      end else begin
        newest_older_next[t] = newest_older[t];
        newest_previous_next[t] = newest_previous[t];
        newest_at_n_next[t] = newest_at_n[t];
        newest_at_n1_next[t] = newest_at_n1[t];
      end

      // Length, flags and slot of N, or of N+1 once the scheduler has taken
      // those of N. A second complete set of one count does not displace the
      // first.
      length_complete = (state[t][length_slot[t]] == SLOT_COMPLETE);
      length_kept = length_complete && (record_index[p] != length_slot[t])
                    && ((length_valid[t] && !track_passed[t] && equal_n[t][length_slot[t]])
                        || (length_ahead[t] && equal_n1[t][length_slot[t]]));
      length_valid_next[t] = advance ? length_ahead[t] : length_valid[t];
      length_ahead_next[t] = advance ? 1'b0 : length_ahead[t];
      if (accepted_here && (record_state[p] == SLOT_COMPLETE) && (advance || !length_kept)) begin
        if (equal_now[p] && (advance || (!length_ahead[t] && !track_passed[t]))) begin
          length_take = 1'b1;
          length_valid_next[t] = 1'b1;
          length_ahead_next[t] = 1'b0;
        end else if (equal_soon[p] && !advance && (length_ahead[t] || track_passed[t])) begin
          length_take = 1'b1;
          length_valid_next[t] = 1'b0;
          length_ahead_next[t] = 1'b1;
        end
      end
      track_length_next[t] = length_take ? record_length[p] : track_length[t];
      track_flags_next[t] = length_take ? record_flags[p] : track_flags[t];
      length_slot_next[t] = length_take ? record_index[p] : length_slot[t];

      if (!track_live[t]) begin
        in_sync_next[t] = 1'b0;
        length_valid_next[t] = 1'b0;
        length_ahead_next[t] = 1'b0;
      end
    end

    // Trigger, cleared whenever the hub frees a slot
    if (freed_last || trigger_clear) begin
      trigger_seen_next = 1'b0;
    end else if ((trigger_record != 4'd0) && (guard == 4'd0)) begin
      trigger_seen_next = 1'b1;
    end else begin
      trigger_seen_next = trigger_seen;
    end

    if (freed_last) begin
      guard_next = GUARD_CYCLES;
    end else if (guard != 4'd0) begin
      guard_next = guard - 4'd1;
    end else begin
      guard_next = guard;
    end
  end

  always_ff @(posedge clk_track or negedge rst_n) begin
    if (!rst_n) begin
      state <= '0;
      epoch <= '0;
      equal_n <= '0;
      equal_n1 <= '0;
      near_n <= '0;
      newest_older <= '0;
      newest_previous <= '0;
      newest_at_n <= '0;
      newest_at_n1 <= '0;
      trigger_seen <= '0;
      in_sync <= '0;
      header_seen <= '0;
      track_length <= '0;
      track_flags <= '0;
      length_valid <= '0;
      length_ahead <= '0;
      length_slot <= '0;
      guard <= '0;
      freed_last <= 1'b0;
      slots_busy <= 1'b0;
    end else begin
      state <= state_next;
      epoch <= epoch_next;
      equal_n <= equal_n_next;
      equal_n1 <= equal_n1_next;
      near_n <= near_n_next;
      newest_older <= newest_older_next;
      newest_previous <= newest_previous_next;
      newest_at_n <= newest_at_n_next;
      newest_at_n1 <= newest_at_n1_next;
      trigger_seen <= trigger_seen_next;
      in_sync <= in_sync_next;
      header_seen <= header_seen_next;
      track_length <= track_length_next;
      track_flags <= track_flags_next;
      length_valid <= length_valid_next;
      length_ahead <= length_ahead_next;
      length_slot <= length_slot_next;
      guard <= guard_next;
      freed_last <= any_free;
      slots_busy <= (busy_track != 32'd0);
    end
  end

  // Totals of the backing of N
  // The drop rule takes the record's own track as counted, so it compares
  // with and without one more track. The same register also keeps the
  // counted tracks that the totals were made from.
  assign backing_sum = track_sum(backing);
  assign counted_sum = track_sum(counted);
  assign taking_part_sum = track_sum(taking_part);

  always_ff @(posedge clk_track or negedge rst_n) begin
    if (!rst_n) begin
      counted_q <= '0;
      over_half_counted <= 1'b0;
      over_half_added <= 1'b0;
      half_counted <= 1'b0;
      half_added <= 1'b0;
      backing_short <= 1'b0;
    end else begin
      counted_q <= counted;
      over_half_counted <= ({backing_sum, 1'b0} > {1'b0, counted_sum});
      over_half_added <= ({backing_sum, 1'b0} > ({1'b0, counted_sum} + 7'd1));
      half_counted <= ({backing_sum, 1'b0} >= {1'b0, counted_sum});
      half_added <= ({backing_sum, 1'b0} >= ({1'b0, counted_sum} + 7'd1));
      backing_short <= ({backing_sum, 1'b0} < {1'b0, taking_part_sum});
    end
  end

  // Command port
  always_ff @(posedge clk_track or negedge rst_n) begin
    if (!rst_n) begin
      cmd_valid <= '0;
      cmd_track <= '0;
      cmd_slot <= '0;
      cmd_drop <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (erase_select_valid[p]) begin
          cmd_valid[p] <= 1'b1;
          cmd_track[p] <= erase_select[p];
          cmd_slot[p] <= next_slot[{2'(p), erase_select[p]}];
          cmd_drop[p] <= 1'b0;
        end else if (drop_request[p]) begin
          cmd_valid[p] <= 1'b1;
          cmd_track[p] <= record_track[p];
          cmd_slot[p] <= record_index[p];
          cmd_drop[p] <= 1'b1;
        end else if (cleanup_valid[p]) begin
          cmd_valid[p] <= 1'b1;
          cmd_track[p] <= cleanup_select[p];
          cmd_slot[p] <= cleanup_slot[{2'(p), cleanup_select[p]}];
          cmd_drop[p] <= 1'b0;
        end else begin
          cmd_valid[p] <= 1'b0;
        end
      end
    end
  end

endmodule
