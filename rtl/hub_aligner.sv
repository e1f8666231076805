// Aligner: next count N, release decision, flush and datapath run control
//
// N is loaded by a pass of the four lanes over all 128 records followed by a
// short compare of the four lane results, and the copy's flags are then
// refreshed by one more pass before any decision. In that pass the tracks
// vote, and an N that fewer than half of them back is replaced by the oldest
// count beyond its range, so one track's count cannot make the sets of the
// others fall out of range. While N is valid the
// aligner decides from a register that holds the reductions of the copy's
// per-track summary, and hands the read and erase lists to the scheduler.
// When the release has sent its last word we free the slots for N that are
// left, which belong to the erased tracks, and advance N by one. A disable
// stops the receivers at once, while the aligner runs on until the release in
// progress is done and every slot is free again. An enable restarts the
// receivers at once, even while that stop still frees the complete sets.
module hub_aligner (
  input  logic clk_track,
  input  logic rst_n,

  input  logic cfg_enable,
  input  logic cfg_flush,
  input  logic [31:0] cfg_track_en,
  input  logic bist_hold,

  output logic part_run,
  output logic hub_idle,
  output logic [31:0] track_enable,
  output logic [31:0] track_live,
  output logic stopping,

  input  logic [31:0] hold,
  input  logic [31:0] has_next,
  input  logic [31:0] waiting,
  input  logic [31:0] complete,
  input  logic [31:0] length_missing,
  input  logic [31:0] sync_owes,
  input  logic slots_busy,
  input  logic backing_short,
  input  logic triggered,
  input  logic [31:0][5:0] track_length,

  input  logic [3:0] scan_found,
  input  logic [3:0][15:0] scan_oldest,
  input  logic [3:0][3:0] vote_support,
  input  logic [3:0][3:0] vote_present,
  output logic scan_active,
  output logic scan_clear,
  output logic vote_active,

  output logic [15:0] next_count,
  output logic advance,
  output logic drop_enable,
  output logic drop_range_enable,
  output logic since_load,

  output logic release_start,
  output logic [31:0] release_read,
  output logic [31:0] release_erase,
  output logic [5:0] reference_length,
  output logic releasing,
  input  logic release_done,
  input  logic start_ready,

  output logic erase_active,
  input  logic erase_busy,
  output logic trigger_clear
);

  // Records of a track are trusted this many cycles after it is enabled,
  // because records already on their way may still show slots that the
  // partition has freed.
  localparam logic [3:0] LIVE_DELAY = 4'd8;

  // One pass of the records through the lanes into the copy, and that plus
  // the reduction register, each with a few cycles to spare
  localparam logic [5:0] FRESH_CYCLES = 6'd36;
  localparam logic [5:0] REFRESH_CYCLES = 6'd40;

  // A disable waits this long for the records of the last writes before it
  // trusts that every slot is free
  localparam logic [5:0] STOP_CYCLES = 6'd40;

  // Counts spread over the whole range could turn down every candidate, so
  // after seven in a row the eighth is taken
  localparam logic [2:0] LAST_ROUND = 3'd7;

  typedef enum logic [2:0] {
    IDLE,
    SCAN,
    COMBINE,
    REFRESH,
    DECIDE,
    RELEASE,
    FINISH
  } aligner_state_t;

  aligner_state_t state;
  logic run_request;
  logic flush_request;
  logic aligner_run;
  logic aligner_run_next;
  logic part_run_delayed;
  logic part_run_next;
  logic stopping_next;
  logic stop_done;
  logic restart;
  logic [5:0] stop_count;
  logic next_valid;
  logic flush_active;
  logic [5:0] phase;
  logic [5:0] fresh;
  logic settling;
  logic [31:0] enable_previous;
  logic [3:0] live_count;
  logic [31:0] enable_rising;
  logic erase_busy_q;

  logic best_found;
  logic [15:0] best_count;
  logic [15:0] candidate;
  logic [15:0] candidate_distance;
  logic candidate_older;
  logic [5:0] support_total;
  logic [5:0] present_total;
  logic vote_taken;
  logic [2:0] vote_round;
  logic vote_forced;

  logic any_next_reduced;
  logic all_waited_reduced;
  logic trigger_reduced;
  logic complete_reduced;
  logic length_missing_reduced;
  logic hold_any_reduced;
  logic hold_shared_reduced;
  logic release_shared;
  logic sync_owes_reduced;
  logic [31:0] read_reduced;
  logic [5:0] reference_reduced;
  logic [31:0] hold_covered;
  logic [31:0] hold_first;
  logic [5:0] reference_next;

  logic decide;
  logic force_release;
  logic reload;
  logic flush_done;
  logic start;
  logic skip;
  logic finish;

  // Configuration input register
  always_ff @(posedge clk_track or negedge rst_n) begin
    if (!rst_n) begin
      run_request <= 1'b0;
      flush_request <= 1'b0;
    end else begin
      run_request <= cfg_enable && !bist_hold;
      flush_request <= cfg_flush;
    end
  end

  // Run control
  // The receivers (part_run) follow the enable at once. After a disable the
  // aligner stays on through the release in progress, and then until the
  // copy has freed every slot. If the datapath is enabled again meanwhile,
  // the stop still frees the complete sets, and it then restarts the aligner
  // instead of stopping it.
  always_comb begin
    stopping_next = aligner_run
                    && (stopping || (!run_request && (state != RELEASE) && (state != FINISH)));
    stop_done = stopping && (stop_count == STOP_CYCLES) && !slots_busy;
    aligner_run_next = aligner_run;
    if (!aligner_run) begin
      aligner_run_next = run_request;
    end else if (stop_done && !run_request) begin
      aligner_run_next = 1'b0;
    end
    part_run_next = aligner_run_next && run_request;
  end

  assign restart = stop_done && run_request;

  // The track enables are registered beside part_run, from the same next
  // value, so the copy's per-track masks start at a flop instead of at the
  // fanout of part_run.
  always_ff @(posedge clk_track or negedge rst_n) begin
    if (!rst_n) begin
      aligner_run <= 1'b0;
      part_run_delayed <= 1'b0;
      part_run <= 1'b0;
      stopping <= 1'b0;
      stop_count <= '0;
      hub_idle <= 1'b0;
      track_enable <= '0;
    end else begin
      aligner_run <= aligner_run_next;
      part_run_delayed <= part_run;
      part_run <= part_run_next;
      stopping <= stopping_next && !stop_done;
      if (!stopping) begin
        stop_count <= '0;
      end else if (stop_count != STOP_CYCLES) begin
        stop_count <= stop_count + 6'd1;
      end
      hub_idle <= !part_run && !part_run_delayed && (state != RELEASE) && (state != FINISH);
      track_enable <= cfg_track_en & {32{part_run_next}};
    end
  end

  // Live tracks
  assign enable_rising = track_enable & ~enable_previous;

  always_ff @(posedge clk_track or negedge rst_n) begin
    if (!rst_n) begin
      enable_previous <= '0;
      live_count <= '0;
      track_live <= '0;
    end else begin
      enable_previous <= track_enable;
      if (enable_rising != 32'd0) begin
        live_count <= '0;
      end else if (live_count != LIVE_DELAY) begin
        live_count <= live_count + 4'd1;
      end
      track_live <= track_enable
                    & (track_live | ({32{live_count == LIVE_DELAY}} & enable_previous));
    end
  end

  // Reductions of the copy's per-track summary
  // The reference length is that of the lowest track that holds N, picked
  // with a one-hot mask from a prefix OR.
  always_comb begin
    hold_covered = hold;
    for (int step = 1; step < 32; step = step * 2) begin
      hold_covered = hold_covered | (hold_covered << step);
    end
  end

  assign hold_first = hold & ~(hold_covered << 1);

  always_comb begin
    reference_next = '0;
    for (int t = 0; t < 32; t++) begin
      reference_next = reference_next | ({6{hold_first[t]}} & track_length[t]);
    end
  end

  always_ff @(posedge clk_track or negedge rst_n) begin
    if (!rst_n) begin
      any_next_reduced <= 1'b0;
      all_waited_reduced <= 1'b0;
      trigger_reduced <= 1'b0;
      complete_reduced <= 1'b0;
      length_missing_reduced <= 1'b0;
      hold_any_reduced <= 1'b0;
      hold_shared_reduced <= 1'b0;
      sync_owes_reduced <= 1'b0;
      read_reduced <= '0;
      reference_reduced <= '0;
    end else begin
      any_next_reduced <= (has_next != 32'd0);
      all_waited_reduced <= ((waiting & ~hold) == 32'd0);
      trigger_reduced <= triggered;
      complete_reduced <= (complete != 32'd0);
      length_missing_reduced <= (length_missing != 32'd0);
      hold_any_reduced <= (hold != 32'd0);
      hold_shared_reduced <= ((hold & (hold - 32'd1)) != 32'd0);
      sync_owes_reduced <= (sync_owes != 32'd0);
      read_reduced <= hold;
      reference_reduced <= reference_next;
    end
  end

  // Vote totals
  // N is taken when at least half of the tracks that hold or write a set not
  // older than N hold or write one from N to N+3.
  always_ff @(posedge clk_track or negedge rst_n) begin
    if (!rst_n) begin
      support_total <= '0;
      present_total <= '0;
    end else begin
      support_total <= 6'(vote_support[0]) + 6'(vote_support[1]) + 6'(vote_support[2]) + 6'(vote_support[3]);
      present_total <= 6'(vote_present[0]) + 6'(vote_present[1]) + 6'(vote_present[2]) + 6'(vote_present[3]);
    end
  end

  assign vote_taken = ({support_total, 1'b0} >= {1'b0, present_total}) || (vote_round == LAST_ROUND);

  // Oldest of the four lane results
  assign candidate = scan_oldest[phase[1:0]];
  assign candidate_distance = best_count - candidate;
  assign candidate_older = !candidate_distance[15] && (candidate_distance != 16'd0);

  // Decision
  // N is kept while a track in sync still owes it (its newest set is N-1), so
  // one track's older count cannot pull N back. A trigger or a flush skips an
  // N that no track holds complete, and the sets of it still being written
  // fall out of range. Sets that come after the vote can outnumber the
  // tracks that back N, and N is then voted on again, but not after the
  // eighth candidate, which would only come back. The copy's totals are
  // trusted once a pass has gone by since N last changed.
  assign decide = (state == DECIDE) && run_request && !settling && start_ready && !stopping;
  assign flush_done = flush_active && !complete_reduced && !settling
                      && (state != RELEASE) && (state != FINISH);
  assign force_release = trigger_reduced || (flush_active && !flush_done);
  assign reload = decide && ((!any_next_reduced && (!sync_owes_reduced || force_release))
                             || (backing_short && !vote_forced && (fresh == FRESH_CYCLES)));
  // A set N whose length has not come in yet would be erased, so even a
  // flush or a trigger waits for it
  assign start = decide && hold_any_reduced && !length_missing_reduced
                 && (all_waited_reduced || force_release);
  assign skip = decide && force_release && any_next_reduced && !hold_any_reduced
                && !length_missing_reduced && (fresh == FRESH_CYCLES);
  // The copy's erase flag is taken through a register for timing, and the
  // first cycle of FINISH sees it as it was at the end of the release.
  assign finish = (state == FINISH) && (fresh == FRESH_CYCLES) && !erase_busy_q;

  assign advance = finish || skip;
  assign erase_active = (state == FINISH);
  assign trigger_clear = start || !aligner_run || restart;
  assign drop_enable = next_valid && !stopping && ((state == DECIDE) || (state == RELEASE));
  assign drop_range_enable = any_next_reduced;

  assign release_start = start;
  assign release_read = read_reduced;
  assign release_erase = track_enable & ~read_reduced;
  assign reference_length = reference_reduced;
  assign releasing = (state == RELEASE) || (state == FINISH);

  always_ff @(posedge clk_track or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      next_valid <= 1'b0;
      next_count <= '0;
      flush_active <= 1'b0;
      phase <= '0;
      fresh <= '0;
      settling <= 1'b0;
      best_found <= 1'b0;
      best_count <= '0;
      erase_busy_q <= 1'b0;
      scan_active <= 1'b0;
      scan_clear <= 1'b0;
      vote_active <= 1'b0;
      vote_round <= '0;
      vote_forced <= 1'b0;
      since_load <= 1'b0;
      release_shared <= 1'b0;
    end else if (!aligner_run || restart) begin
      state <= IDLE;
      next_valid <= 1'b0;
      flush_active <= 1'b0;
      phase <= '0;
      settling <= 1'b0;
      erase_busy_q <= 1'b0;
      scan_active <= 1'b0;
      scan_clear <= 1'b0;
      vote_active <= 1'b0;
    end else begin
      erase_busy_q <= erase_busy;
      scan_clear <= 1'b0;
      if (fresh != FRESH_CYCLES) begin
        fresh <= fresh + 6'd1;
      end
      settling <= 1'b0;
      if (flush_request) begin
        flush_active <= 1'b1;
      end else if (flush_done) begin
        flush_active <= 1'b0;
      end

      case (state)
        IDLE: begin
          phase <= '0;
          vote_round <= '0;
          if (run_request) begin
            state <= SCAN;
            scan_active <= 1'b1;
            scan_clear <= 1'b1;
          end
        end

        SCAN: begin
          phase <= phase + 6'd1;
          if (phase == 6'd31) begin
            phase <= '0;
            state <= COMBINE;
            scan_active <= 1'b0;
          end
        end

        COMBINE: begin
          phase <= phase + 6'd1;
          if (phase == 6'd0) begin
            best_found <= scan_found[0];
            best_count <= scan_oldest[0];
          end else if (phase != 6'd4) begin
            if (scan_found[phase[1:0]] && (!best_found || candidate_older)) begin
              best_found <= 1'b1;
              best_count <= candidate;
            end
          end else begin
            phase <= '0;
            if (best_found) begin
              next_valid <= 1'b1;
              next_count <= best_count;
              since_load <= 1'b1;
              fresh <= '0;
              state <= REFRESH;
              scan_clear <= 1'b1;
              vote_active <= 1'b1;
            end else begin
              state <= SCAN;
              scan_active <= 1'b1;
              scan_clear <= 1'b1;
            end
          end
        end

        REFRESH: begin
          phase <= phase + 6'd1;
          if (phase == 6'd31) begin
            vote_active <= 1'b0;
          end
          if (phase == REFRESH_CYCLES) begin
            phase <= '0;
            if (vote_taken) begin
              state <= DECIDE;
              vote_forced <= (vote_round == LAST_ROUND);
            end else begin
              vote_round <= vote_round + 3'd1;
              state <= COMBINE;
            end
          end
        end

        DECIDE: begin
          vote_round <= '0;
          if (reload) begin
            next_valid <= 1'b0;
            state <= SCAN;
            scan_active <= 1'b1;
            scan_clear <= 1'b1;
          end else if (start) begin
            state <= RELEASE;
            release_shared <= hold_shared_reduced;
          end else if (skip) begin
            next_count <= next_count + 16'd1;
            fresh <= '0;
            settling <= 1'b1;
          end
        end

        RELEASE: begin
          if (release_done) begin
            state <= FINISH;
          end
        end

        FINISH: begin
          // The reductions show the copy after the advance one cycle later.
          // After a release that one track held alone, or a skip, N follows
          // no other track's count, so the drops keep the protection of a
          // fresh load.
          if (finish) begin
            next_count <= next_count + 16'd1;
            since_load <= since_load && !release_shared;
            fresh <= '0;
            settling <= 1'b1;
            state <= DECIDE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
